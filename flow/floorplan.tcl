source [file join [file dirname [info script]] settings.tcl]

read_technology
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# area of the scan netlist
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set cell_area 0.0
set macro_area 0.0
set macros {}
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^(DFFHQNx[123])_ASAP7_75t_(\w+)$} [$master getName] -> flop vt]} {
    set master [[ord::get_db] findMaster "[dict get $scan_twins $flop]_ASAP7_75t_$vt"]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set name [string map {\\ {}} [$inst getName]]
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
  set unit [regsub {\[[0-9]+\]$} $unit {[*]}]
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}

# core and die, frozen at the RTL freeze: the outline of the frozen netlist
# at 58% utilization and 3:2 (Floorplan, Die and core), kept for every later
# netlist so that repair, an ECO or a synthesis change can't move it
set utilization 0.58
set margin 2.16
set core_width 223.290
set core_height 146.880
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_area [expr {$core_width * $core_height}]
set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $core_width}]
set core_ury [expr {$margin + $core_height}]

puts [format "floorplan: cells %.0f um2 (scan), macros %.0f um2, %.1f%% of the frozen core before taps" $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl

source_hook [file join [file dirname [info script]] scan_swap.tcl]

# bank and spill tiles
set macro_width 8.360
set macro_height 33.600
set tile_channel_min 14.0

# Every tile repeats one placement on the routing grids, so the macros' edge
# pins meet the tracks alike. The grid is 1.728 um, the least common multiple of
# the M3, M5 and M7 pitches and the site, and the west macro of each tile lies
# 0.648 um past a grid line, the phase at which the pins routed clean.
set tile_grid 1.728
set tile_phase 0.648
set tile_pitch [expr {ceil(31.5 / $tile_grid) * $tile_grid}]
set east_offset [expr {round(($macro_width + 14.7) / $site_width) * $site_width}]

proc tile_start {x} {
  global tile_grid tile_phase
  set start [expr {ceil(($x - $tile_phase) / $tile_grid) * $tile_grid + $tile_phase}]
  return [expr {round($start * 1000) / 1000.0}]
}

# the west strip holds the lanes, the input slice and the apb side at the
# utilization of the core, and the bank row starts east of it
set west_units {g_lane[*] u_in_slice u_apb_regs u_config_cdc u_apb_reset u_core_reset}
set west_area 0.0
foreach unit $west_units {
  if {[dict exists $unit_area $unit]} {
    set west_area [expr {$west_area + [dict get $unit_area $unit]}]
  }
}
set tile_west [expr {max(20.0, $west_area / $utilization / $core_height)}]
set bank_row_x [tile_start [expr {$core_llx + $tile_west}]]

# the spill tile sits at the east end of the north row, short of the output slice
set east_strip 12.0
set spill_x [tile_start [expr {$core_urx - $east_strip - $east_offset - $macro_width - $tile_grid}]]
if {$spill_x < $bank_row_x + 4 * $tile_pitch} {
  error "floorplan: the spill tile at $spill_x um overlaps the bank row"
}
puts [format "floorplan: west strip %.1f um (%.0f um2 of units), bank row from %.3f um, spill tile from %.3f um" \
  $tile_west $west_area $bank_row_x $spill_x]

proc macros_under {pattern} {
  global macros
  set found {}
  foreach inst $macros {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found [$inst getName]
    }
  }
  set found [lsort $found]
  if {[llength $found] != 2} {
    error "floorplan: expected two macros under $pattern, found [llength $found]: $found"
  }
  return $found
}

proc place_tile {names west_x row} {
  global core_lly core_ury macro_width macro_height east_offset tile_channel_min
  set east_x [expr {round(($west_x + $east_offset) * 1000) / 1000.0}]
  set channel [expr {$east_offset - $macro_width}]
  if {$channel < $tile_channel_min} {
    error "floorplan: channel of [lindex $names 0] is $channel um"
  }
  if {$row eq "north"} {
    set y [expr {$core_ury - $macro_height}]
  } else {
    set y $core_lly
  }
  # pins face the channel, so the west macro is mirrored
  place_macro -macro_name [lindex $names 0] -location [list $west_x $y] -orientation MY -exact
  place_macro -macro_name [lindex $names 1] -location [list $east_x $y] -orientation R0 -exact
  puts [format "floorplan: tile %s at x %.3f, channel %.3f um, %s row" [lindex $names 0] $west_x $channel $row]
}

if {[llength $macros] != 18} {
  error "floorplan: expected 18 macros, found [llength $macros]"
}
for {set bank 0} {$bank < 8} {incr bank} {
  set column [expr {$bank % 4}]
  set row [expr {$bank < 4 ? "north" : "south"}]
  place_tile [macros_under "g_bank\\\[$bank\\\].u_bank.*"] [expr {$bank_row_x + $column * $tile_pitch}] $row
}
place_tile [macros_under "u_spill.*"] $spill_x north

foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# rows and taps
set macro_halo_x 1.0
set macro_halo_y 0.54
set tap_distance 25.0
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# channel keep-outs, so that logic other than the registers facing the
# macros stays at the tile mouths
foreach inst $macros {
  if {[$inst getOrient] ne "MY"} {
    continue
  }
  set box [$inst getBBox]
  set channel_llx [expr {[$box xMax] / double($dbu) + $macro_halo_x}]
  set channel_urx [expr {$channel_llx + $east_offset - $macro_width - 2 * $macro_halo_x}]
  set channel_lly [expr {[$box yMin] / double($dbu)}]
  set channel_ury [expr {[$box yMax] / double($dbu)}]
  create_blockage -region [list $channel_llx $channel_lly $channel_urx $channel_ury] -max_density 50
}

# pins
set west_lanes {}
for {set lane 0} {$lane < 4} {incr lane} {
  set bits {}
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
    lappend bits "s_pts_tdata\[$bit\]"
  }
  for {set bit [expr {8 * $lane}]} {$bit < 8 * ($lane + 1)} {incr bit} {
    lappend bits "s_pts_tkeep\[$bit\]"
  }
  lappend west_lanes $bits
}

# lane 0 enters at the north end of the west edge
set lane_span [expr {($core_height - 8.0) / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
  set top [expr {$core_ury - 2.0 - $lane * $lane_span}]
  set bottom [expr {$top - $lane_span}]
  set_io_pin_constraint -pin_names [lindex $west_lanes $lane] -region left:$bottom-$top
}
set_io_pin_constraint -pin_names {s_pts_tlast s_pts_tvalid s_pts_tready} \
  -region left:[expr {$core_ury - 2.0 - 2 * $lane_span - 3.0}]-[expr {$core_ury - 2.0 - 2 * $lane_span + 3.0}]

set_io_pin_constraint -pin_names [get_ports m_vox_*] -region right:[expr {$core_lly + 4.0}]-[expr {$core_ury - 4.0}]

set_io_pin_constraint -pin_names [get_ports m_spl_*] -region top:$spill_x-[expr {$spill_x + $east_offset + $macro_width}]

set south_west [expr {$core_llx + 6.0}]
set south_east [expr {$bank_row_x - 1.0}]
set_io_pin_constraint -pin_names [get_ports {apb_* pclk presetn scan_*}] -region bottom:$south_west-$south_east

# the core clock and reset come from the chip spine at the southwest corner
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region bottom:[expr {$core_llx}]-[expr {$core_llx + 4.0}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

# report
set tap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getName] eq $tap_master} {
    incr tap_count
  }
}
set tap_area_placed [expr {$tap_count * 0.108 * $row_height}]
set report [open $reports/floorplan.rpt w]
dict for {unit area} $unit_area {
  puts $report [format "unit_area_um2 %s %.0f" $unit $area]
}
puts $report [format "west_strip_um %.3f" $tile_west]
puts $report [format "bank_row_x_um %.3f" $bank_row_x]
puts $report [format "spill_tile_x_um %.3f" $spill_x]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "scan_cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "tap_cells %d" $tap_count]
puts $report [format "tap_area_um2 %.1f" $tap_area_placed]
puts $report [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area + $tap_area_placed) / $core_area}]]
close $report

save_stage 1_floorplan
