# ============================================================================
# ports.tcl : port registers moved next to their pins
# ============================================================================

proc is_register {inst} {
  return [string match {SDFH*} [[$inst getMaster] getName]]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![is_register $inst] && [$master getType] eq "CORE"}]
}

# Registers that an input net reaches through at most a few logic cells
proc registers_after {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
    } elseif {$depth > 0 && [is_logic $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_after [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Register that drives an output net through buffers and inverters alone
proc register_before {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_register $inst]} { return $inst }
    if {$depth == 0 || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return "" }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [register_before [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return ""
}

# The registers of each port whose name matches are placed just inside the
# core edge beside the pin, where the port has at most the given number (an
# input with a skid buffer has two). Ports with more, or none, are left to
# the placer. Legalization afterwards spreads the stacks.
proc place_port_registers {patterns inset logic_depth most} {
  set block [design_block]
  set core [$block getCoreArea]
  set moved 0
  set skipped 0
  foreach bterm [$block getBTerms] {
    if {![matches_any [$bterm getName] $patterns]} { continue }
    set net [$bterm getNet]
    if {$net eq "NULL"} { continue }
    if {[$bterm getIoType] eq "INPUT"} {
      set registers [registers_after $net $logic_depth]
    } else {
      set registers [register_before $net $logic_depth]
    }
    if {[llength $registers] == 0 || [llength $registers] > $most} {
      incr skipped
      continue
    }
    set pin [$bterm getBBox]
    foreach inst $registers {
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set x [expr {max([$core xMin] + [to_dbu $inset], min($x, [$core xMax] - [to_dbu $inset] - $width))}]
      set y [expr {max([$core yMin] + [to_dbu $inset], min($y, [$core yMax] - [to_dbu $inset] - $height))}]
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "port registers moved to their pins: $moved, ports left to the placer: $skipped"
  return $moved
}
