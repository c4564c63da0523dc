// Writes the east and north outputs of the block at every edge of their clocks.
module nyanza_pfb_port_log (
  input logic        clk_core,
  input logic        out_valid,
  input logic [47:0] out_record,
  input logic        hclk,
  input logic        ahb_hreadyout,
  input logic [31:0] ahb_hrdata,
  input logic        ahb_hresp,
  input logic        irq
);

  int     east_file;
  int     north_file;
  longint core_edge;
  longint host_edge;
  string  prefix;

  initial begin
    if (!$value$plusargs("port_log=%s", prefix)) begin
      $fatal(1, "port log: no +port_log=PREFIX");
    end
    east_file  = $fopen({prefix, ".east"}, "w");
    north_file = $fopen({prefix, ".north"}, "w");
    if (east_file == 0 || north_file == 0) begin
      $fatal(1, "port log: cannot write %s.east or %s.north", prefix, prefix);
    end
    $fwrite(east_file, "# clk_core out_valid out_record\n");
    $fwrite(north_file, "# hclk ahb_hreadyout ahb_hresp irq ahb_hrdata\n");
    core_edge = 0;
    host_edge = 0;
  end

  // Values are read before the edge's own updates land, so each line holds
  // what a register on the other side of the port would capture.
  always @(posedge clk_core) begin
    $fwrite(east_file, "%0d %b %h\n", core_edge, out_valid, out_record);
    core_edge++;
  end

  always @(posedge hclk) begin
    $fwrite(north_file, "%0d %b %b %b %h\n", host_edge, ahb_hreadyout, ahb_hresp, irq, ahb_hrdata);
    host_edge++;
  end

  final begin
    $fwrite(east_file, "# end %0d\n", core_edge);
    $fwrite(north_file, "# end %0d\n", host_edge);
    $fclose(east_file);
    $fclose(north_file);
  end

endmodule
