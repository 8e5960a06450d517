# ============================================================================
# global_route.tcl  C0 global route: port-net layers, no cures
# ============================================================================

source tools/hooks/long_nets.tcl
set_signoff_parts -noise_cures 0
