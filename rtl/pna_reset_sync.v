// Reset synchronizer: asserts at once, releases after two edges, bypassed in test mode.
module pna_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire scan_mode,
  output wire rst_n_out
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Test mode takes the reset pin directly. The bypass is a kit mux, so synthesis can't add a consensus
  // term that would let the raw reset reach the flops around the synchronizer.
  sg13g2_mux2_2 u_bypass (
    .A0 (second_stage),
    .A1 (rst_n_in),
    .S  (scan_mode),
    .X  (rst_n_out)
  );

endmodule
