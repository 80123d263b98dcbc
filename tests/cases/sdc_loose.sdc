# ============================================================================
# sdc_loose.sdc : constraints that name a missing port and leave pt_clk out
# ============================================================================
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name cfg_clk -period 2500 -waveform {0 1250} [get_ports cfg_clk]
set_input_delay -clock core_clk 500 [get_ports {desc_valid desc_data[*] desc_missing}]
