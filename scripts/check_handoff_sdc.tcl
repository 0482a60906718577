# ============================================================================
# check_handoff_sdc.tcl : hand-off port timing against the sign-off run
# ============================================================================

set level     $::env(CHECK_LEVEL)
set top       $::env(CHECK_TOP)
set mode      $::env(CHECK_MODE)
set corner    $::env(CHECK_CORNER)
set handoff   $::env(CHECK_HANDOFF)
set sdc_file  $::env(CHECK_SDC)
set run       $::env(CHECK_RUN)
set sides     $::env(CHECK_SIDES)
set tolerance 2.0
set label     "$level $mode $corner"

proc finish {verdict message} {
  global label
  puts "check_handoff_sdc: $verdict $label: $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc read_text {path} {
  if {![file readable $path]} { finish FAIL "missing $path" }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# ============================================================================
# The SDC stands alone
# ============================================================================
# Nothing of the sign-off installation or of the flow may be needed to read it
set outside {}
set line_number 0
foreach line [split [read_text $sdc_file] "\n"] {
  incr line_number
  if {[regexp {^\s*#} $line]} continue
  foreach pattern {{^\s*source\s} {/opt/signoff} {at_mean_arrival} {mean_clock_arrival}
                   {::clock_tree_built} {::virtual_port_clocks}} {
    if {[regexp $pattern $line]} {
      lappend outside "line $line_number: [string trim $line]"
      break
    }
  }
}
if {[llength $outside]} {
  foreach line $outside { puts "  outside: $line" }
  finish FAIL "$sdc_file reaches outside the hand-off set in [llength $outside] lines, the first at [lindex $outside 0]"
}

# ============================================================================
# Hand-off set in a fresh timer
# ============================================================================
set cells $::env(PLATFORM_DIR)/lib/NLDM

# With SE held at 1 the timer drops the clock gates' CLK to GCLK fall arc,
# whose condition is "ENA + !ENA * SE", and with it every register behind a
# gate. For scan_shift the sequential libraries are read from run-time copies
# in which that arc has no condition, as sign-off times them.
proc sequential_library {vt} {
  global cells corner mode
  set kit $cells/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  if {$mode ne "scan_shift"} { return $kit }
  set copy $::env(CHECK_LIBS)/[file tail $kit]
  set count [regsub -all {(timing_type : combinational_fall;\s*\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
               [read_text $kit] {\1} text]
  if {!$count} { finish FAIL "$kit: no clock gate arc with the condition of a held SE" }
  file mkdir $::env(CHECK_LIBS)
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  return $copy
}

foreach vt {RVT LVT SLVT} {
  read_liberty [sequential_library $vt]
  foreach family {AO OA SIMPLE} {
    read_liberty $cells/asap7sc7p5t_${family}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $cells/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
}
read_liberty $cells/fakeram_256x64.lib
read_liberty $cells/fakeram_256x128.lib
if {$level eq "cluster"} {
  read_liberty [file dirname $handoff]/tile/mttkrp_tile_$corner.lib
}

read_verilog $handoff/$top.v
link_design $top
read_spef $handoff/$corner.spef
if {[catch {read_sdc $sdc_file} error]} { finish FAIL "$sdc_file does not load: $error" }

# Every input has a budget, or a bound such as the raw resets' set_max_delay
with_output_to_variable unconstrained {check_setup -verbose -no_input_delay}
foreach line [lrange [split [string trim $unconstrained] "\n"] 1 end] {
  set name [string trim $line]
  if {![llength [find_timing_paths -from [get_ports $name] -path_delay max]]} {
    finish FAIL "input $name has neither a delay nor a bound"
  }
}

# ============================================================================
# Sign-off port slacks
# ============================================================================
# One line a timed end: its worst slack and the start of that path. A port
# line starts at an input port or ends at an output port.
set signoff {}
foreach line [split [read_text $run/timing/$mode/$corner/sta.tsv] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "slack"} continue
  lassign $fields - side role - slack end start
  if {$side ni $sides} continue
  set from_port [expr {$start ne "" && [string first / $start] < 0}]
  set to_port [expr {[string first / $end] < 0}]
  if {$from_port || $to_port} {
    lappend signoff [list $side $role $end $start [expr {$slack * 1000.0}] $to_port]
  }
}
if {![llength $signoff]} { finish FAIL "$run/timing/$mode/$corner/sta.tsv holds no port slack of $sides" }

# ============================================================================
# Comparison
# ============================================================================
set results [open $::env(CHECK_OUT) w]
puts $results [format "%-4s %-14s %-40s %-34s %10s %10s %8s" side role end start signoff handoff diff]
set failures {}
set worst {0.0 {}}
set compared {}
foreach entry $signoff {
  lassign $entry side role end start expected to_port
  if {$to_port} {
    set paths [find_timing_paths -to [get_ports $end] -path_delay $side]
  } else {
    set paths [find_timing_paths -from [get_ports $start] -to [get_pins $end] -path_delay $side]
  }
  set port [expr {$to_port ? $end : $start}]
  dict set compared $port 1
  if {![llength $paths]} {
    lappend failures [format "%s %s %s -> %s: no path here, %.2f ps in sign-off" $side $role $start $end $expected]
    puts $results [format "%-4s %-14s %-40s %-34s %10.2f %10s %8s" $side $role $end $start $expected none -]
    continue
  }
  set found [get_property [lindex $paths 0] slack]
  set difference [expr {$found - $expected}]
  puts $results [format "%-4s %-14s %-40s %-34s %10.2f %10.2f %+8.2f" $side $role $end $start $expected $found $difference]
  if {abs($difference) > abs([lindex $worst 0])} {
    set worst [list $difference [format "%s %s %s -> %s (sign-off %.2f, here %.2f)" $side $role $start $end $expected $found]]
  }
  if {abs($difference) > $tolerance} {
    lappend failures [format "%s %s %s -> %s: %+.2f ps (sign-off %.2f, here %.2f)" \
                        $side $role $start $end $difference $expected $found]
  }
}

# Ports that the sign-off lines leave out, such as those held by case analysis
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set ports 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  incr ports
  if {![dict exists $compared $name]} { puts $results "no sign-off line: $name" }
}
close $results
set summary [format "%d port lines of %s, %d of %d ports, worst %+.2f ps at %s" \
               [llength $signoff] $sides [dict size $compared] $ports {*}$worst]
if {[llength $failures]} {
  foreach failure [lrange $failures 0 9] { puts "  mismatch: $failure" }
  finish FAIL "[llength $failures] lines beyond $tolerance ps; $summary"
}
finish PASS "within $tolerance ps; $summary"
