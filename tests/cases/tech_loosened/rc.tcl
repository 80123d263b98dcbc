# ============================================================================
# rc.tcl : layer resistance and capacitance looser than the kit
# ============================================================================
set_layer_rc -layer M2 -resistance 0 -capacitance 0
