# ============================================================================
# readback.tcl  A hand-off folder read back in a fresh timing session
# ============================================================================

# One revision, level, mode and corner a session, from the folder's own
# files only: the kit Liberty and the memories' views that the make rule
# lists, for the top the folder's slice timing view, then the level's
# netlist, SPEF and constraints of the mode. It prints the time unit, the
# worst setup and hold slack and the three worst hold ends, and writes the
# constraints back as the session read them.

set folder $::env(HANDOFF_FOLDER)
set level  $::env(READBACK_LEVEL)
set mode   $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {$level eq "tfu_top"} {
  read_liberty $folder/tfu_slice/tfu_slice_$corner.lib
}
read_verilog $folder/$level/$level.v
link_design $level
read_spef $folder/$level/${level}_$corner.spef
read_sdc $folder/$level/${level}_${mode}_$corner.sdc
set_propagated_clock [all_clocks]

puts "time unit [sta::unit_scale time]"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_checks -path_delay min -format end -group_path_count 3
write_sdc -no_timestamp -digits 6 $::env(READBACK_SDC)
