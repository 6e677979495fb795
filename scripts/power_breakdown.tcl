# ============================================================================
# power_breakdown.tcl   power of the final layout by part and unit
# ============================================================================

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_dir flow settings.tcl]
set_thread_count 4

proc fail {message} {
  puts "power_breakdown: $message: FAIL"
  exit 1
}

foreach variable {WORKLOAD VCD ACTIVITY_FROM_NS ACTIVITY_TO_NS POWER_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
set workload  $::env(WORKLOAD)
set power_dir $::env(POWER_DIR)
file mkdir $power_dir

if {[info exists ::env(LAYOUT)]} {
  set layout $::env(LAYOUT)
} else {
  set layout $result_dir/final.odb
}

set least_annotated_pct 95.0

# ============================================================================
# Layout and wires
# ============================================================================

set typical_libs $corner_libs(typ)
foreach path [list $layout $::env(VCD) {*}$typical_libs] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
foreach lib $typical_libs {
  read_liberty $lib
}
read_db $layout
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
if {![$block designIsRouted]} {
  fail "$layout is not routed"
}

# Sign-off's typical SPEF when given, else the flow's own extraction
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    fail "cannot read $::env(SPEF)"
  }
  read_spef $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} else {
  extract_routed_wires $rc_rules_file
  set parasitics "flow extraction"
}
puts "power_breakdown: $workload parasitics from $parasitics"

# ============================================================================
# Clock tree
# ============================================================================

# Every clock is followed from its pad through buffers, multiplexers and
# gates to the clock pins of the registers and macros. A cell behind a
# clock gate belongs to that gate.
set clock_pads {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
        dict set clock_pads [[$iterm getInst] getName] [get_full_name $clock]
      }
    }
  }
}
if {[dict size $clock_pads] != [llength [all_clocks]]} {
  fail "found [dict size $clock_pads] clock pads for [llength [all_clocks]] clocks"
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc is_clock_gate {master} {
  string match *lgcp* [$master getName]
}

array set tree_part {}
array set tree_gate {}
array set register_root {}
array set register_gate {}
array set tree_parent {}
array set root_gate {}
set ahead_sinks {}
set gated_sinks {}
set macro_clock_pins 0
set queue {}
dict for {pad clock} $clock_pads {
  foreach net [output_nets [$block findInst $pad]] {
    lappend queue [list $net $clock "" ""]
  }
}
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net clock gate driver
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
      continue
    }
    set inst   [$iterm getInst]
    set name   [$inst getName]
    set master [$inst getMaster]
    if {[info exists tree_part($name)] || [info exists register_root($name)]} {
      continue
    }
    if {[$master getType] eq "BLOCK"} {
      incr macro_clock_pins
      if {$gate eq ""} {
        lappend ahead_sinks $driver $name
      } else {
        lappend gated_sinks $driver $name $gate
      }
    } elseif {[string match PAD* [$master getType]]} {
      continue
    } elseif {[is_clock_gate $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set tree_part($name) gate
      set tree_gate($name) $name
      set tree_parent($name) $driver
      if {$gate eq ""} {
        lappend ahead_sinks $driver $name
      } else {
        set root_gate($gate) 1
        lappend gated_sinks $driver $name $gate
      }
      foreach next [output_nets $inst] {
        lappend queue [list $next $clock $name $name]
      }
    } elseif {[$master isSequential]} {
      if {[$iterm getSigType] eq "CLOCK"} {
        set register_root($name) $clock
        set register_gate($name) $gate
        if {$gate eq ""} {
          lappend ahead_sinks $driver $name
        } else {
          lappend gated_sinks $driver $name $gate
        }
      }
    } else {
      set tree_part($name) [expr {$gate eq "" ? "ahead" : "behind"}]
      set tree_gate($name) $gate
      set tree_parent($name) $driver
      foreach next [output_nets $inst] {
        lappend queue [list $next $clock $gate $name]
      }
    }
  }
}
set gates {}
foreach name [lsort [array names tree_part]] {
  if {$tree_part($name) eq "gate"} {
    lappend gates $name
    if {[string match *.u_gate_unit.u_gate $name]} {
      set root_gate($name) 1
    }
  }
}
puts [format "power_breakdown: %s clock tree of %d cells, %d gates, %d registers and %d macro pins" \
  $workload [expr {[array size tree_part] - [llength $gates]}] [llength $gates] [array size register_root] \
  $macro_clock_pins]

# ============================================================================
# Units
# ============================================================================

# Units by the path that synthesis keeps in register and macro names,
# first match wins
set unit_prefixes {
  u_core.u_rot.g_lane         lanes
  u_core.u_rot.u_cordic       angle
  u_core.u_rot.u_gram         gram
  u_core.u_rot.u_seq          sequencer
  u_core.u_rot.u_plan         plan
  u_core.u_rot.u_job          job
  u_core.u_rot.u_cov          class_memories
  u_core.u_rot.u_vec          vector_memories
  u_core.u_rot                rotation_other
  u_core.u_smp_rx             receiver
  u_core.u_gtz                goertzel
  u_core.u_cov                covariance
  u_core.u_prj                projection
  u_core.u_cls                classifier
  u_core.u_ring               ring
  u_core.u_tap                tap
  u_core.u_dec_tx             decision_port
  u_core                      core_other
  u_crg                       clocks_resets
  u_pad_                      pads
}
set unit_order [lmap {prefix unit_name} $unit_prefixes {set unit_name}]

proc unit_of_name {name} {
  foreach {prefix unit} $::unit_prefixes {
    if {[string match $prefix* $name]} {
      return $unit
    }
  }
  return ""
}

array set unit {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists tree_part($name)]} {
    continue
  }
  set found [unit_of_name $name]
  if {$found ne ""} {
    set unit($name) $found
  }
}

# A clock gate and the tree behind it belong to the unit of the gate's name,
# else to the unit that holds most of the registers that they clock
array set gate_sinks {}
foreach name [array names register_gate] {
  set gate $register_gate($name)
  if {$gate ne "" && [info exists unit($name)]} {
    dict incr gate_sinks($gate) $unit($name)
  }
}
foreach gate $gates {
  set best [unit_of_name $gate]
  set best_count 0
  if {$best eq "" && [info exists gate_sinks($gate)]} {
    dict for {sink_unit count} $gate_sinks($gate) {
      if {$count > $best_count} {
        set best $sink_unit
        set best_count $count
      }
    }
  }
  if {$best eq ""} {
    fail "clock gate $gate clocks no register of a known unit"
  }
  set unit($gate) $best
}
foreach name [array names tree_part] {
  switch $tree_part($name) {
    ahead   {set unit($name) clock_tree_ahead}
    behind  {set unit($name) $unit($tree_gate($name))}
  }
}

# Logic that synthesis left without a path takes the unit of the nearest
# named cell that it drives, level by level
set front [array names unit]
while {[llength $front] > 0} {
  set next_front {}
  foreach name $front {
    if {[info exists tree_part($name)] && $tree_part($name) ne "gate"} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set driver_name [[$driver getInst] getName]
        if {![info exists unit($driver_name)]} {
          set unit($driver_name) $unit($name)
          lappend next_front $driver_name
        }
      }
    }
  }
  set front $next_front
}
lappend unit_order clock_tree_ahead unattributed

# The tree ahead of the gates is shared out among the units by the clock
# pins that each of its cells reaches, registers, gates and macros alike.
# A gate or macro below another gate is reached only through that gate.
array set ahead_count {}
foreach {driver sink} $ahead_sinks {
  set sink_unit [expr {[info exists unit($sink)] ? $unit($sink) : "unattributed"}]
  while {$driver ne ""} {
    dict incr ahead_count($driver) $sink_unit
    set driver $tree_parent($driver)
  }
}

# So is the tree between a root gate, which has other gates below it, and
# the gates and registers that it clocks
foreach {driver sink gate} $gated_sinks {
  if {![info exists root_gate($gate)]} {
    continue
  }
  set sink_unit [expr {[info exists unit($sink)] ? $unit($sink) : "unattributed"}]
  while {$driver ne $gate} {
    dict incr ahead_count($driver) $sink_unit
    set driver $tree_parent($driver)
  }
}

# ============================================================================
# Activity
# ============================================================================

set from_ns $::env(ACTIVITY_FROM_NS)
set to_ns   $::env(ACTIVITY_TO_NS)
if {![string is double -strict $from_ns] || ![string is double -strict $to_ns] || $to_ns <= $from_ns} {
  fail "the activity window from '$from_ns' to '$to_ns' ns is not a window"
}

# The dump's first and last times must enclose the window, since a window
# outside the dump reads as a design at rest
set vcd_file $::env(VCD)
set stream [open $vcd_file r]
set step_ns ""
set first_step ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $line -> count scale]} {
    set step_ns [expr {$count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $scale]}]
  } elseif {[regexp {^#(\d+)$} $line -> first_step]} {
    break
  }
}
seek $stream [expr {max(0, [file size $vcd_file] - 65536)}]
set last_step ""
foreach line [split [read $stream] "\n"] {
  regexp {^#(\d+)$} $line -> last_step
}
close $stream
if {$step_ns eq "" || $first_step eq "" || $last_step eq ""} {
  fail "the dump $vcd_file gives no timescale or no time steps"
}
set begin_step [expr {round($from_ns / $step_ns)}]
set end_step   [expr {round($to_ns / $step_ns)}]
if {$first_step > $begin_step || $last_step < $end_step} {
  fail "the dump covers steps $first_step to $last_step, not the window $begin_step to $end_step"
}

# The bench's runs dump the design as jackdaw_tb/dut, other workloads name
# their own scope
set vcd_scope jackdaw_tb/dut
if {[info exists ::env(VCD_SCOPE)] && $::env(VCD_SCOPE) ne ""} {
  set vcd_scope $::env(VCD_SCOPE)
}
read_vcd -nets -scope $vcd_scope -begin_time $begin_step -end_time $end_step $vcd_file

set annotation_file $power_dir/${workload}_annotation.txt
report_activity_annotation > $annotation_file
set annotated 0
set unannotated -1
set stream [open $annotation_file r]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*unannotated\s+(\d+)\s*$} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    incr annotated $count
  } elseif {[string trim $line] ne ""} {
    close $stream
    fail "unparsed line '$line' in $annotation_file"
  }
}
close $stream
if {$annotated == 0 || $unannotated < 0} {
  fail "the dump annotated no pins"
}
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "power_breakdown: %s activity from %.0f to %.0f ns on %.2f %% of pins" \
  $workload $from_ns $to_ns $annotated_pct]
if {$annotated_pct < $least_annotated_pct} {
  fail [format "only %.2f %% of the pins have activity, under %.0f %%" $annotated_pct $least_annotated_pct]
}

# Transitions a second of a pin, from the dump or the clock
proc density {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    fail "no pin $pin_name"
  }
  lindex [get_property $pin activity] 0
}

# Period of the one clock that reaches a pin
proc clock_period {pin_name} {
  set clocks [get_property [get_pins $pin_name] clocks]
  if {[llength $clocks] != 1} {
    fail "pin $pin_name has [llength $clocks] clocks"
  }
  get_property $clocks period
}

# ============================================================================
# Power of every instance
# ============================================================================

set scene [sta::cmd_scene]
array set power {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set sta_inst [sta::find_instance $name]
  if {$sta_inst eq "NULL"} {
    fail "instance $name is not in the timing netlist"
  }
  set power($name) [lrange [sta::instance_power $sta_inst $scene] 0 2]
}

# Clock and data rates of each register
array set clocked {}
array set changed {}
foreach name [array names register_root] {
  set master [[$block findInst $name] getMaster]
  set clock_pin ""
  set data_pin  ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      set clock_pin [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT" && $data_pin eq ""} {
      set data_pin [$mterm getName]
    }
  }
  set edges [expr {1e9 / [clock_period $name/$clock_pin]}]
  set clocked($name) [expr {[density $name/$clock_pin] / 2.0 / $edges}]
  set changed($name) [expr {[density $name/$data_pin] / $edges}]
}

# Clock pin power of each register. With its other pins held still at
# their own duty, a register's internal power is that of its clock pin
# alone. The duty is kept because the kit's clock pin power depends on the
# state of the data pins.
array set clock_pin_power {}
array set still_pins {}
foreach name [array names register_root] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      lappend still_pins([format %.3f [lindex [get_property $pin activity] 1]]) $pin
    }
  }
}
foreach duty [array names still_pins] {
  set_power_activity -pins $still_pins($duty) -activity 0 -duty $duty
}
foreach name [array names register_root] {
  set clock_pin_power($name) [lindex [sta::instance_power [sta::find_instance $name] $scene] 0]
  if {$clock_pin_power($name) > [lindex $power($name) 0] * 1.001 + 1e-12} {
    fail [format "register %s has more clock pin power than internal power (%.3e against %.3e)" \
      $name $clock_pin_power($name) [lindex $power($name) 0]]
  }
}

# ============================================================================
# Parts
# ============================================================================

set part_order {clock_ahead clock_gates clock_behind register_clock register_data logic macros}
foreach part [concat $part_order pads] {
  set part_sum($part) {0.0 0.0 0.0}
}
foreach unit_name $unit_order {
  foreach part $part_order {
    set unit_sum($unit_name,$part) 0.0
  }
}

proc add_power {key values} {
  upvar #0 $key sums
  lassign $sums internal switching leakage
  lassign $values add_internal add_switching add_leakage
  set sums [list [expr {$internal + $add_internal}] [expr {$switching + $add_switching}] \
    [expr {$leakage + $add_leakage}]]
}

proc plain {name} {
  string map {\\ ""} $name
}

proc total {values} {
  tcl::mathop::+ {*}$values
}

set instance_file [open $power_dir/${workload}_instances.csv w]
puts $instance_file "instance,master,unit,part,internal_w,switching_w,leakage_w"
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  set values $power($name)
  if {[string match PAD* [$master getType]]} {
    add_power part_sum(pads) $values
    continue
  }
  set unit_name [expr {[info exists unit($name)] ? $unit($name) : "unattributed"}]
  set shares {}
  if {[$master getType] eq "BLOCK"} {
    set shares [list macros $values]
  } elseif {[info exists tree_part($name)]} {
    set shares [list clock_$tree_part($name) $values]
    if {$tree_part($name) eq "gate"} {
      set shares [list clock_gates $values]
    }
  } elseif {[info exists register_root($name)]} {
    lassign $values internal switching leakage
    set clock_part $clock_pin_power($name)
    set shares [list register_clock [list $clock_part 0.0 0.0] \
      register_data [list [expr {$internal - $clock_part}] $switching $leakage]]
  } else {
    set shares [list logic $values]
  }
  foreach {part part_values} $shares {
    add_power part_sum($part) $part_values
    if {$part in {clock_ahead clock_behind} && [info exists ahead_count($name)]} {
      set pins [tcl::mathop::+ {*}[dict values $ahead_count($name)]]
      dict for {sink_unit count} $ahead_count($name) {
        set unit_sum($sink_unit,$part) [expr {$unit_sum($sink_unit,$part) + [total $part_values] * $count / $pins}]
      }
      puts $instance_file [format "%s,%s,%s,%s,%.6e,%.6e,%.6e" [plain $name] [$master getName] $unit_name $part \
        {*}$part_values]
      continue
    }
    set unit_sum($unit_name,$part) [expr {$unit_sum($unit_name,$part) + [total $part_values]}]
    puts $instance_file [format "%s,%s,%s,%s,%.6e,%.6e,%.6e" [plain $name] [$master getName] $unit_name $part \
      {*}$part_values]
  }
}
close $instance_file

set core_total 0.0
foreach part $part_order {
  set core_total [expr {$core_total + [total $part_sum($part)]}]
}
if {$core_total <= 0.0} {
  fail "the core draws no power"
}

set stream [open $power_dir/${workload}_parts.csv w]
puts $stream "part,internal_mw,switching_mw,leakage_mw,total_mw,share_pct"
foreach part [concat $part_order pads] {
  lassign $part_sum($part) internal switching leakage
  set sum [total $part_sum($part)]
  puts $stream [format "%s,%.3f,%.3f,%.3f,%.3f,%.1f" $part [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$sum * 1e3}] [expr {100.0 * $sum / $core_total}]]
  puts [format "power_breakdown: %s part %-15s %9.3f mW %5.1f %%" $workload $part [expr {$sum * 1e3}] \
    [expr {100.0 * $sum / $core_total}]]
}
close $stream
puts [format "power_breakdown: %s core total %.3f mW, pads %.3f mW apart" $workload \
  [expr {$core_total * 1e3}] [expr {[total $part_sum(pads)] * 1e3}]]

# ============================================================================
# Units
# ============================================================================

foreach unit_name $unit_order {
  set registers($unit_name) 0
  set clocked_sum($unit_name) 0.0
  set changed_sum($unit_name) 0.0
  set idle_edge_power($unit_name) 0.0
}
foreach name [array names register_root] {
  set unit_name [expr {[info exists unit($name)] ? $unit($name) : "unattributed"}]
  incr registers($unit_name)
  set clocked_sum($unit_name) [expr {$clocked_sum($unit_name) + $clocked($name)}]
  set changed_sum($unit_name) [expr {$changed_sum($unit_name) + $changed($name)}]
  if {$clocked($name) > 0.0} {
    set idle_share [expr {max(0.0, 1.0 - $changed($name) / $clocked($name))}]
    set idle_edge_power($unit_name) [expr {$idle_edge_power($unit_name) + $clock_pin_power($name) * $idle_share}]
  }
}

set stream [open $power_dir/${workload}_units.csv w]
puts $stream "unit,[join $part_order ,],total_mw,registers,clocked_pct,changed_pct,idle_edge_clock_pin_mw"
foreach unit_name $unit_order {
  set row {}
  set sum 0.0
  foreach part $part_order {
    lappend row [format %.3f [expr {$unit_sum($unit_name,$part) * 1e3}]]
    set sum [expr {$sum + $unit_sum($unit_name,$part)}]
  }
  set count $registers($unit_name)
  set clocked_pct [expr {$count ? 100.0 * $clocked_sum($unit_name) / $count : 0.0}]
  set changed_pct [expr {$count ? 100.0 * $changed_sum($unit_name) / $count : 0.0}]
  puts $stream [format "%s,%s,%.3f,%d,%.2f,%.2f,%.3f" $unit_name [join $row ,] [expr {$sum * 1e3}] \
    $count $clocked_pct $changed_pct [expr {$idle_edge_power($unit_name) * 1e3}]]
  puts [format "power_breakdown: %s unit %-16s %9.3f mW, %5d registers clocked %6.2f %% changed %6.2f %%" \
    $workload $unit_name [expr {$sum * 1e3}] $count $clocked_pct $changed_pct]
}
close $stream

# ============================================================================
# Clock gates
# ============================================================================

# Share of the clock's cycles in which each gate passes an edge
set stream [open $power_dir/${workload}_gates.csv w]
puts $stream "gate,unit,period_ns,registers,enabled_pct,gate_and_tree_mw,first_register"
array set gate_registers {}
array set gate_first {}
foreach name [lsort [array names register_gate]] {
  set gate $register_gate($name)
  if {$gate ne ""} {
    incr gate_registers($gate)
    if {![info exists gate_first($gate)]} {
      set gate_first($gate) $name
    }
  }
}
array set gate_power {}
foreach name [array names tree_part] {
  if {$tree_part($name) ne "ahead"} {
    set gate $tree_gate($name)
    set gate_power($gate) [expr {[info exists gate_power($gate)] ? $gate_power($gate) : 0.0}]
    set gate_power($gate) [expr {$gate_power($gate) + [total $power($name)]}]
  }
}
foreach gate $gates {
  set period [clock_period $gate/CLK]
  set enabled [expr {[density $gate/GCLK] / 2.0 * $period * 1e-9}]
  set gated [expr {[info exists gate_registers($gate)] ? $gate_registers($gate) : 0}]
  set first_register [expr {[info exists gate_first($gate)] ? [plain $gate_first($gate)] : "-"}]
  puts $stream [format "%s,%s,%.3f,%d,%.2f,%.4f,%s" [plain $gate] $unit($gate) $period \
    $gated [expr {100.0 * $enabled}] [expr {$gate_power($gate) * 1e3}] $first_register]
}
close $stream

# ============================================================================
# Macros
# ============================================================================

set stream [open $power_dir/${workload}_macros.csv w]
puts $stream "macro,power_mw,enable_high_pct,write_high_pct"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set enable [lindex [get_property [get_pins $name/A_MEN] activity] 1]
  set write  [lindex [get_property [get_pins $name/A_WEN] activity] 1]
  puts $stream [format "%s,%.3f,%.2f,%.2f" [plain $name] [expr {[total $power($name)] * 1e3}] \
    [expr {100.0 * $enable}] [expr {100.0 * $write}]]
}
close $stream

puts "power_breakdown: $workload tables in $power_dir"
exit 0
