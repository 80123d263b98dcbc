# ============================================================================
# handoff_sdc.tcl : one mode's constraints written on the final block
# ============================================================================
#
# Reads:  QPE_BUILD/final/qpe.odb, the mode's SDC (QPE_SDC)
# Writes: SDC_OUT, the constraints with port budgets resolved to the
#         block's clock tree
#
# The mode's SDC places its port budgets at the mean clock arrival of the
# tree, through a helper of the sign-off tool. Written out here, they name
# the reference pin, so the file reads in any timer without the helper.

source [file join [file dirname [info script]] read_stage.tcl]
read_stage final
write_sdc $::env(SDC_OUT)
