set max_insertion_ps 380.0
set max_skew_ps 60.0

proc cannot_read {message} {
  puts "clock_tree: cannot read: $message"
  exit 2
}

foreach name {PLATFORM_DIR TARGET_DEF TARGET_SPEF TARGET_SDC TARGET_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_read "$name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
set def_file $::env(TARGET_DEF)
set spef_file $::env(TARGET_SPEF)
set sdc_file $::env(TARGET_SDC)
set report_file $::env(TARGET_REPORT)
set_thread_count [expr {[info exists ::env(TARGET_THREADS)] ? $::env(TARGET_THREADS) : 4}]

# derived technology and one corner, the slow one unless named
set corner [expr {[info exists ::env(TARGET_CORNER)] ? $::env(TARGET_CORNER) : "SS"}]
if {$corner ni {SS TT FF}} {
  cannot_read "TARGET_CORNER $corner is none of SS, TT and FF"
}
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeregfile_128x64.lef]
set lib_files {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend lib_files {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
  }
  lappend lib_files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend lib_files $platform/lib/NLDM/fakeregfile_128x64.lib
if {[llength $lib_files] != 11} {
  cannot_read "expected 11 Liberty files of corner $corner in $platform, found [llength $lib_files]"
}
foreach file [concat $lef_files $lib_files [list $def_file $spef_file $sdc_file]] {
  if {![file isfile $file] || [file size $file] == 0} {
    cannot_read "$file is missing or empty"
  }
}

if {[catch {
  foreach file $lef_files {
    read_lef $file
  }
  foreach file $lib_files {
    read_liberty $file
  }
  read_def $def_file
} message]} {
  cannot_read $message
}

# the sdc references port budgets to the built tree
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  cannot_read "$sdc_file: $message"
}
set_propagated_clock [all_clocks]

# the parasitics that sign-off times, extracted from the same DEF
if {[catch {read_spef $spef_file} message]} {
  cannot_read "$spef_file: $message"
}

set report [open $report_file w]
puts $report "# clock pin, clock, kind, late latency in ps at corner $corner"
set failed 0

foreach clock_name {clk pclk} {
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] != 1} {
    cannot_read "$sdc_file defines no clock $clock_name"
  }
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]

  # falling-edge registers would need the other edge, and the design has none
  set falling [all_registers -fall_clock $clock_name -edge_triggered -clock_pins]
  if {[llength $falling] > 0} {
    cannot_read "[llength $falling] registers of $clock_name on the falling edge, such as [get_full_name [lindex $falling 0]]"
  }

  # macro clock pins are taken from every macro that the clock reaches
  set registers {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    set instance [$pin instance]
    if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
      foreach macro_pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {[sta::is_clock $macro_pin]} {
          lappend macros $macro_pin
        }
      }
    } else {
      lappend registers $pin
    }
  }
  set macros [lsort -unique $macros]
  if {[llength $registers] == 0} {
    cannot_read "no register is clocked by $clock_name"
  }

  # Latency counts from the clock pin. The constraints put the neighbour's
  # driving cell on the pin for its transition, and its delay, which lies
  # outside the block, is taken off every arrival.
  set first [lindex $registers 0]
  set path_file $report_file.$clock_name.path
  report_checks -from $first -path_delay max -format full_clock_expanded -digits 3 > $path_file
  set handle [open $path_file]
  set path [read $handle]
  close $handle
  if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+\\^\\s+$clock_name \\(in\\)" $path -> driver at_pin]} {
    cannot_read "no arrival at the $clock_name pin in the path from [get_full_name $first]"
  }
  set rise [expr {$rise + $at_pin}]
  puts [format "note: %s arrives at its pin %.1f ps after the edge, through the neighbour's driving cell" $clock_name $at_pin]

  set register_latency {}
  set macro_latency {}
  set unrouted 0
  foreach kind {register macro} pins [list $registers $macros] {
    foreach pin $pins {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        incr unrouted
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        cannot_read "no clock arrival at [get_full_name $pin]"
      }
      set latency [expr {$arrival - $rise}]
      lappend ${kind}_latency $latency
      puts $report [format "%s %s %s %.1f" [get_full_name $pin] $clock_name $kind $latency]
    }
  }
  if {$unrouted > 0} {
    cannot_read "$unrouted clock pins of $clock_name sit on nets without routing in $def_file"
  }

  set register_latency [lsort -real $register_latency]
  set low [lindex $register_latency 0]
  set high [lindex $register_latency end]
  set skew [expr {$high - $low}]
  set insertion $high
  if {[llength $macro_latency] > 0} {
    set macro_latency [lsort -real $macro_latency]
    set insertion [expr {max($high, [lindex $macro_latency end])}]
  }

  set verdict [expr {$insertion <= $max_insertion_ps ? "PASS" : "FAIL"}]
  puts [format "%s_insertion_delay_ps %.1f (at most %.0f, over %d register and %d macro clock pins) %s" \
    $clock_name $insertion $max_insertion_ps [llength $registers] [llength $macro_latency] $verdict]
  if {$verdict eq "FAIL"} {
    incr failed
  }

  set verdict [expr {$skew <= $max_skew_ps ? "PASS" : "FAIL"}]
  puts [format "%s_skew_ps %.1f (at most %.0f, register latencies from %.1f to %.1f) %s" \
    $clock_name $skew $max_skew_ps $low $high $verdict]
  if {$verdict eq "FAIL"} {
    incr failed
  }

  set mean [expr {[tcl::mathop::+ {*}$register_latency] / [llength $register_latency]}]
  puts [format "note: %s mean register latency %.1f ps, the reference of the port budgets" $clock_name $mean]

  # the tree clocks the macros ahead of their bank registers on purpose, so
  # their pins count toward the insertion delay but not toward the skew
  if {[llength $macro_latency] > 0} {
    puts [format "note: %s macro clock pins from %.1f to %.1f ps, left out of the skew" \
      $clock_name [lindex $macro_latency 0] [lindex $macro_latency end]]
  }
}
close $report

puts "note: late latencies at corner $corner with the SDC's derates, parasitics from $spef_file"
exit [expr {$failed > 0 ? 1 : 0}]
