# ============================================================================
# open.tcl : technology, libraries and stage database handling
# ============================================================================

set platform $::env(PLATFORM_DIR)
set build    $::env(STAGE_DIR)
file mkdir $build/reports
set_thread_count $::env(PNR_THREADS)

# ============================================================================
# Libraries
# ============================================================================

# Every threshold flavour is loaded so that repair can pick, and so that the
# flops synthesis left in LVT find their scan twins.
set vt_flavours {R L SL}
set vt_names    {RVT LVT SLVT}

proc load_lefs {} {
  global platform vt_flavours
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeram_256x128.lef
  if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
  }
}

# With a scene name the libraries belong to that scene of a multi-corner session
proc load_libraries {corner {scene ""}} {
  global platform vt_names
  set dir $platform/lib/NLDM
  set target [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt $vt_names {
    read_liberty {*}$target $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach family {AO OA SIMPLE} {
      read_liberty {*}$target $dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty {*}$target $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  }
  read_liberty {*}$target $dir/fakeram_256x64.lib
  read_liberty {*}$target $dir/fakeram_256x128.lib
  set key BLOCK_LIBS_$corner
  if {[info exists ::env($key)]} {
    foreach lib $::env($key) { read_liberty {*}$target $lib }
  }
}

proc set_layer_values {} {
  global platform
  source $platform/setRC.tcl
  # Clock nets run on M5, whose resistance is far below the platform's blend
  set_wire_rc -clock -layer M5
  # The platform gives the bump layers no resistance, which stops grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# ============================================================================
# Stage database
# ============================================================================

proc open_stage {} {
  load_lefs
  load_libraries SS
  read_db $::env(PREVIOUS_DB)
  read_sdc $::env(SDC_FILE)
  set_layer_values
}

# Setup is repaired at SS and hold at FF and SS, so the later stages load both
proc open_stage_corners {corners} {
  load_lefs
  define_corners {*}$corners
  foreach corner $corners {
    load_libraries $corner $corner
  }
  read_db $::env(PREVIOUS_DB)
  read_sdc $::env(SDC_FILE)
  set_layer_values
}

proc save_stage {name} {
  global build
  write_db  $build/$name.odb
  write_def $build/$name.def
}

proc design_block {} {
  return [ord::get_db_block]
}

proc dbu {} {
  return [[design_block] getDbUnitsPerMicron]
}

proc microns {value} {
  return [expr {double($value) / [dbu]}]
}

proc to_dbu {value} {
  return [expr {int(round($value * [dbu]))}]
}

# Block instances of a master, optionally filtered by a regular expression on
# the instance name as written in the RTL (without escapes), in name order
proc macro_instances {{master_pattern *} {name_regexp .}} {
  set found {}
  foreach inst [[design_block] getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]
        && [regexp -- $name_regexp $name]} {
      lappend found [list $name $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
