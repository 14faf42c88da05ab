source flow/settings.tcl
source tests/handoff/paths.tcl
suppress_message STA 1212

set corner $::env(HANDOFF_CORNER)
read_technology
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design vsf

# parasitics ahead of the constraints, so that the port budgets follow the
# extracted clock tree as they do at sign-off
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}

# figures under a temporary name, so that a session that stops leaves none
set figures [open $::env(HANDOFF_FIGURES).part w]
puts $figures [format "setup_wns_ps %.3f" [worst_slack_ps max]]
puts $figures [format "hold_wns_ps %.3f" [worst_slack_ps min]]

# the worst path of each interface, and the latency that each clock's input
# budgets count from
if {[info exists ::env(HANDOFF_ARCS)]} {
  set report [file rootname $::env(HANDOFF_FIGURES)].rpt
  file delete $report
  foreach {arc through ports} $interface_arcs {
    set path [worst_path $through [get_ports $ports]]
    puts $figures [format "arc %s %s %.3f" $arc [dict get $path port] [dict get $path slack]]
    if {$through eq "-from"} {
      set latency [budget_latency [get_ports [dict get $path port]]]
      puts $figures [format "launch_ps %s %.3f" [dict get $path clock] $latency]
    }
    report_checks $through [get_ports [dict get $path port]] -path_delay max -format full_clock_expanded \
      -digits 2 >> $report
  }
}
close $figures
file rename -force $::env(HANDOFF_FIGURES).part $::env(HANDOFF_FIGURES)
