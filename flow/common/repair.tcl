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
