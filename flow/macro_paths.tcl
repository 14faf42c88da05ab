source [file join [file dirname [info script]] settings.tcl]

# setup and hold at the macros' data and control inputs in one mode at one
# corner, on a routed stage with the parasitics that sign-off extracted, read
# as sign-off reads them: the SPEF first, then the mode's constraints
set stage $::env(MACRO_STAGE)
set corner $::env(MACRO_CORNER)
set mode $::env(MACRO_MODE)

read_technology
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $results/$stage.odb
read_spef $::env(MACRO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MACRO_SDC)
if {[info exists ::env(MACRO_EXTRA_SDC)] && $::env(MACRO_EXTRA_SDC) ne ""} {
  read_sdc $::env(MACRO_EXTRA_SDC)
}

set macros [get_cells -filter "ref_name == $macro_master" *]
if {[llength $macros] != 18} {
  error "macro_paths: [llength $macros] instances of $macro_master, not 18"
}
set inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {![regexp {/[rw]clk$} [get_full_name $pin]]} {
    lappend inputs $pin
  }
}

set summary [open $::env(MACRO_REPORT).part w]
set detail $::env(MACRO_REPORT).paths
file delete -force $detail
foreach {check delay} {setup max hold min} {
  set path [lindex [find_timing_paths -to $inputs -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "macro_paths: no $check path to the macro inputs in $mode at $corner"
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $summary [format "%s %s %s %.1f %s %s" $mode $corner $check [get_property $path slack] $start $end]
  report_checks -to [get_property $path endpoint] -path_delay $delay -format full_clock_expanded -digits 1 >> $detail
}
close $summary
file rename -force $::env(MACRO_REPORT).part $::env(MACRO_REPORT)
puts [exec cat $::env(MACRO_REPORT)]
