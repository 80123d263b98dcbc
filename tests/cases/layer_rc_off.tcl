# ============================================================================
# layer_rc_off.tcl : layer RC with capacitance 25% over extraction
# ============================================================================

# Bad input for the layer RC checks: both must fail on it
set_layer_rc -layer M2 -resistance 2.970e-02 -capacitance 2.3330e-01
set_layer_rc -layer M3 -resistance 3.127e-02 -capacitance 1.9229e-01
set_layer_rc -layer M4 -resistance 1.801e-02 -capacitance 2.2345e-01
set_layer_rc -layer M5 -resistance 1.899e-02 -capacitance 2.2213e-01
set_layer_rc -layer M6 -resistance 1.188e-02 -capacitance 2.0255e-01
set_layer_rc -layer M7 -resistance 1.251e-02 -capacitance 2.7996e-01
set_wire_rc -signal -resistance 2.097e-02 -capacitance 2.2226e-01
set_wire_rc -clock -resistance 2.131e-02 -capacitance 2.2258e-01
