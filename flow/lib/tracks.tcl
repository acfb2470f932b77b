# Routing tracks of the kit, on the die's origin

# layer  x pitch  x offset  y pitch  y offset
set track_table {
  M1 0.036 0.009 0.036 0.009
  M3 0.036 0.009 0.036 0.009
  M4 0.036 0.009 0.048 0.012
  M5 0.048 0.012 0.048 0.012
  M6 0.048 0.012 0.064 0.016
  M7 0.064 0.016 0.064 0.016
  M8 0.080 0.116 0.080 0.116
  M9 0.080 0.116 0.080 0.116
}
foreach {layer x_pitch x_offset y_pitch y_offset} $track_table {
  make_tracks $layer -x_pitch $x_pitch -x_offset $x_offset -y_pitch $y_pitch -y_offset $y_offset
}

# M2 carries seven tracks in each 0.27 um row, wider at the row edges than inside
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_pitch 0.036 -x_offset 0.009 -y_pitch 0.270 -y_offset $y_offset
}
