// FFT delay line kept as a register file, with one word clocked per shift.
module nyanza_fft_delay #(
  parameter int LENGTH = 32      // words, a power of two from 2 up
) (
  input  logic        clk,       // shift clock, one edge per sample
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] in_data,
  output logic [31:0] out_data   // word written LENGTH shifts ago
);

  localparam int ADDRESS_BITS = $clog2(LENGTH);

  logic [ADDRESS_BITS-1:0] pointer;
  logic [LENGTH-1:0]       word_clk;
  logic [LENGTH-1:0][31:0]  words;

  // POINTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + 1'b1;
    end
  end

  // WORDS
  // Each word has its own gate behind the shift clock, so a word flop sees one edge in
  // LENGTH shifts. All gates open during reset, as the shift clock does.
  for (genvar index = 0; index < LENGTH; index++) begin : g_word
    nyanza_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (pointer == ADDRESS_BITS'(index)),
      .scan_enable (scan_en),
      .gated_clk   (word_clk[index])
    );

    always_ff @(posedge word_clk[index]) begin
      words[index] <= in_data;
    end
  end

  // READ
  // The word under the pointer is the oldest one, and the same edge overwrites it.
  assign out_data = words[pointer];

endmodule
