# The platform's tracks miss the cell grid, so the lower layers get pitches of the site width and a ninth
# of the row, counted from the core's corner.
set core [[block] getCoreArea]
set die [[block] getDieArea]
set track_offset_x [expr {fmod([um [expr {[$core xMin] - [$die xMin]}]], $track_pitch_x)}]
set track_offset_y [expr {fmod([um [expr {[$core yMin] - [$die yMin]}]], $track_pitch_y)}]
foreach layer $track_layers {
  make_tracks $layer -x_offset $track_offset_x -x_pitch $track_pitch_x -y_offset $track_offset_y -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
