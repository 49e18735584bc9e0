// Glitch-free mux between the wideband and precision clocks.
module pna_clock_mux (
  input  wire clk_wb,               // source pins, gated into clk_out
  input  wire clk_nb,
  input  wire wb_domain_clk,        // source clocks behind their test muxes
  input  wire nb_domain_clk,
  input  wire wb_rst_n,
  input  wire nb_rst_n,
  input  wire pclk,
  input  wire pclk_rst_n,           // rst_n in pclk, asserted at once
  input  wire select,               // 0 clk_wb, 1 clk_nb
  output wire clk_out,
  output wire wb_on,                // pclk
  output wire nb_on,
  output wire switch_pending
);

  localparam SETTLE_CYCLES = 3'd4;

  reg        wb_enable;
  reg        nb_enable;
  reg        wb_force;
  reg        nb_force;
  reg        request_wb;
  reg        request_nb;
  reg  [2:0] settle_count;
  reg  [2:0] reset_age;
  wire       wb_enable_seen;
  wire       nb_enable_seen;
  wire       wb_requested;
  wire       nb_requested;
  wire       nb_on_in_wb;
  wire       wb_on_in_nb;
  wire       wb_force_in_wb;
  wire       nb_force_in_nb;
  wire       wb_gate_enable;
  wire       nb_gate_enable;
  wire       wb_gated;
  wire       nb_gated;
  wire       reset_long;

  // ENABLES SEEN IN PCLK
  pna_sync u_wb_enable_pclk (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (wb_enable),
    .q     (wb_enable_seen)
  );

  pna_sync u_nb_enable_pclk (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (nb_enable),
    .q     (nb_enable_seen)
  );

  // FORCE OF A STOPPED SOURCE
  // A source that stops high keeps its enable on and its gate open. Once rst_n
  // has been low for four pclk cycles, its gated clock is forced low until the
  // enable is seen off, which happens at once for a running source.
  always @(posedge pclk) begin
    reset_age <= {reset_age[1:0], ~pclk_rst_n};
  end

  assign reset_long = &{reset_age, ~pclk_rst_n};

  always @(posedge pclk) begin
    wb_force <= wb_enable_seen & (wb_force | reset_long);
    nb_force <= nb_enable_seen & (nb_force | reset_long);
  end

  assign wb_on = wb_enable_seen & ~wb_force;
  assign nb_on = nb_enable_seen & ~nb_force;
  assign switch_pending = select ? (~nb_on | wb_on) : (~wb_on | nb_on);

  // SOURCE REQUESTS
  // At most one source is requested. After a request falls, the other source
  // waits SETTLE_CYCLES, so an enable still on its way through the dropped
  // source's synchronizer is seen in pclk before the other source starts.
  always @(posedge pclk) begin
    if (!pclk_rst_n) begin
      request_wb <= 1'b0;
      request_nb <= 1'b0;
      settle_count <= SETTLE_CYCLES;
    end else if (request_wb && select) begin
      request_wb <= 1'b0;
      settle_count <= SETTLE_CYCLES;
    end else if (request_nb && !select) begin
      request_nb <= 1'b0;
      settle_count <= SETTLE_CYCLES;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end else if (!select && !request_nb && !nb_on) begin
      request_wb <= 1'b1;
    end else if (select && !request_wb && !wb_on) begin
      request_nb <= 1'b1;
    end
  end

  // WIDEBAND SOURCE
  pna_sync u_wb_request_sync (
    .clk   (wb_domain_clk),
    .rst_n (1'b1),
    .d     (request_wb),
    .q     (wb_requested)
  );

  pna_sync u_nb_on_in_wb (
    .clk   (wb_domain_clk),
    .rst_n (1'b1),
    .d     (nb_gate_enable),
    .q     (nb_on_in_wb)
  );

  // A source that starts again under its force holds its enable low until
  // pclk has seen it off and released the force. Its reset alone clears the
  // enable for too short a time for pclk to see.
  pna_sync u_wb_force_in_wb (
    .clk   (wb_domain_clk),
    .rst_n (1'b1),
    .d     (wb_force),
    .q     (wb_force_in_wb)
  );

  // reset synchronously so that a high phase is never cut short
  always @(negedge wb_domain_clk) begin
    if (!wb_rst_n) begin
      wb_enable <= 1'b0;
    end else begin
      wb_enable <= wb_requested & ~nb_on_in_wb & ~wb_force_in_wb;
    end
  end

  assign wb_gate_enable = wb_enable & ~wb_force;

  // PRECISION SOURCE
  pna_sync u_nb_request_sync (
    .clk   (nb_domain_clk),
    .rst_n (1'b1),
    .d     (request_nb),
    .q     (nb_requested)
  );

  pna_sync u_wb_on_in_nb (
    .clk   (nb_domain_clk),
    .rst_n (1'b1),
    .d     (wb_gate_enable),
    .q     (wb_on_in_nb)
  );

  pna_sync u_nb_force_in_nb (
    .clk   (nb_domain_clk),
    .rst_n (1'b1),
    .d     (nb_force),
    .q     (nb_force_in_nb)
  );

  always @(negedge nb_domain_clk) begin
    if (!nb_rst_n) begin
      nb_enable <= 1'b0;
    end else begin
      nb_enable <= nb_requested & ~wb_on_in_nb & ~nb_force_in_nb;
    end
  end

  assign nb_gate_enable = nb_enable & ~nb_force;

  // CLOCK PATH
  sg13g2_and2_2 u_and_wb (
    .A (clk_wb),
    .B (wb_gate_enable),
    .X (wb_gated)
  );

  sg13g2_and2_2 u_and_nb (
    .A (clk_nb),
    .B (nb_gate_enable),
    .X (nb_gated)
  );

  sg13g2_or2_2 u_or (
    .A (wb_gated),
    .B (nb_gated),
    .X (clk_out)
  );

endmodule
