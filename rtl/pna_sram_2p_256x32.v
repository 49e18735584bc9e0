// Two-port 256x32 SRAM with the read data of each port registered at the macro pins.
module pna_sram_2p_256x32 (
  input  wire        clk,
  input  wire        scan_mode,
  input  wire        a_enable,
  input  wire        a_write,
  input  wire [7:0]  a_address,
  input  wire [31:0] a_write_data,
  output reg  [31:0] a_read_data,
  input  wire        b_enable,
  input  wire        b_write,
  input  wire [7:0]  b_address,
  input  wire [31:0] b_write_data,
  output reg  [31:0] b_read_data
);

  wire [31:0] a_dout;
  wire [31:0] b_dout;
  wire        a_macro_enable;
  wire        b_macro_enable;

  // SRAM held off in test mode
  assign a_macro_enable = a_enable & ~scan_mode;
  assign b_macro_enable = b_enable & ~scan_mode;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_macro_enable),
    .A_WEN       (a_write),
    .A_REN       (~a_write),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (32'hffffffff),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (32'h00000000),
    .A_BIST_BM   (32'h00000000),
    .B_CLK       (clk),
    .B_MEN       (b_macro_enable),
    .B_WEN       (b_write),
    .B_REN       (~b_write),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (32'hffffffff),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h00),
    .B_BIST_DIN  (32'h00000000),
    .B_BIST_BM   (32'h00000000)
  );

  // READ REGISTERS
  always @(posedge clk) begin
    a_read_data <= a_dout;
  end

  always @(posedge clk) begin
    b_read_data <= b_dout;
  end

endmodule
