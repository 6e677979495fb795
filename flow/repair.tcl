# ============================================================================
# repair.tcl   timing-driven placement and repair at placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir timing.tcl]
set_thread_count $thread_count

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $result_dir/4_stitch.odb
read_sdc $sdc_file
estimate_gate_clock_lead
use_extraction_rules $rc_rules_file
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ============================================================================
# Placement
# ============================================================================

# Goes on from the stitched places, so that the chains keep their local order
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
report_wns
report_tns

# ============================================================================
# Repair
# ============================================================================

repair_design
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $repair_setup_margin
detailed_placement
check_placement
global_connect

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set report $result_dir/5_repair_timing.rpt
report_wns > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout} -digits 3 >> $report
report_design_area >> $report

# Worst ends with their start and logic depth, for the RTL owners
set paths $result_dir/5_repair_paths.rpt
set stream [open $paths w]
puts $stream [format "%-9s %-6s %-60s %s" slack levels start end]
set ends [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
foreach end [lrange $ends 0 39] {
  set start [get_property $end startpoint]
  set levels 0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {$pin ne $start && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr levels
    }
  }
  puts $stream [format "%-9.3f %-6d %-60s %s" [get_property $end slack] $levels \
    [get_full_name $start] [get_full_name [get_property $end endpoint]]]
}
close $stream

report_wns
report_tns
report_design_area

# ============================================================================
# Save
# ============================================================================

write_db  $result_dir/5_repair.odb
write_def $result_dir/5_repair.def
