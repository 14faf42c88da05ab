source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_place.tcl]

# the routed database of release 1.0
read_technology
read_libraries
read_db $::env(ECO_START)
read_constraints
set_layers
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_global_routing_layer_adjustment M2-M7 $routing_adjustment
dict for {layer adjustment} $routing_adjustment_layers {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the patch's cells go into sites that fill holds now
remove_fillers
global_route -start_incremental

# every cell of 1.0 stays where it is
set frozen_status [placement_snapshot]
source $::env(ECO_PATCH)

set patch_cells {}
set touched_nets {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen_status [$inst getName]]} {
    lappend patch_cells $inst
  }
}
foreach name [dict keys $frozen_status] {
  if {[$block findInst $name] eq "NULL"} {
    puts "eco1: $name was swept"
  }
}

# each new cell starts at the centre of the placed pins on its nets: frozen
# cells first, then new cells already placed, for a cell between two new ones
set placed {}
foreach inst $patch_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched_nets $net
    }
  }
}
set waiting $patch_cells
while {[llength $waiting] > 0} {
  set still {}
  foreach inst $waiting {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set name [$other_inst getName]
        if {[dict exists $frozen_status $name] || [dict exists $placed $name]} {
          set location [$other_inst getLocation]
          incr x [lindex $location 0]
          incr y [lindex $location 1]
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend still $inst
      continue
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $still] == [llength $waiting]} {
    error "eco1: [llength $still] cells have no placed neighbour"
  }
  set waiting $still
}
puts "eco1: [llength $patch_cells] cells added"

# nets whose pins changed: those of the new cells, and the rewired registers' old nets
lappend touched_nets {*}$::eco_rewired_nets
set touched_nets [lsort -unique $touched_nets]

place_added_cells $frozen_status
check_placement
save_stage 7_1_patch

# route only what changed
set rerouted 0
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco1: wires of $rerouted nets destroyed"
global_route -end_incremental -verbose
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $reports/7_2_route.drc.rpt -droute_end_iter 64 -verbose 1
save_stage 7_2_route
