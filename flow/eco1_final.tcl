source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_place.tcl]

load_stage 7_2_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

read_extracted 7_2_route
report_stage 7_2_route

# 1.0 met both margins everywhere, so a path below them now runs through the
# patch; repair then, with the flow's margins, and route the changed nets
set needs_repair 0
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  puts [format "eco1: %s setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  if {$setup < $setup_margin || $hold < $hold_margin} {
    set needs_repair 1
  }
}

if {$needs_repair} {
  set frozen_status [placement_snapshot]
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  place_added_cells $frozen_status
  global_route -end_incremental -verbose
  filler_placement $fill_cells
  global_connect
  check_placement
  detailed_route -output_drc $reports/7_eco.drc.rpt -droute_end_iter 64 -verbose 1
} else {
  puts "eco1: no repair needed"
  file copy -force $reports/7_2_route.drc.rpt $reports/7_eco.drc.rpt
}

global_connect
check_placement
save_stage 7_eco
write_verilog -remove_cells $fill_cells $results/7_eco.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $results/7_eco_pg.v
write_sdc $results/7_eco.sdc
read_extracted 7_eco
report_stage 7_eco

# the worst paths through the patch
set patch_outputs [get_pins -of_objects [get_cells eco1_*] -filter "direction == output"]
set report $reports/7_eco.patch.rpt
file delete -force $report
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -through $patch_outputs -digits 1 >> $report
  report_checks -corner $corner -path_delay min -through $patch_outputs -digits 1 >> $report
}
