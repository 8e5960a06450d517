# ============================================================================
# image.tcl  Layout picture of a placed level
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_2_place.def

set hidden {
  Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M6 Layers/M7 Layers/M8 Layers/M9
  Nets/Power Nets/Ground
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list "Heat Maps/Placement Density" true]
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
