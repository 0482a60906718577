# ============================================================================
# flat_design.tcl : cluster and six tile copies, linked with parasitics
# ============================================================================
# Sourced by the flat timing and flat power checks, which set ::check_title.

proc fail {message} {
  puts "ERROR: $message"
  puts "FAIL: $::check_title"
  exit 2
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# Cell and SRAM Liberty of every threshold flavour at one corner
proc corner_libraries {platform corner} {
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach family {AO OA SIMPLE} {
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  }
  lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib
  return $libraries
}

# Reads and links both netlists and each level's SPEF, the tile's once for
# every copy, and returns the tile instances
proc load_flat_design {libraries cluster_netlist tile_netlist cluster_spef tile_spef tile_count} {
  foreach library $libraries {
    if {[catch {read_liberty $library} message]} { fail "cannot read $library: $message" }
  }

  # The tile netlist defines the module that the cluster netlist instantiates
  if {[catch {
    read_verilog $tile_netlist
    read_verilog $cluster_netlist
    link_design mttkrp_cluster
  } message]} { fail "cannot link the cluster: $message" }

  set tiles [get_cells * -filter "ref_name == mttkrp_tile"]
  if {[llength $tiles] != $tile_count} {
    fail "found [llength $tiles] tile instances, expected $tile_count"
  }

  if {[catch {read_spef $cluster_spef} message]} { fail "cannot read $cluster_spef: $message" }
  foreach tile $tiles {
    set path [get_full_name $tile]
    if {[catch {read_spef -path $path $tile_spef} message]} {
      fail "cannot read $tile_spef for $path: $message"
    }
  }
  return $tiles
}
