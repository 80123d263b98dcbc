# ============================================================================
# margins.tcl : setup and hold margins of the back-end stages
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts(setup_margin)          30      ;# ps kept by setup repair after the tree
set cts(hold_margin)           10      ;# ps kept by hold repair at SS and FF
set cts(max_skew)              30      ;# ps, bound on each tree's skew

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set route(setup_margin)        30      ;# ps kept by setup repair at global route
set route(hold_margin)         10      ;# ps kept by hold repair at SS and FF
set route(slew_margin)         10      ;# % of each slew limit kept at global route

# ----------------------------------------------------------------------------
# Detailed route and ECO
# ----------------------------------------------------------------------------
set eco(setup_margin)          0       ;# ps, extracted slack at sign-off
# The flow's timer read hold at FF up to 3.7 ps above sign-off's on the same
# database and parasitics (run11: +8.8 against +5.2 ps, at a pass-through
# input), so 9 ps here leaves 5 at sign-off
set eco(hold_margin)           9       ;# ps, extracted hold slack at SS and FF
set eco(slew_margin)           5       ;# % of each slew limit kept by the ECO's repair
set eco(cap_margin)            5       ;# % of each capacitance limit kept by the ECO's repair
