source [file join [file dirname [info script]] settings.tcl]

# static drop of a stage at the typical corner, fed at the chip's points,
# with every cell switching at IR_ACTIVITY a cycle
set stage $::env(IR_STAGE)
set activity $::env(IR_ACTIVITY)
set volts 0.7

read_technology
define_corners typical
foreach lib [corner_libs TT] {
  read_liberty -corner typical $lib
}
read_def $results/$stage.def
# before the tree the clocks stay ideal, since one unbuffered net to every
# register would give slews and power that the tree removes
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# sheet resistance of each layer and cut resistance of each via, from the
# kit's per-micron figures at the layer's minimum width
set tech [ord::get_db_tech]
set rc [open $platform/setRC.tcl]
while {[gets $rc line] >= 0} {
  if {[regexp {^set_layer_rc -layer (M[1-7]) -resistance ([0-9.eE+-]+)} $line -> name ohms]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$ohms * 1000.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
  } elseif {[regexp {^set_layer_rc -via (V[1-6]) -resistance ([0-9.eE+-]+)} $line -> name ohms]} {
    [$tech findLayer $name] setResistance [expr {$ohms * 1000.0}]
  }
}
close $rc

set_power_activity -input -activity $activity
set_power_activity -global -activity $activity
set power [lindex [sta::design_power [sta::cmd_scene]] 3]

# each macro draws what the specification budgets for it, in place of its
# model's figure
set macro_watts 1.5e-3
foreach cell [get_cells -filter "ref_name == $macro_master" *] {
  set power [expr {$power - [lindex [sta::instance_power $cell [sta::cmd_scene]] 3] + $macro_watts}]
  psm::set_inst_power [sta::sta_to_db_inst $cell] [sta::cmd_scene] $macro_watts
}

# feed points as written by the grid stage
set sources [open $reports/power_sources.toml]
set points [dict create]
while {[gets $sources line] >= 0} {
  if {[regexp {^sources\.(\w+) = \[(.*)\]$} $line -> net list]} {
    dict set points $net [regexp -all -inline {[0-9]+\.[0-9]+, [0-9]+\.[0-9]+} $list]
  }
}
close $sources

set report [open $reports/$stage.ir.rpt w]
puts $report [format "activity %.3f total_power_mw %.1f" $activity [expr {1e3 * $power}]]
foreach net {VDD VSS} level [list $volts 0.0] {
  set file $reports/$stage.ir_$net.vsrc
  set handle [open $file w]
  foreach point [dict get $points $net] {
    puts $handle "[string map {" " ""} $point], 0.64, $level"
  }
  close $handle
  set_pdnsim_net_voltage -net $net -voltage $level
  analyze_power_grid -net $net -corner typical -vsrc $file -voltage_file $reports/$stage.ir_$net.csv
  set worst 0.0
  set csv [open $reports/$stage.ir_$net.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set worst [expr {max($worst, abs($voltage - $level))}]
  }
  close $csv
  puts $report [format "%s_worst_drop_mv %.2f %s_worst_drop_pct %.2f" $net [expr {1e3 * $worst}] $net [expr {100.0 * $worst / $volts}]]
}
close $report
report_power -corner typical >> $reports/$stage.ir.rpt
puts [exec cat $reports/$stage.ir.rpt]
