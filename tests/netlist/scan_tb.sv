`timescale 1ns/10ps

// Flush of every scan chain in the netlist and the exit from scan mode under rst_n.
module scan_tb;

  localparam int  CHAINS      = 8;
  localparam real SCAN_PERIOD = 40.0;
  localparam real NB_PERIOD   = 10.0;
  localparam real PCLK_PERIOD = 20.0;
  localparam real SYS_PERIOD  = 8.0;
  localparam int  PREAMBLE    = 16;     // 0011 ahead of the marker
  localparam int  MARKER_BITS = 8;
  localparam int  TAIL        = 40;
  localparam int  RST_N_CYCLES = 10;    // pclk
  localparam int  RUN_CYCLES  = 200;    // clk_wb periods run after the release

  // CLOCK PERIOD AND PHASE LIMIT
  // Read in the variables' initializers, because the clock processes use them at time zero.
  function automatic real plusarg_ns(input string name);
    real value;
    if (!$value$plusargs({name, "=%f"}, value) || value <= 0.0)
      $fatal(1, "FAIL sim-scan: no +%s=NS given", name);
    return value;
  endfunction

  real wb_period = plusarg_ns("wb_period_ns");
  real min_phase = plusarg_ns("min_phase_ns");

  // PORTS
  logic         clk_wb      = 1'b0;
  logic         clk_nb      = 1'b0;
  logic         rst_n       = 1'b1;
  logic         scan_clk    = 1'b0;
  logic         scan_mode   = 1'b1;
  logic         scan_en     = 1'b1;
  logic [7:0]   scan_in     = '0;
  wire  [7:0]   scan_out;
  logic         pclk        = 1'b0;
  logic         presetn     = 1'b1;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;
  logic         clk_sys     = 1'b0;
  logic         sys_rst_n   = 1'b1;
  wire  [135:0] trc_out;

  pna dut (
    .clk_wb      (clk_wb),
    .clk_nb      (clk_nb),
    .rst_n       (rst_n),
    .smp_data    (64'd0),
    .smp_valid   (1'b0),
    .smp_gate    (1'b0),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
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

  // RESULT
  int errors = 0;

  task automatic error(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endtask

  task automatic finish_run(input string summary);
    if (errors == 0) begin
      $display("PASS sim-scan: %s", summary);
      $finish;
    end
    $display("FAIL sim-scan: %0d errors", errors);
    $fatal(1, "sim-scan failed");
  endtask

  // CHAIN LENGTHS
  int lengths[CHAINS];

  task automatic read_lengths();
    string path;
    string line;
    int    file;
    int    chain;
    int    length;
    int    found = 0;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "FAIL sim-scan: no +chains=REPORT given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "FAIL sim-scan: can not open %s", path);
    foreach (lengths[i])
      lengths[i] = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d length %d", chain, length) == 2) begin
        if (chain < 0 || chain >= CHAINS || lengths[chain] != 0)
          $fatal(1, "FAIL sim-scan: bad chain line in %s: %s", path, line);
        lengths[chain] = length;
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS)
      $fatal(1, "FAIL sim-scan: %0d of %0d chain lengths in %s", found, CHAINS, path);
  endtask

  // PATTERN
  // 0011 repeated, with a marker of each chain's own so that a shift by a multiple of four
  // or a swap of chains is seen.
  function automatic logic pattern_bit(input int chain, input int cycle);
    logic [MARKER_BITS-1:0] marker;

    marker = 8'b1110_0001 ^ (chain << 2);
    if (cycle >= PREAMBLE && cycle < PREAMBLE + MARKER_BITS)
      return marker[cycle - PREAMBLE];
    return (cycle % 4) >= 2;
  endfunction

  // CLOCK SOURCES
  // Held low in test mode and started after scan_mode falls, each at its own random phase.
  bit clocks_on = 1'b0;

  task automatic run_clock(ref logic clock, input real period);
    real offset;

    offset = period * ($urandom_range(0, 9999) / 10000.0);
    wait (clocks_on);
    #(offset);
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

  // CLK_CORE PHASES
  bit      exited = 1'b0;
  realtime last_edge = 0.0;
  realtime exit_time;
  int      core_edges = 0;
  real     shortest = 1.0e9;

  always @(clk_core) begin
    if (exited) begin
      if (clk_core !== 1'b0 && clk_core !== 1'b1)
        error("clk_core is X after scan_mode fell");
      else if ($realtime - last_edge < min_phase)
        error($sformatf("clk_core %s phase of %0.3f ns", clk_core ? "low" : "high", $realtime - last_edge));
      if ($realtime - last_edge < shortest)
        shortest = $realtime - last_edge;
      core_edges++;
    end
    last_edge = $realtime;
  end

  // SEQUENCE
  initial begin
    int total;
    int longest;
    int checked[CHAINS];
    int mismatches[CHAINS];
    int marker_seen[CHAINS];
    real release_offset;

    read_lengths();
    longest = 0;
    foreach (lengths[i])
      if (lengths[i] > longest)
        longest = lengths[i];
    total = longest + PREAMBLE + MARKER_BITS + TAIL;
    $display("%0d shift cycles", total);

    // Flush
    // Inputs change with scan_clk low, scan_out is strobed 5 ns in, and the clock rises at 10 ns
    // and falls at 30 ns. A falling-edge head flop then takes scan_in half a cycle after the
    // rise, and every chain delays by its length in rising edges.
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, cycle);
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          logic expected;

          expected = pattern_bit(chain, cycle - lengths[chain]);
          checked[chain]++;
          if (cycle - lengths[chain] == PREAMBLE + MARKER_BITS - 1 && scan_out[chain] === expected)
            marker_seen[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            error($sformatf("chain %0d shift cycle %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                            chain, cycle, scan_out[chain], expected, cycle - lengths[chain]));
          end
        end
      end
      #5 scan_clk = 1'b1;
      #20 scan_clk = 1'b0;
      #10;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d mismatches", chain, lengths[chain],
               checked[chain], mismatches[chain]);
      if (checked[chain] < PREAMBLE + MARKER_BITS + TAIL || marker_seen[chain] == 0)
        error($sformatf("chain %0d: the pattern was not seen whole", chain));
    end

    // The last shift leaves a 1 in every head flop, the enables of the clock mux among them,
    // so the exit below starts from both sources enabled.
    scan_in = '1;
    #10 scan_clk = 1'b1;
    #20 scan_clk = 1'b0;
    #10;

    // Exit from scan mode
    // rst_n falls, a capture pulse clears the synchronously reset flops, and scan_mode falls
    // while rst_n is still low. The clocks start only then.
    scan_en = 1'b0;
    rst_n = 1'b0;
    #10 scan_clk = 1'b1;
    #20 scan_clk = 1'b0;
    #10 scan_mode = 1'b0;
    exit_time = $realtime;
    exited = 1'b1;
    if (clk_core !== 1'b0 && clk_core !== 1'b1)
      error("clk_core is X when scan_mode falls");
    clocks_on = 1'b1;

    release_offset = PCLK_PERIOD * ($urandom_range(0, 9999) / 10000.0);
    #((RST_N_CYCLES + 1) * PCLK_PERIOD + release_offset);
    rst_n = 1'b1;
    $display("rst_n released %0.3f ns after scan_mode fell", $realtime - exit_time);

    // clk_core must restart
    #(RUN_CYCLES * wb_period + 1000.0);
    if (core_edges < 2 * RUN_CYCLES)
      error($sformatf("clk_core made only %0d edges after the release", core_edges));
    $display("after scan_mode fell: %0d clk_core edges, shortest phase %0.3f ns", core_edges, shortest);
    finish_run($sformatf("%0d chains shifted by their lengths, clk_core phases at least %0.3f ns after scan exit",
                         CHAINS, min_phase));
  end

  // WATCHDOG
  initial begin
    #5ms;
    error("watchdog");
    finish_run("");
  end

endmodule
