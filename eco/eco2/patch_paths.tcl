source $::env(FLOW_SETTINGS)

read_technology
read_libraries
read_db $::env(PATHS_ODB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

set report $::env(PATHS_REPORT)
set handle [open $report w]
set endpoints {}
foreach lane {0 1 2 3} {
  foreach reg {out_valid out_clipped} {
    lappend endpoints "g_lane\\\[$lane\\\].u_lane.${reg}\$_SDFF_PP0_/D"
  }
}
lappend endpoints "u_apb_regs.prdata_q\\\[8\\\]\$_DFFE_PP_/D"

foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  if {[llength $pin] != 1} {
    error "patch_paths: no pin $endpoint"
  }
  foreach corner {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
      if {$path eq ""} {
        error "patch_paths: no $delay path to $endpoint at $corner"
      }
      puts $handle [format "%-44s %-4s %-3s slack_ps %7.1f" [get_full_name $pin] $corner $delay \
        [get_property $path slack]]
    }
  }
}

# paths through the tapped inputs
foreach through [split $::env(PATHS_THROUGH) ","] {
  foreach corner {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -through [get_pins $through] -path_delay $delay -corner $corner] 0]
      if {$path eq ""} {
        error "patch_paths: no $delay path through $through at $corner"
      }
      puts $handle [format "through %-36s %-4s %-3s slack_ps %7.1f" $through $corner $delay \
        [get_property $path slack]]
    }
  }
}
close $handle
