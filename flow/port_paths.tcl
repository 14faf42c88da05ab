source [file join [file dirname [info script]] settings.tcl]

# the named port and insert paths of a stage, setup at the slow corner and
# hold at the fast one
set stage $::env(PATHS_STAGE)
load_stage $stage
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}
if {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
} else {
  estimate_parasitics -placement
}

set groups [dict create \
  s_pts_tvalid [list -from [get_ports s_pts_tvalid]] \
  m_spl_tvalid [list -to [get_ports m_spl_tvalid]] \
  m_spl_tready [list -from [get_ports m_spl_tready]] \
  spill_ren_in [list -to [get_pins {u_spill.u_ram_*.u_macro/ren_in}]] \
  spill_gate_enable [list -to [get_pins u_spill.u_gate_out.u_icg/ENA]] \
  window_insert [list -to [get_pins -filter "direction == input" {u_window.g_group*/D}]]]

set summary [open $reports/$stage.port_paths.rpt w]
set detail $reports/$stage.port_paths.paths.rpt
file delete -force $detail
dict for {name selection} $groups {
  set row [list $name]
  foreach {corner delay} {slow max fast min} {
    set path [lindex [find_timing_paths {*}$selection -corner $corner -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      error "port_paths: no $delay path for $name at the $corner corner"
    }
    lappend row [format "%s_%s_ps %.1f" [expr {$delay eq "max" ? "setup" : "hold"}] $corner [get_property $path slack]]
    report_checks {*}$selection -corner $corner -path_delay $delay -format full_clock_expanded -digits 1 >> $detail
  }
  puts $summary [join $row "  "]
}
close $summary
puts [exec cat $reports/$stage.port_paths.rpt]
