// Trace capture bus passed through two clk_sys register stages.
module pna_trace (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [135:0] trc_in,
  output reg  [135:0] trc_out
);

  reg [135:0] first_stage;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= {136{1'b0}};
      trc_out <= {136{1'b0}};
    end else begin
      first_stage <= trc_in;
      trc_out <= first_stage;
    end
  end

endmodule
