// Constants shared by the units of the filter bank.
package nyanza_pfb_pkg;

  // Port-to-port cycles from the hop-completing sample to the frame's last record.
  localparam int LATENCY = 1067;

  localparam int HOP_MIN_CYCLES = 704;

endpackage
