# ============================================================================
# margins.tcl : setup and hold margins of the back-end stages
# ============================================================================

# ----------------------------------------------------------------------------
# Hold repair after the tree, at global route and in the ECO
# ----------------------------------------------------------------------------
# Setup repair after the tree and at global route aims at, and hold repair
# keeps, the stage's own setup margin, and no less than what the earlier
# stage's margin lets the stage lose, plus this headroom for the
# legalization and incremental route after it (as route(setup_aim))
set margins(hold_setup_headroom) 5     ;# ps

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
# Legal placement and the incremental route after repair took 0.1 ps below
# the margin in run14, so repair aims 5 ps above it
set route(setup_aim)           35      ;# ps aimed at by setup repair at global route
set route(hold_margin)         10      ;# ps kept by hold repair at SS and FF
set route(slew_margin)         10      ;# % of each slew limit kept at global route

# ----------------------------------------------------------------------------
# Detailed route and ECO
# ----------------------------------------------------------------------------
set eco(setup_margin)          0       ;# ps, extracted slack at sign-off
# The layout tool's extraction read hold at FF 4.4 ps above sign-off's on
# the same database (run11: +9.6 against +5.2 ps, at a pass-through input),
# so 10 ps here leaves 5 at sign-off
set eco(hold_margin)           10      ;# ps, extracted hold slack at SS and FF
# Hold repair in the ECO keeps every path's setup slack above the
# global-route margin. At 0 ps it put a 103 ps hold buffer on an input of
# the gate that merges u_wrid's address sources, and the block lost
# 29.7 ps of setup (run16: +41.2 to +11.5 ps) while hold rose from 8.3 to
# 10.6 ps. At 30 ps the same repair (3,072 buffers, 11 cells resized) left
# +40.4 ps (trial t18a).
set eco(hold_setup_margin)     30      ;# ps of setup slack that hold repair keeps
set eco(slew_margin)           5       ;# % of each slew limit kept by the ECO's repair
set eco(cap_margin)            5       ;# % of each capacitance limit kept by the ECO's repair
