# ============================================================================
# qpe_shift.sdc : scan shift mode constraints, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Every clock shifts at 10 ns
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]
create_clock -name pt_clk   -period 10000 [get_ports pt_clk]
set_clock_uncertainty -setup 300 [get_clocks {core_clk cfg_clk pt_clk}]
set_clock_uncertainty -hold  8   [get_clocks {core_clk cfg_clk pt_clk}]

# cfg_clk keeps its pin offset of up to 30 ps against core_clk in shift
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -setup 330
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -setup 330
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -hold 38
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -hold 38

# pt_clk is asynchronous to the other two, and no path joins them: the
# pass-through has its own registers, reset synchronizer and scan chains.
# No clock group is written, since an exception that matches no path is
# rejected at sign-off.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Resets bypass their synchronizers so that the tester controls them
set_case_analysis 1 [get_ports scan_mode]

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
# core_clk ports, half the period
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]
set core_inputs  [get_ports {core_rst_n scan_en scan_mode scan_core_in[*]
                             desc_valid desc_data[*] db_valid db_data[*] plc_cmd_ready
                             plc_done_valid plc_done_data[*] m_axi_awready m_axi_wready
                             m_axi_bid[*] m_axi_bresp[*] m_axi_bvalid m_axi_arready m_axi_rid[*]
                             m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set core_outputs [get_ports {scan_core_out[*] desc_ready desc_ort_credit desc_wrid_credit
                             db_ready plc_cmd_valid plc_cmd_data[*] plc_done_ready
                             m_axi_awid[*] m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*]
                             m_axi_awburst[*] m_axi_awvalid m_axi_wdata[*] m_axi_wstrb[*]
                             m_axi_wlast m_axi_wvalid m_axi_bready m_axi_arid[*] m_axi_araddr[*]
                             m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arvalid
                             m_axi_rready}]
set_input_delay  {*}$core_outside -max 5000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ----------------------------------------------------------------------------
# cfg_clk ports, half the period
# ----------------------------------------------------------------------------
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_inputs  [get_ports {cfg_rst_n scan_cfg_in[*] s_axil_awaddr[*] s_axil_awvalid
                            s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready
                            s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set cfg_outputs [get_ports {scan_cfg_out[*] s_axil_awready s_axil_wready s_axil_bresp[*]
                            s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*]
                            s_axil_rvalid}]
set_input_delay  {*}$cfg_outside -max 5000 $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0    $cfg_inputs
set_output_delay {*}$cfg_outside -max 5000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0    $cfg_outputs

# ----------------------------------------------------------------------------
# pt_clk ports, half the period
# ----------------------------------------------------------------------------
set pt_outside [at_mean_arrival pt_clk]
set pt_inputs  [get_ports {pt_rst_n scan_pt_in[*] pt_in_data[*] pt_in_ctrl[*]}]
set pt_outputs [get_ports {scan_pt_out[*] pt_out_data[*] pt_out_ctrl[*]}]
set_input_delay  {*}$pt_outside -max 5000 $pt_inputs
set_input_delay  {*}$pt_outside -min 0    $pt_inputs
set_output_delay {*}$pt_outside -max 5000 $pt_outputs
set_output_delay {*}$pt_outside -min 0    $pt_outputs

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# With scan_mode at 1 each reset input bypasses its synchronizer, so it
# reaches the ready and response-valid outputs that the reset masks
# through logic alone. The tester holds the resets still during shift and
# reads only the scan outputs, so these port-to-port paths carry no shift
# data. Functional mode times them through the synchronizers.
set_false_path -from [get_ports {core_rst_n cfg_rst_n}] \
  -to [get_ports {desc_ready m_axi_rready m_axi_bready s_axil_awready s_axil_wready
                  s_axil_arready s_axil_bvalid s_axil_rvalid}]
