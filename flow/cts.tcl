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

# The tree builder gives the macro clock pins leaf buffers beside them. It
# takes each fixed root gate for one sink of the trunk, builds a tree of its
# own below it and balances that against the rest, coarsely, so a few
# branches end late.
clock_tree_synthesis -sink_clustering_size $clock_leaf_fanout -max_skew $clock_max_skew \
  -buf_list $clock_buffers

# ============================================================================
# Tree queries and moves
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

proc is_clock_gate {inst} {
  expr {[[$inst getMaster] getName] eq $::clock_gate_cell}
}

proc clock_input {inst} {
  $inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# The cell that clocks a macro and nothing else: its clock gate, or else
# the highest buffer of a chain that feeds the macro alone, or the buffer
# that it shares with another macro. The search never passes a gate.
proc macro_leaf {iterm} {
  set leaf [[driver_of [$iterm getNet]] getInst]
  while {![is_clock_gate $leaf]} {
    set input_net [[clock_input $leaf] getNet]
    set upper [driver_of $input_net]
    if {$upper eq "NULL" || [load_count $input_net] > 1} {
      break
    }
    set upper [$upper getInst]
    if {![is_clock_gate $upper] && ![string match sg13g2_buf_* [[$upper getMaster] getName]]} {
      break
    }
    set leaf $upper
  }
  return $leaf
}

# Earliest and latest flip-flop of the core clock
proc flop_spread {} {
  set arrivals [flop_arrivals $::core_clock]
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# Clock pin of the latest flip-flop
proc latest_flop {} {
  set latest ""
  foreach pin [clock_pins $::core_clock] {
    if {[get_property [get_property $pin instance] ref_name] in [list $::large_macro $::small_macro]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $pin]
    }
  }
  lindex $latest 1
}

# Moves a tree cell or gate up past the buffer that drives it, onto the
# input net of that buffer, within the fanout limit. Gives the pin and its
# net before the move, or nothing where no buffer stands above the cell.
proc move_up {cell} {
  set input [clock_input $cell]
  set parent [driver_of [$input getNet]]
  if {$parent eq "NULL" || ![string match sg13g2_buf_* [[[$parent getInst] getMaster] getName]]} {
    return {}
  }
  set upper_net [[[$parent getInst] findITerm A] getNet]
  if {[load_count $upper_net] >= $::clock_leaf_fanout} {
    return {}
  }
  set lower_net [$input getNet]
  $input disconnect
  $input connect $upper_net
  estimate_parasitics -placement
  list $input $lower_net
}

proc move_back {move} {
  lassign $move input lower_net
  $input disconnect
  $input connect $lower_net
  estimate_parasitics -placement
}

# Buffers and gates on the way from a clock pin back to the trunk
proc clock_chain {iterm} {
  set chain {}
  set driver [driver_of [$iterm getNet]]
  while {$driver ne "NULL"} {
    set cell [$driver getInst]
    if {![is_clock_gate $cell] && ![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      break
    }
    lappend chain $cell
    set driver [driver_of [[clock_input $cell] getNet]]
  }
  return $chain
}

# Macro clock pins, by the timer's clock pins of the core clock
set macro_clock_pins {}
foreach pin [clock_pins $core_clock] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
if {[llength $macro_clock_pins] != 11} {
  error "the clock tree reaches [llength $macro_clock_pins] macros, not 11"
}

set share [expr {$clock_skew_limit / 2.0}]
lassign [flop_spread] flop_low flop_high
set spread [expr {$flop_high - $flop_low}]
puts [format "flip-flop spread after the tree: %.3f ns, from %.3f to %.3f ns" $spread $flop_low $flop_high]

# ============================================================================
# Latest flip-flops
# ============================================================================

# The tree builder balances the branches below the root gates against the
# rest only coarsely, and a few branches end late, which sets both the
# flip-flop spread and the insertion delay. The latest flip-flop has the
# lowest cell of its chain that can move up one level past a buffer moved
# so, and a move stands only if the latest flip-flop comes earlier and no
# flip-flop comes earlier than the earliest.
set trims 0
for {set attempt 0} {$attempt < $clock_trim_moves} {incr attempt} {
  set pin [latest_flop]
  set improved 0
  foreach cell [clock_chain [sta::sta_to_db_pin $pin]] {
    set move [move_up $cell]
    if {$move eq ""} {
      continue
    }
    lassign [flop_spread] low high
    if {$high < $flop_high - 0.002 && $low > $flop_low - 0.002} {
      puts [format "clock trim: %s moves up for %s, latest flip-flop %.3f ns" [$cell getName] \
        [get_full_name $pin] $high]
      set flop_low $low
      set flop_high $high
      set improved 1
      incr trims
      break
    }
    move_back $move
  }
  if {!$improved} {
    break
  }
}
set spread [expr {$flop_high - $flop_low}]
puts [format "flip-flop spread after %d trims: %.3f ns, from %.3f to %.3f ns" $trims $spread \
  $flop_low $flop_high]

# ============================================================================
# Macro clock lead
# ============================================================================

set arrivals {}
foreach pin [clock_pins $core_clock] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$flop_mean - $macro_clock_lead}]
puts [format "macro clock target: %.3f ns, %.3f ns ahead of the mean of %d flip-flops" \
  $target $macro_clock_lead [llength $arrivals]]

# A macro whose clock comes later than the target has its leaf, the gate
# in front of it or its leaf buffer, moved up one level of buffers, which
# keeps the leaf beside the pin, for up to three rounds. A leaf never moves
# past another gate, so that the macro stays behind the gates of its unit.
# The leaf adds its load to the net above, which slows the other branches
# of that net, so a move that spreads the flip-flops beyond the plan's
# share, or puts the macro more than that share ahead of them, is undone.
for {set round 1} {$round <= 3} {incr round} {
  set moved {}
  foreach iterm $macro_clock_pins {
    set name [[$iterm getInst] getName]
    if {[arrival_at $iterm] <= $target + $macro_clock_tolerance} {
      continue
    }
    set leaf [macro_leaf $iterm]
    if {$leaf in $moved} {
      continue
    }
    set parent [driver_of [[clock_input $leaf] getNet]]
    set move [move_up $leaf]
    if {$move eq ""} {
      puts "macro clock: $name stays, [$leaf getName] has no buffer above it with room for a load"
      continue
    }
    lassign [flop_spread] low high
    set lead [expr {$low - [arrival_at $iterm]}]
    if {$high - $low > max($spread, $share - $clock_spread_reserve) + 0.0005 || $lead > $share
        || $high > $flop_high + 0.002} {
      move_back $move
      puts [format "macro clock: %s stays, a move of %s would spread the flip-flops over %.3f ns\
and put the macro %.3f ns ahead of the earliest" $name [$leaf getName] [expr {$high - $low}] $lead]
      continue
    }
    set spread [expr {$high - $low}]
    puts [format "macro clock: %s moves up with %s past %s, flip-flop spread %.3f ns" $name \
      [$leaf getName] [[$parent getInst] getName] $spread]
    lappend moved $leaf
  }
  if {[llength $moved] == 0} {
    break
  }
}
lassign [flop_spread] flop_low flop_high
puts [format "flip-flop spread after the macro clock lead: %.3f ns, from %.3f to %.3f ns" \
  [expr {$flop_high - $flop_low}] $flop_low $flop_high]
foreach iterm $macro_clock_pins {
  puts [format "macro clock: %-48s %.3f ns" [[$iterm getInst] getName] [arrival_at $iterm]]
}

# ============================================================================
# Buffers left without a load
# ============================================================================

# A cell moved up past a buffer that drove it alone leaves that buffer with
# no load, and its net with no wire for the extraction. Such tree buffers
# are removed with their nets, and so are buffers that this empties above.
set unloaded 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net ne "NULL" && [load_count $net] > 0} {
      continue
    }
    puts "clock tree: [$inst getName] drives no load and is removed"
    [$inst findITerm A] disconnect
    $output disconnect
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr unloaded
    set found 1
    break
  }
}
puts "clock tree: $unloaded buffers without a load removed"
estimate_parasitics -placement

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
