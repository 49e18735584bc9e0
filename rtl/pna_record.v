// Record buffers and the routing of their banks to the owning unit.
module pna_record (
  input  wire        clk,
  input  wire        scan_mode,

  // OWNERS
  input  wire [1:0]  writer_owns,
  input  wire [1:0]  engine_owns,
  input  wire [1:0]  cross_owns,

  // WRITER PORT
  input  wire        write_enable,
  input  wire        write_buffer,
  input  wire        write_bank,
  input  wire [7:0]  write_row,
  input  wire [31:0] write_data,

  // ENGINE PORTS
  input  wire        engine_bank0_enable,
  input  wire        engine_bank0_write,
  input  wire [7:0]  engine_bank0_address,
  input  wire [31:0] engine_bank0_write_data,
  output wire [31:0] engine_bank0_read_data,
  input  wire        engine_bank1_enable,
  input  wire        engine_bank1_write,
  input  wire [7:0]  engine_bank1_address,
  input  wire [31:0] engine_bank1_write_data,
  output wire [31:0] engine_bank1_read_data,

  // CROSS-SPECTRUM PORTS
  input  wire        cross_bank0_enable,
  input  wire [7:0]  cross_bank0_address,
  output wire [31:0] cross_bank0_read_data,
  input  wire        cross_bank1_enable,
  input  wire [7:0]  cross_bank1_address,
  output wire [31:0] cross_bank1_read_data
);

  wire        engine_enable [0:1];
  wire        engine_write [0:1];
  wire [7:0]  engine_address [0:1];
  wire [31:0] engine_write_data [0:1];
  wire        cross_enable [0:1];
  wire [7:0]  cross_address [0:1];
  wire [31:0] read_data [0:3];

  assign engine_enable[0] = engine_bank0_enable;
  assign engine_enable[1] = engine_bank1_enable;
  assign engine_write[0] = engine_bank0_write;
  assign engine_write[1] = engine_bank1_write;
  assign engine_address[0] = engine_bank0_address;
  assign engine_address[1] = engine_bank1_address;
  assign engine_write_data[0] = engine_bank0_write_data;
  assign engine_write_data[1] = engine_bank1_write_data;
  assign cross_enable[0] = cross_bank0_enable;
  assign cross_enable[1] = cross_bank1_enable;
  assign cross_address[0] = cross_bank0_address;
  assign cross_address[1] = cross_bank1_address;

  // PORT SELECT
  // Macro 2b + c is bank c of buffer b. The owner flags come from flops with
  // a synchronous reset and select the port without further logic.
  wire        macro_enable [0:3];
  wire        macro_write [0:3];
  wire [7:0]  macro_address [0:3];
  wire [31:0] macro_data [0:3];

  genvar buffer;
  genvar bank;
  generate
    for (buffer = 0; buffer < 2; buffer = buffer + 1) begin : g_buffer
      for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
        wire writer_hit;

        assign writer_hit = writer_owns[buffer] & write_enable
                          & (write_buffer == buffer) & (write_bank == bank);
        assign macro_enable[2 * buffer + bank] = writer_hit
                                               | (engine_owns[buffer] & engine_enable[bank])
                                               | (cross_owns[buffer] & cross_enable[bank]);
        assign macro_write[2 * buffer + bank] = writer_hit | (engine_owns[buffer] & engine_write[bank]);
        assign macro_address[2 * buffer + bank] = writer_owns[buffer] ? write_row
                                                : engine_owns[buffer] ? engine_address[bank]
                                                : cross_address[bank];
        assign macro_data[2 * buffer + bank] = writer_owns[buffer] ? write_data : engine_write_data[bank];
      end
    end
  endgenerate

  // MACROS
  pna_sram_1p_256x32 u_rec0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_mask (32'hffffffff),
    .write_data (macro_data[0]),
    .read_data  (read_data[0])
  );

  pna_sram_1p_256x32 u_rec1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_mask (32'hffffffff),
    .write_data (macro_data[1]),
    .read_data  (read_data[1])
  );

  pna_sram_1p_256x32 u_rec2 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address[2]),
    .write_mask (32'hffffffff),
    .write_data (macro_data[2]),
    .read_data  (read_data[2])
  );

  pna_sram_1p_256x32 u_rec3 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_address[3]),
    .write_mask (32'hffffffff),
    .write_data (macro_data[3]),
    .read_data  (read_data[3])
  );

  // READ DATA
  // Read data is steered by the owner of two cycles before, when its read
  // was issued.
  reg engine_second_1;
  reg engine_second_2;
  reg cross_second_1;
  reg cross_second_2;

  always @(posedge clk) begin
    engine_second_1 <= engine_owns[1];
    engine_second_2 <= engine_second_1;
    cross_second_1 <= cross_owns[1];
    cross_second_2 <= cross_second_1;
  end

  assign engine_bank0_read_data = engine_second_2 ? read_data[2] : read_data[0];
  assign engine_bank1_read_data = engine_second_2 ? read_data[3] : read_data[1];
  assign cross_bank0_read_data = cross_second_2 ? read_data[2] : read_data[0];
  assign cross_bank1_read_data = cross_second_2 ? read_data[3] : read_data[1];

endmodule
