source [file join [file dirname [info script]] settings.tcl]

load_stage 6_final
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

read_extracted 7_eco_before
report_stage 7_eco_before

# edits on the routed design
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
filler_placement $fill_cells
global_connect
check_placement
global_route -end_incremental -verbose
detailed_route -output_drc $reports/7_eco.drc.rpt -droute_end_iter 64 -verbose 1
save_stage 7_eco
write_verilog -remove_cells $fill_cells $results/7_eco.v

read_extracted 7_eco
report_stage 7_eco
