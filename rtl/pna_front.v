// Front end of both channels, from the sample ports to the residual stream.
module pna_front (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_mode,
  input  wire [63:0] smp_data,
  input  wire        smp_valid,
  input  wire        smp_gate,
  input  wire        run_active,
  input  wire [1:0]  cfg_fit,
  output reg         res_start,
  output reg         res_end,
  output reg         res_valid,
  output reg  [12:0] res_pos,
  output wire [15:0] res0,
  output wire [15:0] res1
);

  // Pipeline stages, counted in cycles after the sample ports.
  localparam TAP_STAGE = 10;     // CORDIC phase, delay line inputs
  localparam UNWRAP_STAGE = 14;  // delay line taps
  localparam FIT_STAGE = 15;     // unwrapped phases
  localparam LAST_STAGE = 22;    // one before the outputs

  // SAMPLE REGISTERS
  reg [63:0] sample_data;
  reg        sample_valid;
  reg        sample_gate;
  reg        run_enable;
  reg [1:0]  fit_code;

  always @(posedge clk) begin
    sample_data <= smp_data;
    fit_code <= cfg_fit;
  end

  // Every reset in this unit is synchronous. The clock-gate enable and the
  // SRAM ports must never see an asynchronous clear, and one style keeps
  // rst_n from being both a synchronous and an asynchronous reset here.
  always @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_gate <= 1'b1;
      run_enable <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
      sample_gate <= smp_gate;
      run_enable <= run_active;
    end
  end

  // PULSE TRACKING
  // While no run is active the gate counts as high, so a pulse that is
  // already in progress at the start of a run never takes part in it.
  reg in_pulse;   // gate of the last sample, as counted
  reg admitted;   // pulse started during this run

  wire gate_counted = sample_gate | ~run_enable;
  wire pulse_start = sample_valid & run_enable & sample_gate & ~in_pulse;
  wire pulse_step = sample_valid & run_enable & sample_gate & (admitted | ~in_pulse);
  wire pulse_end = sample_valid & run_enable & ~sample_gate & admitted;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_pulse <= 1'b1;
      admitted <= 1'b0;
    end else begin
      if (sample_valid)
        in_pulse <= gate_counted;
      if (!run_enable)
        admitted <= 1'b0;
      else if (sample_valid)
        admitted <= pulse_step;
    end
  end

  // CONTROL PIPELINE
  // Markers in flight are dropped while no run is active, so nothing of an
  // earlier run leaves the fit when its clock starts again.
  reg [LAST_STAGE:2] step_stage;
  reg [LAST_STAGE:2] start_stage;
  reg [LAST_STAGE:2] end_stage;

  always @(posedge clk) begin
    if (!rst_n) begin
      step_stage <= {(LAST_STAGE - 1){1'b0}};
      start_stage <= {(LAST_STAGE - 1){1'b0}};
      end_stage <= {(LAST_STAGE - 1){1'b0}};
    end else begin
      step_stage <= {step_stage[LAST_STAGE-1:2], pulse_step} & {(LAST_STAGE - 1){run_enable}};
      start_stage <= {start_stage[LAST_STAGE-1:2], pulse_start} & {(LAST_STAGE - 1){run_enable}};
      end_stage <= {end_stage[LAST_STAGE-1:2], pulse_end} & {(LAST_STAGE - 1){run_enable}};
    end
  end

  // PHASES
  wire [15:0] phase0;
  wire [15:0] phase1;

  pna_cordic u_cordic0 (
    .clk   (clk),
    .in_i  (sample_data[15:0]),
    .in_q  (sample_data[31:16]),
    .phase (phase0)
  );

  pna_cordic u_cordic1 (
    .clk   (clk),
    .in_i  (sample_data[47:32]),
    .in_q  (sample_data[63:48]),
    .phase (phase1)
  );

  // DELAY LINE
  wire [31:0] newest_word;
  wire [31:0] center_word;
  wire [31:0] oldest_word;

  pna_delay_line u_delay_line (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .fit_code    (fit_code),
    .step        (step_stage[TAP_STAGE]),
    .start       (start_stage[TAP_STAGE]),
    .phase_word  ({phase1, phase0}),
    .newest_word (newest_word),
    .center_word (center_word),
    .oldest_word (oldest_word)
  );

  // UNWRAPPERS
  wire        unwrap_step = step_stage[UNWRAP_STAGE];
  wire        unwrap_start = start_stage[UNWRAP_STAGE];
  wire [24:0] newest0;
  wire [24:0] center0;
  wire [24:0] oldest0;
  wire [24:0] newest1;
  wire [24:0] center1;
  wire [24:0] oldest1;

  pna_unwrap u_unwrap_newest0 (
    .clk       (clk),
    .step      (unwrap_step),
    .start     (unwrap_start),
    .phase     (newest_word[15:0]),
    .unwrapped (newest0)
  );

  pna_unwrap u_unwrap_center0 (
    .clk       (clk),
    .step      (unwrap_step),
    .start     (unwrap_start),
    .phase     (center_word[15:0]),
    .unwrapped (center0)
  );

  pna_unwrap u_unwrap_oldest0 (
    .clk       (clk),
    .step      (unwrap_step),
    .start     (unwrap_start),
    .phase     (oldest_word[15:0]),
    .unwrapped (oldest0)
  );

  pna_unwrap u_unwrap_newest1 (
    .clk       (clk),
    .step      (unwrap_step),
    .start     (unwrap_start),
    .phase     (newest_word[31:16]),
    .unwrapped (newest1)
  );

  pna_unwrap u_unwrap_center1 (
    .clk       (clk),
    .step      (unwrap_step),
    .start     (unwrap_start),
    .phase     (center_word[31:16]),
    .unwrapped (center1)
  );

  pna_unwrap u_unwrap_oldest1 (
    .clk       (clk),
    .step      (unwrap_step),
    .start     (unwrap_start),
    .phase     (oldest_word[31:16]),
    .unwrapped (oldest1)
  );

  // FIT
  wire fit_clk;

  pna_clock_gate u_fit_gate (
    .clk         (clk),
    .enable      (run_enable),
    .test_enable (scan_mode),
    .gated_clk   (fit_clk)
  );

  pna_fit u_fit0 (
    .clk      (fit_clk),
    .fit_code (fit_code),
    .step     (step_stage[FIT_STAGE]),
    .start    (start_stage[FIT_STAGE]),
    .newest   (newest0),
    .center   (center0),
    .oldest   (oldest0),
    .residual (res0)
  );

  pna_fit u_fit1 (
    .clk      (fit_clk),
    .fit_code (fit_code),
    .step     (step_stage[FIT_STAGE]),
    .start    (start_stage[FIT_STAGE]),
    .newest   (newest1),
    .center   (center1),
    .oldest   (oldest1),
    .residual (res1)
  );

  // RESIDUAL STREAM
  reg  [13:0] sample_count;  // held at 16383
  wire        out_step = step_stage[LAST_STAGE];
  wire        out_start = start_stage[LAST_STAGE];
  wire [13:0] sample_index = out_start ? 14'd0 : sample_count;
  wire [13:0] first_index = (14'd64 << fit_code) - 14'd1;
  wire [13:0] position = sample_index - first_index;

  always @(posedge clk) begin
    if (out_step)
      sample_count <= (sample_index == 14'h3fff) ? sample_index : sample_index + 14'd1;
    res_pos <= position[13] ? 13'h1fff : position[12:0];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      res_start <= 1'b0;
      res_end <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      res_start <= run_enable & out_start;
      res_end <= run_enable & end_stage[LAST_STAGE];
      res_valid <= run_enable & out_step & (sample_index >= first_index);
    end
  end

endmodule
