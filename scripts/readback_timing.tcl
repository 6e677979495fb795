# ============================================================================
# readback_timing.tcl   hand-off netlist, parasitics and constraints in STA
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set mode        $::env(MODE)
set corner      $::env(CORNER)

# Runs a command and returns what it printed. The readers report a lost
# object as a warning and go on, so the caller judges the messages.
proc messages_of {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} result]
  set messages [string trim [sta::redirect_string_end]]
  if {$failed} {
    error "[lindex $args end]: $result"
  }
  return $messages
}

proc read_clean {args} {
  set messages [messages_of {*}$args]
  if {$messages ne ""} {
    error "[lindex $args end]: $messages"
  }
}

proc check_file {file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "$file is missing or empty"
  }
}

# ============================================================================
# Libraries and netlist
# ============================================================================

foreach lib $corner_libs($corner) {
  read_clean read_liberty $lib
}

set netlist_file $handoff_dir/jackdaw.v
check_file $netlist_file
read_clean read_verilog $netlist_file

# The kit has no timing model of the bond pad, so it alone may be linked as
# a black box
foreach line [split [messages_of link_design $top_module] "\n"] {
  if {![string match "*module $bond_pad not found*" $line]} {
    error "$netlist_file: $line"
  }
}
set cells [llength [get_cells *]]

# ============================================================================
# Constraints
# ============================================================================

set sdc_file $handoff_dir/jackdaw_$mode.sdc
check_file $sdc_file
read_clean read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Registers without a clock and outputs without a delay show here. The
# input delay and multiple clock checks are left out, since the resets carry
# a maximum delay instead and the clock muxes reach the registers behind
# them with two clocks. So is the unconstrained endpoint check, which counts
# a register whose only path is such a reset path.
set setup_messages [messages_of check_setup -verbose -no_output_delay -no_clock -loops \
  -generated_clocks]
if {$setup_messages ne ""} {
  error "$sdc_file:\n$setup_messages"
}

# ============================================================================
# Parasitics
# ============================================================================

set spef_file $handoff_dir/jackdaw_$corner.spef
check_file $spef_file
read_clean read_spef $spef_file

set annotation [messages_of report_parasitic_annotation]
if {![regexp {Found 0 unannotated drivers} $annotation] ||
    ![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "$spef_file leaves drivers without parasitics:\n$annotation"
}
set spef_nets [exec grep -c {^\*D_NET } $spef_file]

# ============================================================================
# Paths
# ============================================================================

foreach delay {max min} {
  if {[llength [find_timing_paths -path_delay $delay]] == 0} {
    error "$mode at $corner has no $delay path"
  }
}
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

puts "timing $mode $corner: $cells instances linked, $spef_nets nets annotated,\
      every driver annotated, worst setup slack [format %.3f [worst_slack -max]] ns,\
      worst hold slack [format %.3f [worst_slack -min]] ns"
