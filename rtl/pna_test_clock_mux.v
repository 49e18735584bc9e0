// Test clock mux that selects the scan clock in test mode.
module pna_test_clock_mux (
  input  wire functional_clk,
  input  wire scan_clk,
  input  wire scan_mode,
  output wire clk_out
);

  sg13g2_mux2_2 u_mux (
    .A0 (functional_clk),
    .A1 (scan_clk),
    .S  (scan_mode),
    .X  (clk_out)
  );

endmodule
