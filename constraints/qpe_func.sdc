# ============================================================================
# qpe_func.sdc : functional mode constraints, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# core_clk
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 37.5 [get_clocks core_clk]
set_clock_uncertainty -hold  8    [get_clocks core_clk]

# cfg_clk, divided by 2 from core_clk outside the block
create_clock -name cfg_clk -period 2500 -waveform {0 1250} [get_ports cfg_clk]
set_clock_uncertainty -setup 75 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8  [get_clocks cfg_clk]

# cfg_clk reaches its pin up to 30 ps before or after core_clk. The offset is
# added to the capturing clock's own uncertainty on both crossing directions.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -setup 105
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -setup 67.5
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -hold 38
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -hold 38

# pt_clk
create_clock -name pt_clk -period 1000 [get_ports pt_clk]
set_clock_uncertainty -setup 30 [get_clocks pt_clk]
set_clock_uncertainty -hold  8  [get_clocks pt_clk]

# pt_clk is asynchronous to the other two, and no path joins them: the
# pass-through has its own registers, reset synchronizer and scan chains.
# No clock group is written, since an exception that matches no path is
# rejected at sign-off.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode. This also keeps the clock gates'
# test enable from opening every gate.
set_case_analysis 0 [get_ports scan_en]

# Functional mode uses the reset synchronizers, not their scan bypass
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

# Descriptors
set_input_delay  {*}$core_outside -max 500 [get_ports {desc_valid desc_data[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports {desc_ready desc_ort_credit desc_wrid_credit}]
set_output_delay {*}$core_outside -min 0   [get_ports {desc_ready desc_ort_credit desc_wrid_credit}]

# Doorbells and placement
set plc_db_inputs  [get_ports {db_valid db_data[*] plc_cmd_ready plc_done_valid plc_done_data[*]}]
set plc_db_outputs [get_ports {db_ready plc_cmd_valid plc_cmd_data[*] plc_done_ready}]
set_input_delay  {*}$core_outside -max 560 $plc_db_inputs
set_input_delay  {*}$core_outside -min 0   $plc_db_inputs
set_output_delay {*}$core_outside -max 560 $plc_db_outputs
set_output_delay {*}$core_outside -min 0   $plc_db_outputs

# AXI4 master
set axi_inputs  [get_ports {m_axi_awready m_axi_wready m_axi_bid[*] m_axi_bresp[*] m_axi_bvalid
                            m_axi_arready m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast
                            m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_awid[*] m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*]
                            m_axi_awburst[*] m_axi_awvalid m_axi_wdata[*] m_axi_wstrb[*]
                            m_axi_wlast m_axi_wvalid m_axi_bready m_axi_arid[*] m_axi_araddr[*]
                            m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arvalid
                            m_axi_rready}]
set_input_delay  {*}$core_outside -max 625 $axi_inputs
set_input_delay  {*}$core_outside -min 0   $axi_inputs
set_output_delay {*}$core_outside -max 625 $axi_outputs
set_output_delay {*}$core_outside -min 0   $axi_outputs

# Reset, scan controls and core chains: half the period
set core_half_inputs [get_ports {core_rst_n scan_en scan_mode scan_core_in[*]}]
set_input_delay  {*}$core_outside -max 625 $core_half_inputs
set_input_delay  {*}$core_outside -min 0   $core_half_inputs
set_output_delay {*}$core_outside -max 625 [get_ports {scan_core_out[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {scan_core_out[*]}]

# ----------------------------------------------------------------------------
# cfg_clk interfaces
# ----------------------------------------------------------------------------
set cfg_outside [at_mean_arrival cfg_clk]

# AXI4-Lite slave
set axil_inputs  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
                             s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid
                             s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                             s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay  {*}$cfg_outside -max 1000 $axil_inputs
set_input_delay  {*}$cfg_outside -min 0    $axil_inputs
set_output_delay {*}$cfg_outside -max 1000 $axil_outputs
set_output_delay {*}$cfg_outside -min 0    $axil_outputs

# Reset and chain: half the period
set_input_delay  {*}$cfg_outside -max 1250 [get_ports {cfg_rst_n scan_cfg_in[*]}]
set_input_delay  {*}$cfg_outside -min 0    [get_ports {cfg_rst_n scan_cfg_in[*]}]
set_output_delay {*}$cfg_outside -max 1250 [get_ports {scan_cfg_out[*]}]
set_output_delay {*}$cfg_outside -min 0    [get_ports {scan_cfg_out[*]}]

# ----------------------------------------------------------------------------
# pt_clk interfaces
# ----------------------------------------------------------------------------
set pt_outside [at_mean_arrival pt_clk]

# Pass-through
set_input_delay  {*}$pt_outside -max 500 [get_ports {pt_in_data[*] pt_in_ctrl[*]}]
set_input_delay  {*}$pt_outside -min 0   [get_ports {pt_in_data[*] pt_in_ctrl[*]}]
set_output_delay {*}$pt_outside -max 500 [get_ports {pt_out_data[*] pt_out_ctrl[*]}]
set_output_delay {*}$pt_outside -min 0   [get_ports {pt_out_data[*] pt_out_ctrl[*]}]

# Reset and chains: half the period
set_input_delay  {*}$pt_outside -max 500 [get_ports {pt_rst_n scan_pt_in[*]}]
set_input_delay  {*}$pt_outside -min 0   [get_ports {pt_rst_n scan_pt_in[*]}]
set_output_delay {*}$pt_outside -max 500 [get_ports {scan_pt_out[*]}]
set_output_delay {*}$pt_outside -min 0   [get_ports {scan_pt_out[*]}]
