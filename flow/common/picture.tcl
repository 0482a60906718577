# ============================================================================
# picture.tcl : layout picture from a stage DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
if {$::env(LEVEL) eq "cluster" && [info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
}
read_def $::env(DEF_FILE)
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
if {[info exists ::env(PICTURE_LAYERS)]} {
  set picture_layers $::env(PICTURE_LAYERS)
}

# Cells, macros, pins, blockages and the level's upper supply layers
proc draw_picture {} {
  global picture_layers
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach layer $picture_layers {
    gui::set_display_controls "Layers/$layer" visible true
  }
  # A routed level shows its signal and clock wiring on every layer
  if {[info exists ::env(PICTURE_ROUTING)]} {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    foreach layer $::env(PICTURE_ROUTING) {
      gui::set_display_controls "Layers/$layer" visible true
    }
  }
  # A zoomed picture highlights the named nets inside its area, in um
  set area {}
  if {[info exists ::env(PICTURE_AREA)]} {
    set area [list -area $::env(PICTURE_AREA)]
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible false
    foreach pattern $::env(PICTURE_HIGHLIGHT) {
      select -type Net -name $pattern -highlight 0
    }
  }
  set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
  save_image {*}$area -width $width $::env(IMAGE_FILE)
}

# The viewer draws only while it is open, so it opens for this one procedure
gui::show draw_picture false
