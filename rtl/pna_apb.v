// APB slave with the pclk registers and both ends of the core access handshake.
module pna_apb #(
  parameter MULTIPLIERS = 2
) (
  input  wire        pclk,
  input  wire        presetn,               // synchronized release
  input  wire        presetn_clocked,       // asserted and released at pclk edges
  input  wire        select_rst_n,          // rst_n in pclk, asserted at once
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [11:0] apb_paddr,             // bits 1:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  input  wire [31:0] apb_pwdata,
  input  wire [3:0]  apb_pstrb,
  output reg  [31:0] apb_prdata,
  output reg         apb_pready,
  output reg         apb_pslverr,
  output reg         irq,
  output reg         clock_select,
  input  wire        clock_wb_on,           // pclk
  input  wire        clock_nb_on,
  input  wire        clock_switch_pending,
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        core_activity,         // toggle in clk_core
  input  wire        seq_idle,
  input  wire        seq_done,
  output reg         core_request,
  output wire [11:2] core_address,
  output wire        core_write,
  output wire [31:0] core_write_data,
  output wire [3:0]  core_strobe,
  input  wire        core_done,
  input  wire [31:0] core_read_data,
  input  wire        core_error
);

  localparam [31:0] IDENTIFIER = 32'h504E4131;

  localparam [9:0] ADDRESS_ID            = 10'h000;
  localparam [9:0] ADDRESS_FIT_LENGTH    = 10'h001;
  localparam [9:0] ADDRESS_RECORD_OFFSET = 10'h002;
  localparam [9:0] ADDRESS_PULSES        = 10'h003;
  localparam [9:0] ADDRESS_REF_EXPONENT  = 10'h004;
  localparam [9:0] ADDRESS_CLOCK_SELECT  = 10'h005;
  localparam [9:0] ADDRESS_CONTROL       = 10'h006;
  localparam [9:0] ADDRESS_STATUS        = 10'h007;
  localparam [9:0] ADDRESS_IRQ_ENABLE    = 10'h008;
  localparam [9:0] ADDRESS_IRQ_STATUS    = 10'h009;
  localparam [9:0] ADDRESS_MULTIPLIERS   = 10'h00A;

  localparam [9:0] TIMEOUT_LAST = 10'd1023;
  localparam [3:0] START_GUARD  = 4'd15;

  // pclk registers
  reg  [1:0]  fit_length;
  reg  [11:0] record_offset;
  reg  [10:0] pulses;
  reg  [4:0]  ref_exponent;
  reg         irq_enable;
  reg         irq_status;
  reg         select_written;        // CLOCK_SELECT written during this rst_n

  // pclk end of the handshake
  reg         responded;             // PREADY, cleared at pclk edges
  reg         access_wait;           // APB transfer waits for the core
  reg         access_started;        // its request has been raised
  reg  [9:0]  timeout_count;
  reg         request;
  reg         blocked;
  reg         start_outstanding;
  reg         start_launched;        // a start's launch, one cycle before
  reg  [3:0]  start_guard;
  reg  [9:0]  held_address;          // never reset
  reg         held_write;
  reg  [31:0] held_data;
  reg  [3:0]  held_strobe;

  // core end of the handshake
  reg         core_busy;
  reg         core_ack;
  reg  [31:0] response_data;
  reg         response_error;

  // status in pclk
  reg         done_previous;
  reg         activity_previous;
  reg  [3:0]  activity_count;

  wire        request_seen;
  wire        ack_seen;
  wire        core_running_seen;
  wire        idle_seen;
  wire        done_seen;
  wire        activity_seen;

  // CROSSINGS
  pna_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  pna_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (ack_seen)
  );

  pna_sync u_core_reset_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running_seen)
  );

  pna_sync u_idle_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (seq_idle),
    .q     (idle_seen)
  );

  pna_sync u_done_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (seq_done),
    .q     (done_seen)
  );

  pna_sync u_activity_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_activity),
    .q     (activity_seen)
  );

  // DECODE
  wire [9:0]  word_address = apb_paddr[11:2];
  // A transfer starts on any selected cycle that no response is pending for, so an access whose setup
  // phase fell while the slave was still held in reset is answered one cycle late rather than never.
  wire        setup = apb_psel & ~access_wait & ~responded;
  wire        is_core = (word_address[9:7] != 3'd0) ||
                        (word_address[9:4] == 6'd1) ||
                        (word_address == ADDRESS_CONTROL);
  wire        local_setup = setup & ~is_core;
  wire        core_setup = setup & is_core;
  wire        local_write = local_setup & apb_pwrite;
  wire        core_reset_seen = ~core_running_seen;

  wire [10:0] pulses_mask = {{3{apb_pstrb[1]}}, {8{apb_pstrb[0]}}};
  wire [10:0] pulses_merged = (pulses & ~pulses_mask) | (apb_pwdata[10:0] & pulses_mask);
  wire        pulses_valid = (pulses_merged != 11'd0) && (pulses_merged <= 11'd1024);

  // A start counts as a run from its launch until the synchronized idle has
  // fallen, or START_GUARD cycles after its acknowledge, so a CLOCK_SELECT
  // write can not slip in while the idle level still lags.
  wire        select_idle = core_reset_seen | (idle_seen & ~start_outstanding & (start_guard == 4'd0));
  wire        select_write = local_write & (word_address == ADDRESS_CLOCK_SELECT) & select_idle;

  wire        local_error = local_write &
                            (((word_address == ADDRESS_PULSES) & ~pulses_valid) |
                             ((word_address == ADDRESS_CLOCK_SELECT) & ~select_idle));

  wire        core_active = activity_count != 4'd0;
  wire [7:0]  status = {blocked, core_reset_seen, clock_switch_pending, clock_nb_on,
                        clock_wb_on, core_active, done_seen, idle_seen};

  reg  [31:0] local_read_data;

  always @(*) begin
    local_read_data = 32'd0;
    if (word_address[9:4] == 6'd0) begin
      case (word_address[3:0])
        ADDRESS_ID[3:0]:            local_read_data = IDENTIFIER;
        ADDRESS_FIT_LENGTH[3:0]:    local_read_data = {30'd0, fit_length};
        ADDRESS_RECORD_OFFSET[3:0]: local_read_data = {20'd0, record_offset};
        ADDRESS_PULSES[3:0]:        local_read_data = {21'd0, pulses};
        ADDRESS_REF_EXPONENT[3:0]:  local_read_data = {27'd0, ref_exponent};
        ADDRESS_CLOCK_SELECT[3:0]:  local_read_data = {31'd0, clock_select};
        ADDRESS_STATUS[3:0]:        local_read_data = {24'd0, status};
        ADDRESS_IRQ_ENABLE[3:0]:    local_read_data = {31'd0, irq_enable};
        ADDRESS_IRQ_STATUS[3:0]:    local_read_data = {31'd0, irq_status};
        ADDRESS_MULTIPLIERS[3:0]:   local_read_data = MULTIPLIERS;
        default:                    local_read_data = 32'd0;
      endcase
    end
  end

  // HANDSHAKE EVENTS
  wire handshake_free = ~request & ~ack_seen;
  wire core_refused = core_reset_seen | blocked;
  wire launch = access_wait & ~access_started & handshake_free & ~core_reset_seen &
                (timeout_count != TIMEOUT_LAST);
  wire complete = access_wait & access_started & request & ack_seen & ~core_reset_seen;
  wire cut = access_wait & core_reset_seen;
  wire timed_out = access_wait & ~complete & ~cut & (timeout_count == TIMEOUT_LAST);
  wire access_end = complete | cut | timed_out;
  wire refused = core_setup & core_refused;
  wire respond = local_setup | refused | access_end;
  wire respond_error = local_setup ? local_error : ~complete | response_error;
  wire [31:0] respond_data = apb_pwrite ? 32'd0 :
                             local_setup ? local_read_data :
                             complete ? response_data : 32'd0;
  wire launch_control = word_address == ADDRESS_CONTROL;
  wire launch_start = launch_control & apb_pwrite & apb_pstrb[0] & apb_pwdata[0];

  // CONTROL carries the run settings in place of the bus data
  wire [31:0] control_data = {ref_exponent, pulses, record_offset, fit_length,
                              apb_pwdata[1] & apb_pstrb[0], apb_pwdata[0] & apb_pstrb[0]};

  // APB RESPONSE
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= respond;
      apb_pslverr <= respond & respond_error;
      if (respond) begin
        apb_prdata <= respond_data;
      end
    end
  end

  // APB TRANSFER
  // presetn clears the transfer state and the settings only at a pclk edge,
  // because they decide the launch and the held data of a core access in the
  // same cycle. The response above still clears at once.
  always @(posedge pclk) begin
    if (!presetn_clocked) begin
      responded <= 1'b0;
      access_wait <= 1'b0;
      access_started <= 1'b0;
      timeout_count <= 10'd0;
    end else begin
      responded <= respond;
      if (core_setup && !core_refused) begin
        access_wait <= 1'b1;
        access_started <= 1'b0;
        timeout_count <= 10'd0;
      end else if (access_wait) begin
        timeout_count <= timeout_count + 10'd1;
        if (launch) begin
          access_started <= 1'b1;
        end
        if (access_end) begin
          access_wait <= 1'b0;
        end
      end
    end
  end

  // PCLK REGISTERS
  always @(posedge pclk) begin
    if (!presetn_clocked) begin
      fit_length <= 2'd0;
      record_offset <= 12'd0;
      pulses <= 11'd1;
      ref_exponent <= 5'd0;
    end else if (local_write) begin
      if (word_address == ADDRESS_FIT_LENGTH && apb_pstrb[0]) begin
        fit_length <= apb_pwdata[1:0];
      end
      if (word_address == ADDRESS_RECORD_OFFSET) begin
        if (apb_pstrb[0]) begin
          record_offset[7:0] <= apb_pwdata[7:0];
        end
        if (apb_pstrb[1]) begin
          record_offset[11:8] <= apb_pwdata[11:8];
        end
      end
      if (word_address == ADDRESS_PULSES && pulses_valid) begin
        pulses <= pulses_merged;
      end
      if (word_address == ADDRESS_REF_EXPONENT && apb_pstrb[0]) begin
        ref_exponent <= apb_pwdata[4:0];
      end
    end
  end

  // INTERRUPT
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      irq_enable <= 1'b0;
    end else if (local_write && word_address == ADDRESS_IRQ_ENABLE && apb_pstrb[0]) begin
      irq_enable <= apb_pwdata[0];
    end
  end

  // done_previous starts high, so a run that ended before presetn is not
  // taken as a new one
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      done_previous <= 1'b1;
      irq_status <= 1'b0;
      irq <= 1'b0;
    end else begin
      done_previous <= done_seen;
      if (done_seen && !done_previous) begin
        irq_status <= 1'b1;
      end else if (local_write && word_address == ADDRESS_IRQ_STATUS &&
                   apb_pstrb[0] && apb_pwdata[0]) begin
        irq_status <= 1'b0;
      end
      irq <= irq_status & irq_enable;
    end
  end

  // CLOCK SELECT
  // Only rst_n clears the select. It is cleared while rst_n is low unless it
  // has been written in the same reset, so the host can reset, select the
  // other source and release.
  always @(posedge pclk) begin
    if (!presetn_clocked) begin
      select_written <= 1'b0;
    end else if (select_rst_n) begin
      select_written <= 1'b0;
    end else if (select_write && apb_pstrb[0]) begin
      select_written <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (select_write && apb_pstrb[0]) begin
      clock_select <= apb_pwdata[0];
    end else if (!select_rst_n && !select_written) begin
      clock_select <= 1'b0;
    end
  end

  // CORE ACTIVITY
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      activity_previous <= 1'b0;
      activity_count <= 4'd0;
    end else begin
      activity_previous <= activity_seen;
      if (activity_seen != activity_previous) begin
        activity_count <= 4'd15;
      end else if (activity_count != 4'd0) begin
        activity_count <= activity_count - 4'd1;
      end
    end
  end

  // PCLK END OF THE HANDSHAKE
  // Neither presetn nor the transfer state clears the request. A request cut
  // by presetn or a timeout stays up until its acknowledge returns, and only
  // the core reset, seen through a synchronizer, drops it early.
  always @(posedge pclk) begin
    if (core_reset_seen) begin
      request <= 1'b0;
      blocked <= 1'b0;
      start_outstanding <= 1'b0;
      start_guard <= 4'd0;
    end else begin
      // presetn reaches the request alone, so a launch that it meets at the
      // edge is raised whole or not at all. Everything else here and the held
      // access take the launch without it.
      if (launch && presetn) begin
        request <= 1'b1;
      end else if (ack_seen) begin
        request <= 1'b0;
      end

      if (timed_out) begin
        blocked <= 1'b1;
      end else if (handshake_free) begin
        blocked <= 1'b0;
      end

      if (start_launched && request) begin
        start_outstanding <= 1'b1;
      end else if (request && ack_seen) begin
        start_outstanding <= 1'b0;
      end

      if (request && ack_seen && start_outstanding && !response_error) begin
        start_guard <= START_GUARD;
      end else if (start_guard != 4'd0) begin
        start_guard <= idle_seen ? start_guard - 4'd1 : 4'd0;
      end
    end
  end

  // A start counts as outstanding from the cycle after its launch, once its
  // request is seen up, so a launch that presetn dropped leaves no start
  // behind. The access holds the APB transfer meanwhile, so no select write
  // can slip in.
  always @(posedge pclk) begin
    start_launched <= launch & launch_start;
  end

  // held access, never reset so that a cut access writes all or nothing
  always @(posedge pclk) begin
    if (launch) begin
      held_address <= word_address;
      held_write <= apb_pwrite;
      held_data <= launch_control ? control_data : apb_pwdata;
      held_strobe <= launch_control ? 4'hF : apb_pstrb;
    end
  end

  assign core_address = held_address;
  assign core_write = held_write;
  assign core_write_data = held_data;
  assign core_strobe = held_strobe;

  // CORE END OF THE HANDSHAKE
  // Reset synchronously, so that the core reset never cuts a request short.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_request <= 1'b0;
      core_busy <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      core_request <= request_seen & ~core_busy & ~core_ack;
      if (request_seen && !core_busy && !core_ack) begin
        core_busy <= 1'b1;
      end else if (core_done) begin
        core_busy <= 1'b0;
      end
      if (core_busy && core_done) begin
        core_ack <= 1'b1;
      end else if (!request_seen) begin
        core_ack <= 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_busy && core_done) begin
      response_data <= core_read_data;
      response_error <= core_error;
    end
  end

endmodule
