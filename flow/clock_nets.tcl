# CLOCK NETWORK WALK
# Clock nets are followed down through buffers, inverters, clock gates and other logic to their sinks: flop
# and latch clock pins and SRAM clock pins.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Copies of the test muxes that the tree builder makes count as logic, which the walk passes through.
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
    return buffer
  }
  if {[string match sg13g2_inv_* $name]} {
    return inverter
  }
  if {[string match sg13g2_*lgcp* $name]} {
    return gate
  }
  if {[$master isBlock] || [$master isSequential]} {
    return sink
  }
  return logic
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [cell_kind $inst]
    if {$kind eq "sink" || ($kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK")} {
      if {$kind eq "sink"} {
        lappend sinks $iterm
      }
      continue
    }
    set out [output_iterm $inst]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
      set sinks [concat $sinks [clock_sinks [$out getNet]]]
    }
  }
  return $sinks
}

# Buffers and inverters between a net and its sinks, clock gates not passed.
proc tree_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [cell_kind $inst]
    if {$kind eq "buffer" || $kind eq "inverter"} {
      lappend cells $inst
      set out [output_iterm $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        set cells [concat $cells [tree_cells [$out getNet]]]
      }
    }
  }
  return $cells
}

proc sink_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# The nearest net above a sink with the same polarity, across one buffer or two inverters, that can take
# one more load within the fanout limit. NULL where a gate or the root is in the way.
proc net_above {iterm} {
  set net [$iterm getNet]
  set inversions 0
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set kind [cell_kind [$driver getInst]]
    if {$kind ne "buffer" && $kind ne "inverter"} {
      return NULL
    }
    if {$kind eq "inverter"} {
      incr inversions
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    if {$inversions % 2 == 0} {
      if {[load_count $net] < $::cts_cluster_size} {
        return $net
      }
      return NULL
    }
  }
}

# Moves a load to another net and removes the tree cells that drive nothing after it.
proc move_load {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  while {$old ne "NULL" && [load_count $old] == 0 && [llength [$old getBTerms]] == 0} {
    set driver [driver_iterm $old]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[cell_kind $inst] ne "buffer" && [cell_kind $inst] ne "inverter"} {
      break
    }
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $above
  }
}
