# PLACE-AND-ROUTE TOOL LAYER
# The flow stages call these wherever the router's own commands or options serve a step. Another tool takes
# over by giving the same procedures here.

# The placer's seed, so that runs repeat exactly
proc global_placement_options {seed} {
  return [list -random_seed $seed]
}

# The skew bound keeps the tree builder from trading skew for slack. No tree is held back to match a later
# one, because the SRAM clock lead is set after the tree.
proc clock_tree_options {max_skew} {
  return [list -max_skew $max_skew -no_tree_balance]
}

# Open, dangling or shorted wiring on the routed database, as a count
proc wiring_fault_count {} {
  return [check_wiring]
}

# Timing repair on the routed database with incremental extraction and routing
proc repair_routed {setup_margin hold_margin rcx_rules route_seed} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rcx_rules] -route_args [list -or_seed $route_seed]
}
