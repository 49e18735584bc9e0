`timescale 1ns/10ps

// Control outputs of the netlist after the shortest resets from an unknown state.
module xcheck_tb;

  localparam real NB_PERIOD   = 10.0;
  localparam real PCLK_PERIOD = 20.0;
  localparam real SYS_PERIOD  = 8.0;

  // Minimum reset lengths
  localparam int RST_N_CYCLES   = 10;     // pclk
  localparam int PRESETN_CYCLES = 4;      // pclk
  localparam int SYS_RST_CYCLES = 3;      // clk_sys

  localparam int SETTLE_CYCLES  = 100;    // pclk, from the last release to the first check
  localparam int WATCH_CYCLES   = 200;    // pclk, checked after the accesses

  localparam logic [11:0] ID_ADDRESS          = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS      = 12'h01C;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS  = 12'h020;
  localparam logic [11:0] IRQ_STATUS_ADDRESS  = 12'h024;
  localparam logic [11:0] PULSES_DONE_ADDRESS = 12'h040;
  localparam logic [31:0] ID_VALUE            = 32'h504E4131;

  // CLOCK PERIOD
  // Read in the variable's initializer, because the clock processes use it at time zero.
  function automatic real plusarg_ns(input string name);
    real value;
    if (!$value$plusargs({name, "=%f"}, value) || value <= 0.0)
      $fatal(1, "FAIL sim-xcheck: no +%s=NS given", name);
    return value;
  endfunction

  real wb_period = plusarg_ns("wb_period_ns");

  // PORTS
  logic         clk_wb      = 1'b0;
  logic         clk_nb      = 1'b0;
  logic         rst_n       = 1'b1;
  logic         pclk        = 1'b0;
  logic         presetn     = 1'b1;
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
  logic         sys_rst_n   = 1'b1;
  logic [135:0] trc_in      = '0;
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
    .trc_in      (trc_in),
    .trc_out     (trc_out)
  );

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
      $display("PASS sim-xcheck: %s", summary);
      $finish;
    end
    $display("FAIL sim-xcheck: %0d errors", errors);
    $fatal(1, "sim-xcheck failed");
  endtask

  // CLOCKS
  // Every clock runs from the start, each at its own random phase.
  task automatic run_clock(ref logic clock, input real period);
    #(period * ($urandom_range(0, 9999) / 10000.0));
    forever begin
      clock = 1'b1;
      #(period / 2.0);
      clock = 1'b0;
      #(period / 2.0);
    end
  endtask

  initial run_clock(clk_wb, wb_period);
  initial run_clock(clk_nb, NB_PERIOD);
  initial run_clock(pclk, PCLK_PERIOD);
  initial run_clock(clk_sys, SYS_PERIOD);

  // Known trace data, new in every clk_sys cycle
  always @(negedge clk_sys)
    trc_in <= {$urandom, $urandom, $urandom, $urandom, 8'($urandom)};

  // RESETS
  // Each falls at a falling edge of its clock and stays low for exactly its minimum length.
  task automatic pulse_reset(ref logic reset, ref logic clock, input int cycles);
    @(negedge clock);
    reset = 1'b0;
    repeat (cycles) @(negedge clock);
    reset = 1'b1;
  endtask

  // OUTPUTS
  // The first unknown value of each output is reported, later ones are counted.
  bit watching = 1'b0;
  int unknown_count[string];

  task automatic unknown(input string name, input string value);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      $display("ERROR %0.3f ns: %s is %s", $realtime, name, value);
    end
    errors++;
    unknown_count[name]++;
  endtask

  always @(negedge pclk)
    if (watching) begin
      if ($isunknown(apb_pready))
        unknown("apb_pready", "X");
      if ($isunknown(apb_pslverr))
        unknown("apb_pslverr", "X");
      if ($isunknown(irq))
        unknown("irq", "X");
      if ($isunknown(scan_out))
        unknown("scan_out", $sformatf("%b", scan_out));
    end

  always @(negedge clk_sys)
    if (watching && $isunknown(trc_out))
      unknown("trc_out", $sformatf("%h", trc_out));

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    logic error_flag;
    bit   timed_out;

    apb_access(write, address, data, read_data, error_flag, timed_out);
    if (timed_out)
      error($sformatf("access to %h timed out", address));
    if ($isunknown(error_flag))
      unknown("apb_pslverr", $sformatf("X in the access to %h", address));
    else if (error_flag)
      error($sformatf("access to %h ended with PSLVERR", address));
    if ($isunknown(read_data))
      unknown("apb_prdata", $sformatf("%h after the access to %h", read_data, address));
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;

    // Unknown state with the clocks running, then all three resets at once
    repeat (5) @(posedge pclk);
    fork
      pulse_reset(rst_n, pclk, RST_N_CYCLES);
      pulse_reset(presetn, pclk, PRESETN_CYCLES);
      pulse_reset(sys_rst_n, clk_sys, SYS_RST_CYCLES);
    join
    repeat (SETTLE_CYCLES) @(posedge pclk);
    watching = 1'b1;

    // A register read, a core read and the interrupt enabled
    access(1'b0, ID_ADDRESS, 32'd0, data);
    if (data !== ID_VALUE)
      error($sformatf("ID reads %h", data));
    access(1'b0, STATUS_ADDRESS, 32'd0, data);
    $display("STATUS %h", data);
    access(1'b0, PULSES_DONE_ADDRESS, 32'd0, data);
    $display("PULSES_DONE %h", data);
    access(1'b1, IRQ_ENABLE_ADDRESS, 32'd1, data);
    access(1'b0, IRQ_STATUS_ADDRESS, 32'd0, data);

    repeat (WATCH_CYCLES) @(posedge pclk);
    foreach (unknown_count[name])
      $display("%s unknown in %0d samples", name, unknown_count[name]);
    finish_run("apb_pready, apb_pslverr, irq, apb_prdata, trc_out and scan_out known after the resets");
  end

  // WATCHDOG
  initial begin
    #1ms;
    error("watchdog");
    finish_run("");
  end

endmodule
