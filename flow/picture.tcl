source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $std_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $build_dir/place.def

save_image -resolution 1.5 $build_dir/place.png
