# ============================================================================
# cts.tcl   clock trees, macro clock lead and repair behind the tree
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir timing.tcl]
set_thread_count $thread_count

read_timing_libraries
read_db $result_dir/5_repair.odb
read_mode func
use_extraction_rules $rc_rules_file
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# ============================================================================
# Trees
# ============================================================================

# The tree builder gives the macro clock pins leaf buffers beside them
clock_tree_synthesis -sink_clustering_size $clock_leaf_fanout -max_skew $clock_max_skew \
  -buf_list $clock_buffers

# ============================================================================
# Macro clock lead
# ============================================================================

estimate_parasitics -placement

proc arrival_at {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set arrivals {}
foreach pin [clock_pins $core_clock] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$flop_mean - $macro_clock_lead}]
puts [format "macro clock target: %.3f ns, %.3f ns ahead of the mean of %d flip-flops" \
  $target $macro_clock_lead [llength $arrivals]]

# A macro whose clock comes later than the target has its leaf buffer moved
# up one level of buffers, which keeps the buffer beside the pin, for up to
# three rounds
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
        lappend macro_clock_pins $iterm
      }
    }
  }
}
if {[llength $macro_clock_pins] != 11} {
  error "the clock tree reaches [llength $macro_clock_pins] macros, not 11"
}

# Two macros can share a leaf buffer, which moves once a round
for {set round 1} {$round <= 3} {incr round} {
  set moved {}
  foreach iterm $macro_clock_pins {
    set name [[$iterm getInst] getName]
    if {[arrival_at $iterm] <= $target + $macro_clock_tolerance} {
      continue
    }
    set leaf [[driver_of [$iterm getNet]] getInst]
    if {$leaf in $moved} {
      continue
    }
    set leaf_input [$leaf findITerm A]
    set parent [driver_of [$leaf_input getNet]]
    if {$parent eq "NULL" || ![string match sg13g2_buf_* [[[$parent getInst] getMaster] getName]]} {
      puts "macro clock: $name stays, [$leaf getName] has no buffer above it"
      continue
    }
    # The buffer above must keep within the library's fanout limit once
    # the leaf hangs on its input net
    set upper_net [[[$parent getInst] findITerm A] getNet]
    set upper_loads 0
    foreach iterm [$upper_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr upper_loads
      }
    }
    if {$upper_loads >= $clock_leaf_fanout} {
      puts "macro clock: $name stays, the net above [[$parent getInst] getName] has $upper_loads loads"
      continue
    }
    $leaf_input disconnect
    $leaf_input connect $upper_net
    puts "macro clock: $name moves up past [[$parent getInst] getName]"
    lappend moved $leaf
  }
  if {[llength $moved] == 0} {
    break
  }
  estimate_parasitics -placement
}
foreach iterm $macro_clock_pins {
  puts [format "macro clock: %-48s %.3f ns" [[$iterm getInst] getName] [arrival_at $iterm]]
}

# ============================================================================
# Repair behind the tree
# ============================================================================

# The constraints are read again once the tree stands, for port budgets
# that follow the clock arrival. Shift mode joins for the hold of the scan
# inputs and of the links between clock trees.
set ::clock_tree_built 1
read_sdc -mode func $mode_sdc(func)
read_mode shift
propagate_clocks
estimate_parasitics -placement

repair_design
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_stage_timing 6_cts $result_dir/6_cts_timing.rpt
report_clock_skew >> $result_dir/6_cts_timing.rpt
report_design_area

# ============================================================================
# Save
# ============================================================================

write_db  $result_dir/6_cts.odb
write_def $result_dir/6_cts.def
