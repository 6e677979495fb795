# ============================================================================
# drt.tcl   detailed route and timing on extracted wires
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir timing.tcl]
set_thread_count $thread_count

read_timing_libraries
read_db $result_dir/7_grt.odb
set ::clock_tree_built 1
foreach mode $modes {
  read_mode $mode
}
propagate_clocks
use_extraction_rules $rc_rules_file
set_dont_use $dont_use_cells

# ============================================================================
# Route
# ============================================================================

detailed_route -output_drc $result_dir/8_drt_violations.rpt \
  -bottom_routing_layer [lindex $detailed_route_layers 0] \
  -top_routing_layer [lindex $detailed_route_layers 1] \
  -droute_end_iter $detailed_route_iterations -verbose 1

# Mends markers left behind and opens rings of wire
finish_detailed_route

set antenna_count [check_antennas -report_file $result_dir/8_drt_antennas.rpt]
set wiring_faults [wiring_fault_count]

# ============================================================================
# Save
# ============================================================================

# Extraction drops the router's patches, so the layout is written first
write_db  $result_dir/8_drt.odb
write_def $result_dir/8_drt.def

# ============================================================================
# Reports
# ============================================================================

extract_routed_wires $rc_rules_file
report_stage_timing 8_drt $result_dir/8_drt_timing.rpt
report_design_area
puts "detailed route: $antenna_count antenna violations, $wiring_faults wiring faults"
