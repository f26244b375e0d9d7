# Setup and hold repair in both modes, after the tree and on global routes

# Only the shift constraints time the chains from QN to SI, so they are read over
# the functional ones for a hold repair of their own. The functional ones are then
# read again, and the last call repairs setup and hold together, so that no hold
# buffer of either mode is left on a late functional path.
proc repair_modes {parasitics} {
    repair_timing -setup
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

    read_constraints $::env(SDC_SHIFT)
    estimate_parasitics $parasitics
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

    read_constraints $::env(SDC_FUNC)
    estimate_parasitics $parasitics
    repair_timing -hold_margin $::env(HOLD_MARGIN)
}
