// Phase unwrapper that extends the wrapped 16-bit phase of one stream to 25 bits.
module pna_unwrap (
  input  wire        clk,
  input  wire        step,
  input  wire        start,
  input  wire [15:0] phase,
  output reg  [24:0] unwrapped
);

  reg  [15:0] previous;
  wire [15:0] increment = phase - previous;

  always @(posedge clk) begin
    if (step) begin
      previous <= phase;
      if (start)
        unwrapped <= {9'd0, phase};
      else
        unwrapped <= unwrapped + {{9{increment[15]}}, increment};
    end
  end

endmodule
