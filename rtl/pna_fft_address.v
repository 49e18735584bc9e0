// Record rows, bank order and twiddle index of one butterfly.
module pna_fft_address (
  input  wire [3:0] stage,
  input  wire [7:0] index,
  output wire [7:0] row0,     // row in bank 0
  output wire [7:0] row1,     // row in bank 1
  output wire       swap,     // operand A lies in bank 1
  output wire [7:0] twiddle
);

  wire [7:0] low_mask;
  wire [7:0] row_span;
  wire [8:0] address_a;
  wire [7:0] row_a;
  wire [7:0] row_b;

  // OPERAND ROWS
  assign low_mask = 8'hff >> stage;
  assign row_span = 8'h80 >> stage;
  assign address_a = {index & ~low_mask, 1'b0} | {1'b0, index & low_mask};
  assign row_a = address_a[8:1];
  assign row_b = row_a | row_span;

  // BANK ORDER
  assign swap = ^address_a;
  assign row0 = swap ? row_b : row_a;
  assign row1 = swap ? row_a : row_b;

  // TWIDDLE INDEX
  assign twiddle = index << stage;

endmodule
