// Field strength in 0.5 dB steps from the CORDIC magnitude.
module nyanza_detector_log (
  input  logic        clk,
  input  logic [16:0] magnitude,
  output logic [7:0]  field_strength    // from the registered octave and fraction
);

  // octave * 12330
  function automatic logic [17:0] octave_step(input logic [4:0] octave_index);
    case (octave_index)
      5'd0:    return 18'd0;
      5'd1:    return 18'd12330;
      5'd2:    return 18'd24660;
      5'd3:    return 18'd36990;
      5'd4:    return 18'd49320;
      5'd5:    return 18'd61650;
      5'd6:    return 18'd73980;
      5'd7:    return 18'd86310;
      5'd8:    return 18'd98640;
      5'd9:    return 18'd110970;
      5'd10:   return 18'd123300;
      5'd11:   return 18'd135630;
      5'd12:   return 18'd147960;
      5'd13:   return 18'd160290;
      5'd14:   return 18'd172620;
      5'd15:   return 18'd184950;
      default: return 18'd197280;
    endcase
  endfunction

  // 40 log10(1 + f / 16) in 1/1024 dB
  function automatic logic [13:0] fraction_step(input logic [3:0] fraction);
    case (fraction)
      4'd0:    return 14'd0;
      4'd1:    return 14'd1078;
      4'd2:    return 14'd2095;
      4'd3:    return 14'd3057;
      4'd4:    return 14'd3969;
      4'd5:    return 14'd4837;
      4'd6:    return 14'd5665;
      4'd7:    return 14'd6456;
      4'd8:    return 14'd7213;
      4'd9:    return 14'd7939;
      4'd10:   return 14'd8637;
      4'd11:   return 14'd9308;
      4'd12:   return 14'd9955;
      4'd13:   return 14'd10579;
      4'd14:   return 14'd11182;
      default: return 14'd11765;
    endcase
  endfunction

  logic [4:0]  octave;
  logic [4:0]  octave_held;
  logic [3:0]  fraction_held;

  // LEADING ONE
  // A magnitude of 0 or 1 gives octave 0 and fraction 0, which is field strength 0.
  always_comb begin
    octave = 5'd0;
    for (int bit_index = 1; bit_index < 17; bit_index++) begin
      if (magnitude[bit_index]) begin
        octave = 5'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    octave_held   <= octave;
    fraction_held <= 4'({magnitude, 4'd0} >> octave);
  end

  // TABLE SUM
  // The sum stays below 2^18, so the level never needs the upper clamp.
  assign field_strength = 8'((octave_step(octave_held) + 18'(fraction_step(fraction_held))) >> 10);

endmodule
