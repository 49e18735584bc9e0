# Clock switch interrupt of release 1.5 on the spare cells of the routed pna_compact database.
# Start signals are named by port, register or the RTL's wire with its function of registers. A join takes the
# signal's net or one of its buffered copies, the nearest that keeps 8 loads or fewer.
# Gate pins: A, B (two-input gates and the inverter and buffer), S, A0, A1 (mux). 0 leaves a pin on its low tie.

# START SIGNALS
port psel apb_psel
port pwrite apb_pwrite
port pstrb0 apb_pstrb[0]
port pwdata2 apb_pwdata[2]
port a2 apb_paddr[2]
port a3 apb_paddr[3]
port a4 apb_paddr[4]
port a5 apb_paddr[5]
port a6 apb_paddr[6]
port a7 apb_paddr[7]
port a8 apb_paddr[8]
port a9 apb_paddr[9]
port a10 apb_paddr[10]
port a11 apb_paddr[11]
wire wait_n u_apb.access_wait_n = !u_apb.access_wait
register responded u_apb.responded
register select u_apb.clock_select
wire wb_on u_clock_mux.wb_on = u_clock_mux.u_wb_enable_pclk.second_stage & !u_clock_mux.wb_force
wire nb_on u_clock_mux.nb_on = u_clock_mux.u_nb_enable_pclk.second_stage & !u_clock_mux.nb_force
data irq_old u_apb.irq
data prdata2_old u_apb.apb_prdata[2]

# NEW REGISTERS
# Each takes the clock, reset and scan enable trees of a neighbouring APB register, with its scan input tied low.
flop switch_enable u_apb.switch_enable D=switch_enable_next like=u_apb.irq_enable
flop switch_status u_apb.switch_status D=switch_status_next like=u_apb.irq_enable
flop switch_previous u_apb.switch_previous D=pending like=u_apb.irq_enable

# LOCAL SETUP OF IRQ_ENABLE AND IRQ_STATUS
# Word addresses 8 and 9: paddr[11:6] and paddr[4:3] low, paddr[5] high. Neither is a core address.
gate a2_copy buffer A=a2
gate high_11_8_n nor A=a11 B=a10
gate high_9_8_n nor A=a9 B=a8
gate high_7_6_n nor A=a7 B=a6
gate high_4_3_n nor A=a4 B=a3
gate responded_n inverter A=responded
gate idle and A=wait_n B=responded_n
gate upper_high nand A=high_11_8_n B=high_9_8_n
gate lower_high nand A=high_7_6_n B=high_4_3_n
gate setup_n nand A=idle B=psel
gate a5_n inverter A=a5
gate setup_a5_n or A=setup_n B=a5_n
gate other_high or A=upper_high B=lower_high
gate local_setup nor A=other_high B=setup_a5_n

# READ AND WRITE STROBES
# The write strobe of IRQ_STATUS implies the write, so their difference is an exclusive or.
gate read mux S=pwrite A0=local_setup A1=0
gate write_lane_n nand A=pwrite B=pstrb0
gate write mux S=write_lane_n A0=local_setup A1=0
gate status_write and A=write B=a2_copy
gate enable_write xor A=write B=status_write
gate status_clear and A=status_write B=pwdata2
gate switch_enable_next mux S=enable_write A0=switch_enable A1=pwdata2

# SWITCH PENDING AND ITS FALL
# pending = select ? (!nb_on | wb_on) : (!wb_on | nb_on)
gate sources_differ xor A=wb_on B=nb_on
gate select_other xor A=nb_on B=select
gate select_same inverter A=select_other
gate pending nand A=sources_differ B=select_same
gate running inverter A=pending
gate switched and A=switch_previous B=running
gate status_kept or A=switched B=switch_status
gate switch_status_next mux S=status_clear A0=status_kept A1=switched

# INTERRUPT AND READ DATA
# The old read data bit is 0 in a local read of IRQ_ENABLE or IRQ_STATUS, so the new term joins it by an
# exclusive or.
gate irq_term and A=switch_status B=switch_enable
gate irq_next or A=irq_old B=irq_term
gate read_bit mux S=a2_copy A0=switch_enable A1=switch_status
gate read_term and A=read B=read_bit
gate prdata2_next xor A=prdata2_old B=read_term

# REWIRED REGISTERS
drive u_apb.irq D=irq_next
drive u_apb.apb_prdata[2] D=prdata2_next
