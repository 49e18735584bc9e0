// Cross-spectrum pass, accumulators and the scaled readout of a bin.
module pna_cross #(
  parameter MULTIPLIERS = 2
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_mode,

  // PASS CONTROL
  input  wire        pass_start,
  input  wire        first_pass,
  input  wire [4:0]  exponent,
  input  wire [4:0]  ref_exponent,
  output reg         pass_done,
  output reg         saturation,

  // RECORD READ PORTS
  output reg         bank0_enable,
  output reg  [7:0]  bank0_address,
  input  wire [31:0] bank0_read_data,
  output reg         bank1_enable,
  output reg  [7:0]  bank1_address,
  input  wire [31:0] bank1_read_data,

  // READOUT
  input  wire        read_request,
  input  wire [7:0]  read_bin,
  input  wire        read_imag,
  input  wire [1:0]  read_fit,
  input  wire [10:0] read_pulses,
  output reg         read_done,
  output reg  [31:0] read_data
);

  localparam SERIAL = (MULTIPLIERS <= 2);
  localparam WINDOW = (MULTIPLIERS == 1) ? 12 : (MULTIPLIERS == 2) ? 6 : (MULTIPLIERS == 3) ? 4 : 3;
  localparam SPACING = (MULTIPLIERS == 1) ? 4 : 2;

  // CLOCK GATE
  // A request is held one cycle in clk so that the gate is already open at
  // the gated edge that takes it. The enable is high in reset, so the
  // synchronous resets behind the gate see a clock.
  reg  start_q;
  reg  read_q;
  reg  gate_enable;
  wire busy;
  wire gated_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      start_q <= pass_start;
      read_q <= read_request;
    end
  end

  always @(posedge clk) begin
    gate_enable <= ~rst_n | pass_start | read_request | start_q | read_q | busy;
  end

  pna_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  // PASS SETTINGS
  // The shift sh = 14 + 2 (R - e) is kept as d / 2 with d = sh + 22, so
  // that G * 2^22 is shifted right by d. Below d = 0 every nonzero product
  // saturates as it does at d = 0, and from d = 58 on every product rounds
  // to zero, so d is clamped to that range.
  reg        first_setting;
  reg  [4:0] half_shift;
  reg        zero_setting;
  wire signed [7:0] half_raw;

  assign half_raw = 8'sd18 + $signed({3'b000, ref_exponent}) - $signed({3'b000, exponent});

  always @(posedge clk) begin
    if (pass_start) begin
      first_setting <= first_pass;
      half_shift <= half_raw[7] ? 5'd0 : (half_raw > 8'sd28) ? 5'd28 : half_raw[4:0];
      zero_setting <= (half_raw > 8'sd28);
    end
  end

  reg  [7:0]  readout_bin;
  reg         readout_imag;
  reg  [1:0]  readout_fit;
  reg  [10:0] readout_pulses;

  always @(posedge clk) begin
    if (read_request) begin
      readout_bin <= read_bin;
      readout_imag <= read_imag;
      readout_fit <= read_fit;
      readout_pulses <= read_pulses;
    end
  end

  // READ SCHEDULE
  // Bins go in groups of three, (4j + 1, 4j + 3, 4j + 2) << 2v, where the
  // first two keep both words in one bank and the banks of the two bins
  // differ, and the third has its words in both banks. Bin 0 comes last.
  reg        reading;
  reg  [3:0] slot;
  reg  [1:0] level;
  reg  [5:0] group;
  reg        zero_window;
  wire [5:0] group_last;
  wire       window_end;
  wire [7:0] bin_x;
  wire [7:0] bin_y;
  wire [7:0] bin_m;

  assign group_last = (level == 2'd0) ? 6'd63 : (level == 2'd1) ? 6'd15 : (level == 2'd2) ? 6'd3 : 6'd0;
  assign window_end = zero_window ? (slot == (SERIAL ? 4'd1 : 4'd0)) : (slot == WINDOW - 1);

  function [7:0] group_bin;
    input [5:0] index;
    input [1:0] member;
    input [1:0] depth;
    input       zero;
    reg   [7:0] base;
    begin
      base = {index, member};
      if (zero) begin
        group_bin = 8'd0;
      end else begin
        group_bin = base << {depth, 1'b0};
      end
    end
  endfunction

  assign bin_x = group_bin(group, 2'b01, level, zero_window);
  assign bin_y = group_bin(group, 2'b11, level, zero_window);
  assign bin_m = group_bin(group, 2'b10, level, zero_window);

  always @(posedge gated_clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      slot <= 4'd0;
      level <= 2'd0;
      group <= 6'd0;
      zero_window <= 1'b0;
    end else if (start_q) begin
      reading <= 1'b1;
      slot <= 4'd0;
      level <= 2'd0;
      group <= 6'd0;
      zero_window <= 1'b0;
    end else if (reading) begin
      if (window_end) begin
        slot <= 4'd0;
        if (zero_window) begin
          reading <= 1'b0;
        end else if (group == group_last) begin
          group <= 6'd0;
          if (level == 2'd3) begin
            zero_window <= 1'b1;
          end else begin
            level <= level + 2'd1;
          end
        end else begin
          group <= group + 6'd1;
        end
      end else begin
        slot <= slot + 4'd1;
      end
    end
  end

  // Word addresses. P = Z[k] is at bitrev9(k) and Q = Z[512 - k] at
  // bitrev9(512 - k). The bank is the parity of the address, the row its
  // upper eight bits.
  function [7:0] reverse8;
    input [7:0] value;
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        reverse8[bit_index] = value[7 - bit_index];
      end
    end
  endfunction

  function [7:0] q_row;
    input [7:0] bin;
    begin
      q_row = reverse8(8'd0 - bin);
    end
  endfunction

  function q_bank;
    input [7:0] bin;
    begin
      q_bank = (bin != 8'd0) & ~(^(8'd0 - bin));
    end
  endfunction

  // Read descriptor, which travels with the read to its data
  reg        read_valid_0;
  reg  [1:0] read_kind_0;        // serial: 1 P, 2 Q; paired: 0 M, 1 P pair, 2 Q pair
  reg        read_bank_0;        // bank of the first word
  reg        read_zero_0;
  reg  [7:0] read_bin_0;
  reg        read_valid_1;
  reg  [1:0] read_kind_1;
  reg        read_bank_1;
  reg        read_zero_1;
  reg  [7:0] read_bin_1;
  reg        live_valid;
  reg  [1:0] live_kind;
  reg        live_bank;
  reg        live_zero;
  reg  [7:0] live_bin;

  wire       slot_read;
  wire [1:0] slot_kind;
  wire       first_bank;
  wire [7:0] first_row;
  wire [7:0] second_row;
  wire       slot_two_reads;
  wire [7:0] slot_bin;

  generate
    if (SERIAL) begin : g_serial_read
      wire [1:0] member;

      assign member = (slot < SPACING) ? 2'd0 : (slot < 2 * SPACING) ? 2'd1 : 2'd2;
      assign slot_read = reading && (slot == 0 || slot == 1 || slot == SPACING || slot == SPACING + 1
                                     || slot == 2 * SPACING || slot == 2 * SPACING + 1);
      assign slot_kind = slot[0] ? 2'd2 : 2'd1;
      assign slot_bin = (member == 2'd0) ? bin_m : (member == 2'd1) ? bin_x : bin_y;
      assign first_bank = slot[0] ? q_bank(slot_bin) : ^slot_bin;
      assign first_row = slot[0] ? q_row(slot_bin) : reverse8(slot_bin);
      assign second_row = 8'd0;
      assign slot_two_reads = 1'b0;
    end else begin : g_paired_read
      assign slot_read = reading && (slot <= 4'd2);
      assign slot_kind = slot[1:0];
      assign slot_bin = (slot == 4'd0) ? bin_m : bin_x;
      assign first_bank = ^slot_bin;
      assign first_row = (slot == 4'd2) ? q_row(bin_x) : reverse8(slot_bin);
      assign second_row = (slot == 4'd0) ? q_row(bin_m) : (slot == 4'd1) ? reverse8(bin_y) : q_row(bin_y);
      assign slot_two_reads = ~zero_window;
    end
  endgenerate

  always @(posedge gated_clk) begin
    if (!rst_n) begin
      bank0_enable <= 1'b0;
      bank1_enable <= 1'b0;
    end else begin
      bank0_enable <= slot_read & (~first_bank | slot_two_reads);
      bank1_enable <= slot_read & (first_bank | slot_two_reads);
    end
  end

  always @(posedge gated_clk) begin
    bank0_address <= first_bank ? second_row : first_row;
    bank1_address <= first_bank ? first_row : second_row;
  end

  always @(posedge gated_clk) begin
    if (!rst_n) begin
      read_valid_0 <= 1'b0;
      read_valid_1 <= 1'b0;
      live_valid <= 1'b0;
    end else begin
      read_valid_0 <= slot_read;
      read_valid_1 <= read_valid_0;
      live_valid <= read_valid_1;
    end
  end

  always @(posedge gated_clk) begin
    read_kind_0 <= slot_kind;
    read_bank_0 <= first_bank;
    read_zero_0 <= zero_window;
    read_bin_0 <= slot_bin;
    read_kind_1 <= read_kind_0;
    read_bank_1 <= read_bank_0;
    read_zero_1 <= read_zero_0;
    read_bin_1 <= read_bin_0;
    live_kind <= read_kind_1;
    live_bank <= read_bank_1;
    live_zero <= read_zero_1;
    live_bin <= read_bin_1;
  end

  // BIN ISSUE
  wire [31:0] live_first;
  reg         issue_valid;
  reg  [31:0] issue_p;
  reg  [31:0] issue_q;
  reg  [7:0]  issue_bin;
  reg         issue_last;

  assign live_first = live_bank ? bank1_read_data : bank0_read_data;

  generate
    if (SERIAL) begin : g_serial_issue
      reg [31:0] held_p;

      always @(posedge gated_clk) begin
        if (live_valid && live_kind == 2'd1) begin
          held_p <= live_first;
        end
      end

      always @(*) begin
        issue_valid = live_valid && live_kind == 2'd2;
        issue_p = held_p;
        issue_q = live_first;
        issue_bin = live_bin;
        issue_last = live_zero;
      end
    end else begin : g_paired_issue
      wire [31:0] live_second;
      reg  [7:0]  bin_y_1;
      reg  [7:0]  bin_y_2;
      reg  [7:0]  live_bin_y;
      reg [31:0] held_m_p;
      reg [31:0] held_m_q;
      reg [31:0] held_x_p;
      reg [31:0] held_y_p;
      reg [31:0] held_y_q;
      reg [7:0]  held_m_bin;
      reg [7:0]  held_y_bin;
      reg        held_m_last;
      reg        issue_m_next;
      reg        issue_y_next;

      assign live_second = live_bank ? bank0_read_data : bank1_read_data;

      always @(posedge gated_clk) begin
        bin_y_1 <= bin_y;
        bin_y_2 <= bin_y_1;
        live_bin_y <= bin_y_2;
      end

      always @(posedge gated_clk) begin
        if (!rst_n) begin
          issue_m_next <= 1'b0;
          issue_y_next <= 1'b0;
        end else begin
          issue_m_next <= live_valid && live_kind == 2'd0;
          issue_y_next <= live_valid && live_kind == 2'd2;
        end
      end

      // Bin 0 reads its one word once and takes it as both P and Q
      always @(posedge gated_clk) begin
        if (live_valid && live_kind == 2'd0) begin
          held_m_p <= live_first;
          held_m_q <= live_zero ? live_first : live_second;
          held_m_bin <= live_bin;
          held_m_last <= live_zero;
        end
        if (live_valid && live_kind == 2'd1) begin
          held_x_p <= live_first;
          held_y_p <= live_second;
        end
        if (live_valid && live_kind == 2'd2) begin
          held_y_q <= live_second;
          held_y_bin <= live_bin_y;
        end
      end

      always @(*) begin
        issue_valid = issue_m_next | issue_y_next | (live_valid && live_kind == 2'd2);
        if (issue_m_next) begin
          issue_p = held_m_p;
          issue_q = held_m_q;
          issue_bin = held_m_bin;
          issue_last = held_m_last;
        end else if (issue_y_next) begin
          issue_p = held_y_p;
          issue_q = held_y_q;
          issue_bin = held_y_bin;
          issue_last = 1'b0;
        end else begin
          issue_p = held_x_p;
          issue_q = live_first;
          issue_bin = live_bin;
          issue_last = 1'b0;
        end
      end
    end
  endgenerate

  // A = P + conj(Q), B = P - conj(Q)
  wire signed [16:0] p_re;
  wire signed [16:0] p_im;
  wire signed [16:0] q_re;
  wire signed [16:0] q_im;
  wire signed [16:0] issue_a_re;
  wire signed [16:0] issue_a_im;
  wire signed [16:0] issue_b_re;
  wire signed [16:0] issue_b_im;

  assign p_re = {issue_p[15], issue_p[15:0]};
  assign p_im = {issue_p[31], issue_p[31:16]};
  assign q_re = {issue_q[15], issue_q[15:0]};
  assign q_im = {issue_q[31], issue_q[31:16]};
  assign issue_a_re = p_re + q_re;
  assign issue_a_im = p_im - q_im;
  assign issue_b_re = p_re - q_re;
  assign issue_b_im = p_im + q_im;

  // LANES
  // Each lane takes one bin every four cycles on its own multiplier, in the
  // order A_re B_im, A_im B_re, A_re B_re, A_im B_im. Bins are dealt to the
  // lanes in turn, so at most one lane finishes in a cycle.
  localparam integer LAST_LANE = MULTIPLIERS - 1;

  reg  [1:0] lane_pointer;

  always @(posedge gated_clk) begin
    if (!rst_n) begin
      lane_pointer <= 2'd0;
    end else if (issue_valid) begin
      lane_pointer <= (lane_pointer == LAST_LANE[1:0]) ? 2'd0 : lane_pointer + 2'd1;
    end
  end

  wire [MULTIPLIERS-1:0]    lane_ready;
  wire [MULTIPLIERS-1:0]    lane_busy;
  wire [35*MULTIPLIERS-1:0] lane_g_re;
  wire [35*MULTIPLIERS-1:0] lane_g_im;
  wire [8*MULTIPLIERS-1:0]  lane_bin;
  wire [MULTIPLIERS-1:0]    lane_last;

  genvar lane;
  generate
    for (lane = 0; lane < MULTIPLIERS; lane = lane + 1) begin : g_lane
      reg               active;
      reg        [1:0]  phase;
      reg signed [16:0] a_re;
      reg signed [16:0] a_im;
      reg signed [16:0] b_re;
      reg signed [16:0] b_im;
      reg        [7:0]  bin;
      reg               last;
      reg               op_valid;
      reg        [1:0]  op_phase;
      reg signed [16:0] op_x;
      reg signed [16:0] op_y;
      reg        [7:0]  op_bin;
      reg               op_last;
      reg               part_valid;
      reg        [1:0]  part_phase;
      reg signed [25:0] part_low;
      reg signed [25:0] part_high;
      reg        [7:0]  part_bin;
      reg               part_last;
      reg signed [34:0] g_re;
      reg signed [34:0] g_im;
      reg        [7:0]  g_bin;
      reg               g_last;
      reg               ready;
      wire              load;
      wire signed [34:0] product;

      assign load = issue_valid && lane_pointer == lane;

      always @(posedge gated_clk) begin
        if (!rst_n) begin
          active <= 1'b0;
          phase <= 2'd0;
        end else if (load) begin
          active <= 1'b1;
          phase <= 2'd0;
        end else if (active) begin
          active <= (phase != 2'd3);
          phase <= phase + 2'd1;
        end
      end

      always @(posedge gated_clk) begin
        if (load) begin
          a_re <= issue_a_re;
          a_im <= issue_a_im;
          b_re <= issue_b_re;
          b_im <= issue_b_im;
          bin <= issue_bin;
          last <= issue_last;
        end
      end

      // Operands
      always @(posedge gated_clk) begin
        if (!rst_n) begin
          op_valid <= 1'b0;
        end else begin
          op_valid <= active;
        end
      end

      always @(posedge gated_clk) begin
        op_phase <= phase;
        op_x <= phase[0] ? a_im : a_re;
        op_y <= (phase == 2'd0) ? b_im : (phase == 2'd3) ? b_im : b_re;
        op_bin <= bin;
        op_last <= last;
      end

      // Partial products of the low and high bytes of y
      always @(posedge gated_clk) begin
        if (!rst_n) begin
          part_valid <= 1'b0;
        end else begin
          part_valid <= op_valid;
        end
      end

      always @(posedge gated_clk) begin
        part_phase <= op_phase;
        part_low <= op_x * $signed({1'b0, op_y[7:0]});
        part_high <= op_x * $signed(op_y[16:8]);
        part_bin <= op_bin;
        part_last <= op_last;
      end

      // G_re = p0 - p1, G_im = p2 + p3
      assign product = {part_high[25], part_high, 8'd0} + {{9{part_low[25]}}, part_low};

      always @(posedge gated_clk) begin
        if (part_valid) begin
          case (part_phase)
            2'd0: g_re <= product;
            2'd1: g_re <= g_re - product;
            2'd2: g_im <= product;
            default: g_im <= g_im + product;
          endcase
        end
        if (part_valid && part_phase == 2'd3) begin
          g_bin <= part_bin;
          g_last <= part_last;
        end
      end

      always @(posedge gated_clk) begin
        if (!rst_n) begin
          ready <= 1'b0;
        end else begin
          ready <= part_valid && part_phase == 2'd3;
        end
      end

      assign lane_ready[lane] = ready;
      assign lane_busy[lane] = active | op_valid | part_valid | ready;
      assign lane_g_re[35*lane +: 35] = g_re;
      assign lane_g_im[35*lane +: 35] = g_im;
      assign lane_bin[8*lane +: 8] = g_bin;
      assign lane_last[lane] = g_last;
    end
  endgenerate

  // PRODUCT COLLECTION
  reg        collect_valid;
  reg [34:0] collect_re;
  reg [34:0] collect_im;
  reg [7:0]  collect_bin;
  reg        collect_last;
  reg [34:0] select_re;
  reg [34:0] select_im;
  reg [7:0]  select_bin;
  reg        select_last;
  integer    lane_index;

  always @(*) begin
    select_re = 35'd0;
    select_im = 35'd0;
    select_bin = 8'd0;
    select_last = 1'b0;
    for (lane_index = 0; lane_index < MULTIPLIERS; lane_index = lane_index + 1) begin
      if (lane_ready[lane_index]) begin
        select_re = select_re | lane_g_re[35*lane_index +: 35];
        select_im = select_im | lane_g_im[35*lane_index +: 35];
        select_bin = select_bin | lane_bin[8*lane_index +: 8];
        select_last = select_last | lane_last[lane_index];
      end
    end
  end

  always @(posedge gated_clk) begin
    if (!rst_n) begin
      collect_valid <= 1'b0;
    end else begin
      collect_valid <= |lane_ready;
    end
  end

  always @(posedge gated_clk) begin
    collect_re <= select_re;
    collect_im <= select_im;
    collect_bin <= select_bin;
    collect_last <= select_last;
  end

  // ALIGNMENT
  // V = sat_22(round(G * 2^22 / 2^d)), in three stages: rounding add,
  // shift, saturation.
  wire [57:0] round_term;
  reg         round_valid;
  reg  [57:0] round_re;
  reg  [57:0] round_im;
  reg  [7:0]  round_bin;
  reg         round_last;

  assign round_term = (half_shift == 5'd0) ? 58'd0 : (58'd1 << ({half_shift, 1'b0} - 6'd1));

  always @(posedge gated_clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= collect_valid;
    end
  end

  always @(posedge gated_clk) begin
    round_re <= {{1{collect_re[34]}}, collect_re, 22'd0} + round_term;
    round_im <= {{1{collect_im[34]}}, collect_im, 22'd0} + round_term;
    round_bin <= collect_bin;
    round_last <= collect_last;
  end

  reg         shift_valid;
  reg  [57:0] shift_re;
  reg  [57:0] shift_im;
  reg  [7:0]  shift_bin;
  reg         shift_last;

  always @(posedge gated_clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= round_valid;
    end
  end

  always @(posedge gated_clk) begin
    shift_re <= $signed(round_re) >>> {half_shift, 1'b0};
    shift_im <= $signed(round_im) >>> {half_shift, 1'b0};
    shift_bin <= round_bin;
    shift_last <= round_last;
  end

  function [22:0] saturate22;
    input [57:0] value;
    begin
      if (value[57:21] == {37{1'b0}} || value[57:21] == {37{1'b1}}) begin
        saturate22 = {1'b0, value[21:0]};
      end else if (value[57]) begin
        saturate22 = {1'b1, 1'b1, 21'd0};
      end else begin
        saturate22 = {1'b1, 1'b0, {21{1'b1}}};
      end
    end
  endfunction

  wire [22:0] saturated_re;
  wire [22:0] saturated_im;
  reg         value_valid;
  reg  [21:0] value_re;
  reg  [21:0] value_im;
  reg  [7:0]  value_bin;
  reg         value_last;

  assign saturated_re = saturate22(shift_re);
  assign saturated_im = saturate22(shift_im);

  always @(posedge gated_clk) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
      saturation <= 1'b0;
    end else begin
      value_valid <= shift_valid;
      saturation <= shift_valid & ~zero_setting & (saturated_re[22] | saturated_im[22]);
    end
  end

  always @(posedge gated_clk) begin
    value_re <= zero_setting ? 22'd0 : saturated_re[21:0];
    value_im <= zero_setting ? 22'd0 : saturated_im[21:0];
    value_bin <= shift_bin;
    value_last <= shift_last;
  end

  // ACCUMULATORS
  // Port A reads a bin for the pass, two cycles ahead of its value, or for a
  // readout. Port B writes acc + V, or V alone on the first pass of a run.
  reg         acc_read_enable;
  reg  [7:0]  acc_read_address;
  reg         acc_write_enable;
  reg  [7:0]  acc_write_address;
  reg  [31:0] acc_write_re;
  reg  [31:0] acc_write_im;
  wire [31:0] acc_read_re;
  wire [31:0] acc_read_im;
  wire [31:0] acc_unused_re;
  wire [31:0] acc_unused_im;
  reg         readout_read;
  wire [31:0] acc_old_re;
  wire [31:0] acc_old_im;

  always @(posedge gated_clk) begin
    if (!rst_n) begin
      acc_read_enable <= 1'b0;
      acc_write_enable <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      acc_read_enable <= (collect_valid & ~first_setting) | read_q;
      acc_write_enable <= value_valid;
      pass_done <= value_valid & value_last;
    end
  end

  always @(posedge gated_clk) begin
    acc_read_address <= read_q ? readout_bin : collect_bin;
    acc_write_address <= value_bin;
    acc_write_re <= acc_old_re + {{10{value_re[21]}}, value_re};
    acc_write_im <= acc_old_im + {{10{value_im[21]}}, value_im};
  end

  assign acc_old_re = first_setting ? 32'd0 : acc_read_re;
  assign acc_old_im = first_setting ? 32'd0 : acc_read_im;

  pna_sram_2p_256x32 u_acr (
    .clk          (gated_clk),
    .scan_mode    (scan_mode),
    .a_enable     (acc_read_enable),
    .a_write      (1'b0),
    .a_address    (acc_read_address),
    .a_write_data (32'd0),
    .a_read_data  (acc_read_re),
    .b_enable     (acc_write_enable),
    .b_write      (1'b1),
    .b_address    (acc_write_address),
    .b_write_data (acc_write_re),
    .b_read_data  (acc_unused_re)
  );

  pna_sram_2p_256x32 u_aci (
    .clk          (gated_clk),
    .scan_mode    (scan_mode),
    .a_enable     (acc_read_enable),
    .a_write      (1'b0),
    .a_address    (acc_read_address),
    .a_write_data (32'd0),
    .a_read_data  (acc_read_im),
    .b_enable     (acc_write_enable),
    .b_write      (1'b1),
    .b_address    (acc_write_address),
    .b_write_data (acc_write_im),
    .b_read_data  (acc_unused_im)
  );

  // READOUT
  // value = sign(acc) * floor((2 |acc| 2^(15 - L) + P) / (2 P)), one
  // quotient bit a cycle over a 42-bit numerator.
  reg        readout_wait_1;
  reg        readout_wait_2;
  reg        readout_magnitude;
  reg        readout_prepare;
  reg        dividing;
  reg  [5:0] divide_count;
  reg        negative;
  reg [31:0] magnitude;
  reg [11:0] remainder;
  reg [41:0] quotient;
  wire [31:0] readout_acc;
  wire [12:0] trial;
  wire [11:0] divisor;
  wire [41:0] numerator;

  assign readout_acc = readout_imag ? acc_read_im : acc_read_re;
  assign divisor = {readout_pulses, 1'b0};
  assign numerator = ({10'd0, magnitude} << (4'd10 - {2'b00, readout_fit})) + {31'd0, readout_pulses};
  assign trial = {remainder, quotient[41]} - {1'b0, divisor};

  always @(posedge gated_clk) begin
    if (!rst_n) begin
      readout_read <= 1'b0;
      readout_wait_1 <= 1'b0;
      readout_wait_2 <= 1'b0;
      readout_magnitude <= 1'b0;
      readout_prepare <= 1'b0;
      dividing <= 1'b0;
      divide_count <= 6'd0;
      read_done <= 1'b0;
    end else begin
      readout_read <= read_q;
      readout_wait_1 <= readout_read;
      readout_wait_2 <= readout_wait_1;
      readout_magnitude <= readout_wait_2;
      readout_prepare <= readout_magnitude;
      if (readout_prepare) begin
        dividing <= 1'b1;
        divide_count <= 6'd41;
      end else if (dividing) begin
        dividing <= (divide_count != 6'd0);
        divide_count <= divide_count - 6'd1;
      end
      read_done <= dividing && divide_count == 6'd0;
    end
  end

  always @(posedge gated_clk) begin
    if (readout_wait_2) begin
      negative <= readout_acc[31];
      magnitude <= readout_acc[31] ? 32'd0 - readout_acc : readout_acc;
    end
    if (readout_magnitude) begin
      remainder <= 12'd0;
      quotient <= numerator;
    end else if (dividing) begin
      remainder <= trial[12] ? {remainder[10:0], quotient[41]} : trial[11:0];
      quotient <= {quotient[40:0], ~trial[12]};
    end
    if (dividing && divide_count == 6'd0) begin
      if (readout_pulses == 11'd0) begin
        read_data <= 32'd0;
      end else if (negative) begin
        read_data <= 32'd0 - {quotient[30:0], ~trial[12]};
      end else begin
        read_data <= {quotient[30:0], ~trial[12]};
      end
    end
  end

  // BUSY
  assign busy = reading | read_valid_0 | read_valid_1 | live_valid | (|lane_busy)
              | collect_valid | round_valid | shift_valid | value_valid | acc_write_enable
              | acc_read_enable | pass_done | saturation
              | readout_read | readout_wait_1 | readout_wait_2 | readout_magnitude
              | readout_prepare | dividing | read_done;

endmodule
