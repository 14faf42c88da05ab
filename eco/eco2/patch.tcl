source $::env(FLOW_SETTINGS)

read_technology
read_libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out $::env(ECO_OUT)
file mkdir $out

proc pin_of {spec} {
  global block
  set slash [string last / $spec]
  set inst [$block findInst [string range $spec 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco2: no instance in $spec"
  }
  set iterm [$inst findITerm [string range $spec [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco2: no pin $spec"
  }
  return $iterm
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# free spares by kind
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_([a-z0-9]+)$} $name -> cluster kind_tag]} {
    continue
  }
  set kind [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] ""]
  set tie_net [$block findNet spare_${cluster}_tie]
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        set open 0
      }
    } elseif {$net ne $tie_net} {
      set open 0
    }
  }
  if {$open && $kind ne "SDFHx1" && ![string match TIE* $kind]} {
    dict lappend free $kind $inst
  }
}

# patch list
set gates {}
set avoid {}
set handle [open $::env(ECO_PATCH_LIST)]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[lindex $line 0] eq "avoid"} {
    lappend avoid {*}[lrange $line 1 end]
    continue
  }
  lappend gates $line
}
close $handle

set gate_net [dict create]
set gate_xy [dict create]
set changes {}
set added [dict create]
set removed [dict create]

foreach gate $gates {
  lassign $gate name kind sinks inputs
  if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
    error "eco2: no free spare $kind for $name"
  }

  # points to reach
  set points {}
  foreach spec $sinks {
    lappend points [list [iterm_xy [pin_of $spec]]]
  }
  foreach {pin source} $inputs {
    if {[dict exists $gate_xy $source]} {
      lappend points [list [dict get $gate_xy $source]]
      continue
    }
    set net [$block findNet $source]
    if {$net eq "NULL"} {
      error "eco2: no net $source for $name"
    }
    set candidates {}
    foreach iterm [$net getITerms] {
      lappend candidates [iterm_xy $iterm]
    }
    lappend points $candidates
  }

  # nearest free spare, each net at its nearest pin
  set best ""
  set best_cost 0
  foreach inst [dict get $free $kind] {
    if {[$inst getName] in $avoid} {
      continue
    }
    lassign [iterm_xy [$inst findITerm Y]] sx sy
    set cost 0
    foreach candidates $points {
      set near -1
      foreach xy $candidates {
        lassign $xy x y
        set d [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$near < 0 || $d < $near} {
          set near $d
        }
      }
      incr cost $near
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  set spare [$best getName]
  regexp {^spare_(\d+)_} $spare -> cluster
  set tie_net [$block findNet spare_${cluster}_tie]

  # the marks are cleared while the spare is rewired, because the database
  # refuses to change the connections of a dont_touch instance or net
  $best setDoNotTouch 0
  $tie_net setDoNotTouch 0

  set connections {}
  foreach {pin source} $inputs {
    if {[dict exists $gate_net $source]} {
      set net [dict get $gate_net $source]
    } else {
      set net [$block findNet $source]
    }
    set iterm [$best findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    dict lappend removed [$tie_net getName] [iterm_name $iterm]
    dict lappend added [$net getName] [iterm_name $iterm]
    lappend connections "$pin=[$net getName]"
  }

  set new_net [odb::dbNet_create $block eco2_$name]
  $new_net setSigType SIGNAL
  [$best findITerm Y] connect $new_net
  dict lappend added [$new_net getName] [iterm_name [$best findITerm Y]]
  foreach spec $sinks {
    set iterm [pin_of $spec]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $new_net
    dict lappend removed [$old getName] $spec
    dict lappend added [$new_net getName] $spec
  }
  lappend connections "Y=[$new_net getName]"

  $best setDoNotTouch 1
  $tie_net setDoNotTouch 1
  set loads 0
  foreach iterm [$tie_net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    error "eco2: tie net [$tie_net getName] has no load left"
  }

  dict set gate_net $name $new_net
  dict set gate_xy $name [iterm_xy [$best findITerm Y]]
  lassign [$best getLocation] x y
  lappend changes [format "spare %-18s %-8s %-14s at %.3f %.3f %s" $spare $kind $name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $connections " "]]
  puts "eco2: $name on $spare (cost [expr {double($best_cost) / $dbu}] um)"
}

# used spares and change list
set handle [open $out/used_spares.txt w]
puts $handle "# spares that ECO 2 uses: instance kind gate"
foreach line $changes {
  puts $handle [join [lrange $line 1 3] " "]
}
close $handle

set handle [open $out/change_list.txt w]
foreach line $changes {
  puts $handle $line
}
foreach net [lsort -unique [concat [dict keys $added] [dict keys $removed]]] {
  set gained [expr {[dict exists $added $net] ? [dict get $added $net] : {}}]
  set lost [expr {[dict exists $removed $net] ? [dict get $removed $net] : {}}]
  set status [expr {[string match eco2_* $net] ? "new" : "changed"}]
  puts $handle [format "net %-28s %-7s gains {%s} loses {%s}" $net $status [join $gained " "] [join $lost " "]]
}
close $handle

write_db $out/7_1_patch.odb
write_def $out/7_1_patch.def
write_verilog -remove_cells $fill_cells $out/7_1_patch.v
