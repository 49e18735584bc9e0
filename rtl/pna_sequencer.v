// Pulse sequencer: run control, record buffer owners, counts and core accesses.
module pna_sequencer (
  input  wire        clk,
  input  wire        rst_n,

  // CORE ACCESS
  input  wire        core_request,
  input  wire [11:2] core_address,
  input  wire        core_write,
  input  wire [31:0] core_write_data,
  output reg         core_done,
  output reg  [31:0] core_read_data,
  output reg         core_error,

  // RUN
  output reg         run_active,
  output reg         seq_idle,
  output reg         seq_done,
  output reg  [1:0]  run_fit,
  output reg  [11:0] run_offset,
  output reg  [4:0]  run_reference,
  output wire        admit,

  // WRITER EVENTS
  input  wire        claim,
  input  wire        claim_buffer,
  input  wire        release_record,
  input  wire        release_buffer,
  input  wire        drop,
  input  wire        record_full,
  input  wire        record_done,
  input  wire        done_buffer,
  input  wire [1:0]  done_shift,

  // OWNERS
  output wire [1:0]  buffer_free,
  output wire [1:0]  writer_owns,
  output wire [1:0]  engine_owns,
  output wire [1:0]  cross_owns,

  // ENGINE
  output reg         engine_start,
  output reg  [1:0]  engine_first_shift,
  input  wire        engine_done,
  input  wire [4:0]  engine_exponent,

  // CROSS-SPECTRUM
  output reg         pass_start,
  output wire        pass_first,
  output reg  [4:0]  pass_exponent,
  input  wire        pass_done,
  input  wire        saturation,
  output reg         read_request,
  output wire [10:0] read_pulses,
  input  wire        read_done,
  input  wire [31:0] read_data,

  // TABLES
  output reg         window_request,
  input  wire        window_done,
  input  wire [15:0] window_read_data,
  output reg         twiddle_request,
  input  wire        twiddle_done,
  input  wire [31:0] twiddle_read_data
);

  localparam RUN_IDLE = 2'd0;
  localparam RUN_ACTIVE = 2'd1;
  localparam RUN_DRAIN = 2'd2;

  localparam OWNER_FREE = 3'd0;
  localparam OWNER_WRITER = 3'd1;
  localparam OWNER_ENGINE_WAIT = 3'd2;
  localparam OWNER_ENGINE = 3'd3;
  localparam OWNER_CROSS_WAIT = 3'd4;
  localparam OWNER_CROSS = 3'd5;

  // ACCESS DECODE
  wire control_hit;
  wire status_hit;
  wire twiddle_hit;
  wire window_hit;
  wire spectrum_hit;
  wire start_command;
  wire abort_command;
  wire start_refused;
  wire table_refused;
  wire do_start;
  wire do_abort;

  assign control_hit = (core_address == 10'h006);
  assign status_hit = (core_address[11:6] == 6'b000001);
  assign twiddle_hit = (core_address[11:9] == 3'b001);
  assign window_hit = (core_address[11:10] == 2'b01);
  assign spectrum_hit = core_address[11];

  reg [1:0] run_state;

  assign start_command = core_request & control_hit & core_write & core_write_data[0];
  assign abort_command = core_request & control_hit & core_write & core_write_data[1];
  assign start_refused = start_command & (run_state != RUN_IDLE);
  assign table_refused = (twiddle_hit | window_hit) & (run_state != RUN_IDLE);
  assign do_start = start_command & (run_state == RUN_IDLE);
  assign do_abort = abort_command & ~start_command & (run_state == RUN_ACTIVE);

  // RUN SETTINGS
  reg [10:0] run_pulses;
  reg        run_first;

  always @(posedge clk) begin
    if (!rst_n) begin
      run_fit <= 2'd0;
      run_offset <= 12'd0;
      run_pulses <= 11'd0;
      run_reference <= 5'd0;
    end else if (do_start) begin
      run_fit <= core_write_data[3:2];
      run_offset <= core_write_data[15:4];
      run_pulses <= core_write_data[26:16];
      run_reference <= core_write_data[31:27];
    end
  end

  // COUNTS
  reg [10:0] records_taken;
  reg [10:0] pulses_done;
  reg [15:0] pulses_dropped;
  reg [15:0] saturations;
  reg [4:0]  last_exponent;

  assign admit = (run_state == RUN_ACTIVE) && (records_taken < run_pulses);
  assign read_pulses = pulses_done;

  always @(posedge clk) begin
    if (!rst_n) begin
      records_taken <= 11'd0;
    end else if (do_start) begin
      records_taken <= 11'd0;
    end else if (record_full) begin
      records_taken <= records_taken + 11'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulses_done <= 11'd0;
      pulses_dropped <= 16'd0;
      saturations <= 16'd0;
    end else if (do_start) begin
      pulses_done <= 11'd0;
      pulses_dropped <= 16'd0;
      saturations <= 16'd0;
    end else begin
      if (pass_done) begin
        pulses_done <= pulses_done + 11'd1;
      end
      if (drop && pulses_dropped != 16'hffff) begin
        pulses_dropped <= pulses_dropped + 16'd1;
      end
      if (saturation && saturations != 16'hffff) begin
        saturations <= saturations + 16'd1;
      end
    end
  end

  // BUFFER OWNERS
  reg  [2:0] owner [0:1];
  reg  [1:0] buffer_shift [0:1];
  reg  [4:0] buffer_exponent [0:1];
  reg        engine_busy;
  reg        engine_buffer;
  reg        cross_busy;
  reg        cross_buffer;
  wire       engine_go;
  wire       engine_next;
  wire       cross_go;
  wire       cross_next;
  wire       readout_go;

  assign engine_go = ~engine_busy & ((owner[0] == OWNER_ENGINE_WAIT) | (owner[1] == OWNER_ENGINE_WAIT));
  assign engine_next = (owner[0] == OWNER_ENGINE_WAIT) ? 1'b0 : 1'b1;
  assign cross_go = ~cross_busy & ~readout_go
                  & ((owner[0] == OWNER_CROSS_WAIT) | (owner[1] == OWNER_CROSS_WAIT));
  assign cross_next = (owner[0] == OWNER_CROSS_WAIT) ? 1'b0 : 1'b1;

  genvar buffer;
  generate
    for (buffer = 0; buffer < 2; buffer = buffer + 1) begin : g_owner
      always @(posedge clk) begin
        if (!rst_n) begin
          owner[buffer] <= OWNER_FREE;
        end else begin
          case (owner[buffer])
            OWNER_FREE: begin
              if (claim && claim_buffer == buffer) begin
                owner[buffer] <= OWNER_WRITER;
              end
            end
            OWNER_WRITER: begin
              if (release_record && release_buffer == buffer) begin
                owner[buffer] <= OWNER_FREE;
              end else if (record_done && done_buffer == buffer) begin
                owner[buffer] <= OWNER_ENGINE_WAIT;
              end
            end
            OWNER_ENGINE_WAIT: begin
              if (engine_go && engine_next == buffer) begin
                owner[buffer] <= OWNER_ENGINE;
              end
            end
            OWNER_ENGINE: begin
              if (engine_done) begin
                owner[buffer] <= OWNER_CROSS_WAIT;
              end
            end
            OWNER_CROSS_WAIT: begin
              if (cross_go && cross_next == buffer) begin
                owner[buffer] <= OWNER_CROSS;
              end
            end
            OWNER_CROSS: begin
              if (pass_done) begin
                owner[buffer] <= OWNER_FREE;
              end
            end
            default: begin
              owner[buffer] <= OWNER_FREE;
            end
          endcase
        end
      end

      always @(posedge clk) begin
        if (record_done && done_buffer == buffer) begin
          buffer_shift[buffer] <= done_shift;
        end
        if (engine_done && engine_buffer == buffer) begin
          buffer_exponent[buffer] <= engine_exponent;
        end
      end

      assign buffer_free[buffer] = (owner[buffer] == OWNER_FREE);
      assign writer_owns[buffer] = (owner[buffer] == OWNER_WRITER);
      assign engine_owns[buffer] = (owner[buffer] == OWNER_ENGINE);
      assign cross_owns[buffer] = (owner[buffer] == OWNER_CROSS);
    end
  endgenerate

  // ENGINE AND PASS STARTS
  always @(posedge clk) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      engine_start <= 1'b0;
      cross_busy <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      engine_start <= engine_go;
      if (engine_go) begin
        engine_busy <= 1'b1;
      end else if (engine_done) begin
        engine_busy <= 1'b0;
      end
      pass_start <= cross_go;
      if (cross_go) begin
        cross_busy <= 1'b1;
      end else if (pass_done) begin
        cross_busy <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (engine_go) begin
      engine_buffer <= engine_next;
      engine_first_shift <= buffer_shift[engine_next];
    end
    if (cross_go) begin
      cross_buffer <= cross_next;
      pass_exponent <= buffer_exponent[cross_next];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      run_first <= 1'b1;
    end else if (do_start) begin
      run_first <= 1'b1;
    end else if (pass_start) begin
      run_first <= 1'b0;
    end
  end

  assign pass_first = run_first;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_exponent <= 5'd0;
    end else if (pass_done) begin
      last_exponent <= buffer_exponent[cross_buffer];
    end
  end

  // RUN STATE
  wire run_complete;
  wire drained;

  assign run_complete = (run_state == RUN_ACTIVE) & pass_done & (pulses_done + 11'd1 == run_pulses);
  assign drained = (owner[0] == OWNER_FREE) & (owner[1] == OWNER_FREE) & ~engine_busy & ~cross_busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      run_state <= RUN_IDLE;
      run_active <= 1'b0;
    end else begin
      case (run_state)
        RUN_IDLE: begin
          if (do_start) begin
            run_state <= RUN_ACTIVE;
            run_active <= 1'b1;
          end
        end
        RUN_ACTIVE: begin
          if (do_abort) begin
            run_state <= RUN_DRAIN;
            run_active <= 1'b0;
          end else if (run_complete) begin
            run_state <= RUN_IDLE;
            run_active <= 1'b0;
          end
        end
        RUN_DRAIN: begin
          if (drained) begin
            run_state <= RUN_IDLE;
          end
        end
        default: begin
          run_state <= RUN_IDLE;
          run_active <= 1'b0;
        end
      endcase
    end
  end

  // The idle and done levels cross to pclk, so they clear at once in reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_idle <= 1'b1;
      seq_done <= 1'b0;
    end else begin
      seq_idle <= (run_state == RUN_IDLE) ? ~do_start
                : (run_state == RUN_ACTIVE) ? run_complete & ~do_abort
                : drained;
      if (do_start) begin
        seq_done <= 1'b0;
      end else if (run_complete & ~do_abort) begin
        seq_done <= 1'b1;
      end
    end
  end

  // CORE ACCESSES
  localparam ACCESS_IDLE = 3'd0;
  localparam ACCESS_WINDOW = 3'd1;
  localparam ACCESS_TWIDDLE = 3'd2;
  localparam ACCESS_HOLD = 3'd3;
  localparam ACCESS_READOUT = 3'd4;

  reg  [2:0]  access_state;
  reg  [31:0] status_data;

  assign readout_go = (access_state == ACCESS_HOLD) & ~cross_busy;

  always @(*) begin
    case (core_address[5:2])
      4'h0: status_data = {21'd0, pulses_done};
      4'h1: status_data = {16'd0, pulses_dropped};
      4'h2: status_data = {16'd0, saturations};
      4'h3: status_data = {27'd0, last_exponent};
      4'h4: status_data = {5'd0, run_pulses, run_offset, 2'b00, run_fit};
      default: status_data = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      window_request <= 1'b0;
      twiddle_request <= 1'b0;
      read_request <= 1'b0;
      core_done <= 1'b0;
      core_error <= 1'b0;
    end else begin
      window_request <= 1'b0;
      twiddle_request <= 1'b0;
      read_request <= 1'b0;
      core_done <= 1'b0;
      core_error <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (core_request) begin
            if (start_refused | table_refused) begin
              core_done <= 1'b1;
              core_error <= 1'b1;
            end else if (window_hit) begin
              window_request <= 1'b1;
              access_state <= ACCESS_WINDOW;
            end else if (twiddle_hit) begin
              twiddle_request <= 1'b1;
              access_state <= ACCESS_TWIDDLE;
            end else if (spectrum_hit & ~core_write) begin
              access_state <= ACCESS_HOLD;
            end else begin
              core_done <= 1'b1;
            end
          end
        end
        ACCESS_WINDOW: begin
          if (window_done) begin
            core_done <= 1'b1;
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_TWIDDLE: begin
          if (twiddle_done) begin
            core_done <= 1'b1;
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_HOLD: begin
          if (readout_go) begin
            read_request <= 1'b1;
            access_state <= ACCESS_READOUT;
          end
        end
        ACCESS_READOUT: begin
          if (read_done) begin
            core_done <= 1'b1;
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    case (access_state)
      ACCESS_IDLE: core_read_data <= (status_hit & ~core_write) ? status_data : 32'd0;
      ACCESS_WINDOW: core_read_data <= core_write ? 32'd0 : {16'd0, window_read_data};
      ACCESS_TWIDDLE: core_read_data <= core_write ? 32'd0 : twiddle_read_data;
      default: core_read_data <= read_data;
    endcase
  end

endmodule
