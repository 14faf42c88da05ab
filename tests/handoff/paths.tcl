# one arc of each interface: name, direction and ports
set interface_arcs {
  points_setup -from {s_pts_tdata* s_pts_tkeep* s_pts_tlast s_pts_tvalid}
  voxels_output -to {m_vox_tdata* m_vox_tkeep* m_vox_tlast m_vox_tvalid}
  spill_output -to {m_spl_tdata* m_spl_tkeep* m_spl_tlast m_spl_tvalid}
  apb_setup -from {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}
}

proc ps {seconds} {
  expr {1e12 * $seconds}
}

proc worst_slack_ps {side} {
  ps [sta::worst_slack_cmd $side]
}

# the setup path of least slack through the ports, with the port it uses
proc worst_path {through ports} {
  set end [lindex [find_timing_paths $through $ports -path_delay max -sort_by_slack -group_path_count 1] 0]
  if {$end eq ""} {
    error "no constrained path $through [get_full_name [lindex $ports 0]]"
  }
  set port [get_property $end [expr {$through eq "-from" ? "startpoint" : "endpoint"}]]
  dict create port [get_full_name $port] slack [ps [$end slack]] clock [get_name [get_property $end startpoint_clock]]
}

# the clock latency that an input's budget counts from, read off the expanded
# path as the time at which the external delay starts
proc budget_latency {port} {
  with_output_to_variable text [list report_checks -from $port -path_delay max -format full_clock_expanded -digits 3]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+\S\s+input external delay} $text -> delay time]} {
    error "no input external delay on the path from [get_full_name $port]"
  }
  expr {$time - $delay}
}
