if {[catch {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef} {
    read_lef $platform/lef/$lef
  }
  read_def $::env(PICTURE_DEF)

  gui::set_display_controls "*" visible false
  foreach group {Layers/* Nets/* Instances/* {Shape Types/*}} {
    gui::set_display_controls $group visible true
  }
  foreach option {Nets/* Layers/M5 Layers/M6 Layers/M7 Layers/V4 Layers/V5 Layers/V6} {
    gui::set_display_controls $option visible false
  }
  # cells only in a close-up
  if {![info exists ::env(PICTURE_AREA)]} {
    foreach option {Instances/StdCells/* Instances/Physical/*} {
      gui::set_display_controls $option visible false
    }
  }

  set block [ord::get_db_block]
  foreach name $::env(PICTURE_INSTS) {
    select -type Inst -name $name -highlight 0
  }
  foreach name $::env(PICTURE_NETS) {
    select -type Net -name $name -highlight 1
  }
  set dbu [$block getDefUnits]
  if {[info exists ::env(PICTURE_AREA)]} {
    set area $::env(PICTURE_AREA)
  } else {
    set die [$block getDieArea]
    set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  }
  save_image -area $area -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}] $::env(PICTURE_PNG)
} message]} {
  puts "picture: $message"
  exit 1
}
exit
