# ============================================================================
# eco.tcl   repair on extracted wires after detailed route
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir timing.tcl]
set_thread_count $thread_count

# Both corners share one session. The constraints create no generated or
# divided clock, whose latency a session of several corners would mix.
read_timing_libraries
read_db $result_dir/8_drt.odb
set ::clock_tree_built 1
foreach mode $modes {
  read_mode $mode
}
propagate_clocks
use_extraction_rules $rc_rules_file
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set report $result_dir/9_eco.rpt

# ============================================================================
# Queries
# ============================================================================

# Figures of every mode, corner and check, keyed as in the stage summaries
proc slack_table {} {
  set table {}
  foreach mode $::modes {
    foreach corner $::corners {
      foreach {check delay} {setup max hold min} {
        dict set table "$mode $corner $check" [slack_figures ${mode}_$corner $delay]
      }
    }
  }
  return $table
}

# Ends under the repair margins, one entry for each scene and check
proc ends_under_margin {} {
  set ends {}
  foreach mode $::modes {
    foreach corner $::corners {
      foreach {check delay margin} [list setup max $::repair_setup_margin hold min $::hold_margin] {
        foreach path [find_timing_paths -scenes ${mode}_$corner -path_delay $delay \
                        -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
          set slack [get_property $path slack]
          if {$slack < $margin} {
            lappend ends [list $mode $corner $check [get_full_name [get_property $path endpoint]] $slack]
          }
        }
      }
    }
  }
  lsort -real -index 4 $ends
}

# Ends are counted once, whatever the scenes in which they fail
proc end_count {ends check} {
  set names {}
  foreach end $ends {
    if {[lindex $end 2] eq $check} {
      lappend names [lindex $end 3]
    }
  }
  llength [lsort -unique $names]
}

# Slack now at an end found before the repair, looked up by name
proc end_slack {mode corner check name} {
  set target [get_pins -quiet $name]
  if {[llength $target] == 0} {
    set target [get_ports -quiet $name]
  }
  if {[llength $target] == 0} {
    return removed
  }
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -scenes ${mode}_$corner -path_delay $delay -to $target \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return unconstrained
  }
  format %.3f [get_property [lindex $paths 0] slack]
}

# Pins over a slew, capacitance or fanout limit. Pad pins are left out: the
# output pads drive the board load of the specification, which lies above
# their Liberty limits, and no cell of the core can change that.
proc design_rule_pins {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set stream [open $file]
  set pins {}
  set kind ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
      continue
    }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    if {$inst ne "NULL" && [[$inst getMaster] isPad]} {
      continue
    }
    lappend pins [list $kind $name]
  }
  close $stream
  lsort -unique $pins
}

# Master, place and status of every instance
proc placement_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $state
}

# Pins of every signal net
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Instances that are new, or have another master or place than in the state
proc changed_insts {block state} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $state $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $state $name] master location
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalizes the new and resized cells alone: every other placed cell is
# locked around the legalizer and placed again after it
proc legalize_changed {block state} {
  set changed {}
  foreach inst [changed_insts $block $state] {
    dict set changed [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect
  dict size $changed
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

proc route_detail {file} {
  detailed_route -output_drc $file \
    -bottom_routing_layer [lindex $::detailed_route_layers 0] \
    -top_routing_layer [lindex $::detailed_route_layers 1] \
    -droute_end_iter $::detailed_route_iterations -verbose 1
}

# Parasitics of the routed wires, handed to the timer as SPEF
proc extract_wires {spef} {
  extract_parasitics -ext_model_file $::rc_rules_file
  write_spef $spef
  read_spef $spef
}

# ============================================================================
# Timing before
# ============================================================================

extract_wires $result_dir/8_drt.spef

set before_table [slack_table]
set before_ends  [ends_under_margin]
set before_rules [design_rule_pins $result_dir/9_eco_rules_before.rpt]
set before_antennas [check_antennas -report_file $result_dir/9_eco_antennas_before.rpt]
set before_area [cell_area]

set setup_count [end_count $before_ends setup]
set hold_count  [end_count $before_ends hold]
# The scan enable is held constant in both modes, so the flow's timing
# gives the enable tree no slew, and the repairs of earlier stages size its
# buffers down unseen. Sign-off judges their slew, so the upper levels of
# the tree, whose nets span the widest, get back the buffer that the tree
# was built with.
set scan_master [[ord::get_db] findMaster $scan_enable_buffer]
set scan_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_enable_buffer_(\d+)_\d+$} [$inst getName] -> level]
      && $level >= $scan_enable_restore_level && [$inst getMaster] ne $scan_master} {
    lappend scan_buffers $inst
  }
}
puts "eco: [llength $scan_buffers] scan enable buffers from level $scan_enable_restore_level up to restore"

# ============================================================================
# Core clock from the port
# ============================================================================

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc latest_clock_sink {} {
  set latest {0.0 {}}
  foreach pin [clock_pins $::core_clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  return $latest
}

# The tree step trims the latest branches on placement estimates, which give
# the clock port's board driver 0.15 ns against the 1.11 ns of the extracted
# pad net, and a long branch net less delay than its route. Every sink that
# the port still reaches later than the limit has each small tree buffer on
# its way from the pad, through the gates, that drives a longer wire than
# clock_upsize_wire take the large one.
set clock_small  [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set clock_large  [[ord::get_db] findMaster [lindex $clock_buffers end]]
set clock_gate   [[ord::get_db] findMaster $clock_gate_cell]
set upsize_limit [expr {round($clock_upsize_wire * [$block getDefUnits])}]
set clock_upsizes {}
set late_sinks 0
foreach pin [clock_pins $core_clock] {
  if {[get_property $pin arrival_max_rise] <= $clock_latency_limit} {
    continue
  }
  incr late_sinks
  set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
  while {$driver ne "NULL"} {
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {$master eq $clock_gate} {
      set driver [net_driver [[$cell findITerm CLK] getNet]]
      continue
    }
    if {$master ni [list $clock_small $clock_large]} {
      break
    }
    set wire [[$driver getNet] getWire]
    if {$master eq $clock_small && $wire ne "NULL" && [$wire getLength] > $upsize_limit} {
      dict set clock_upsizes [$cell getName] $cell
    }
    set driver [net_driver [[$cell findITerm A] getNet]]
  }
}
lassign [latest_clock_sink] before_latest before_latest_pin
puts [format "eco: the core clock reaches %s %.3f ns after its port, %d sinks over %.1f ns, %d tree buffers\
to enlarge" $before_latest_pin $before_latest $late_sinks $clock_latency_limit [dict size $clock_upsizes]]

set repair_needed [expr {[llength $before_ends] + [llength $before_rules] + $before_antennas \
  + [llength $scan_buffers] + [dict size $clock_upsizes] > 0}]

# ============================================================================
# Repair
# ============================================================================

set added_count    0
set changed_count  0
set rerouted_count 0
set marker_count   0
set after_antennas $before_antennas

if {!$repair_needed} {
  puts "eco: nothing to repair, every end meets the setup margin of $repair_setup_margin ns\
and the hold margin of $hold_margin ns, and no pin or net breaks a limit"
} else {
  puts "eco: $setup_count setup ends, $hold_count hold ends, [llength $before_rules]\
design rule pins and $before_antennas antenna nets to repair"

  # A filled layout gives its fillers back first
  remove_fillers

  set before_state [placement_state $block]
  set before_pins  [net_pins $block]

  # Sizing and buffering alone. The router's own options of the two repairs
  # come from its make include, and keep cells where they are, so that only
  # those that change need new wires.
  foreach variable {ECO_SETUP_OPTIONS ECO_HOLD_OPTIONS} {
    if {![info exists ::env($variable)]} {
      set ::env($variable) ""
    }
  }
  global_route -start_incremental
  foreach inst $scan_buffers {
    $inst swapMaster $scan_master
  }
  dict for {name inst} $clock_upsizes {
    $inst swapMaster $clock_large
  }
  repair_design
  repair_timing -setup -setup_margin $repair_setup_margin -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal {*}$::env(ECO_SETUP_OPTIONS)
  repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_OPTIONS)
  set changed_count [legalize_changed $block $before_state]

  # Nets whose pins changed, or that reach a new, resized or moved cell
  set touched {}
  foreach inst [changed_insts $block $before_state] {
    if {![dict exists $before_state [$inst getName]]} {
      incr added_count
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name pins} [net_pins $block] {
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted_count
    }
  }
  puts "eco: $added_count cells added, [expr {$changed_count - $added_count}] resized or moved,\
$rerouted_count nets to route again"

  set congestion_report $result_dir/9_eco_congestion.rpt
  file delete $congestion_report
  global_route -end_incremental -congestion_report_file $congestion_report
  if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
    error "the incremental global route left overflow, see $congestion_report"
  }

  set violations $result_dir/9_eco_violations.rpt
  route_detail $violations

  # Rerouted long nets can break antenna rules again. Two more rounds of
  # diodes and routing are allowed before the stage gives up.
  set after_antennas [check_antennas -report_file $result_dir/9_eco_antennas.rpt]
  for {set round 1} {$after_antennas > 0 && $round <= 2} {incr round} {
    set diode_state [placement_state $block]
    global_route -start_incremental
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    legalize_changed $block $diode_state
    global_route -end_incremental
    route_detail $violations
    set after_antennas [check_antennas -report_file $result_dir/9_eco_antennas.rpt]
  }
  set marker_count [router_markers $violations]
}

# ============================================================================
# Save
# ============================================================================

# Extraction drops the router's patches, so the layout is written first
write_db  $result_dir/9_eco.odb
write_def $result_dir/9_eco.def

# ============================================================================
# Timing after
# ============================================================================

if {$repair_needed} {
  extract_wires $result_dir/9_eco.spef
}
set after_table [slack_table]
set after_ends  [ends_under_margin]
set after_rules [design_rule_pins $result_dir/9_eco_rules.rpt]
set after_area  [cell_area]
lassign [latest_clock_sink] after_latest after_latest_pin
report_stage_timing 9_eco $result_dir/9_eco_timing.rpt

# ============================================================================
# Reports
# ============================================================================

set stream [open $report w]
puts $stream "ECO of 8_drt on extracted wires, slack in ns"
puts $stream ""
puts $stream [format "%-20s %28s   %28s" "" before after]
puts $stream [format "%-6s %-6s %-6s %9s %11s %6s   %9s %11s %6s" \
  mode corner check wns tns ends wns tns ends]
dict for {key figures} $before_table {
  puts $stream [format "%-6s %-6s %-6s %9.3f %11.3f %6d   %9.3f %11.3f %6d" \
    {*}$key {*}$figures {*}[dict get $after_table $key]]
}
puts $stream ""
puts $stream [format "%-36s %12s %12s" figure before after]
puts $stream [format "%-36s %12d %12d" "setup ends under $repair_setup_margin ns" \
  $setup_count [end_count $after_ends setup]]
puts $stream [format "%-36s %12d %12d" "hold ends under $hold_margin ns" \
  $hold_count [end_count $after_ends hold]]
puts $stream [format "%-36s %12d %12d" "pins over a design rule limit" \
  [llength $before_rules] [llength $after_rules]]
puts $stream [format "%-36s %12d %12d" "antenna violations" $before_antennas $after_antennas]
puts $stream [format "%-36s %12.0f %12.0f" "cell area (um2)" $before_area $after_area]
puts $stream [format "%-36s %12.3f %12.3f" "latest core clock sink (ns)" $before_latest $after_latest]
puts $stream ""
puts $stream "cells added $added_count, resized or moved [expr {$changed_count - $added_count}],\
nets routed again $rerouted_count, router markers $marker_count"
puts $stream ""

# The worst 200 ends of each list are given
set listed 200
puts $stream "Ends under the margins before the repair, and their slack after it"
puts $stream [format "%-6s %-6s %-6s %9s %13s  %s" mode corner check before after end]
foreach end [lrange $before_ends 0 [expr {$listed - 1}]] {
  lassign $end mode corner check name slack
  puts $stream [format "%-6s %-6s %-6s %9.3f %13s  %s" $mode $corner $check $slack \
    [end_slack $mode $corner $check $name] $name]
}
if {[llength $before_ends] > $listed} {
  puts $stream "and [expr {[llength $before_ends] - $listed}] more"
}
puts $stream ""
puts $stream "Ends under the margins after the repair"
foreach end [lrange $after_ends 0 [expr {$listed - 1}]] {
  lassign $end mode corner check name slack
  puts $stream [format "%-6s %-6s %-6s %9.3f  %s" $mode $corner $check $slack $name]
}
if {[llength $after_ends] > $listed} {
  puts $stream "and [expr {[llength $after_ends] - $listed}] more"
}
puts $stream ""
puts $stream "Pins over a design rule limit, before and after"
foreach pin $before_rules {
  puts $stream "before  [join $pin {  }]"
}
foreach pin $after_rules {
  puts $stream "after   [join $pin {  }]"
}
close $stream

puts [format "eco: %d tree buffers enlarged, the core clock reaches %s %.3f ns after its port" \
  [dict size $clock_upsizes] $after_latest_pin $after_latest]
puts "eco: setup ends under margin [end_count $after_ends setup],\
hold ends under margin [end_count $after_ends hold],\
design rule pins [llength $after_rules], antenna violations $after_antennas,\
router markers $marker_count"

if {$marker_count > 0 || $after_antennas > 0} {
  error "the ECO route left $marker_count router markers and $after_antennas antenna violations"
}
