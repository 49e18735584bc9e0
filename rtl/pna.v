// Intrapulse phase noise analyzer, flat top level.
module pna #(
  parameter MULTIPLIERS = 1
) (
  input  wire         clk_wb,
  input  wire         clk_nb,
  input  wire         rst_n,
  input  wire [63:0]  smp_data,
  input  wire         smp_valid,
  input  wire         smp_gate,
  input  wire         scan_clk,
  input  wire         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  wire         scan_en,             // chains are stitched by the flow
  input  wire [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [7:0]   scan_out,
  input  wire         pclk,
  input  wire         presetn,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  input  wire [3:0]   apb_pstrb,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,
  output wire         irq,
  input  wire         clk_sys,
  input  wire         sys_rst_n,
  input  wire [135:0] trc_in,
  output wire [135:0] trc_out
);

  wire        wb_domain_clk;
  wire        nb_domain_clk;
  wire        mux_clk;
  wire        core_clk;
  wire        sys_clk;
  wire        apb_clk;
  wire        core_rst_n;
  wire        wb_rst_n;
  wire        nb_rst_n;
  wire        sys_reset_n;
  wire        apb_reset_n;
  wire        apb_clear_n;
  wire        select_rst_n;
  wire        clock_select;
  wire        clock_wb_on;
  wire        clock_nb_on;
  wire        clock_switch_pending;
  wire        run_active;
  wire [1:0]  cfg_fit;
  wire        res_start;
  wire        res_end;
  wire        res_valid;
  wire [12:0] res_pos;
  wire [15:0] res0;
  wire [15:0] res1;
  wire        core_request;
  wire [11:2] core_address;
  wire        core_write;
  wire [31:0] core_write_data;
  wire [3:0]  core_strobe;
  wire        core_done;
  wire [31:0] core_read_data;
  wire        core_error;
  wire        seq_idle;
  wire        seq_done;
  reg  [1:0]  activity_prescale;
  reg         activity_toggle;

  assign scan_out = 8'd0;

  // TEST CLOCK MUXES
  pna_test_clock_mux u_wb_test_mux (
    .functional_clk (clk_wb),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (wb_domain_clk)
  );

  pna_test_clock_mux u_nb_test_mux (
    .functional_clk (clk_nb),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (nb_domain_clk)
  );

  pna_test_clock_mux u_core_test_mux (
    .functional_clk (mux_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (core_clk)
  );

  pna_test_clock_mux u_sys_test_mux (
    .functional_clk (clk_sys),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (sys_clk)
  );

  pna_test_clock_mux u_pclk_test_mux (
    .functional_clk (pclk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (apb_clk)
  );

  // RESET SYNCHRONIZERS
  pna_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  pna_reset_sync u_wb_reset_sync (
    .clk       (wb_domain_clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (wb_rst_n)
  );

  pna_reset_sync u_nb_reset_sync (
    .clk       (nb_domain_clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (nb_rst_n)
  );

  pna_reset_sync u_select_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (select_rst_n)
  );

  pna_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_reset_n)
  );

  // presetn taken at pclk edges, for the APB state that launches core accesses
  pna_sync u_apb_clear_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (apb_clear_n)
  );

  pna_reset_sync u_sys_reset_sync (
    .clk       (sys_clk),
    .rst_n_in  (sys_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (sys_reset_n)
  );

  // CORE CLOCK
  pna_clock_mux u_clock_mux (
    .clk_wb         (clk_wb),
    .clk_nb         (clk_nb),
    .wb_domain_clk  (wb_domain_clk),
    .nb_domain_clk  (nb_domain_clk),
    .wb_rst_n       (wb_rst_n),
    .nb_rst_n       (nb_rst_n),
    .pclk           (apb_clk),
    .pclk_rst_n     (select_rst_n),
    .select         (clock_select),
    .clk_out        (mux_clk),
    .wb_on          (clock_wb_on),
    .nb_on          (clock_nb_on),
    .switch_pending (clock_switch_pending)
  );

  // ACTIVITY TOGGLE
  // Toggles every fourth clk_core cycle, slow enough for pclk to sample
  // every level at both core clock rates.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      activity_prescale <= 2'd0;
      activity_toggle <= 1'b0;
    end else begin
      activity_prescale <= activity_prescale + 2'd1;
      if (activity_prescale == 2'd3) begin
        activity_toggle <= ~activity_toggle;
      end
    end
  end

  // DATAPATH
  pna_front u_front (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_gate   (smp_gate),
    .run_active (run_active),
    .cfg_fit    (cfg_fit),
    .res_start  (res_start),
    .res_end    (res_end),
    .res_valid  (res_valid),
    .res_pos    (res_pos),
    .res0       (res0),
    .res1       (res1)
  );

  pna_spectrum #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_spectrum (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_mode       (scan_mode),
    .res_start       (res_start),
    .res_end         (res_end),
    .res_valid       (res_valid),
    .res_pos         (res_pos),
    .res0            (res0),
    .res1            (res1),
    .run_active      (run_active),
    .cfg_fit         (cfg_fit),
    .core_request    (core_request),
    .core_address    (core_address),
    .core_write      (core_write),
    .core_write_data (core_write_data),
    .core_strobe     (core_strobe),
    .core_done       (core_done),
    .core_read_data  (core_read_data),
    .core_error      (core_error),
    .seq_idle        (seq_idle),
    .seq_done        (seq_done)
  );

  // REGISTERS AND HANDSHAKE
  pna_apb #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_apb (
    .pclk                 (apb_clk),
    .presetn              (apb_reset_n),
    .presetn_clocked      (apb_clear_n),
    .select_rst_n         (select_rst_n),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_pstrb            (apb_pstrb),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .irq                  (irq),
    .clock_select         (clock_select),
    .clock_wb_on          (clock_wb_on),
    .clock_nb_on          (clock_nb_on),
    .clock_switch_pending (clock_switch_pending),
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .core_activity        (activity_toggle),
    .seq_idle             (seq_idle),
    .seq_done             (seq_done),
    .core_request         (core_request),
    .core_address         (core_address),
    .core_write           (core_write),
    .core_write_data      (core_write_data),
    .core_strobe          (core_strobe),
    .core_done            (core_done),
    .core_read_data       (core_read_data),
    .core_error           (core_error)
  );

  // TRACE PASS-THROUGH
  pna_trace u_trace (
    .clk     (sys_clk),
    .rst_n   (sys_reset_n),
    .trc_in  (trc_in),
    .trc_out (trc_out)
  );

endmodule
