# ============================================================================
# eco_route.tcl   routing of the nets that the ECO changed
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $result_dir/8_2_place.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# ============================================================================
# Global route
# ============================================================================

# Nets whose pins changed or moved against the release, as the comparison
# of the placed layout lists them
set stream [open $result_dir/8_2_place_touched.txt]
set touched [split [string trim [read $stream]] \n]
close $stream

global_route -start_incremental
set rerouted 0
set new_nets 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  } else {
    incr new_nets
  }
}

set congestion_report $result_dir/8_drt_congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report

# Where the incremental pass leaves a gcell edge over its adjusted capacity,
# every net is routed globally again, as the flow's global route stage
# does. The wires of unchanged nets stay, and their new guides only steer
# the detailed router where it has to move them.
set full_route 0
if {[file exists $congestion_report]} {
  set full_route 1
  file delete $congestion_report
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  global_route -congestion_report_file $congestion_report
}
if {[file exists $congestion_report]} {
  error "the global route left overflow, see $congestion_report"
}

# ============================================================================
# Detailed route
# ============================================================================

proc route_detail {file} {
  detailed_route -output_drc $file \
    -bottom_routing_layer [lindex $::detailed_route_layers 0] \
    -top_routing_layer [lindex $::detailed_route_layers 1] \
    -droute_end_iter $::detailed_route_iterations -verbose 1
  finish_detailed_route
}

# Router markers in the report of detailed_route. A report that holds lines
# but no marker the script can read stops the stage.
proc router_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set count [regexp -all -line {^\s*violation type} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "cannot read the router markers in $file"
  }
  return $count
}

set violations $result_dir/8_drt_violations.rpt
file delete $violations
route_detail $violations

# ============================================================================
# Antennas
# ============================================================================

# Diodes go in with every other cell locked, and only their nets are routed
# again. Two rounds are allowed, as in the flow's own ECO stage.
set antenna_report $result_dir/8_drt_antennas.rpt
set antenna_count [check_antennas -report_file $antenna_report]
set diodes 0
for {set round 1} {$antenna_count > 0 && $round <= 2} {incr round} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  global_route -start_incremental
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr diodes
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_route -end_incremental
  route_detail $violations
  set antenna_count [check_antennas -report_file $antenna_report]
}
global_connect

set marker_count [router_markers $violations]
set wiring_faults [wiring_fault_count]

puts "eco route: $rerouted nets rerouted, $new_nets new nets routed, full global route $full_route,\
$diodes antenna diodes added, $antenna_count antenna violations, $marker_count router markers,\
$wiring_faults wiring faults"
if {$marker_count > 0 || $antenna_count > 0 || $wiring_faults > 0} {
  error "the ECO route left $marker_count router markers, $antenna_count antenna violations\
and $wiring_faults wiring faults"
}

# ============================================================================
# Save
# ============================================================================

write_db  $result_dir/8_drt.odb
write_def $result_dir/8_drt.def
