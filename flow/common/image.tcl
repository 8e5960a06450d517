# ============================================================================
# image.tcl  Layout picture of a routed level
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# Cells, macros and the upper signal layers. The lower layers and the grid
# would hide everything else at this scale.
set hidden {
  Layers/M1 Layers/M2 Layers/M3 Layers/M8 Layers/M9 Nets/Power Nets/Ground
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
