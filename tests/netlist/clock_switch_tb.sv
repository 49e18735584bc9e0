`timescale 1ns/10ps

// Switches of clk_core between clk_wb and clk_nb at random phases, on the netlist.
module clock_switch_tb;

  localparam real NB_PERIOD    = 10.0;
  localparam real PCLK_PERIOD  = 20.0;
  localparam real SYS_PERIOD   = 8.0;
  localparam real PERIOD_TOLERANCE = 0.02;
  localparam int  SWITCHES     = 200;
  localparam int  SWITCH_POLLS = 100;     // STATUS reads, 4 pclk cycles each
  localparam int  RESET_CYCLES = 20;      // pclk

  localparam logic [11:0] CLOCK_SELECT_ADDRESS = 12'h014;
  localparam logic [11:0] STATUS_ADDRESS       = 12'h01C;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS   = 12'h020;
  localparam logic [11:0] IRQ_STATUS_ADDRESS   = 12'h024;
  localparam int  SWITCHED     = 2;       // IRQ_ENABLE and IRQ_STATUS bit of release 1.5
  localparam int  IRQ_CYCLES   = 4;       // pclk, from the end of a switch to irq

  // STATUS bits
  localparam int WB_ON          = 3;
  localparam int NB_ON          = 4;
  localparam int SWITCH_PENDING = 5;

  // CLOCK PERIOD AND PHASE LIMIT
  // Read in the variables' initializers, because the clock processes use them at time zero.
  function automatic real plusarg_ns(input string name);
    real value;
    if (!$value$plusargs({name, "=%f"}, value) || value <= 0.0)
      $fatal(1, "FAIL sim-clock-switch: no +%s=NS given", name);
    return value;
  endfunction

  real wb_period = plusarg_ns("wb_period_ns");
  real min_phase = plusarg_ns("min_phase_ns");

  // With +switched_bit, each completed switch must set IRQ_STATUS.switched and raise irq once.
  bit switched_bit = $test$plusargs("switched_bit");
  int settings = 0;

  // PORTS
  logic         clk_wb      = 1'b0;
  logic         clk_nb      = 1'b0;
  logic         rst_n       = 1'b0;
  logic         pclk        = 1'b0;
  logic         presetn     = 1'b0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [3:0]   apb_pstrb   = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;
  wire  [7:0]   scan_out;
  logic         clk_sys     = 1'b0;
  logic         sys_rst_n   = 1'b0;
  wire  [135:0] trc_out;

  pna dut (
    .clk_wb      (clk_wb),
    .clk_nb      (clk_nb),
    .rst_n       (rst_n),
    .smp_data    (64'd0),
    .smp_valid   (1'b0),
    .smp_gate    (1'b0),
    .scan_clk    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .clk_sys     (clk_sys),
    .sys_rst_n   (sys_rst_n),
    .trc_in      (136'd0),
    .trc_out     (trc_out)
  );

  // Root of the clk_core tree, taken at the test mux pin so that it does not depend on a net name
  wire clk_core = dut.\u_core_test_mux.u_mux .X;

  `include "apb_master.svh"

  // RESULT
  int errors = 0;

  task automatic error(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endtask

  task automatic finish_run(input string summary);
    if (errors == 0) begin
      $display("PASS sim-clock-switch: %s", summary);
      $finish;
    end
    $display("FAIL sim-clock-switch: %0d errors", errors);
    $fatal(1, "sim-clock-switch failed");
  endtask

  // CLOCK SOURCES
  // Each source can be told to stretch one low phase by a random time, which moves its phase
  // against pclk and the other source without making any phase shorter.
  real wb_stretch = 0.0;
  real nb_stretch = 0.0;

  initial begin
    #(wb_period * ($urandom_range(0, 9999) / 10000.0));
    forever begin
      clk_wb = 1'b1;
      #(wb_period / 2.0);
      clk_wb = 1'b0;
      #(wb_period / 2.0 + wb_stretch);
      wb_stretch = 0.0;
    end
  end

  initial begin
    #(NB_PERIOD * ($urandom_range(0, 9999) / 10000.0));
    forever begin
      clk_nb = 1'b1;
      #(NB_PERIOD / 2.0);
      clk_nb = 1'b0;
      #(NB_PERIOD / 2.0 + nb_stretch);
      nb_stretch = 0.0;
    end
  end

  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  always #(SYS_PERIOD / 2.0) clk_sys = ~clk_sys;

  // CLK_CORE PHASES
  bit      watching = 1'b0;
  realtime last_edge = 0.0;
  realtime last_rise = 0.0;
  real     last_period = 0.0;
  int      rises = 0;
  real     shortest = 1.0e9;

  always @(clk_core) begin
    if (watching) begin
      if (clk_core !== 1'b0 && clk_core !== 1'b1)
        error("clk_core is X");
      else if ($realtime - last_edge < min_phase)
        error($sformatf("clk_core %s phase of %0.3f ns", clk_core ? "low" : "high", $realtime - last_edge));
      if ($realtime - last_edge < shortest)
        shortest = $realtime - last_edge;
    end
    if (clk_core === 1'b1) begin
      last_period = $realtime - last_rise;
      last_rise = $realtime;
      rises++;
    end
    last_edge = $realtime;
  end

  // SWITCH
  // Writes the select and polls STATUS until the new source alone is on and nothing is pending.
  // clk_core must then run at the new source's period.
  task automatic switch_to(input bit use_nb, input int number);
    logic [31:0] data;
    logic        error_flag;
    bit          timed_out;
    bit          done;
    int          polls;
    int          start_rises;
    real         expected;

    apb_access(1'b1, CLOCK_SELECT_ADDRESS, {31'd0, use_nb}, data, error_flag, timed_out);
    if (timed_out || error_flag !== 1'b0) begin
      error($sformatf("switch %0d: CLOCK_SELECT write %s", number, timed_out ? "timed out" : "refused"));
      return;
    end
    done = 1'b0;
    polls = 0;
    while (!done && polls < SWITCH_POLLS) begin
      apb_access(1'b0, STATUS_ADDRESS, 32'd0, data, error_flag, timed_out);
      polls++;
      done = !timed_out && data[SWITCH_PENDING] === 1'b0 && data[WB_ON] === !use_nb && data[NB_ON] === use_nb;
    end
    if (!done) begin
      error($sformatf("switch %0d to %s never completed (STATUS %h after %0d reads)", number,
                      use_nb ? "clk_nb" : "clk_wb", data, polls));
      return;
    end
    expected = use_nb ? NB_PERIOD : wb_period;
    start_rises = rises;
    fork
      wait (rises >= start_rises + 3);
      #(20.0 * expected);
    join_any
    disable fork;
    if (rises < start_rises + 3)
      error($sformatf("switch %0d: clk_core stopped after the switch", number));
    else if (last_period < expected - PERIOD_TOLERANCE || last_period > expected + PERIOD_TOLERANCE)
      error($sformatf("switch %0d: clk_core period %0.3f ns, expected %0.3f ns", number, last_period, expected));
    if (switched_bit && number > 0)
      check_switched(number);
  endtask

  // SWITCHED INTERRUPT
  // irq must be high by now, IRQ_STATUS.switched set, and both clear after a W1C of the bit.
  task automatic check_switched(input int number);
    logic [31:0] data;
    logic        error_flag;
    bit          timed_out;

    repeat (IRQ_CYCLES) @(posedge pclk);
    if (irq !== 1'b1)
      error($sformatf("switch %0d: irq is %b after the switch", number, irq));
    apb_access(1'b0, IRQ_STATUS_ADDRESS, 32'd0, data, error_flag, timed_out);
    if (timed_out || data[SWITCHED] !== 1'b1) begin
      error($sformatf("switch %0d: IRQ_STATUS %h without the switched bit", number, data));
      return;
    end
    settings++;
    apb_access(1'b1, IRQ_STATUS_ADDRESS, 32'd1 << SWITCHED, data, error_flag, timed_out);
    apb_access(1'b0, IRQ_STATUS_ADDRESS, 32'd0, data, error_flag, timed_out);
    if (timed_out || data[SWITCHED] !== 1'b0)
      error($sformatf("switch %0d: IRQ_STATUS %h after the switched bit was cleared", number, data));
    repeat (2) @(posedge pclk);
    if (irq !== 1'b0)
      error($sformatf("switch %0d: irq is %b after the switched bit was cleared", number, irq));
  endtask

  // SEQUENCE
  initial begin
    bit use_nb;

    #(RESET_CYCLES * PCLK_PERIOD + 1.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    sys_rst_n = 1'b1;
    watching = 1'b1;

    // Out of reset on clk_wb, once presetn has passed its synchronizer
    repeat (10) @(posedge pclk);
    if (switched_bit) begin
      logic [31:0] data;
      logic        error_flag;
      bit          timed_out;
      // The start of clk_core may have set the bit already, so it is cleared before it is enabled.
      apb_access(1'b1, IRQ_STATUS_ADDRESS, 32'd1 << SWITCHED, data, error_flag, timed_out);
      apb_access(1'b1, IRQ_ENABLE_ADDRESS, 32'd1 << SWITCHED, data, error_flag, timed_out);
    end
    switch_to(1'b0, 0);
    use_nb = 1'b0;
    for (int number = 1; number <= SWITCHES; number++) begin
      use_nb = !use_nb;
      wb_stretch = wb_period * ($urandom_range(0, 9999) / 10000.0);
      nb_stretch = NB_PERIOD * ($urandom_range(0, 9999) / 10000.0);
      repeat ($urandom_range(1, 8)) @(posedge pclk);
      switch_to(use_nb, number);
    end
    $display("%0d switches, shortest clk_core phase %0.3f ns", SWITCHES, shortest);
    if (switched_bit) begin
      $display("%0d settings of IRQ_STATUS.switched", settings);
      if (settings != SWITCHES)
        error($sformatf("%0d settings of IRQ_STATUS.switched for %0d switches", settings, SWITCHES));
    end
    finish_run($sformatf("%0d switches, clk_core phases at least %0.3f ns", SWITCHES, min_phase));
  end

  // WATCHDOG
  initial begin
    #10ms;
    error("watchdog");
    finish_run("");
  end

endmodule
