source $::env(FLOW_SETTINGS)

read_technology
read_libraries
read_def $::env(ECO_OUT)/7_2_route.def
set block [ord::get_db_block]

# a DEF carries no dont_touch, so the spares' marks are set again
set marks [open $reports/7_eco.marks.rpt w]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    continue
  }
  # spare flip-flops stay unmarked as in release 1.3, so that the clock and
  # scan tools can reach them
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  puts $marks "dont_touch instance [$inst getName] [$inst isDoNotTouch]"
}
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_tie$} [$net getName]]} {
    $net setDoNotTouch 1
    puts $marks "dont_touch net [$net getName] [$net isDoNotTouch]"
  }
}
close $marks

check_placement
save_stage 7_eco
write_verilog -remove_cells $fill_cells $results/7_eco.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $results/7_eco_pg.v

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
write_sdc $results/7_eco.sdc
read_extracted 7_eco
report_stage 7_eco

drt::check_drc -output_file $reports/7_eco.drc.rpt
