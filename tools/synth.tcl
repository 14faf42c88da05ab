# gatesyn tools/synth.tcl key=value ..

set option [dict create \
  top vsf \
  out build/synth \
  sdc constraints/vsf_func.sdc \
  sdc_dir /opt/signoff \
  depth 14 \
  threads 8 \
  effort medium \
  leak_price 0.5 \
  slvt_limit 0.20 \
  derate 0 \
  files ""]
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value] || ![dict exists $option $key]} {
    error "synth.tcl: unknown argument '$word'"
  }
  dict set option $key $value
}
set top [dict get $option top]
set out [dict get $option out]
file mkdir $out
set_thread_count [dict get $option threads]

# libraries, LVT first for the flops
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# cell choice
# Flops map to DFFHQN alone, whose twin SDFH takes the scan swap in layout:
# DFFHQx4 and the falling-edge flops have no such twin.
set_dont_use {*xp*_ASAP7_75t_* SDF* DFFHQx4* DFFL* DHL* DLL* DFF*_SL ICG*_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# SLVT is priced by its leakage so that it goes to late paths only, and a
# derate, where given, keeps a share of each register path for layout
set figures [list leak_price [dict get $option leak_price]]
if {[dict get $option derate] != 0} {
  lappend figures derate [dict get $option derate]
}
set_layout_estimate -figures $figures

# registers as written, for the rtl check and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# modules stay for naming and counts, and logic is still optimised across them
set_keep_hierarchy -all -across

# sources and constraints
set files [dict get $option files]
if {$files eq ""} {
  set files [concat rtl/vsf_pkg.sv [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/vsf_pkg.sv]]]
}
read_rtl -top $top -parameter WINDOW_DEPTH=[dict get $option depth] $files
read_sdc -read_dir [dict get $option sdc_dir] [dict get $option sdc]

synthesize -effort [dict get $option effort] -stages $out/stages

# netlist and reports
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -path_count 500 -format end > $out/endpoints.txt
report_check_types > $out/electrical.txt

# cell counts by instance, kind and Vt
proc cell_kind {cell master} {
  if {[get_property $cell is_macro] || [string match fakeregfile* $master]} {
    return macro
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    return flop
  }
  if {[string match TIE* $master]} {
    return tie
  }
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  return logic
}

set kinds {flop clock_gate logic buffer inverter tie macro}
array set count {}
set units {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set split [string first / $name]
  set unit [expr {$split < 0 ? "top" : [string range $name 0 [expr {$split - 1}]]}]
  lappend units $unit
  foreach row [list $unit total] {
    incr count($row,cells)
    incr count($row,[cell_kind $cell $master])
    if {[string match *_ASAP7_75t_SL $master]} {
      incr count($row,slvt)
    }
  }
}

set report [open $out/counts.txt w]
puts $report [format "%-26s %7s %6s %5s %6s %7s %9s %4s %6s %6s" \
  unit cells flops gates logic buffers inverters ties macros slvt]
foreach unit [concat [lsort -unique $units] total] {
  set values {}
  foreach kind [concat cells $kinds slvt] {
    lappend values [expr {[info exists count($unit,$kind)] ? $count($unit,$kind) : 0}]
  }
  puts $report [format "%-26s %7d %6d %5d %6d %7d %9d %4d %6d %6d" $unit {*}$values]
}
set standard [expr {$count(total,cells) - ([info exists count(total,macro)] ? $count(total,macro) : 0)}]
set slvt [expr {[info exists count(total,slvt)] ? $count(total,slvt) : 0}]
set slvt_share [expr {double($slvt) / $standard}]
puts $report [format "slvt_share %.4f of %d standard cells" $slvt_share $standard]
close $report

# worst slack by the layout estimate, and by ideal clocks before any buffering
set estimate_slack {}
set handle [open $out/estimate.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^Path from (\S+) to (\S+):.* slack (-?[0-9.]+)$} $line -> from to slack]} {
    lappend estimate_slack [list $slack $from $to]
  }
}
close $handle
set summary [open $out/timing.txt w]
if {[llength $estimate_slack]} {
  lassign [lindex [lsort -real -index 0 $estimate_slack] 0] slack from to
  puts $summary [format "estimate_wns_ps %.1f from %s to %s" $slack $from $to]
}
puts $summary [format "ideal_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "ideal_tns_ps %.1f" [total_negative_slack -max]]
close $summary

# layout repair may add SLVT too, so synthesis stays 8 points under the 28% limit
if {$slvt_share > [dict get $option slvt_limit]} {
  error [format "synth.tcl: SLVT share %.3f is over %.3f" $slvt_share [dict get $option slvt_limit]]
}
