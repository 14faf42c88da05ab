# Spare clusters of release 1.3 (Floorplan, Spare cells), run after global
# placement and before the scan chains are stitched and the cells legalized.
# Rows, fixed cells and the bank channels between mirrored macros are found
# by query. Cluster centres come from a checkerboard lattice moved clear of
# the macros, two centres in each channel and one more for each function
# cell that is still out of reach. Each cluster is placed FIRM at the
# nearest free three-row place, the inputs of its gates and the D of its
# flip-flop are tied to the cluster's own TIELO net, and the flip-flop takes
# the core clock and the scan enable. The supplies are then connected, the
# gates, tie cells and tie nets are marked dont_touch, and the clusters and
# totals are written to spares.rpt.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# kinds by row, the tie cell in the middle one
set spare_rows {
  {SDFHx1 sdfh 0} {INVx1 inv 0} {INVx1 inv 1} {BUFx2 buf 0}
  {NAND2x1 nand2 0} {NAND2x1 nand2 1} {TIELOx1 tielo 0} {NOR2x1 nor2 0} {NOR2x1 nor2 1} {AND2x2 and2 0} {AND4x1 and4 0}
  {OR2x2 or2 0} {AO21x1 ao21 0} {OAI21x1 oai21 0} {AOI22x1 aoi22 0} {XOR2x1 xor2 0}
}
set spare_row_of {0 0 0 0 1 1 1 1 1 1 1 2 2 2 2 2}
set spare_vt _ASAP7_75t_L

# a checkerboard of this pitch puts every point within one pitch (Manhattan)
# of a centre
set spare_pitch_um 16.0
set spare_cover_um 16.5
# channel depths from the mouth
set spare_channel_depths {0.25 0.75}

proc spare_master {kind} {
  global db spare_vt
  set master [$db findMaster ${kind}$spare_vt]
  if {$master eq "NULL"} {
    error "spares: no cell ${kind}$spare_vt"
  }
  return $master
}

# cluster width
set spare_row_width {0 0 0}
foreach entry $spare_rows row $spare_row_of {
  set width [[spare_master [lindex $entry 0]] getWidth]
  lset spare_row_width $row [expr {[lindex $spare_row_width $row] + $width}]
}
set cluster_width [tcl::mathfunc::max {*}$spare_row_width]

set core [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
set core_urx [$core xMax]
set core_ury [$core yMax]

# rows by their lower edge
set rows {}
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing] [$box xMin]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_ys [lsort -integer [dict keys $rows]]

# fixed cells by row
set macros {}
set fixed_by_row {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    dict lappend fixed_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_span {y x0 x1} {
  global rows fixed_by_row
  if {![dict exists $rows $y]} {
    return 0
  }
  set inside 0
  foreach row [dict get $rows $y] {
    lassign $row llx urx
    if {$x0 >= $llx && $x1 <= $urx} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $fixed_by_row $y]} {
    foreach span [dict get $fixed_by_row $y] {
      lassign $span llx urx
      if {$x0 < $urx && $x1 > $llx} {
        return 0
      }
    }
  }
  return 1
}

proc row_orient {y} {
  global rows
  return [lindex [dict get $rows $y] 0 2]
}

# nearest free three-row place
proc find_place {x y} {
  global core_llx row_height site_width cluster_width
  global row_ys
  set base_row [expr {int(round(([lindex $row_ys 0] - $y) / -double($row_height))) - 1}]
  set base_x [expr {$core_llx + int(round(($x - $cluster_width / 2.0 - $core_llx) / double($site_width))) * $site_width}]
  for {set ring 0} {$ring < 120} {incr ring} {
    foreach dy [list 0 1 -1 2 -2 3 -3] {
      foreach sign {1 -1} {
        set dx [expr {$sign * $ring * 4 * $site_width}]
        set x0 [expr {$base_x + $dx}]
        set row [expr {$base_row + $dy}]
        if {$row < 0 || $row + 2 >= [llength $row_ys]} {
          continue
        }
        set y0 [lindex $row_ys $row]
        set free 1
        for {set r 0} {$r < 3 && $free} {incr r} {
          set free [free_span [expr {$y0 + $r * $row_height}] $x0 [expr {$x0 + $cluster_width}]]
        }
        if {$free} {
          return [list $x0 $y0]
        }
        if {$ring == 0} {
          break
        }
      }
    }
  }
  error [format "spares: no free place near (%.2f, %.2f)" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc mark_fixed {x0 y0} {
  global fixed_by_row row_height cluster_width
  for {set r 0} {$r < 3} {incr r} {
    dict lappend fixed_by_row [expr {$y0 + $r * $row_height}] [list $x0 [expr {$x0 + $cluster_width}]]
  }
}

# bank channels, closed at the core edge
set channels {}
foreach inst $macros {
  if {[$inst getOrient] ne "MY"} {
    continue
  }
  set box [$inst getBBox]
  set partner ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax]
        && ($partner eq "" || [$other_box xMin] < [[$partner getBBox] xMin])} {
      set partner $other
    }
  }
  if {$partner eq ""} {
    error "spares: the mirrored macro [$inst getName] has no partner to the east"
  }
  set mouth [expr {[$box yMin] == $core_lly ? "north" : "south"}]
  lappend channels [list [$box xMax] [[$partner getBBox] xMin] [$box yMin] [$box yMax] $mouth]
}
if {[llength $channels] == 0} {
  error "spares: no bank channel found"
}

proc in_macro_or_channel {x y} {
  global macros channels
  foreach inst $macros {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  foreach channel $channels {
    lassign $channel llx urx lly ury
    if {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury} {
      return 1
    }
  }
  return 0
}

proc in_core {x y} {
  global core_llx core_lly core_urx core_ury dbu
  return [expr {$x >= $core_llx + $dbu && $x <= $core_urx - $dbu && $y >= $core_lly + $dbu && $y <= $core_ury - $dbu}]
}

# a point on a macro moves to the macro's nearest edge and a point in a
# channel to its mouth, two microns clear of either
proc clear_point {x y} {
  global macros channels dbu
  set clear [expr {2 * $dbu}]
  for {set step 0} {$step < 4 && [in_macro_or_channel $x $y]} {incr step} {
    set best ""
    foreach inst $macros {
      set box [$inst getBBox]
      if {!($x >= [$box xMin] - $clear && $x <= [$box xMax] + $clear && $y >= [$box yMin] && $y <= [$box yMax])} {
        continue
      }
      set candidates [list [list [expr {[$box xMin] - $clear - 0}] $y] [list [expr {[$box xMax] + $clear}] $y] \
        [list $x [expr {[$box yMin] - $clear}]] [list $x [expr {[$box yMax] + $clear}]]]
      foreach candidate $candidates {
        lassign $candidate cx cy
        set cost [expr {abs($cx - $x) + abs($cy - $y)}]
        if {![in_macro_or_channel $cx $cy] && [in_core $cx $cy] && ($best eq "" || $cost < [lindex $best 2])} {
          set best [list $cx $cy $cost]
        }
      }
    }
    foreach channel $channels {
      lassign $channel llx urx lly ury mouth
      if {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury} {
        set cy [expr {$mouth eq "north" ? $ury + $clear : $lly - $clear}]
        set best [list $x $cy 0]
      }
    }
    if {$best eq ""} {
      return ""
    }
    lassign $best x y
  }
  if {[in_macro_or_channel $x $y]} {
    return ""
  }
  return [list $x $y]
}

# lattice centres
set centres {}
set pitch [expr {int(round($spare_pitch_um * $dbu))}]
for {set i -1} {$core_llx + $i * $pitch <= $core_urx + $pitch / 2} {incr i} {
  for {set j -1} {$core_lly + $j * $pitch <= $core_ury + $pitch / 2} {incr j} {
    if {($i + $j) % 2} {
      continue
    }
    set x [expr {$core_llx + $i * $pitch}]
    set y [expr {$core_lly + $j * $pitch}]
    if {$x < $core_llx - $pitch / 2 || $y < $core_lly - $pitch / 2} {
      continue
    }
    set x [expr {min(max($x, $core_llx + 2 * $dbu), $core_urx - 2 * $dbu)}]
    set y [expr {min(max($y, $core_lly + $dbu), $core_ury - $dbu)}]
    set point [clear_point $x $y]
    if {$point ne ""} {
      lappend centres [list {*}$point grid]
    }
  }
}

# channel centres
foreach channel $channels {
  lassign $channel llx urx lly ury mouth
  foreach depth $spare_channel_depths {
    set y [expr {$mouth eq "north" ? $ury - $depth * ($ury - $lly) : $lly + $depth * ($ury - $lly)}]
    lappend centres [list [expr {($llx + $urx) / 2}] [expr {int($y)}] channel]
  }
}

# centres for far function cells
set function_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # cells that global placement left over a macro are legalized out of it
  # later, and channel cells have the channel's own clusters
  if {![in_macro_or_channel $x $y]} {
    lappend function_cells [list $x $y]
  }
}
proc farthest_cell {} {
  global function_cells centres
  set worst 0
  set worst_cell ""
  foreach cell $function_cells {
    lassign $cell x y
    set nearest 1e18
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $cell
    }
  }
  return [list $worst {*}$worst_cell]
}
set added 0
while {1} {
  lassign [farthest_cell] worst x y
  puts [format "spares: %d clusters, farthest function cell %.2f um from a cluster centre, at (%.2f, %.2f)" \
    [llength $centres] [expr {$worst / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {$worst <= $spare_cover_um * $dbu || $added >= 20} {
    break
  }
  set point [clear_point $x $y]
  if {$point eq ""} {
    error "spares: no place for a cluster near the far cell at ($x, $y)"
  }
  lappend centres [list {*}$point cover]
  incr added
}
if {$worst > $spare_cover_um * $dbu} {
  error "spares: a function cell is still [expr {$worst / double($dbu)}] um from a cluster"
}

# core clock and scan enable
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_enable_net [[$inst findITerm SE] getNet]
    break
  }
}
if {$clock_net eq "NULL" || $scan_enable_net eq "" || $scan_enable_net eq "NULL"} {
  error "spares: the core clock or the scan enable net was not found"
}
puts "spares: flip-flops on [$clock_net getName], scan enable [$scan_enable_net getName]"

# place and tie each cluster
set report [open $reports/spares.rpt w]
set index 0
set gates {}
set tie_nets {}
foreach centre [lsort -integer -index 1 [lsort -integer -index 0 $centres]] {
  lassign $centre x y where
  lassign [find_place $x $y] x0 y0
  mark_fixed $x0 $y0
  set name spare_$index
  set tie_net [odb::dbNet_create $block ${name}_tie]
  lappend tie_nets $tie_net
  set offsets {0 0 0}
  set tie ""
  set members {}
  foreach entry $spare_rows row $spare_row_of {
    lassign $entry kind short number
    set master [spare_master $kind]
    set inst [odb::dbInst_create $block $master ${name}_${short}$number]
    set cy [expr {$y0 + $row * $row_height}]
    set orient [expr {[row_orient $cy] eq "MX" ? "MX" : "R0"}]
    $inst setOrient $orient
    $inst setLocation [expr {$x0 + [lindex $offsets $row]}] $cy
    $inst setPlacementStatus FIRM
    lset offsets $row [expr {[lindex $offsets $row] + [$master getWidth]}]
    lappend members $inst
    if {$short eq "tielo"} {
      set tie $inst
    }
  }
  [$tie findITerm L] connect $tie_net
  foreach inst $members {
    set kind [[$inst getMaster] getName]
    if {$inst eq $tie} {
      continue
    }
    # the flip-flop stays off the dont_touch list, so that the tree builder
    # can clock it and the stitcher can chain it
    if {[string match SDFH* $kind]} {
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SE] connect $scan_enable_net
      [$inst findITerm CLK] connect $clock_net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend gates $inst
  }
  lappend gates $tie
  puts $report [format "cluster %s %s %.3f %.3f" $name $where [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
  incr index
}

# supplies are connected before dont_touch is set, because the database
# refuses to connect a pin of a dont_touch instance
global_connect
set open 0
foreach inst $gates {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  error "spares: $open supply pins of spare gates are open after global_connect"
}
foreach inst $gates {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# totals, flip-flops included
set area 0.0
foreach inst $gates {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set flop_area [expr {$index * [[spare_master SDFHx1] getWidth] * [[spare_master SDFHx1] getHeight] / double($dbu * $dbu)}]
puts $report [format "clusters %d" $index]
puts $report [format "spare_cells %d" [expr {$index * [llength $spare_rows]}]]
puts $report [format "spare_area_um2 %.1f" [expr {$area + $flop_area}]]
puts $report [format "farthest_cell_um %.2f" [expr {$worst / double($dbu)}]]
close $report
puts [format "spares: %d clusters, %d cells, %.1f um2" $index [expr {$index * [llength $spare_rows]}] [expr {$area + $flop_area}]]
