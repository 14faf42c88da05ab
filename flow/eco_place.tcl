# placement status of every cell, before an ECO adds its own
proc placement_snapshot {} {
  set status {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
  }
  return $status
}

# Legalize only the cells that an ECO added: every cell of the snapshot is
# locked around detailed_placement and gets its own status back afterwards.
proc place_added_cells {snapshot} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $snapshot [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $snapshot {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}
