# The kit's own track pitches miss the cell grid, so every layer up to Metal5
# gets 0.48 um across and 0.42 um along, half a pitch off the rails.
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_offset_x 0.24
set track_offset_y 0.21
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $track_offset_x -x_pitch $track_pitch_x \
    -y_offset $track_offset_y -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
