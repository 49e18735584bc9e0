// Unit testbench of the front end's gate state across rst_n.
`timescale 1ns/1ps
module front_reset_tb;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg  [63:0] smp_data = 64'd0;
  reg         smp_valid = 1'b0;
  reg         smp_gate = 1'b0;
  reg         run_active = 1'b0;
  reg         close_request = 1'b0;
  reg  [4:0]  close_count = 5'd0;
  wire        res_start;
  wire        res_end;
  wire        res_valid;
  wire [12:0] res_pos;
  wire [4:0]  res_count;
  wire [15:0] res0;
  wire [15:0] res1;
  integer     failures = 0;

  always #3.636 clk = ~clk;

  pna_front dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_gate      (smp_gate),
    .run_active    (run_active),
    .cfg_fit       (2'd0),
    .close_request (close_request),
    .close_count   (close_count),
    .res_start     (res_start),
    .res_end       (res_end),
    .res_valid     (res_valid),
    .res_pos       (res_pos),
    .res_count     (res_count),
    .res0          (res0),
    .res1          (res1)
  );

  task automatic expect_state(input string when, input reg closed, input reg pending);
    if (dut.data_closed !== closed || dut.close_pending !== pending) begin
      $display("FAIL front_reset: %s: closed %b pending %b, expected %b %b (at %0t)",
               when, dut.data_closed, dut.close_pending, closed, pending, $time);
      failures = failures + 1;
    end
  endtask

  task automatic close_then_reset(input integer reset_cycles, input reg request_in_reset);
    // A close that matches the count shuts the gate
    @(negedge clk);
    close_request = 1'b1;
    close_count = dut.start_count;
    @(negedge clk);
    close_request = 1'b0;
    @(negedge clk);
    @(negedge clk);
    expect_state("after a matching close", 1'b1, 1'b0);

    // rst_n alone, with or without a close arriving under it
    rst_n = 1'b0;
    close_request = request_in_reset;
    repeat (reset_cycles) @(negedge clk);
    close_request = 1'b0;
    expect_state("under rst_n", 1'b0, 1'b0);
    rst_n = 1'b1;
    @(negedge clk);
    expect_state("first cycle after rst_n", 1'b0, 1'b0);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    run_active = 1'b1;
    repeat (4) @(negedge clk);
    expect_state("after reset", 1'b0, 1'b0);

    close_then_reset(2, 1'b0);
    close_then_reset(2, 1'b1);
    close_then_reset(5, 1'b1);

    if (failures == 0)
      $display("PASS front_reset: the gate opens and the close stage clears under rst_n");
    $finish;
  end

endmodule
