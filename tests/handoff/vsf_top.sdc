# clocks at the block's pins, propagated as they are at the chip after its tree
create_clock -name clk -period 952 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports {scan_mode scan_en}]

# neighbours' drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 15 [get_ports m_spl_*]

# on-chip variation
# The views hold the block's derates in their checks and leave them out of
# their delay arcs (clock to output and the clock tree), which take these as
# any cell's arcs do.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The budgets count from the mean clock arrival at the block's registers,
# which lies inside the views, so each one is moved by the latency that the
# block's own timing gives that arrival (clk_launch and pclk_launch, in ps).
# Only the late budgets are set, because the read-back compares setup paths.
set points_in [get_ports {s_pts_tdata* s_pts_tkeep* s_pts_tlast s_pts_tvalid}]
set_input_delay -clock clk -max [expr {380 + $clk_launch}] $points_in
set_output_delay -clock clk -max [expr {380 - $clk_launch}] [get_ports s_pts_tready]

set voxels_out [get_ports {m_vox_tdata* m_vox_tkeep* m_vox_tlast m_vox_tvalid}]
set_output_delay -clock clk -max [expr {380 - $clk_launch}] $voxels_out
set_input_delay -clock clk -max [expr {380 + $clk_launch}] [get_ports m_vox_tready]

set spill_out [get_ports {m_spl_tdata* m_spl_tkeep* m_spl_tlast m_spl_tvalid}]
set_output_delay -clock clk -max [expr {520 - $clk_launch}] $spill_out
set_input_delay -clock clk -max [expr {520 + $clk_launch}] [get_ports m_spl_tready]

set apb_in [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay -clock pclk -max [expr {2500 + $pclk_launch}] $apb_in
set_output_delay -clock pclk -max [expr {2500 - $pclk_launch}] $apb_out
