source flow/settings.tcl
source tests/handoff/paths.tcl
suppress_message STA 1212

# the top: one instance of the abstract, with the neighbours' driving cell
set corner $::env(HANDOFF_CORNER)
read_lef $tech_lef
read_lef $::env(HANDOFF_LEF)
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $::env(HANDOFF_LIBERTY)
read_verilog tests/handoff/vsf_top.v
link_design vsf_top

# ports and budget latencies of the block's own report at this corner
set block [open $::env(HANDOFF_BLOCK)]
foreach line [split [read $block] \n] {
  switch -- [lindex $line 0] {
    launch_ps { set launch([lindex $line 1]) [lindex $line 2] }
    arc { set block_port([lindex $line 1]) [lindex $line 2] }
  }
}
close $block
set clk_launch $launch(clk)
set pclk_launch $launch(pclk)
read_sdc tests/handoff/vsf_top.sdc

# figures under a temporary name, so that a session that stops leaves none
set figures [open $::env(HANDOFF_FIGURES).part w]
set report [file rootname $::env(HANDOFF_FIGURES)].rpt
file delete $report
foreach {arc through ports} $interface_arcs {
  set port [get_ports $block_port($arc)]
  set path [worst_path $through $port]
  puts $figures [format "arc %s %s %.3f" $arc [dict get $path port] [dict get $path slack]]
  report_checks $through $port -path_delay max -format full_clock_expanded -digits 2 >> $report
}
close $figures
file rename -force $::env(HANDOFF_FIGURES).part $::env(HANDOFF_FIGURES)
