// Vectoring CORDIC that turns one I/Q pair into a 16-bit phase, two iterations a stage.
module pna_cordic (
  input  wire        clk,
  input  wire [15:0] in_i,
  input  wire [15:0] in_q,
  output wire [15:0] phase
);

  localparam STAGES = 8;

  function [19:0] angle;
    input integer k;
    begin
      case (k)
        0:       angle = 20'd131072;
        1:       angle = 20'd77376;
        2:       angle = 20'd40884;
        3:       angle = 20'd20753;
        4:       angle = 20'd10417;
        5:       angle = 20'd5213;
        6:       angle = 20'd2607;
        7:       angle = 20'd1304;
        8:       angle = 20'd652;
        9:       angle = 20'd326;
        10:      angle = 20'd163;
        11:      angle = 20'd81;
        12:      angle = 20'd41;
        13:      angle = 20'd20;
        14:      angle = 20'd10;
        default: angle = 20'd5;
      endcase
    end
  endfunction

  // PRE-ROTATION
  wire signed [18:0] i_wide = {{3{in_i[15]}}, in_i};
  wire signed [18:0] q_wide = {{3{in_q[15]}}, in_q};

  reg signed [18:0] x_first;
  reg signed [18:0] y_first;
  reg        [19:0] z_first;

  always @(posedge clk) begin
    if (in_i[15]) begin
      x_first <= -i_wide;
      y_first <= -q_wide;
      z_first <= 20'h80000;
    end else begin
      x_first <= i_wide;
      y_first <= q_wide;
      z_first <= 20'h00000;
    end
  end

  // ITERATIONS
  wire signed [18:0] x_chain [0:STAGES-1];
  wire signed [18:0] y_chain [0:STAGES-1];
  wire        [19:0] z_chain [0:STAGES-1];

  assign x_chain[0] = x_first;
  assign y_chain[0] = y_first;
  assign z_chain[0] = z_first;

  genvar stage;
  generate
    for (stage = 0; stage < STAGES - 1; stage = stage + 1) begin : pair
      localparam integer FIRST = 2 * stage;
      localparam integer SECOND = 2 * stage + 1;
      localparam [19:0] ANGLE_FIRST = angle(FIRST);
      localparam [19:0] ANGLE_SECOND = angle(SECOND);

      wire signed [18:0] x_in = x_chain[stage];
      wire signed [18:0] y_in = y_chain[stage];
      wire               up_first = ~y_in[18];
      wire signed [18:0] x_mid = up_first ? x_in + (y_in >>> FIRST) : x_in - (y_in >>> FIRST);
      wire signed [18:0] y_mid = up_first ? y_in - (x_in >>> FIRST) : y_in + (x_in >>> FIRST);
      wire               up_second = ~y_mid[18];
      wire [19:0]        turn_first = up_first ? ANGLE_FIRST : 20'd0 - ANGLE_FIRST;
      wire [19:0]        turn_second = up_second ? ANGLE_SECOND : 20'd0 - ANGLE_SECOND;

      reg signed [18:0] x_out;
      reg signed [18:0] y_out;
      reg        [19:0] z_out;

      always @(posedge clk) begin
        x_out <= up_second ? x_mid + (y_mid >>> SECOND) : x_mid - (y_mid >>> SECOND);
        y_out <= up_second ? y_mid - (x_mid >>> SECOND) : y_mid + (x_mid >>> SECOND);
        z_out <= z_chain[stage] + turn_first + turn_second;
      end

      assign x_chain[stage + 1] = x_out;
      assign y_chain[stage + 1] = y_out;
      assign z_chain[stage + 1] = z_out;
    end
  endgenerate

  // LAST PAIR AND ROUNDING
  // Only the directions matter in iterations 14 and 15, and the rounding
  // constant of the output is folded into their angle sum.
  wire signed [18:0] x_last = x_chain[STAGES-1];
  wire signed [18:0] y_last = y_chain[STAGES-1];
  wire               up_last_first = ~y_last[18];
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [18:0] y_last_mid = up_last_first ? y_last - (x_last >>> 14) : y_last + (x_last >>> 14);  // sign only
  /* verilator lint_on UNUSEDSIGNAL */
  wire               up_last_second = ~y_last_mid[18];
  wire [19:0]        turn_last_first = up_last_first ? angle(14) : 20'd0 - angle(14);
  wire [19:0]        turn_last_second = up_last_second ? angle(15) : 20'd0 - angle(15);

  /* verilator lint_off UNUSEDSIGNAL */
  reg [19:0] z_final;  // bits 3:0 are rounded off
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    z_final <= z_chain[STAGES-1] + turn_last_first + turn_last_second + 20'd8;
  end

  assign phase = z_final[19:4];

endmodule
