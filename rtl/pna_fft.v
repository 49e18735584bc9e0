// Radix-2 decimation-in-frequency butterfly engine with a block exponent per record.
module pna_fft (
  input  wire        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  wire        rst_n,         // synchronous at SRAM and gate controls, asynchronous elsewhere
  /* verilator lint_on SYNCASYNCNET */
  input  wire        scan_mode,

  input  wire        start,
  input  wire [1:0]  first_shift,
  output reg         done,
  output reg  [4:0]  exponent,

  output reg         bank0_enable,
  output reg         bank0_write,
  output reg  [7:0]  bank0_address,
  output reg  [31:0] bank0_write_data,
  input  wire [31:0] bank0_read_data,
  output reg         bank1_enable,
  output reg         bank1_write,
  output reg  [7:0]  bank1_address,
  output reg  [31:0] bank1_write_data,
  input  wire [31:0] bank1_read_data,

  input  wire        tw_request,
  input  wire        tw_write,
  input  wire [6:0]  tw_index,
  input  wire [31:0] tw_write_data,
  input  wire [3:0]  tw_strobe,
  output reg         tw_done,
  output wire [31:0] tw_read_data
);

  // CLOCK GATE

  reg        start_pending;
  reg        tw_pending;
  reg  [1:0] first_shift_held;
  reg        gate_enable;
  reg        busy;
  reg        host_access;
  reg        host_wait;
  wire       engine_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      tw_pending <= 1'b0;
    end else begin
      start_pending <= start;
      tw_pending <= tw_request;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      first_shift_held <= first_shift;
    end
  end

  // The enable resets to 1, so the gated flops see clock edges during reset
  // and their synchronous resets take effect.
  always @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= start | start_pending | busy
                   | tw_request | tw_pending | host_access | host_wait;
    end
  end

  pna_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (engine_clk)
  );

  // SEQUENCE

  reg  [9:0] step;
  reg  [3:0] stage;
  reg  [6:0] pipe_valid;         // bit i: a butterfly read i cycles ago
  reg  [7:0] write_index;
  reg  [1:0] shift;
  reg  [1:0] fits;               // bit 0: all outputs fit 14 bits, bit 1: 15 bits
  wire       last_step;
  wire       read_slot;
  wire       write_slot;
  wire [1:0] first_shift_clamped;
  wire [1:0] next_shift;
  wire [1:0] output_fits;

  // The last stage runs one step longer, so done follows its last write.
  assign last_step = (stage == 4'd8) ? (step == 10'd518) : (step == 10'd517);
  assign read_slot = busy & ~step[9] & ~step[0];
  assign write_slot = pipe_valid[6];

  always @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 10'd0;
      stage <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (!busy) begin
        if (start_pending) begin
          busy <= 1'b1;
          step <= 10'd0;
          stage <= 4'd0;
        end
      end else if (last_step) begin
        step <= 10'd0;
        if (stage == 4'd8) begin
          busy <= 1'b0;
          done <= 1'b1;
        end else begin
          stage <= stage + 4'd1;
        end
      end else begin
        step <= step + 10'd1;
      end
    end
  end

  always @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= 7'd0;
      write_index <= 8'd0;
    end else begin
      pipe_valid <= {pipe_valid[5:0], read_slot};
      if (!busy) begin
        write_index <= 8'd0;
      end else if (write_slot) begin
        write_index <= write_index + 8'd1;
      end
    end
  end

  // BLOCK EXPONENT

  // A first shift of 3 is taken as 2, the largest shift a stage has.
  assign first_shift_clamped = (first_shift_held == 2'd3) ? 2'd2 : first_shift_held;
  assign next_shift = fits[0] ? 2'd0 : (fits[1] ? 2'd1 : 2'd2);

  always @(posedge engine_clk) begin
    if (!busy && start_pending) begin
      shift <= first_shift_clamped;
      fits <= 2'b11;
    end else if (busy && step == 10'd0 && stage != 4'd0) begin
      shift <= next_shift;
      fits <= 2'b11;
    end else if (write_slot) begin
      fits <= fits & output_fits;
    end
  end

  always @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= 5'd0;
    end else if (!busy && start_pending) begin
      exponent <= {3'd0, first_shift_clamped};
    end else if (busy && step == 10'd0 && stage != 4'd0) begin
      exponent <= exponent + {3'd0, next_shift};
    end
  end

  // ADDRESSES

  wire [7:0] read_row0;
  wire [7:0] read_row1;
  wire       read_swap;
  wire [7:0] read_twiddle;
  wire [7:0] write_row0;
  wire [7:0] write_row1;
  wire       write_swap;
  wire [7:0] write_twiddle_unused;

  pna_fft_address u_read_address (
    .stage   (stage),
    .index   (step[8:1]),
    .row0    (read_row0),
    .row1    (read_row1),
    .swap    (read_swap),
    .twiddle (read_twiddle)
  );

  pna_fft_address u_write_address (
    .stage   (stage),
    .index   (write_index),
    .row0    (write_row0),
    .row1    (write_row1),
    .swap    (write_swap),
    .twiddle (write_twiddle_unused)
  );

  // RECORD BANK PORTS

  // These registers run on the gated clock while the record macros in
  // pna_record run on clk_core. That is safe because the ports are only
  // used while busy, and the enables are low whenever the gate is closed.
  wire [31:0] word_a;
  wire [31:0] word_b;

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      bank0_enable <= 1'b0;
      bank0_write <= 1'b0;
      bank0_address <= 8'd0;
      bank1_enable <= 1'b0;
      bank1_write <= 1'b0;
      bank1_address <= 8'd0;
    end else begin
      bank0_enable <= read_slot | write_slot;
      bank0_write <= write_slot;
      bank0_address <= write_slot ? write_row0 : read_row0;
      bank1_enable <= read_slot | write_slot;
      bank1_write <= write_slot;
      bank1_address <= write_slot ? write_row1 : read_row1;
    end
  end

  always @(posedge engine_clk) begin
    bank0_write_data <= write_swap ? word_b : word_a;
    bank1_write_data <= write_swap ? word_a : word_b;
  end

  // TWIDDLE TABLE

  reg         tw_enable;
  reg         tw_write_enable;
  reg  [5:0]  tw_address;
  reg         tw_read_half;
  wire [31:0] tw_byte_mask;
  wire [63:0] tw_write_mask;
  wire [63:0] tw_read_word;

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      tw_enable <= 1'b0;
      tw_write_enable <= 1'b0;
      tw_address <= 6'd0;
    end else begin
      tw_enable <= read_slot | tw_pending;
      tw_write_enable <= tw_pending & tw_write;
      tw_address <= tw_pending ? tw_index[6:1] : read_twiddle[6:1];
    end
  end

  always @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_access <= 1'b0;
      host_wait <= 1'b0;
      tw_done <= 1'b0;
    end else begin
      host_access <= tw_pending;
      host_wait <= host_access;
      tw_done <= host_wait;
    end
  end

  always @(posedge engine_clk) begin
    if (tw_pending) begin
      tw_read_half <= tw_index[0];
    end
  end

  // Mask and data come straight from the request, which is held until tw_done.
  assign tw_byte_mask = {{8{tw_strobe[3]}}, {8{tw_strobe[2]}}, {8{tw_strobe[1]}}, {8{tw_strobe[0]}}};
  assign tw_write_mask = tw_index[0] ? {tw_byte_mask, 32'd0} : {32'd0, tw_byte_mask};
  assign tw_read_data = tw_read_half ? tw_read_word[63:32] : tw_read_word[31:0];

  pna_sram_1p_64x64 u_tw (
    .clk        (engine_clk),
    .scan_mode  (scan_mode),
    .enable     (tw_enable),
    .write      (tw_write_enable),
    .address    (tw_address),
    .write_mask (tw_write_mask),
    .write_data ({tw_write_data, tw_write_data}),
    .read_data  (tw_read_word)
  );

  // OPERAND SELECT

  reg  [2:0] meta0;              // swap, twiddle half, rotate
  reg  [2:0] meta1;
  reg  [2:0] meta2;

  always @(posedge engine_clk) begin
    meta0 <= {read_swap, read_twiddle[0], read_twiddle[7]};
    meta1 <= meta0;
    meta2 <= meta1;
  end

  wire [31:0] twiddle_word;

  assign twiddle_word = meta2[1] ? tw_read_word[63:32] : tw_read_word[31:0];

  // SUM AND DIFFERENCE

  // The difference is taken as bank 0 minus bank 1, and the sign of the
  // product is mended where the products are added. This keeps a mux off
  // the read data path.
  reg signed [16:0] sum_re;
  reg signed [16:0] sum_im;
  reg signed [16:0] difference_re;
  reg signed [16:0] difference_im;
  reg               negate_difference;
  reg               rotate;        // q >= 128, multiply by -j W(q - 128)

  always @(posedge engine_clk) begin
    if (pipe_valid[2]) begin
      sum_re <= $signed({bank0_read_data[15], bank0_read_data[15:0]}) + $signed({bank1_read_data[15], bank1_read_data[15:0]});
      sum_im <= $signed({bank0_read_data[31], bank0_read_data[31:16]}) + $signed({bank1_read_data[31], bank1_read_data[31:16]});
      difference_re <= $signed({bank0_read_data[15], bank0_read_data[15:0]}) - $signed({bank1_read_data[15], bank1_read_data[15:0]});
      difference_im <= $signed({bank0_read_data[31], bank0_read_data[31:16]}) - $signed({bank1_read_data[31], bank1_read_data[31:16]});
      negate_difference <= meta2[2];
      rotate <= meta2[0];
    end
  end

  // SCALED SUM

  reg  [15:0] x_re;
  reg  [15:0] x_im;
  wire [17:0] sum_re_rounded;
  wire [17:0] sum_im_rounded;
  wire [17:0] sum_rounding;
  reg  [15:0] x_re_next;
  reg  [15:0] x_im_next;

  assign sum_rounding = (shift == 2'd0) ? 18'd0 : ((shift == 2'd1) ? 18'd1 : 18'd2);
  assign sum_re_rounded = {sum_re[16], sum_re} + sum_rounding;
  assign sum_im_rounded = {sum_im[16], sum_im} + sum_rounding;

  always @* begin
    case (shift)
      2'd0: begin
        x_re_next = sum_re_rounded[15:0];
        x_im_next = sum_im_rounded[15:0];
      end
      2'd1: begin
        x_re_next = sum_re_rounded[16:1];
        x_im_next = sum_im_rounded[16:1];
      end
      default: begin
        x_re_next = sum_re_rounded[17:2];
        x_im_next = sum_im_rounded[17:2];
      end
    endcase
  end

  always @(posedge engine_clk) begin
    if (pipe_valid[4]) begin
      x_re <= x_re_next;
      x_im <= x_im_next;
    end
  end

  // PRODUCTS

  // Two multipliers serve the four products of a butterfly over its two
  // cycles, the products of Y_re first and those of Y_im second. Each
  // 17 x 16 product is split at twiddle bit 8 and its halves are added in
  // the next stage.
  reg  signed [15:0] factor0;
  reg  signed [15:0] factor1;
  wire signed [25:0] product0_low_full;
  wire signed [24:0] product0_high_full;
  wire signed [25:0] product1_low_full;
  wire signed [24:0] product1_high_full;
  reg  signed [25:0] product0_low;
  reg  signed [24:0] product0_high;
  reg  signed [25:0] product1_low;
  reg  signed [24:0] product1_high;
  reg                combine_negate;
  reg                combine_invert;

  always @(posedge engine_clk) begin
    if (pipe_valid[2]) begin
      factor0 <= meta2[0] ? twiddle_word[31:16] : twiddle_word[15:0];
      factor1 <= meta2[0] ? twiddle_word[15:0] : twiddle_word[31:16];
    end else if (pipe_valid[3]) begin
      factor0 <= factor1;
      factor1 <= factor0;
    end
  end

  assign product0_low_full = difference_re * $signed({1'b0, factor0[7:0]});
  assign product0_high_full = difference_re * $signed(factor0[15:8]);
  assign product1_low_full = difference_im * $signed({1'b0, factor1[7:0]});
  assign product1_high_full = difference_im * $signed(factor1[15:8]);

  always @(posedge engine_clk) begin
    product0_low <= product0_low_full;
    product0_high <= product0_high_full;
    product1_low <= product1_low_full;
    product1_high <= product1_high_full;
    combine_negate <= ~(pipe_valid[4] ^ rotate);
    combine_invert <= (pipe_valid[4] & rotate) ^ negate_difference;
  end

  // SCALED DIFFERENCE

  // A negated result, -(p0 +- p1) + r, is formed as ~((p0 +- p1 - r - 1) >> k),
  // which is exact and keeps one adder.
  wire signed [32:0] rounding;
  wire signed [32:0] combine_constant;
  wire signed [25:0] negated1_low;
  wire signed [24:0] negated1_high;
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [32:0] combined;       // bits below the slice only carry
  /* verilator lint_on UNUSEDSIGNAL */
  reg         [15:0] combined_slice;
  reg         [15:0] y_first;
  reg         [15:0] y_second;

  assign rounding = 33'sd16384 <<< shift;
  assign combine_constant = (combine_negate ? 33'sd257 : 33'sd0) + (combine_invert ? ~rounding : rounding);
  assign negated1_low = product1_low ^ {26{combine_negate}};
  assign negated1_high = product1_high ^ {25{combine_negate}};
  assign combined = $signed({product0_high, 8'd0})
                  + $signed({{7{product0_low[25]}}, product0_low})
                  + $signed({negated1_high, 8'd0})
                  + $signed({{7{negated1_low[25]}}, negated1_low})
                  + combine_constant;

  always @* begin
    case (shift)
      2'd0: combined_slice = combined[30:15];
      2'd1: combined_slice = combined[31:16];
      default: combined_slice = combined[32:17];
    endcase
  end

  always @(posedge engine_clk) begin
    if (pipe_valid[4]) begin
      y_first <= combined_slice ^ {16{combine_invert}};
    end
    if (pipe_valid[5]) begin
      y_second <= combined_slice ^ {16{combine_invert}};
    end
  end

  // RESULT WORDS

  assign output_fits[0] = (x_re[15:13] == 3'b000 || x_re[15:13] == 3'b111)
                        & (x_im[15:13] == 3'b000 || x_im[15:13] == 3'b111)
                        & (y_first[15:13] == 3'b000 || y_first[15:13] == 3'b111)
                        & (y_second[15:13] == 3'b000 || y_second[15:13] == 3'b111);
  assign output_fits[1] = (x_re[15] == x_re[14])
                        & (x_im[15] == x_im[14])
                        & (y_first[15] == y_first[14])
                        & (y_second[15] == y_second[14]);

  assign word_a = {x_im, x_re};
  assign word_b = {y_second, y_first};

endmodule
