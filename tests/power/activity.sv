// Dump of the design's switching activity over one testbench run.
module pna_activity;

  string file_name;

  initial begin
    if (!$value$plusargs("activity=%s", file_name)) begin
      $display("ACTIVITY FAIL: no +activity=FILE");
      $finish;
    end
    $dumpfile(file_name);
    $dumpvars(0, pna_tb.dut);
  end

endmodule

bind pna_tb pna_activity u_activity ();
