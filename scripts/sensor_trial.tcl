# ============================================================================
# sensor_trial.tcl : chip-level trial of the sensor keep-out
# ============================================================================

set platform $::env(PLATFORM_DIR)
set build    $::env(STAGE_DIR)
set_thread_count $::env(PNR_THREADS)
file mkdir $build

# ============================================================================
# Trial settings
# ============================================================================

set cluster_lef    $::env(CLUSTER_LEF)
set sensor_master  sensor_standin
set sensor_size    30.0
set sensor_signals 32
set west_margin    5.76     ;# multiple of every track pitch, so the cluster keeps its own tracks
set pin_depth      0.40
set body_inset     1.00     ;# obstruction of the sensor body, clear of its pins
set supply_width   0.544
set supply_x       {VDD {10.0 20.0} VSS {15.0 25.0}}
set track_m4       {0.012 0.048}
set track_m6       {0.016 0.064}
set route_layers   M4-M6

# ============================================================================
# Cluster outline, keep-out and corridor
# ============================================================================

set lef [open $cluster_lef]
set text [read $lef]
close $lef
if {![regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text -> cluster_w cluster_h]} {
  error "$cluster_lef: no SIZE"
}
puts [format "cluster %.3f x %.3f um from %s" $cluster_w $cluster_h $cluster_lef]

# Keep-out and corridor in the cluster's own coordinates
set keepout  [split $::env(KEEPOUT_BOX)]
set corridor [split $::env(CORRIDOR_BOX)]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
lassign $corridor corridor_x0 corridor_y0 corridor_x1 corridor_y1
if {abs(($keepout_x1 - $keepout_x0) - $sensor_size) > 1e-6 || abs(($keepout_y1 - $keepout_y0) - $sensor_size) > 1e-6} {
  error "keep-out $keepout is not $sensor_size um square"
}

# ============================================================================
# Pin rows in the corridor
# ============================================================================

# One signal a second track, half on M4 and half on M6, inside the corridor
# with one track to spare at each side
proc track_rows {track y0 y1 count} {
  lassign $track offset pitch
  set first [expr {int(ceil(($y0 - $offset) / $pitch)) + 1}]
  set rows {}
  for {set index 0} {$index < $count} {incr index} {
    lappend rows [expr {$offset + ($first + 2 * $index) * $pitch}]
  }
  if {[lindex $rows end] > $y1 - $pitch} {
    error "$count rows at [lindex $track 1] um do not fit between $y0 and $y1"
  }
  return $rows
}
set half [expr {$sensor_signals / 2}]
set pins {}
foreach y [track_rows $track_m4 $corridor_y0 $corridor_y1 $half] { lappend pins M4 $y 0.024 }
foreach y [track_rows $track_m6 $corridor_y0 $corridor_y1 $half] { lappend pins M6 $y 0.032 }

# ============================================================================
# Stand-in sensor LEF
# ============================================================================

proc rect {x0 y0 x1 y1} {
  return [format "        RECT %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
}
set sensor_lef $build/$sensor_master.lef
set out [open $sensor_lef w]
puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $out "MACRO $sensor_master\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $sensor_size BY $sensor_size ;"
set index 0
foreach {layer y width} $pins {
  set y_local [expr {$y - $keepout_y0}]
  puts $out "  PIN sense$index\n    DIRECTION INOUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER $layer ;"
  puts $out [rect 0 [expr {$y_local - $width / 2}] $pin_depth [expr {$y_local + $width / 2}]]
  puts $out "    END\n  END sense$index"
  incr index
}
foreach {net use} {VDD POWER VSS GROUND} {
  puts $out "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M7 ;"
  foreach x [dict get $supply_x $net] {
    puts $out [rect [expr {$x - $supply_width / 2}] 0 [expr {$x + $supply_width / 2}] $sensor_size]
  }
  puts $out "    END\n  END $net"
}
puts $out "  OBS"
foreach layer {M1 M2 M3} {
  puts $out "      LAYER $layer ;"
  puts $out [rect 0 0 $sensor_size $sensor_size]
}
foreach layer {M4 M5 M6} {
  puts $out "      LAYER $layer ;"
  puts $out [rect $body_inset 0 $sensor_size $sensor_size]
}
puts $out "  END\nEND $sensor_master\n\nEND LIBRARY"
close $out

# ============================================================================
# Trial netlist
# ============================================================================

set netlist $build/sensor_trial.v
set out [open $netlist w]
puts $out "module sensor_trial (sensor_io);"
puts $out "  inout \[[expr {$sensor_signals - 1}]:0\] sensor_io;"
puts $out "  mttkrp_cluster u_cluster ();"
set connections {}
for {set index 0} {$index < $sensor_signals} {incr index} {
  lappend connections ".sense$index\(sensor_io\[$index\]\)"
}
puts $out "  $sensor_master u_sensor ([join $connections {, }]);"
puts $out "endmodule"
close $out

# ============================================================================
# Floorplan
# ============================================================================

# The cell library only gives the floorplan its site
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $cluster_lef
read_lef $sensor_lef
read_verilog $netlist
link_design sensor_trial

set die_w [expr {$cluster_w + $west_margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_w $cluster_h] -core_area [list 0 0 $die_w $cluster_h]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {value} {
  global dbu
  return [expr {int(round($value * $dbu))}]
}
foreach row [$block getRows] { odb::dbRow_destroy $row }

set cluster [$block findInst u_cluster]
set sensor  [$block findInst u_sensor]
$cluster setLocation [to_dbu $west_margin] 0
$cluster setPlacementStatus FIRM
$sensor setLocation [to_dbu [expr {$west_margin + $keepout_x0}]] [to_dbu $keepout_y0]
$sensor setPlacementStatus FIRM

# Top pins on the west edge, each on its sensor pin's track
set index 0
foreach {layer y width} $pins {
  place_pin -pin_name "sensor_io\[$index\]" -layer $layer -location [list [expr {$pin_depth / 2}] $y] \
    -pin_size [list $pin_depth $width]
  incr index
}

# ============================================================================
# Supply join over the keep-out
# ============================================================================

# The sensor's M7 straps get vias up to the cluster's M8 supply pins where
# the two cross over the keep-out. Both are drawn as top wires, clipped to the
# keep-out, so that the grid generator joins them as an existing grid.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set tech [[ord::get_db] getTech]
set sensor_box [$sensor getBBox]
set join_report [open $build/supply_join.rpt w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set pieces {M7 0 M8 0}
  foreach inst [list $cluster $sensor] layer {M8 M7} {
    set term [[$inst getMaster] findMTerm $net_name]
    if {$term eq "NULL"} { error "[$inst getName] has no $net_name pin" }
    set transform [$inst getTransform]
    foreach pin [$term getMPins] {
      foreach shape [$pin getGeometry] {
        if {[[$shape getTechLayer] getName] ne $layer} { continue }
        set box [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        $transform apply $box
        set x0 [expr {max([$box xMin], [$sensor_box xMin])}]
        set y0 [expr {max([$box yMin], [$sensor_box yMin])}]
        set x1 [expr {min([$box xMax], [$sensor_box xMax])}]
        set y1 [expr {min([$box yMax], [$sensor_box yMax])}]
        if {$x0 >= $x1 || $y0 >= $y1} { continue }
        odb::dbSBox_create $wire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
        dict incr pieces $layer
        puts $join_report [format "%-4s %s %-10s %9.3f %9.3f %9.3f %9.3f" $net_name $layer [$inst getName] \
          [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
      }
    }
  }
  if {[dict get $pieces M8] == 0} { error "no M8 pin of $net_name over the keep-out" }
}
define_pdn_grid -existing -name sensor_join
add_pdn_connect -grid sensor_join -layers {M7 M8}
pdngen

# Count the cuts that join the rails over the keep-out
foreach net_name {VDD VSS} {
  set vias 0
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} { incr vias }
    }
  }
  puts $join_report "$net_name: $vias via arrays from the sensor's M7 to the cluster's M8"
  puts "$net_name: $vias via arrays from the sensor's M7 to the cluster's M8"
  if {$vias == 0} { error "$net_name of the sensor is not joined to the cluster" }
}
close $join_report

# ============================================================================
# Signal routing through the corridor
# ============================================================================

set_routing_layers -signal $route_layers
global_route -verbose
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1
write_def $build/sensor_trial.def

# The route's own count covers the wires it drew; the check covers the whole
# trial, the supply join over the keep-out included
detailed_route -check_only -output_drc $build/check_drc.rpt

# ============================================================================
# Trial report
# ============================================================================

# Router markers in a report
proc count_markers {file_name} {
  if {![file exists $file_name]} { error "no router report $file_name" }
  set markers 0
  set drc [open $file_name]
  foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" $line]} { incr markers }
  }
  close $drc
  return $markers
}

# A routed signal must stay within the corridor's rows from the west edge to
# the sensor
set routed 0
set stray 0
set corridor_lo [to_dbu [expr {$corridor_y0 - 0.1}]]
set corridor_hi [to_dbu [expr {$corridor_y1 + 0.1}]]
foreach net [$block getNets] {
  if {![string match "sensor_io*" [$net getName]]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  incr routed
  set box [$wire getBBox]
  if {[$box yMin] < $corridor_lo || [$box yMax] > $corridor_hi} { incr stray }
}
set report [open $build/sensor_trial.rpt w]
puts $report [format "%-40s %s" "cluster abstract" $cluster_lef]
puts $report [format "%-40s %d of %d" "signal nets routed" $routed $sensor_signals]
puts $report [format "%-40s %d" "signal nets leaving the corridor rows" $stray]
set route_markers [count_markers $build/route_drc.rpt]
set trial_markers [count_markers $build/check_drc.rpt]
puts $report [format "%-40s %d" "router DRC markers after routing" $route_markers]
puts $report [format "%-40s %d" "router DRC markers, whole trial" $trial_markers]
close $report
puts [exec cat $build/sensor_trial.rpt]
if {$routed != $sensor_signals} { error "only $routed of $sensor_signals sensor signals are routed" }
if {$stray > 0} { error "$stray sensor signals leave the corridor rows" }
if {$route_markers > 0 || $trial_markers > 0} { error "the router reports markers in the trial" }
