# ============================================================================
# repair.tcl : design repair with case-held ports freed
# ============================================================================

# A port held by case analysis (scan_en in the functional mode) is skipped by
# port buffering and design repair, which would leave it with thousands of
# loads. Its hold is lifted for the repair and put back afterwards.
proc repair_with_ports_free {ports} {
  set held {}
  foreach port $ports {
    set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
    if {$value eq "0" || $value eq "1"} {
      lappend held $port $value
      unset_case_analysis [get_ports $port]
    }
  }
  buffer_ports -inputs -outputs
  repair_design
  foreach {port value} $held {
    set_case_analysis $value [get_ports $port]
  }
}

# Design repair alone, with the case-held ports freed in the same way, for
# the stages after placement whose buffer trees have grown since
proc repair_design_ports_free {ports args} {
  set held {}
  foreach port $ports {
    set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
    if {$value eq "0" || $value eq "1"} {
      lappend held $port $value
      unset_case_analysis [get_ports $port]
    }
  }
  repair_design {*}$args
  foreach {port value} $held {
    set_case_analysis $value [get_ports $port]
  }
}

# A port whose net meets logic with no buffer between gets one, since the
# layout asks a buffer at every switching port. Clock ports stay as they are.
proc buffer_bare_ports {buffer_cell skip} {
  set block [design_block]
  set added 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [matches_any $name $skip] || [$net getSigType] ne "SIGNAL"} { continue }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} { continue }
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net
    incr added
  }
  puts "buffers added at bare ports: $added"
  return $added
}
