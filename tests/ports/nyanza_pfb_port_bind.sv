// Attaches the port log to every instance of the block.
module nyanza_pfb_port_bind;
  bind nyanza_pfb nyanza_pfb_port_log u_port_log (.*);
endmodule
