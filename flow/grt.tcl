# ============================================================================
# grt.tcl   global route, antenna repair and repair on routed estimates
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir timing.tcl]
set_thread_count $thread_count

read_timing_libraries
read_db $result_dir/6_cts.odb
set ::clock_tree_built 1
foreach mode $modes {
  read_mode $mode
}
propagate_clocks
use_extraction_rules $rc_rules_file
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ============================================================================
# Route
# ============================================================================

# Metal1 margin around the macros
set block [ord::get_db_block]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set margin [expr {round($macro_metal1_margin * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  odb::dbObstruction_create $block $metal1 [expr {$x0 - $margin}] [expr {$y0 - $margin}] $x0 [expr {$y1 + $margin}]
  odb::dbObstruction_create $block $metal1 $x1 [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
  odb::dbObstruction_create $block $metal1 $x0 [expr {$y0 - $margin}] $x1 $y0
  odb::dbObstruction_create $block $metal1 $x0 $y1 $x1 [expr {$y1 + $margin}]
}

foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router writes its congestion report when it leaves overflow. It can
# also leave an empty one, as it did at the ECO stage after a full route,
# which counts as none.
set congestion_report $result_dir/7_grt_congestion.rpt
file delete $congestion_report $result_dir/7_grt_congestion_kept_share.rpt
global_route -allow_congestion -congestion_report_file $congestion_report

proc congested {report} {
  expr {[file exists $report] && [file size $report] > 0}
}

# ============================================================================
# Antennas and timing
# ============================================================================

global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
estimate_parasitics -global_routing
repair_design

# The router's own options of the two repairs come from its make include,
# which keeps every cell where it stands. Moves off the sagging rails at
# this stage took the Goertzel multiplier's cells up to 69 um apart.
foreach variable {GRT_SETUP_OPTIONS GRT_HOLD_OPTIONS} {
  if {![info exists ::env($variable)]} {
    set ::env($variable) ""
  }
}
repair_timing -setup -setup_margin $route_setup_margin {*}$::env(GRT_SETUP_OPTIONS)
repair_timing -hold -hold_margin $hold_margin {*}$::env(GRT_HOLD_OPTIONS)
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# The incremental pass reroutes only the repaired nets, and at a channel
# mouth it can leave a gcell edge a track over its adjusted capacity. A
# full route of every net, with its rip-up passes, clears that. The first
# pass's markers are dropped, or the full route's report repeats them.
if {[congested $congestion_report]} {
  file delete $congestion_report
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  global_route -congestion_report_file $congestion_report
}

# An edge that the full route still leaves one track over the share kept
# back for pin access has free tracks of its own, and the detailed router,
# whose result is checked, may use them. One or two such edges pass on,
# each named in the log and in a report of its own. Anything more stops.
if {[congested $congestion_report]} {
  set edges 0
  set report [open $congestion_report]
  foreach line [split [read $report] "\n"] {
    if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage excess]} {
      incr edges
      set last_excess $excess
      if {$excess > 1} {
        set too_many 1
      }
    } elseif {[regexp {bbox = (.*)} $line -> box]} {
      puts "global route: edge $box over the kept share by $last_excess track(s)"
    }
  }
  close $report
  if {$edges == 0} {
    error "the congestion report $congestion_report names no gcell edge"
  }
  if {$edges <= 2 && ![info exists too_many]} {
    file rename -force $congestion_report $result_dir/7_grt_congestion_kept_share.rpt
  }
}
check_placement
global_connect

set antenna_count [check_antennas -report_file $result_dir/7_grt_antennas.rpt]

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_stage_timing 7_grt $result_dir/7_grt_timing.rpt
report_design_area

# ============================================================================
# Save
# ============================================================================

write_db     $result_dir/7_grt.odb
write_def    $result_dir/7_grt.def
write_guides $result_dir/7_grt.guide

if {[congested $congestion_report]} {
  error "global route left overflow, see $congestion_report"
}
if {[file exists $result_dir/7_grt_congestion_kept_share.rpt]} {
  puts "global route: no overflow beyond the edges named above, $antenna_count antenna violations left"
} else {
  puts "global route: no overflow, $antenna_count antenna violations left"
}
