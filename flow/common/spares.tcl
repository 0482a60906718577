# ============================================================================
# spares.tcl : spare-cell islands for metal-only fixes
# ============================================================================

# Placed logic cells as {x y} centres in database units, taps and macros left out
proc logic_cell_centres {} {
  set centres {}
  foreach inst [[design_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} { continue }
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} { continue }
    set box [$inst getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $centres
}

# Island sites: the cell nearest the centroid of each well-filled bin, then
# any cell still beyond reach of every site, taken in placement order. Port
# registers and buffers are moved to their pins later, so a pin beyond reach
# gets a site at the cell nearest to it.
proc spare_sites {centres pitch bin_cells reach} {
  set core [[design_block] getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set step [to_dbu $pitch]

  set bins [dict create]
  foreach centre $centres {
    lassign $centre x y
    dict lappend bins [list [expr {($x - $x0) / $step}] [expr {($y - $y0) / $step}]] $centre
  }

  set sites {}
  foreach key [lsort -dictionary [dict keys $bins]] {
    set members [dict get $bins $key]
    if {[llength $members] < $bin_cells} { continue }
    set sum_x 0.0
    set sum_y 0.0
    foreach centre $members {
      lassign $centre x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set mean_x [expr {$sum_x / [llength $members]}]
    set mean_y [expr {$sum_y / [llength $members]}]
    set best ""
    set best_distance inf
    foreach centre $members {
      lassign $centre x y
      set distance [expr {hypot($x - $mean_x, $y - $mean_y)}]
      if {$distance < $best_distance} {
        set best $centre
        set best_distance $distance
      }
    }
    lappend sites $best
  }

  set limit [to_dbu $reach]
  foreach centre $centres {
    lassign $centre x y
    set covered 0
    foreach site $sites {
      lassign $site sx sy
      if {hypot($x - $sx, $y - $sy) <= $limit} {
        set covered 1
        break
      }
    }
    if {!$covered} { lappend sites $centre }
  }

  foreach bterm [[design_block] getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[nearest_distance $sites $x $y] <= $limit} { continue }
    set best ""
    set best_distance inf
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$distance < $best_distance} {
        set best $centre
        set best_distance $distance
      }
    }
    lappend sites $best
  }
  return $sites
}

proc nearest_distance {sites x y} {
  set nearest inf
  foreach site $sites {
    lassign $site sx sy
    set nearest [expr {min($nearest, hypot($x - $sx, $y - $sy))}]
  }
  return $nearest
}

# Every input of the island's spares is tied to one tie-low net, and every
# output is left open. Gates and ties get dont_touch. Flops stay free of it,
# because the tree builder stops on a dont_touch flop (ODB-0370), and with
# their clock tied they have no path that repair could work on.
proc insert_spares {prefix pitch bin_cells reach mix tie_cell} {
  global build
  set block [design_block]
  set sites [spare_sites [logic_cell_centres] $pitch $bin_cells $reach]
  set tie_master [find_master $tie_cell]
  if {$tie_master eq "NULL"} { error "spare tie cell $tie_cell not found" }
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]

  set report [open $build/reports/spares.rpt w]
  puts $report [format "%-10s %10s %10s  %s" island x_um y_um cells]
  set island 0
  set total 0
  foreach site $sites {
    lassign $site x y
    set tag [format "%s%02d" $prefix $island]
    set tie [odb::dbInst_create $block $tie_master "${tag}_[lindex [split $tie_cell _] 0]_0"]
    set low [odb::dbNet_create $block "${tag}_low"]
    [$tie findITerm [tie_output $tie_master]] connect $low
    $tie setDoNotTouch 1
    set placed [list $tie]

    foreach {cell count} $mix {
      set master [find_master $cell]
      if {$master eq "NULL"} { error "spare cell $cell not found" }
      set flop [regexp {^S?DF} $cell]
      for {set k 0} {$k < $count} {incr k} {
        set inst [odb::dbInst_create $block $master "${tag}_[lindex [split $cell _] 0]_$k"]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $low
          }
        }
        if {!$flop} { $inst setDoNotTouch 1 }
        lappend placed $inst
      }
    }
    $low setDoNotTouch 1

    # Two rows from the site, so that legalization moves little
    set half [expr {([llength $placed] + 1) / 2}]
    set offset 0
    set index 0
    foreach inst $placed {
      if {$index == $half} { set offset 0 }
      set row [expr {$index < $half ? 0 : 1}]
      $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [[$inst getMaster] getWidth]}]
      incr index
    }
    puts $report [format "%-10s %10.2f %10.2f  %d" $tag [microns $x] [microns $y] [llength $placed]]
    incr total [llength $placed]
    incr island
  }
  puts $report "islands $island, spare cells $total"
  close $report
  global_connect
  puts [exec tail -n 1 $build/reports/spares.rpt]
  return $total
}

proc tie_output {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} { return [$mterm getName] }
  }
  error "[$master getName] has no output"
}
