# ============================================================================
# place.tcl  C0 placement repair: port-net layers, no crosstalk cures
# ============================================================================

source tools/hooks/long_nets.tcl

# The cures buffered the nets into and over the slices (about 4,250 cells at
# A0's top, run 020) and no limit asks for them. The C0 port wires are kept
# apart by their tracks instead. The setting is kept in the database.
set_signoff_parts -noise_cures 0
