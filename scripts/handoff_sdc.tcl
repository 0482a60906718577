# ============================================================================
# handoff_sdc.tcl : hand-off SDC with the clock arrivals as numbers
# ============================================================================

set level   $::env(HANDOFF_LEVEL)
set top     $::env(HANDOFF_TOP)
set corner  $::env(HANDOFF_CORNER)
set run     $::env(HANDOFF_RUN)
set out_dir $::env(HANDOFF_OUT)
set modes   {func scan_shift}

proc fail {message} {
  puts "handoff_sdc: $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} { fail "missing $path" }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# ============================================================================
# Sign-off run
# ============================================================================
# Each mode's reference registers, as sign-off chose them at this corner
set references {}
foreach mode $modes {
  set found {}
  foreach line [split [read_text $run/timing/$mode/$corner/sta.tsv] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "reference"} {
      lassign $fields - clock pin value
      dict set found $clock [list $pin [expr {$value * 1000.0}]]
    }
  }
  if {![dict size $found]} { fail "$run/timing/$mode/$corner/sta.tsv names no reference register" }
  if {[dict size $references] && $found ne $references} {
    fail "the modes have different reference registers at $corner, which this script does not write"
  }
  set references $found
}

package require json
set report [::json::json2dict [read_text $run/report.json]]
set layout_key build/$level/final/final.def
if {![dict exists $report inputs $layout_key]} { fail "$run/report.json holds no digest of $layout_key" }
set layout_digest [dict get $report inputs $layout_key]
set verdict [dict get $report verdict]

# ============================================================================
# Design as sign-off timed it
# ============================================================================
set cells $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $cells/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach family {AO OA SIMPLE} {
    read_liberty $cells/asap7sc7p5t_${family}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $cells/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
}
read_liberty $cells/fakeram_256x64.lib
read_liberty $cells/fakeram_256x128.lib
foreach block_lib $::env(HANDOFF_BLOCK_LIBS) { read_liberty $block_lib }

read_verilog $run/layout/final.v
link_design $top
read_spef $run/parasitics/$corner.spef

# Clocks, drivers and derates of the functional constraints. The budgets go on
# the synthesis branch's virtual clocks and are not used here.
set ::virtual_port_clocks 1
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc

# ============================================================================
# Arrival at each reference register
# ============================================================================
set arrivals {}
dict for {clock reference} $references {
  lassign $reference pin signoff_mean
  with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    fail "no rising arrival of $clock at $pin: $text"
  }
  # The session must time the tree as sign-off did
  set mean [expr {($early + $late) / 2.0}]
  if {abs($mean - $signoff_mean) > 0.5} {
    fail [format "%s at %s: %.3f ps here, %.3f ps in %s" $clock $pin $mean $signoff_mean $run]
  }
  dict set arrivals $clock [list $pin $late $early]
  puts [format "handoff_sdc: %s %s %s late %.3f early %.3f" $level $corner $clock $late $early]
}

# ============================================================================
# Hand-off SDC of each mode
# ============================================================================
proc arrival_block {titled} {
  global arrivals corner run layout_digest verdict
  set lines {}
  if {$titled} {
    lappend lines "# ============================================================================"
    lappend lines "# Clock arrival at the registers"
    lappend lines "# ============================================================================"
  }
  lappend lines "# The port budgets count from the clock arrival at the register nearest the"
  lappend lines "# mean arrival, derates included: the late arrival for -max and the early"
  lappend lines "# arrival for -min. The figures are those of this sign-off run at $corner."
  lappend lines [format "#   %-10s %s (verdict %s)" run $run $verdict]
  lappend lines [format "#   %-10s final.def sha256 %s" layout [string range $layout_digest 0 15]]
  dict for {clock figures} $arrivals {
    lappend lines [format "#   %-10s %s" $clock [lindex $figures 0]]
  }
  dict for {clock figures} $arrivals {
    lassign $figures pin late early
    lappend lines [format "set %-15s %9.3f" ${clock}_late $late]
    lappend lines [format "set %-15s %9.3f" ${clock}_early $early]
  }
  return $lines
}

foreach mode $modes {
  set source_file constraints/${level}_${mode}.sdc
  set name ${level}_${mode}_${corner}.sdc
  set lines [split [string trimright [read_text $source_file] "\n"] "\n"]
  set result {}
  set outside {}
  set index 0
  while {$index < [llength $lines]} {
    set line [lindex $lines $index]

    # Banner
    if {$index == 1 && [string match "# ${level}_${mode}.sdc :*" $line]} {
      lappend result "# $name : hand-off constraints, $mode at $corner"
      incr index
      continue
    }
    if {$index == 3} {
      lappend result "# Written by scripts/handoff_sdc.tcl from $source_file,"
      lappend result "# which is the file to edit."
    }

    # Routed layout, so the clocks are always propagated
    if {[regexp {^if \{\[info exists ::clock_tree_built\]} $line]} {
      while {[lindex $lines $index] ne "\}"} { incr index }
      lappend result "set_propagated_clock \[all_clocks\]"
      incr index
      continue
    }

    # Budget clocks become the arrivals above
    if {[regexp {^if \{\[info exists ::virtual_port_clocks\]} $line]} {
      while {[llength $result] && [string match "#*" [lindex $result end]]} {
        set comment [lindex $result end]
        set result [lrange $result 0 end-1]
        if {[string match "# Synthesis estimates*" $comment]} break
      }
      while {[lindex $lines $index] ne "\}"} {
        if {[regexp {^\s*set (\w+) \[at_mean_arrival (\w+)\]} [lindex $lines $index] -> variable clock]} {
          dict set outside $variable $clock
        }
        incr index
      }
      set banner {}
      if {[llength $result] >= 3 && [string match "# ====*" [lindex $result end]]
          && [string match "# ====*" [lindex $result end-2]]} {
        set banner [lrange $result end-2 end]
        set result [lrange $result 0 end-3]
      }
      lappend result {*}[arrival_block [llength $banner]]
      incr index
      if {[llength $banner]} {
        lappend result "" {*}$banner
        if {[lindex $lines $index] eq ""} { incr index }
      }
      continue
    }

    if {[regexp {^(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)(\s+.*)$} $line \
           -> command space variable side budget rest]} {
      if {![dict exists $outside $variable]} { fail "$source_file: \$$variable is no budget clock: $line" }
      set clock [dict get $outside $variable]
      set when [expr {$side eq "max" ? "late" : "early"}]
      set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
      lappend result "$command$space-clock $clock -$side \[expr {$budget $sign \$${clock}_$when}\]$rest"
      incr index
      continue
    }

    lappend result $line
    incr index
  }

  # Nothing may reach outside the hand-off set
  set text [join $result "\n"]
  foreach pattern {{\{\*\}\$} {at_mean_arrival} {mean_clock_arrival} {/opt/signoff} {virtual_port_clocks}
                   {clock_tree_built} {(^|\n)\s*source\s}} {
    if {[regexp $pattern $text]} { fail "$name still holds '$pattern'" }
  }
  if {![dict size $outside]} { fail "$source_file has no budget clocks" }

  set stream [open $out_dir/$name w]
  puts $stream $text
  close $stream
  puts "handoff_sdc: wrote $out_dir/$name"
}
