// Single-port 64x64 SRAM with its read data registered at the macro pins.
module pna_sram_1p_64x64 (
  input  wire         clk,
  input  wire         scan_mode,
  input  wire         enable,
  input  wire         write,
  input  wire [5:0]   address,
  input  wire [63:0]  write_mask,
  input  wire [63:0]  write_data,
  output reg  [63:0]  read_data
);

  wire [63:0] macro_dout;
  wire        macro_enable;

  // SRAM held off in test mode
  assign macro_enable = enable & ~scan_mode;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({6{1'b0}}),
    .A_BIST_DIN  ({64{1'b0}}),
    .A_BIST_BM   ({64{1'b0}})
  );

  // READ REGISTER
  always @(posedge clk) begin
    read_data <= macro_dout;
  end

endmodule
