# ============================================================================
# routed_repair.tcl  C0 routed repair to the B0 transition limit
# ============================================================================

# The stages before routing work to 150 ps of transition. The routed repair
# takes the limit on extracted wires, with 5 ps in hand.
set_max_transition $::env(ROUTED_MAX_SLEW_PS) [current_design]

source tools/hooks/routed_repair.tcl
