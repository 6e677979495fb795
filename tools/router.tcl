# ============================================================================
# router.tcl   the router's own commands behind the flow's names
# ============================================================================

# The layout scripts keep to OpenROAD's commands. The few that the router
# adds of its own are reached through these procedures, so that another
# router needs only another copy of this file.

# Extraction rules for the wire estimates of every later command
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Parasitics of the routed wires, annotated for timing
proc extract_routed_wires {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Mends markers left after detailed routing and opens rings of wire
proc finish_detailed_route {} {
  finish_route
}

# Count of wiring faults in the routed layout
proc wiring_fault_count {} {
  check_wiring
}
