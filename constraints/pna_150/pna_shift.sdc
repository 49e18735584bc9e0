# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST MODE
# Shift puts scan_clk on all five clock roots and every flop on its scan data
# input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset inactive while it shifts, so no flop is cleared
# under the chains.
set_case_analysis 1 [get_ports {rst_n presetn sys_rst_n}]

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

# SCAN PORTS
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 16.0 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 16.0 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0.0 [get_ports scan_out*]

# FUNCTIONAL PORTS
set functional_inputs [get_ports {smp_* trc_in* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set functional_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq trc_out*}]

# The zero delay only gives the flops behind the inputs a clocked start, so
# that the timer counts them as constrained.
set_input_delay {*}$scan_outside 0.0 $functional_inputs

# In shift no flop takes its functional data input and the tester strobes
# only scan_out, so the functional ports carry nothing that is captured. They
# are bounded by one scan_clk period and not checked for hold.
set_max_delay -ignore_clock_latency 40.0 -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay -ignore_clock_latency 40.0 -to $functional_outputs
set_false_path -hold -to $functional_outputs
