// APB master for the netlist testbenches, which declare pclk and the apb_* signals.

localparam int APB_WAIT_LIMIT = 1200;   // pclk cycles, above the core access timeout

// Inputs change and outputs are sampled at the falling edge of pclk, away from the flops' edge.
task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error_flag, output bit timed_out);
  int waited;

  @(negedge pclk);
  apb_psel = 1'b1;
  apb_penable = 1'b0;
  apb_pwrite = write;
  apb_paddr = address;
  apb_pwdata = data;
  apb_pstrb = 4'hF;
  @(negedge pclk);
  apb_penable = 1'b1;
  waited = 0;
  timed_out = 1'b0;
  while (apb_pready !== 1'b1 && !timed_out) begin
    @(negedge pclk);
    waited++;
    timed_out = waited > APB_WAIT_LIMIT;
  end
  read_data = apb_prdata;
  error_flag = apb_pslverr;
  @(negedge pclk);
  apb_psel = 1'b0;
  apb_penable = 1'b0;
  apb_pwrite = 1'b0;
endtask
