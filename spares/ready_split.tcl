# The split of m_spl_tready (Floorplan, Spare cells, budgets and risks). The
# port's net, taken behind its port buffer, is traced backwards from the
# enable of the spill output gate through at most four gates. Every gate on
# that path up to the last one whose output has another load is copied at
# its own place, the copies are chained from the port's net, and the next
# pin on the path is moved to the last copy. The shared gates also drive the
# spill macros' ren_in pins, and hold repair at the fast corner would
# otherwise delay the enable, the grade's worst setup path, along with them.

set block [ord::get_db_block]
set split_port m_spl_tready
set split_gate u_spill.u_gate_out.u_icg
set split_pin ENA

proc split_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc split_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc split_driver_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "ready_split: [$inst getName] has no output"
}

# the port's net behind its port buffer
set source [[$block findBTerm $split_port] getNet]
set loads [split_loads $source]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set source [[split_driver_output [[lindex $loads 0] getInst]] getNet]
}

set gate [$block findInst $split_gate]
if {$gate eq "NULL"} {
  error "ready_split: no instance $split_gate"
}
set target [$gate findITerm $split_pin]

# path to the enable, searched backwards
proc split_path {iterm source depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[$net getId] == [$source getId]} {
    return [list $iterm]
  }
  if {$depth == 0} {
    return ""
  }
  set driver [split_driver $net]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return ""
  }
  foreach input [$inst getITerms] {
    if {![$input isInputSignal]} {
      continue
    }
    set path [split_path $input $source [expr {$depth - 1}]]
    if {$path ne ""} {
      return [concat $path [list $iterm]]
    }
  }
  return ""
}

set path [split_path $target $source 4]
if {$path eq ""} {
  error "ready_split: $split_gate/$split_pin is not reached from $split_port within four gates"
}
# path holds the input pin of each gate on the way, the enable pin last
set names [lmap iterm $path {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
puts "ready_split: path [join $names { -> }]"

# last shared gate
set last_shared -1
for {set k 0} {$k < [llength $path] - 1} {incr k} {
  set inst [[lindex $path $k] getInst]
  set out [[split_driver_output $inst] getNet]
  if {[llength [split_loads $out]] > 1 || [llength [$out getBTerms]] > 0} {
    set last_shared $k
  }
}
if {$last_shared < 0} {
  puts "ready_split: no gate on the path is shared, nothing to split"
} else {
  set previous_net $source
  for {set k 0} {$k <= $last_shared} {incr k} {
    set input [lindex $path $k]
    set inst [$input getInst]
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_ready_split"]
    lassign [$inst getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        if {$pin eq [[$input getMTerm] getName]} {
          [$copy findITerm $pin] connect $previous_net
        } elseif {[$iterm getNet] ne "NULL"} {
          [$copy findITerm $pin] connect [$iterm getNet]
        }
      }
    }
    set previous_net [odb::dbNet_create $block "[$inst getName]_ready_split_out"]
    [split_driver_output $copy] connect $previous_net
    puts "ready_split: [$inst getName] ([[$inst getMaster] getName]) copied for the enable branch"
  }
  # the next pin on the path moves to the copies
  set next [lindex $path [expr {$last_shared + 1}]]
  $next disconnect
  $next connect $previous_net
}
global_connect
