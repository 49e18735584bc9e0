source [file join [file dirname [info script]] settings.tcl]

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
