# ============================================================================
# report_timing.tcl   timing summary of a saved stage at every corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir timing.tcl]
set_thread_count $thread_count

set stage $::env(STAGE)
read_timing_libraries
read_db $result_dir/$stage.odb

# Stages before the clock tree are timed with ideal clocks
set tree_built [expr {![regexp {^[1-5]_} $stage]}]
if {$tree_built} {
  set ::clock_tree_built 1
}
foreach mode $modes {
  read_mode $mode
}
if {$tree_built} {
  propagate_clocks
} else {
  foreach mode $modes {
    set_mode $mode
    estimate_gate_clock_lead
  }
  set_mode [lindex $modes 0]
}
use_extraction_rules $rc_rules_file

# Routed layouts are extracted, others estimated from placement
if {[[ord::get_db_block] designIsRouted]} {
  extract_routed_wires $rc_rules_file
  set wire_model extracted
} else {
  estimate_parasitics -placement
  set wire_model placement
}
report_stage_timing $stage $result_dir/${stage}_corners.rpt
