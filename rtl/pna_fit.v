// Moments of the sliding window of one channel and the fit residual at its center.
module pna_fit (
  input  wire        clk,
  input  wire [1:0]  fit_code,
  input  wire        step,
  input  wire        start,
  input  wire [24:0] newest,
  input  wire [24:0] center,
  input  wire [24:0] oldest,
  output reg  [15:0] residual
);

  // CONSTANTS BY FIT LENGTH
  // Each K is split into its value at N = 512, which is a sum of two powers
  // of two, and a small correction: K0 = 9 * 2^13 + c0, K1 = -9 * 2^13 + c1,
  // K2 = -15 * 2^13 + c2.
  reg        [23:0] v2;  // sum of (k - 1)^2 over the window
  reg signed [3:0]  c0;
  reg signed [5:0]  c1;
  reg signed [5:0]  c2;

  always @(posedge clk) begin
    case (fit_code)
      2'd0: begin
        v2 <= 24'd21984;
        c0 <= -4'sd6;
        c1 <= -6'sd18;
        c2 <= -6'sd30;
      end
      2'd1: begin
        v2 <= 24'd175040;
        c0 <= -4'sd2;
        c1 <= -6'sd5;
        c2 <= -6'sd8;
      end
      2'd2: begin
        v2 <= 24'd1398656;
        c0 <= 4'sd0;
        c1 <= -6'sd1;
        c2 <= -6'sd2;
      end
      default: begin
        v2 <= 24'd11185920;
        c0 <= 4'sd0;
        c1 <= 6'sd0;
        c2 <= 6'sd0;
      end
    endcase
  end

  // SAMPLE TERMS
  // Both edge samples are taken against the new center, so each difference
  // spans at most N/2 + 1 steps and is exact in 25 bits.
  wire [24:0] rise_new = newest - center;
  wire [24:0] rise_old = oldest - center;
  wire signed [25:0] edge_new = {rise_new[24], rise_new};
  wire signed [25:0] edge_old = {rise_old[24], rise_old};

  reg signed [25:0] difference1;
  reg signed [25:0] sum1;
  reg signed [15:0] delta1;
  reg        [15:0] center_previous;
  reg               step1;
  reg               start1;

  always @(posedge clk) begin
    difference1 <= edge_new - edge_old;
    sum1 <= edge_new + edge_old;
    delta1 <= start ? 16'sd0 : $signed(center[15:0] - center_previous);
    if (step)
      center_previous <= center[15:0];
    step1 <= step;
    start1 <= start;
  end

  // FEED-FORWARD TERMS
  // With M = N/2 and delta = u[c] - u[c-1]:
  //   a0 = dp - N delta
  //   a1 = M (sp + 3 delta) - dp
  //   a2 = (M^2 + 1) dp - 2M sp - V2 delta
  // where dp and sp are the difference and sum of the two edge terms.
  wire signed [32:0] difference1_33 = {{7{difference1[25]}}, difference1};
  wire signed [39:0] difference1_40 = {{14{difference1[25]}}, difference1};
  wire signed [32:0] delta1_33 = {{17{delta1[15]}}, delta1};
  wire signed [39:0] delta1_40 = {{24{delta1[15]}}, delta1};
  wire signed [39:0] sum1_40 = {{14{sum1[25]}}, sum1};
  wire signed [39:0] slope1 = sum1_40 + delta1_40 + (delta1_40 <<< 1);
  wire signed [47:0] difference1_48 = {{22{difference1[25]}}, difference1};
  wire signed [47:0] sum1_48 = {{22{sum1[25]}}, sum1};
  wire signed [24:0] v2_signed = {1'b0, v2};

  reg signed [32:0] a0_term;
  reg signed [39:0] a1_term;
  reg signed [47:0] a2_part;
  reg signed [39:0] v2_product;
  reg               step2;
  reg               start2;

  always @(posedge clk) begin
    case (fit_code)
      2'd0: begin
        a0_term <= difference1_33 - (delta1_33 <<< 6);
        a1_term <= (slope1 <<< 5) - difference1_40;
        a2_part <= (difference1_48 <<< 10) + difference1_48 - (sum1_48 <<< 6);
      end
      2'd1: begin
        a0_term <= difference1_33 - (delta1_33 <<< 7);
        a1_term <= (slope1 <<< 6) - difference1_40;
        a2_part <= (difference1_48 <<< 12) + difference1_48 - (sum1_48 <<< 7);
      end
      2'd2: begin
        a0_term <= difference1_33 - (delta1_33 <<< 8);
        a1_term <= (slope1 <<< 7) - difference1_40;
        a2_part <= (difference1_48 <<< 14) + difference1_48 - (sum1_48 <<< 8);
      end
      default: begin
        a0_term <= difference1_33 - (delta1_33 <<< 9);
        a1_term <= (slope1 <<< 8) - difference1_40;
        a2_part <= (difference1_48 <<< 16) + difference1_48 - (sum1_48 <<< 9);
      end
    endcase
    v2_product <= delta1 * v2_signed;
    step2 <= step1;
    start2 <= start1;
  end

  // MOMENT UPDATES
  // S1 is updated one cycle after S0 and S2 one cycle after S1, so every
  // state register closes on a plain two-operand add:
  //   S0 <- S0 + a0
  //   S1 <- S1 + (a1 - S0)
  //   S2 <- S2 + (a2 + S0 - 2 S1)
  // with S0 and S1 the values before the same step. The sums are exact
  // modulo 2^33, 2^40 and 2^48 and the moments fit those widths.
  wire signed [47:0] v2_product_48 = {{8{v2_product[39]}}, v2_product};

  reg signed [32:0] s0;
  reg signed [39:0] s1;
  reg signed [47:0] s2;
  reg signed [39:0] s1_feed;
  reg signed [47:0] s2_feed;
  reg signed [32:0] s0_aligned3;
  reg signed [32:0] s0_aligned4;
  reg signed [39:0] s1_aligned4;
  reg               step3;
  reg               start3;
  reg               step4;
  reg               start4;

  wire signed [32:0] s0_before = start2 ? 33'sd0 : s0;
  wire signed [39:0] s0_before_40 = {{7{s0_before[32]}}, s0_before};
  wire signed [47:0] s0_before_48 = {{15{s0_before[32]}}, s0_before};

  always @(posedge clk) begin
    if (step2)
      s0 <= s0_before + a0_term;
    s1_feed <= a1_term - s0_before_40;
    s2_feed <= a2_part - v2_product_48 + s0_before_48;
    step3 <= step2;
    start3 <= start2;
  end

  wire signed [39:0] s1_before = start3 ? 40'sd0 : s1;
  wire signed [47:0] s1_before_48 = {{8{s1_before[39]}}, s1_before};
  reg  signed [47:0] s2_feed4;

  always @(posedge clk) begin
    if (step3)
      s1 <= s1_before + s1_feed;
    s2_feed4 <= s2_feed - (s1_before_48 <<< 1);
    s0_aligned3 <= s0;
    step4 <= step3;
    start4 <= start3;
  end

  wire signed [47:0] s2_before = start4 ? 48'sd0 : s2;

  always @(posedge clk) begin
    if (step4)
      s2 <= s2_before + s2_feed4;
    s1_aligned4 <= s1;
    s0_aligned4 <= s0_aligned3;
  end

  // PRODUCTS
  reg signed [50:0] p0_main;
  reg signed [38:0] p0_fine;
  reg signed [57:0] p1_main;
  reg signed [45:0] p1_fine;
  reg signed [65:0] p2_main;
  reg signed [53:0] p2_fine;

  wire signed [50:0] s0_51 = {{18{s0_aligned4[32]}}, s0_aligned4};
  wire signed [57:0] s1_58 = {{18{s1_aligned4[39]}}, s1_aligned4};
  wire signed [65:0] s2_66 = {{18{s2[47]}}, s2};

  always @(posedge clk) begin
    p0_main <= (s0_51 <<< 16) + (s0_51 <<< 13);
    p1_main <= -((s1_58 <<< 16) + (s1_58 <<< 13));
    p2_main <= (s2_66 <<< 13) - (s2_66 <<< 17);
    p0_fine <= c0 * s0_aligned4;
    p1_fine <= c1 * s1_aligned4;
    p2_fine <= c2 * s2;
  end

  // TERMS
  // The bits below the shift of the shortest window are floored away.
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [50:0] p0 = p0_main + {{12{p0_fine[38]}}, p0_fine};
  wire signed [57:0] p1 = p1_main + {{12{p1_fine[45]}}, p1_fine};
  wire signed [65:0] p2 = p2_main + {{12{p2_fine[53]}}, p2_fine};
  /* verilator lint_on UNUSEDSIGNAL */

  reg signed [37:0] t0;
  reg signed [34:0] t1;
  reg signed [42:0] t2;

  always @(posedge clk) begin
    case (fit_code)
      2'd0: begin
        t0 <= p0[50:13];
        t1 <= p1[57:23];
        t2 <= p2[65:23];
      end
      2'd1: begin
        t0 <= {{1{p0[50]}}, p0[50:14]};
        t1 <= {{3{p1[57]}}, p1[57:26]};
        t2 <= {{3{p2[65]}}, p2[65:26]};
      end
      2'd2: begin
        t0 <= {{2{p0[50]}}, p0[50:15]};
        t1 <= {{6{p1[57]}}, p1[57:29]};
        t2 <= {{6{p2[65]}}, p2[65:29]};
      end
      default: begin
        t0 <= {{3{p0[50]}}, p0[50:16]};
        t1 <= {{9{p1[57]}}, p1[57:32]};
        t2 <= {{9{p2[65]}}, p2[65:32]};
      end
    endcase
  end

  // ROUNDING AND SATURATION
  // -(t0 + t1 + t2) + 128 is formed as ~t0 + ~t1 + ~t2 + 131.
  wire signed [44:0] t0_45 = {{7{t0[37]}}, t0};
  wire signed [44:0] t1_45 = {{10{t1[34]}}, t1};
  wire signed [44:0] t2_45 = {{2{t2[42]}}, t2};
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [44:0] rounded = ~t0_45 + ~t1_45 + ~t2_45 + 45'sd131;  // bits 7:0 are floored away
  /* verilator lint_on UNUSEDSIGNAL */
  wire               fits = (rounded[44:23] == {22{rounded[44]}});

  always @(posedge clk) begin
    if (fits)
      residual <= rounded[23:8];
    else if (rounded[44])
      residual <= 16'h8000;
    else
      residual <= 16'h7fff;
  end

endmodule
