# REPAIR MARGINS
# Flow and sign-off differed by 3 ps of setup and 1 ps of hold on the routed 1.0 database, and by 25 ps of
# hold on the new shift path from the drop request into its pclk synchronizer, each corner on its own
# scaled extraction. A path is repaired below 20 ps of setup or 50 ps of hold.
set eco1_setup_margin 0.02
set eco1_hold_margin 0.05

# FILL
# Fill gives way within this distance of the first place of each new cell.
set eco1_fill_search 100.0

# CLOCK JOINS
set eco1_leaf_loads_max 7       ;# fewer than 8 loads on a leaf after the join
set eco1_fanout_max 8           ;# the kit's limit, for the parent of a new leaf buffer and for data nets
set eco1_fanout_buffer sg13g2_buf_4
set eco1_leaf_reach 60.0        ;# beyond this a new leaf buffer is nearer than any leaf with room
