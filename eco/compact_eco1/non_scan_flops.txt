# Spare flops that release 1.5 takes as pclk registers. They stay off the scan chains, with the scan input tied
# low and the scan enable on the scan_en tree, so they load 0 in shift.
spare_0_11_flop
spare_0_12_flop
spare_1_11_flop
