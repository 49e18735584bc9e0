# CLOCKS
create_clock -name clk_wb -period 6.666 [get_ports clk_wb]
create_clock -name clk_nb -period 10.0 [get_ports clk_nb]
create_clock -name clk_sys -period 8.0 [get_ports clk_sys]
create_clock -name pclk -period 20.0 [get_ports pclk]

# clk_core is created once, on the test mux output that roots its tree, so the
# tree builder finds a single clock on that net. It is combinational so that
# its latency runs through the AND, OR and test mux and never through the
# enable flop behind the AND.
create_generated_clock -name clk_core -combinational -divide_by 1 \
  -source [get_ports clk_wb] -master_clock clk_wb \
  [get_pins u_core_test_mux.u_mux/X]

# Setup uncertainty is 3% of each period, and 0.2 ns for the 6.666 ns clocks,
# where 3% would fall under the specification's 0.2 ns.
foreach {clock setup} {clk_wb 0.2 clk_nb 0.3 clk_sys 0.24 pclk 0.6 clk_core 0.2} {
  set_clock_uncertainty -setup $setup [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST MODE
# Function runs with every test mux on its functional input and every flop on
# its functional data input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# CLOCK MUX
# The clk_nb gate enable is held low, as it is once a switch to clk_wb has
# completed, so only clk_wb reaches clk_core.
set_case_analysis 0 [get_pins u_clock_mux.u_and_nb/B]

# The clk_wb force is held low. It rises only after rst_n has been low for
# four pclk cycles with clk_wb stopped, so its path from pclk into the gate
# enable never meets a running clock.
set_case_analysis 0 [get_pins u_clock_mux.wb_force*/Q]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_wb clk_nb clk_sys pclk scan_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_n presetn sys_rst_n scan_mode scan_en scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {smp_* trc_in*}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# SAMPLE INTERFACE
set sample_inputs [get_ports {smp_data* smp_valid smp_gate}]
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 3.0 $sample_inputs
set_input_delay {*}$core_outside -min 0.3 $sample_inputs

# APB INTERFACE
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set pclk_outside [at_mean_arrival pclk]
set_input_delay {*}$pclk_outside -max 8.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 8.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# TRACE INTERFACE
set sys_outside [at_mean_arrival clk_sys]
set_input_delay {*}$sys_outside -max 4.0 [get_ports trc_in*]
set_input_delay {*}$sys_outside -min 0.0 [get_ports trc_in*]
set_output_delay {*}$sys_outside -max 4.4 [get_ports trc_out*]
set_output_delay {*}$sys_outside -min 0.0 [get_ports trc_out*]

# CROSSINGS
# Every crossing ends in a two-flop synchronizer, or in data held at its
# source until a synchronized request or acknowledge lets it be taken. Each is
# bounded by the shorter period of its two clocks, so held data settles long
# before its qualifier, which trails by two destination cycles at least. Hold
# is not checked because the clocks have no phase relation.

# Handshake request, held address, data and run settings into the core
set_max_delay -ignore_clock_latency 6.666 -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# Acknowledge, held read data, core reset, idle, done and activity into pclk
set_max_delay -ignore_clock_latency 6.666 -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# Source requests and forced gate enables into each source's synchronizers
set_max_delay -ignore_clock_latency 6.666 -from [get_clocks pclk] -to [get_clocks clk_wb]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_wb]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks pclk] -to [get_clocks clk_nb]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_nb]

# Each source's gate enable into the other source's synchronizer
set_max_delay -ignore_clock_latency 6.666 -from [get_clocks clk_wb] -to [get_clocks clk_nb]
set_false_path -hold -from [get_clocks clk_wb] -to [get_clocks clk_nb]
set_max_delay -ignore_clock_latency 6.666 -from [get_clocks clk_nb] -to [get_clocks clk_wb]
set_false_path -hold -from [get_clocks clk_nb] -to [get_clocks clk_wb]

# Each source's enable into its status synchronizer in pclk
set_max_delay -ignore_clock_latency 6.666 -from [get_clocks clk_wb] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_wb] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_nb] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_nb] -to [get_clocks pclk]

# RESETS
# The resets assert asynchronously and release through synchronizers in the
# domains that they clear. A bound of one clk_wb period (one clk_sys period
# for sys_rst_n) brings a release to every synchronizer within a cycle of the
# fastest clock that it reaches. Hold and removal are not checked because the
# resets have no clock.
set_max_delay -ignore_clock_latency 6.666 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 6.666 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
# presetn also reaches the data input of a plain synchronizer, whose output
# clears the APB state at a pclk edge. The timer counts that input as
# unconstrained unless the port has a clock, so it is given pclk at zero
# delay. The bound above still holds every presetn path, and hold is not
# checked.
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay -ignore_clock_latency 8.0 -from [get_ports sys_rst_n]
set_false_path -hold -from [get_ports sys_rst_n]

# SCAN PATHS
set scan_flops [get_cells -quiet -of_objects [get_pins -quiet */SCD]]
if {[llength $scan_flops]} {
  # scan_en is low in function, so no flop takes its scan data input. The
  # library puts no SCE condition on the scan data checks, so they are
  # disabled here and timed in shift alone.
  set_disable_timing -from CLK -to SCD $scan_flops

  # With those checks off scan_in reaches no check in function, and its
  # budget against clk_core, the share that it has in shift, only declares
  # the port.
  set_input_delay {*}$core_outside -max 2.666 [get_ports scan_in*]
  set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]

  # scan_out is an AND of each chain's end with scan_mode, so the case analysis holds it low here.
}
