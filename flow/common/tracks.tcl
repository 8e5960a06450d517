# ============================================================================
# tracks.tcl  Routing tracks on the technology pitches
# ============================================================================

# layer   x offset  x pitch  y offset  y pitch
set track_table {
  M1      0.009     0.036    0.009     0.036
  M3      0.009     0.036    0.009     0.036
  M4      0.009     0.036    0.012     0.048
  M5      0.012     0.048    0.012     0.048
  M6      0.012     0.048    0.016     0.064
  M7      0.016     0.064    0.016     0.064
  M8      0.116     0.080    0.116     0.080
  M9      0.116     0.080    0.116     0.080
}

foreach {layer x_offset x_pitch y_offset y_pitch} $track_table {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch \
    -y_offset $y_offset -y_pitch $y_pitch
}

# M2 follows the 0.27 um cell row, which holds its tracks at unequal steps
# around the rails, so each of the seven row positions gets its own pattern.
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
