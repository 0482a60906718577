# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# ============================================================================
# Swap
# ============================================================================

# Replaces each plain flop by its scan twin under the same name, keeping D, CLK
# and QN, and ties SE to the scan enable. SI stays open until stitching.
proc swap_scan_flops {scan_enable_port} {
  set block [design_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin_name [[$inst getMaster] getName]]
    if {$twin eq ""} { continue }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [find_master $twin] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  return $swapped
}

# ============================================================================
# Clock domains
# ============================================================================

# Port that clocks a flop, followed back through buffers, inverters and clock gates
proc clock_source_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set iterm [$cell findITerm $pin]
      if {$iterm ne "NULL"} { set input $iterm ; break }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

# ============================================================================
# Stitching
# ============================================================================

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops along a serpentine over horizontal bands of the given height
proc serpentine_order {flops band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Frees a scan output port from the tie cell that synthesis drove it with
proc free_output_port {bterm} {
  set block [design_block]
  set old_net [$bterm getNet]
  $bterm disconnect
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
}

# Moves a synchronizer's first stage away from the end of a chain
proc keep_sync_off_end {chain sync_patterns} {
  if {![matches_any [[lindex $chain end] getName] $sync_patterns]} { return $chain }
  for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
    if {![matches_any [[lindex $chain $i] getName] $sync_patterns]} { break }
  }
  set keep [lindex $chain $i]
  return [concat [lreplace $chain $i $i] [list $keep]]
}

# Wires SI to the previous QN along the chain, from the given net; returns
# the net that the last flop drives
proc wire_chain {chain in_net} {
  set block [design_block]
  set previous $in_net
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "scan_link_[$inst getName]"]
    }
    set previous [$qn getNet]
  }
  return $previous
}

# Splits the flops into equal chains in serpentine order and wires each
# from scan_in[first + c] to scan_out[first + c]
proc stitch_chains {flops chains first_port max_flops sync_patterns band_height} {
  set block [design_block]
  set ordered [serpentine_order $flops $band_height]
  set total [llength $ordered]
  set lengths {}
  for {set c 0} {$c < $chains} {incr c} {
    set chain [lrange $ordered [expr {$c * $total / $chains}] [expr {($c + 1) * $total / $chains - 1}]]
    set port [expr {$first_port + $c}]
    if {[llength $chain] > $max_flops} {
      error "chain $port holds [llength $chain] flops, over $max_flops"
    }
    set chain [keep_sync_off_end $chain $sync_patterns]
    set last_net [wire_chain $chain [[$block findBTerm "scan_in\[$port\]"] getNet]]
    set out_port [$block findBTerm "scan_out\[$port\]"]
    free_output_port $out_port
    $out_port connect $last_net
    lappend lengths [llength $chain]
  }
  return $lengths
}

proc scan_flops {} {
  set flops {}
  foreach inst [[design_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

# Brings a hardened block's chains to the top ports of its chains. Chain c
# may start with top flops of the same clock (a list in heads), which are
# wired from the port to the block's scan_in[c].
proc connect_block_chains {inst chains first_port {heads {}}} {
  set block [design_block]
  for {set c 0} {$c < $chains} {incr c} {
    set port [expr {$first_port + $c}]
    set in_net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set entry_net [wire_chain [lindex $heads $c] $in_net]
    set scan_in [$inst findITerm "scan_in\[$c\]"]
    if {[$scan_in getNet] ne $entry_net} {
      $scan_in disconnect
      $scan_in connect $entry_net
    }
    set scan_out [$inst findITerm "scan_out\[$c\]"]
    if {[$scan_out getNet] eq "NULL"} {
      $scan_out connect [odb::dbNet_create $block "scan_link_[$inst getName]_$c"]
    }
    set out_port [$block findBTerm "scan_out\[$port\]"]
    free_output_port $out_port
    $out_port connect [$scan_out getNet]
  }
}

# Flop counts of a block's chains from its stitching report
proc block_chain_lengths {report} {
  set lengths {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chain\s+(\d+)\s+(\d+) flops} $line -> chain count]} {
      lappend lengths $count
    }
  }
  close $file
  return $lengths
}
