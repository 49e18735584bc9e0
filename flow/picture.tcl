source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $std_lef
foreach lef $macro_lefs {
  read_lef $lef
}

# The placed layout is the default. The routed one is drawn smaller, so that the picture can be committed.
if {[info exists ::env(PICTURE_DEF)]} {
  read_def $::env(PICTURE_DEF)
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
} else {
  read_def $build_dir/place.def
  save_image -resolution 1.5 $build_dir/place.png
}
