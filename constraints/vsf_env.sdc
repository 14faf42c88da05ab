# neighbours' drivers and loads
# The timing views for the chip leave the drivers out, because the chip's
# own timing supplies them and a view would count them twice.
if {![info exists ::vsf_views] || !$::vsf_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 15 [get_ports m_spl_*]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macro has only a typical view, so its delays carry twice the derate;
# its setup and hold checks get theirs in vsf_macro.sdc
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
