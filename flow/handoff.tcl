source [file join [file dirname [info script]] settings.tcl]

set views $::env(VIEWS_DIR)
set step $::env(VIEW_STEP)
set stage $::env(VIEW_STAGE)
file mkdir $views
read_technology

# The parasitics and the constraints are written in openroad from the DEF,
# as sign-off reads the layout, because the router's own extraction gives
# other capacitances and its timer picks other reference registers for the
# port budgets.
if {$step eq "parasitics"} {
  read_def $results/$stage.def

  # The extraction takes via resistance from the technology, which has none,
  # so the kit's values are set there.
  set setrc [open $platform/setRC.tcl]
  foreach line [split [read $setrc] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kohms]} {
      [[ord::get_db_tech] findLayer $cut] setResistance [expr {1000.0 * $kohms}]
    }
  }
  close $setrc

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEW_RULES)
  write_spef $views/vsf.spef
  exit
}

# one corner a session, so that no corner's delays leak into another's view
set process $::env(VIEW_PROCESS)
foreach lib [corner_libs $process] {
  read_liberty $lib
}
set ::clock_tree_built 1

# A mode's constraints are written as the timer holds them, with the port
# budgets resolved to their reference registers, so that the file needs
# nothing outside the hand-off. The parasitics go first because the
# reference register is chosen on the extracted clock tree.
if {$step eq "constraints"} {
  read_def $results/$stage.def
  read_spef $views/vsf.spef
  read_sdc constraints/vsf_$::env(VIEW_MODE).sdc
  read_sdc constraints/vsf_macro.sdc
  write_sdc -no_timestamp -digits 3 $views/vsf_$::env(VIEW_MODE).sdc
  exit
}

# Timing model, without the neighbours' drivers, which the chip's own timing
# supplies. The model holds the derates in its checks but leaves them out of
# its delay arcs, so the chip must derate the block as any cell.
read_db $results/$stage.odb
set ::vsf_views 1
read_sdc constraints/vsf_func.sdc
read_sdc constraints/vsf_macro.sdc
set_propagated_clock [all_clocks]
read_spef $views/vsf.spef
write_timing_model -library_name vsf_[string tolower $process] $views/vsf_[string tolower $process].lib

# the abstract once, with the slow corner
if {$process eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/vsf.lef
}
