// Window multiplier and record writer for the residual stream.
module pna_window (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_mode,

  // RESIDUAL STREAM
  input  wire        res_start,
  input  wire        res_end,
  input  wire        res_valid,
  input  wire [12:0] res_pos,
  input  wire [15:0] res0,
  input  wire [15:0] res1,

  // RUN STATE
  input  wire        run_active,
  input  wire        admit,            // records still needed
  input  wire [11:0] record_offset,
  input  wire [1:0]  buffer_free,

  // RECORD EVENTS
  output wire        claim,
  output wire        claim_buffer,
  output wire        release_record,
  output wire        release_buffer,
  output wire        drop,
  output wire        record_full,      // last residual taken
  output wire        record_done,      // last word on the SRAM pins
  output wire        done_buffer,
  output wire [1:0]  done_shift,

  // RECORD WRITE PORT
  output reg         write_enable,
  output reg         write_buffer,
  output reg         write_bank,
  output reg  [7:0]  write_row,
  output reg  [31:0] write_data,

  // WINDOW TABLE
  input  wire        table_request,
  input  wire        table_write,
  input  wire [7:0]  table_index,
  input  wire [15:0] table_write_data,
  input  wire [1:0]  table_strobe,
  output reg         table_done,
  output wire [15:0] table_read_data
);

  // INPUT REGISTERS
  reg        start_q;
  reg        end_q;
  reg        valid_q;
  reg [12:0] pos_q;
  reg [15:0] res0_q;
  reg [15:0] res1_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      end_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      start_q <= res_start;
      end_q <= res_end;
      valid_q <= res_valid;
    end
  end

  always @(posedge clk) begin
    pos_q <= res_pos;
    res0_q <= res0;
    res1_q <= res1;
  end

  // CLAIM AND RELEASE
  reg        accepting;
  reg        accept_buffer;
  wire [13:0] index;
  wire       in_record;
  wire       accept;

  assign index = {1'b0, pos_q} - {2'b00, record_offset};
  assign in_record = (index[13:9] == 5'd0);
  assign accept = accepting & run_active & valid_q & in_record;

  assign claim = start_q & ~accepting & admit & (buffer_free != 2'b00);
  assign claim_buffer = ~buffer_free[0];
  assign release_record = accepting & (end_q | ~run_active);
  assign release_buffer = accept_buffer;
  assign drop = (start_q & ~accepting & admit & (buffer_free == 2'b00))
              | (accepting & end_q & run_active);
  assign record_full = accept & (index[8:0] == 9'd511);

  always @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      accept_buffer <= 1'b0;
    end else if (claim) begin
      accepting <= 1'b1;
      accept_buffer <= claim_buffer;
    end else if (release_record | record_full) begin
      accepting <= 1'b0;
    end
  end

  // WINDOW READ
  reg         win_enable;
  reg         win_write;
  reg  [7:0]  win_address;
  reg  [15:0] win_mask;
  reg  [15:0] win_data_in;
  wire [15:0] win_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      win_enable <= 1'b0;
      win_write <= 1'b0;
    end else begin
      win_enable <= accept | table_request;
      win_write <= table_request & table_write;
    end
  end

  // The second half of the window mirrors the first, w[i] = WIN[511 - i]
  always @(posedge clk) begin
    if (table_request) begin
      win_address <= table_index;
    end else begin
      win_address <= index[8] ? ~index[7:0] : index[7:0];
    end
    win_mask <= {{8{table_strobe[1]}}, {8{table_strobe[0]}}};
    win_data_in <= table_write_data;
  end

  pna_sram_1p_256x16 u_win (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (win_enable),
    .write      (win_write),
    .address    (win_address),
    .write_mask (win_mask),
    .write_data (win_data_in),
    .read_data  (win_data)
  );

  // TABLE ACCESS
  reg table_wait;
  reg table_wait_2;

  always @(posedge clk) begin
    if (!rst_n) begin
      table_wait <= 1'b0;
      table_wait_2 <= 1'b0;
      table_done <= 1'b0;
    end else begin
      table_wait <= table_request;
      table_wait_2 <= table_wait;
      table_done <= table_wait_2;
    end
  end

  assign table_read_data = win_data;

  // RESIDUAL PIPELINE
  // Stages 1 to 3 wait for the window word. A released record kills its own
  // words in flight, so they never write a buffer that is claimed again.
  reg  [4:1]  stage_valid;
  reg  [4:1]  stage_buffer;
  reg  [4:1]  stage_last;
  reg  [8:0]  stage_index [1:4];
  reg  [15:0] stage_res0 [1:3];
  reg  [15:0] stage_res1 [1:3];
  wire [4:1]  stage_kill;

  genvar stage;
  generate
    for (stage = 1; stage <= 4; stage = stage + 1) begin : g_kill
      assign stage_kill[stage] = release_record & (stage_buffer[stage] == release_buffer);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 4'b0000;
    end else begin
      stage_valid[1] <= accept;
      stage_valid[2] <= stage_valid[1] & ~stage_kill[1];
      stage_valid[3] <= stage_valid[2] & ~stage_kill[2];
      stage_valid[4] <= stage_valid[3] & ~stage_kill[3];
    end
  end

  always @(posedge clk) begin
    stage_buffer[1] <= accept_buffer;
    stage_last[1] <= record_full;
    stage_index[1] <= index[8:0];
    stage_res0[1] <= res0_q;
    stage_res1[1] <= res1_q;
    stage_buffer[4:2] <= stage_buffer[3:1];
    stage_last[4:2] <= stage_last[3:1];
    stage_index[2] <= stage_index[1];
    stage_index[3] <= stage_index[2];
    stage_index[4] <= stage_index[3];
    stage_res0[2] <= stage_res0[1];
    stage_res0[3] <= stage_res0[2];
    stage_res1[2] <= stage_res1[1];
    stage_res1[3] <= stage_res1[2];
  end

  // WINDOW PRODUCTS
  reg signed [31:0] product0;
  reg signed [31:0] product1;

  always @(posedge clk) begin
    product0 <= $signed(stage_res0[3]) * $signed({1'b0, win_data});
    product1 <= $signed(stage_res1[3]) * $signed({1'b0, win_data});
  end

  // ROUNDING AND WRITE
  reg         write_last;

  // The low half of each sum lies below the record LSB
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] rounded0;
  wire [31:0] rounded1;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rounded0 = product0 + 32'sd32768;
  assign rounded1 = product1 + 32'sd32768;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= stage_valid[4] & ~stage_kill[4];
    end
  end

  always @(posedge clk) begin
    write_buffer <= stage_buffer[4];
    write_bank <= ^stage_index[4];
    write_row <= stage_index[4][8:1];
    write_data <= {rounded1[31:16], rounded0[31:16]};
    write_last <= stage_last[4];
  end

  // STAGE-0 SHIFT FLAGS
  // Each buffer keeps its own flags, because the last words of one record
  // can still be in the pipeline when the next record is claimed.
  reg  [1:0] fits14;
  reg  [1:0] fits15;
  wire       word_fits14;
  wire       word_fits15;
  wire       record_fits14;
  wire       record_fits15;

  assign word_fits14 = (write_data[15:13] == 3'b000 || write_data[15:13] == 3'b111)
                     && (write_data[31:29] == 3'b000 || write_data[31:29] == 3'b111);
  assign word_fits15 = (write_data[15] == write_data[14]) && (write_data[31] == write_data[30]);

  always @(posedge clk) begin
    if (!rst_n) begin
      fits14 <= 2'b11;
      fits15 <= 2'b11;
    end else begin
      if (claim) begin
        fits14[claim_buffer] <= 1'b1;
        fits15[claim_buffer] <= 1'b1;
      end
      if (write_enable) begin
        fits14[write_buffer] <= fits14[write_buffer] & word_fits14;
        fits15[write_buffer] <= fits15[write_buffer] & word_fits15;
      end
    end
  end

  assign record_fits14 = fits14[write_buffer] & word_fits14;
  assign record_fits15 = fits15[write_buffer] & word_fits15;

  assign record_done = write_enable & write_last;
  assign done_buffer = write_buffer;
  assign done_shift = record_fits14 ? 2'd0 : (record_fits15 ? 2'd1 : 2'd2);

endmodule
