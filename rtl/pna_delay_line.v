// Delay line of wrapped phases with its center and oldest taps, in two banks of 256 words.
module pna_delay_line (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_mode,
  input  wire [1:0]  fit_code,
  input  wire        step,
  input  wire        start,
  input  wire [31:0] phase_word,
  output reg  [31:0] newest_word,
  output reg  [31:0] center_word,
  output reg  [31:0] oldest_word
);

  // BANK MAPPING
  function bank_of;
    input [8:5] address;
    input [1:0] code;
    begin
      case (code)
        2'd0:    bank_of = address[5];
        2'd1:    bank_of = address[6];
        2'd2:    bank_of = address[7];
        default: bank_of = address[8];
      endcase
    end
  endfunction

  // The bank bit moves to the top of the address, so each bank holds a
  // contiguous half of every block of N words.
  function [7:0] row_of;
    input [8:0] address;
    input [1:0] code;
    begin
      case (code)
        2'd0:    row_of = {address[7:6], address[8], address[4:0]};
        2'd1:    row_of = {address[7], address[8], address[5:0]};
        2'd2:    row_of = {address[8], address[6:0]};
        default: row_of = address[7:0];
      endcase
    end
  endfunction

  // SAMPLE INDEX
  reg [8:0] write_pointer;
  reg [8:0] fill;  // samples of the pulse so far, held at 511

  wire [8:0] index = start ? 9'd0 : write_pointer;
  wire [8:0] count = start ? 9'd0 : fill;
  wire [9:0] half_length = 10'd32 << fit_code;
  wire [9:0] length = 10'd64 << fit_code;
  wire [9:0] count_next = {1'b0, count} + 10'd1;

  always @(posedge clk) begin
    if (step) begin
      write_pointer <= index + 9'd1;
      fill <= (count == 9'd511) ? count : count_next[8:0];
    end
  end

  // TAP ADDRESSES
  // Step w reads the taps of sample w + 1, N/2 and N back from it, ahead of
  // that sample's write. The first is the center of the window that ends at
  // w, and the second leaves the window at step w + 1 and is held until then.
  // At N = 512 the second is the address that sample w + 1 overwrites.
  wire [8:0] center_address = index + 9'd1 - half_length[8:0];
  wire [8:0] oldest_address = index + 9'd1 - length[8:0];
  wire       center_bank = bank_of(center_address[8:5], fit_code);
  wire       write_bank = bank_of(index[8:5], fit_code);
  wire       center_flat = count_next < half_length;
  wire       oldest_flat = count_next < length;

  // SRAM PORTS
  reg [1:0]  write_enable;
  reg [7:0]  write_row;
  reg [31:0] write_data;
  reg        read_enable;
  reg [7:0]  read_row0;
  reg [7:0]  read_row1;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 2'b00;
      write_row <= 8'd0;
      read_enable <= 1'b0;
      read_row0 <= 8'd0;
      read_row1 <= 8'd0;
    end else begin
      write_enable <= {step & write_bank, step & ~write_bank};
      write_row <= row_of(index, fit_code);
      read_enable <= step;
      read_row0 <= center_bank ? row_of(oldest_address, fit_code) : row_of(center_address, fit_code);
      read_row1 <= center_bank ? row_of(center_address, fit_code) : row_of(oldest_address, fit_code);
    end
  end

  always @(posedge clk) begin
    write_data <= phase_word;
  end

  wire [31:0] read_data0;
  wire [31:0] read_data1;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] port_a_data0;  // port A only writes
  wire [31:0] port_a_data1;
  /* verilator lint_on UNUSEDSIGNAL */

  pna_sram_2p_256x32 u_dl0 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .a_enable     (write_enable[0]),
    .a_write      (1'b1),
    .a_address    (write_row),
    .a_write_data (write_data),
    .a_read_data  (port_a_data0),
    .b_enable     (read_enable),
    .b_write      (1'b0),
    .b_address    (read_row0),
    .b_write_data (32'h00000000),
    .b_read_data  (read_data0)
  );

  pna_sram_2p_256x32 u_dl1 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .a_enable     (write_enable[1]),
    .a_write      (1'b1),
    .a_address    (write_row),
    .a_write_data (write_data),
    .a_read_data  (port_a_data1),
    .b_enable     (read_enable),
    .b_write      (1'b0),
    .b_address    (read_row1),
    .b_write_data (32'h00000000),
    .b_read_data  (read_data1)
  );

  // ALIGNMENT WITH THE READ DATA
  reg [2:0]  step_delay;
  reg [2:0]  start_delay;
  reg [2:0]  center_bank_delay;
  reg [2:0]  center_flat_delay;
  reg [2:0]  oldest_flat_delay;
  reg [31:0] newest_first;
  reg [31:0] newest_second;
  reg [31:0] newest_third;

  always @(posedge clk) begin
    if (!rst_n)
      step_delay <= 3'b000;
    else
      step_delay <= {step_delay[1:0], step};
  end

  always @(posedge clk) begin
    start_delay <= {start_delay[1:0], start};
    center_bank_delay <= {center_bank_delay[1:0], center_bank};
    center_flat_delay <= {center_flat_delay[1:0], center_flat};
    oldest_flat_delay <= {oldest_flat_delay[1:0], oldest_flat};
    newest_first <= phase_word;
    newest_second <= newest_first;
    newest_third <= newest_second;
  end

  // FLAT HISTORY
  // Positions before the pulse read back as its first phase. The leaving
  // sample of step w was read at step w - 1 and is held until then.
  reg [31:0] first_word;
  reg [31:0] oldest_hold;

  wire        tap_step = step_delay[2];
  wire        tap_start = start_delay[2];
  wire [31:0] first_current = tap_start ? newest_third : first_word;
  wire [31:0] center_read = center_bank_delay[2] ? read_data1 : read_data0;
  wire [31:0] oldest_read = center_bank_delay[2] ? read_data0 : read_data1;

  always @(posedge clk) begin
    if (tap_step) begin
      first_word <= first_current;
      oldest_hold <= oldest_flat_delay[2] ? first_current : oldest_read;
    end
  end

  // OUTPUTS
  always @(posedge clk) begin
    newest_word <= newest_third;
    center_word <= center_flat_delay[2] ? first_current : center_read;
    oldest_word <= tap_start ? newest_third : oldest_hold;
  end

endmodule
