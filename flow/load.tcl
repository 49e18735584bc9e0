source [file join [file dirname [info script]] settings.tcl]
source $::env(PNR_PROCS)

set_thread_count $::env(FLOW_THREADS)
file mkdir $report_dir

proc read_libraries {} {
  read_lef $::tech_lef
  read_lef $::std_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  read_liberty $::std_lib_slow
  foreach lib $::macro_libs_slow {
    read_liberty $lib
  }
}

proc load_stage {odb sdc} {
  read_libraries
  read_db $odb
  read_sdc $sdc
  source $::rc_script
  set_dont_use $::dont_use_cells
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc block {} {
  return [ord::get_db_block]
}

proc macro_insts {} {
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc um {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# MODES AND CORNERS
# From the clock tree on, every stage times each mode at the slow and the fast corner in one session. The
# slow libraries are read first, so cells link to them and the fast scenes take their delays by name.
proc load_scenes {odb modes {spefs {}}} {
  read_lef $::tech_lef
  read_lef $::std_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  set slow [concat $::std_lib_slow $::macro_libs_slow]
  set fast [concat $::std_lib_fast $::macro_libs_fast]
  foreach lib [concat $slow $fast] {
    read_liberty $lib
  }
  read_db $odb
  foreach mode $modes {
    read_sdc -mode $mode [dict get $::mode_sdcs $mode]
  }
  set parasitics {slow {} fast {}}
  foreach {corner file} $spefs {
    read_spef -name $corner $file
    dict set parasitics $corner [list -spef $corner]
  }
  foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty $slow {*}[dict get $parasitics slow]
    define_scene ${mode}_fast -mode $mode -liberty $fast {*}[dict get $parasitics fast]
  }
  set_mode [lindex $modes 0]
  source $::rc_script
  set_dont_use $::dont_use_cells
}

proc scene_names {} {
  set names {}
  foreach scene [sta::scenes] {
    lappend names [$scene name]
  }
  return $names
}

proc report_scenes {file} {
  set out [open $file w]
  puts $out [format "%-16s %9s %9s %9s %9s" scene wns_ns tns_ns hold_ns hold_tns_ns]
  foreach name [scene_names] {
    set scene [sta::find_scene $name]
    set figures {}
    foreach value [list [sta::worst_slack_scene $scene max] [sta::total_negative_slack_scene_cmd $scene max] \
      [sta::worst_slack_scene $scene min] [sta::total_negative_slack_scene_cmd $scene min]] {
      lappend figures [expr {$value * 1e9}]
    }
    puts $out [format "%-16s %9.3f %9.3f %9.3f %9.3f" $name {*}$figures]
  }
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}
