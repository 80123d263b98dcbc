# ============================================================================
# tech.tcl : a set-up that loosens the kit
# ============================================================================
set tech(signal_layers)  M1-M9
set tech(clock_layers)   M1-M9
set tech(rail_layers)    {M1 M2}
set tech(supply_layers)  {M7 M9}
set tech(dont_use)       {DFFHQx4_ASAP7_75t_R}
set tech(hold_cells)     {HB1xp67_ASAP7_75t_SL}
set tech(clock_cells)    {BUFx2_ASAP7_75t_SL}
