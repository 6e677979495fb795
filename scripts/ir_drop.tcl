# ============================================================================
# ir_drop.tcl   static IR drop of the final layout under a workload
# ============================================================================

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_dir flow settings.tcl]
set_thread_count 4

proc fail {message} {
  puts "ir_drop: $message: FAIL"
  exit 1
}

foreach variable {WORKLOAD VCD ACTIVITY_FROM_NS ACTIVITY_TO_NS SOURCES IR_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
set workload $::env(WORKLOAD)
set ir_dir   $::env(IR_DIR)
file mkdir $ir_dir

if {[info exists ::env(LAYOUT)]} {
  set layout $::env(LAYOUT)
} else {
  set layout $result_dir/final.odb
}

# 2% of the 1.2 V supply on each rail, at 1.25 times the workload's power
set supply_voltage      1.2
set power_scale         1.25
set drop_limit_mv       24.0
set least_annotated_pct 95.0

# A negative instance power down to this, in W, counts as none
set least_power_w 1e-9

set typical_libs $corner_libs(typ)

# ============================================================================
# Layout and wires
# ============================================================================

foreach path [list $layout $::env(VCD) $::env(SOURCES) {*}$typical_libs] {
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
set units [expr {double([$block getDbUnitsPerMicron])}]
if {![$block designIsRouted]} {
  fail "$layout is not routed"
}
extract_routed_wires $rc_rules_file

# ============================================================================
# Activity
# ============================================================================

set from_ns $::env(ACTIVITY_FROM_NS)
set to_ns   $::env(ACTIVITY_TO_NS)
if {![string is double -strict $from_ns] || ![string is double -strict $to_ns] || $to_ns <= $from_ns} {
  fail "the activity window from '$from_ns' to '$to_ns' ns is not a window"
}

# The window is given in ns and read_vcd counts in the dump's own steps. A
# window outside the dump would read as a design at rest, so the dump's
# first and last times must enclose it.
set vcd_file $::env(VCD)
set stream [open $vcd_file r]
set step_ns ""
set first_step ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $line -> count unit]} {
    set step_ns [expr {$count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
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
if {$step_ns eq ""} {
  fail "the dump $vcd_file gives no timescale on a line of its own"
}
if {$first_step eq "" || $last_step eq ""} {
  fail "the dump $vcd_file holds no time steps"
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

# Share of pins with an activity of their own
set annotation_file $ir_dir/${workload}_annotation.txt
report_activity_annotation -report_unannotated > $annotation_file
set annotated 0
set unannotated -1
set stream [open $annotation_file r]
set listing 0
while {[gets $stream line] >= 0} {
  if {$listing} {
    continue
  }
  if {[regexp {^\s*unannotated\s+(\d+)\s*$} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    incr annotated $count
  } elseif {[string match "Unannotated pins:*" $line]} {
    set listing 1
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
puts [format "ir_drop: %s activity from %.0f to %.0f ns on %d of %d pins (%.2f %%)" \
  $workload $from_ns $to_ns $annotated [expr {$annotated + $unannotated}] $annotated_pct]
if {$annotated_pct < $least_annotated_pct} {
  fail [format "only %.2f %% of the pins have activity, under %.0f %%" $annotated_pct $least_annotated_pct]
}

# ============================================================================
# Instance power
# ============================================================================

report_power > $ir_dir/${workload}_power.rpt

# The pads' own current flows through their pad ring supplies and is left
# out, as in sign-off. Every other instance draws its power from the core
# grid.
set scene [sta::cmd_scene]
set core_power 0.0
set pad_power  0.0
set instance_powers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set sta_inst [sta::find_instance $name]
  if {$sta_inst eq "NULL"} {
    fail "instance $name is not in the timing netlist"
  }
  set power [lindex [sta::instance_power $sta_inst $scene] 3]
  if {![string is double -strict $power]} {
    fail "instance $name has no power figure"
  }

  # The antenna diode's Liberty gives its rising input a negative internal
  # power, so a diode can sum to a few pW below zero. Such a figure counts as
  # no power, and anything further below zero fails.
  if {$power < 0.0} {
    if {$power < -$least_power_w} {
      fail [format "instance %s draws %.3g W, below zero" $name $power]
    }
    set power 0.0
  }
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set pad_power [expr {$pad_power + $power}]
    set power 0.0
  }
  set core_power [expr {$core_power + $power}]
  lappend instance_powers $name $power
}
if {$core_power <= 0.0} {
  fail "the core draws no power"
}
puts [format "ir_drop: %s core power %.2f mW, %.2f mW at %.2f x, pads %.3f mW left out" \
  $workload [expr {$core_power * 1e3}] [expr {$core_power * $power_scale * 1e3}] $power_scale \
  [expr {$pad_power * 1e3}]]

# A window that stands for a longer workload must draw at least that
# workload's mean power, or its map would understate the drop
if {[info exists ::env(MINIMUM_POWER_MW)] && $::env(MINIMUM_POWER_MW) ne ""} {
  set minimum_mw $::env(MINIMUM_POWER_MW)
  if {![string is double -strict $minimum_mw]} {
    fail "MINIMUM_POWER_MW '$minimum_mw' is not a number"
  }
  if {$core_power * 1e3 < $minimum_mw} {
    fail [format "%s window draws %.3f mW, below the workload's mean of %.3f mW" $workload \
      [expr {$core_power * 1e3}] $minimum_mw]
  }
  puts [format "ir_drop: %s window draws %.3f mW, at least the workload's mean of %.3f mW" $workload \
    [expr {$core_power * 1e3}] $minimum_mw]
}

# ============================================================================
# Supply sources
# ============================================================================

# A line of the sources file holds net, layer, x, y, width and height of
# the feed area in um, and the pad. Each centre must lie on a wire of its net on that layer, or on the
# enclosure of one of its vias there.
proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

proc on_net_wire {net layer_name x y} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {$layer_name ni [via_layers $box]} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

set rails [list $power_net $ground_net]
foreach rail $rails {
  set sources($rail) {}
}
set stream [open $::env(SOURCES) r]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  set fields [split [string map {" " ""} $line] ,]
  lassign $fields rail layer_name x y width height pad
  set parsed [expr {[llength $fields] == 7}]
  foreach number [list $x $y $width $height] {
    if {![string is double -strict $number]} {
      set parsed 0
    }
  }
  if {!$parsed || $width <= 0 || $height <= 0} {
    close $stream
    fail "unparsed line '$line' in $::env(SOURCES)"
  }
  if {$rail ni $rails} {
    close $stream
    fail "source on $rail, which is not a core supply net"
  }
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    fail "the layout has no net $rail"
  }
  if {![on_net_wire $net $layer_name [expr {round($x * $units)}] [expr {round($y * $units)}]]} {
    fail "the source at $x $y um lies on no $rail wire of $layer_name"
  }
  lappend sources($rail) $x $y
  lappend source_sizes($rail) $width $height
  lappend source_layers($rail) $layer_name
  lappend source_pads($rail) $pad
}
close $stream

# Each source is a pin of its net that covers the feed area on the layer
# of the pad's shape. Sources given as points (-vsrc) are placed on the
# net's top layer only, which fed the TopMetal1 pad straps of VSS through a
# via that the layout does not have.
set tech [ord::get_db_tech]
foreach rail $rails {
  if {[llength $sources($rail)] == 0} {
    fail "$rail has no source"
  }
  set net [$block findNet $rail]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net ${rail}_feed]
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach layer_name $source_layers($rail) {x y} $sources($rail) {width height} $source_sizes($rail) {
    odb::dbBox_create $bpin [$tech findLayer $layer_name] \
      [expr {round(($x - $width / 2.0) * $units)}] [expr {round(($y - $height / 2.0) * $units)}] \
      [expr {round(($x + $width / 2.0) * $units)}] [expr {round(($y + $height / 2.0) * $units)}]
  }
  $bpin setPlacementStatus FIRM
  puts "ir_drop: $rail sources: [expr {[llength $sources($rail)] / 2}] on [lsort -unique $source_layers($rail)]"
}

# ============================================================================
# Drop
# ============================================================================

# Worst drop of a voltage file, with its place
proc worst_drop {file rail_voltage} {
  set stream [open $file r]
  gets $stream header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    close $stream
    fail "unparsed header '$header' in $file"
  }
  set worst -1.0
  set place {}
  set count 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields 5]
    if {[llength $fields] != 6 || ![string is double -strict $voltage]} {
      close $stream
      fail "unparsed line '$line' in $file"
    }
    set drop [expr {abs($rail_voltage - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set place [lrange $fields 0 4]
    }
    incr count
  }
  close $stream
  if {$count == 0} {
    fail "$file holds no pin"
  }
  list [expr {$worst * 1e3}] $place
}

# Static drop is linear in the currents of the cells, as the grid is a
# network of fixed resistances fed at fixed voltages. Scaling every
# instance by the same factor is therefore exactly a workload of 1.25 times
# the power with the same spread, and the 1x solution must scale with it,
# which also shows that the set powers were taken.
set_pdnsim_net_voltage -net $power_net -voltage $supply_voltage
set_pdnsim_net_voltage -net $ground_net -voltage 0.0
set verdict PASS
set summary [open $ir_dir/${workload}_summary.txt w]
foreach scale [list 1.0 $power_scale] {
  foreach {name power} $instance_powers {
    set_pdnsim_inst_power -inst $name -power [expr {$power * $scale}]
  }
  foreach rail $rails {
    set rail_voltage [expr {$rail eq $power_net ? $supply_voltage : 0.0}]
    set tag ${workload}_[string tolower $rail]
    set voltage_file $ir_dir/${tag}_voltage.csv
    if {$scale != $power_scale} {
      set voltage_file $ir_dir/${tag}_voltage_1x.csv
    }
    file delete $voltage_file
    set current_options {}
    if {$scale == $power_scale} {
      set current_file $ir_dir/${tag}_currents.csv
      file delete $current_file
      set current_options [list -enable_em -em_outfile $current_file]
    }
    if {[catch {analyze_power_grid -net $rail -voltage_file $voltage_file {*}$current_options} message]} {
      fail "the grid of $rail could not be solved ($message)"
    }
    if {![file exists $voltage_file]} {
      fail "the solution of $rail wrote no voltages"
    }
    lassign [worst_drop $voltage_file $rail_voltage] drop_mv place
    set drop($rail,$scale) $drop_mv
    set worst_place($rail,$scale) $place
  }
}

foreach rail $rails {
  set ratio [expr {$drop($rail,1.0) > 0.0 ? $drop($rail,$power_scale) / $drop($rail,1.0) : 0.0}]
  if {abs($ratio - $power_scale) > 0.005 * $power_scale} {
    fail [format "%s drop went from %.3f to %.3f mV, not by %.2f" $rail \
      $drop($rail,1.0) $drop($rail,$power_scale) $power_scale]
  }
  set drop_mv $drop($rail,$power_scale)
  lassign $worst_place($rail,$power_scale) instance terminal layer_name x y
  set pct [expr {100.0 * $drop_mv / $supply_voltage / 1e3}]
  set rail_verdict [expr {$drop_mv > $drop_limit_mv ? "FAIL" : "PASS"}]
  if {$rail_verdict eq "FAIL"} {
    set verdict FAIL
  }
  puts [format "ir_drop: %s %s worst %.2f mV (%.2f %%) at %.2f x power, %.2f mV at 1 x, at %.0f %.0f um (%s/%s), limit %.1f mV: %s" \
    $workload $rail $drop_mv $pct $power_scale $drop($rail,1.0) $x $y $instance $terminal $drop_limit_mv $rail_verdict]
  puts $summary [format "%s %.3f %.3f %.3f %.1f %.1f %s" $rail $drop_mv $pct $drop($rail,1.0) $x $y $instance]
}
puts $summary [format "power %.3f %.3f" [expr {$core_power * 1e3}] [expr {$core_power * $power_scale * 1e3}]]
puts $summary [format "annotated %.2f" $annotated_pct]
close $summary

# ============================================================================
# Supply current of each pad
# ============================================================================

# A pad's current is the sum of the currents in the wire pieces and vias
# that leave its feed area on the source's layer. The pads together must
# carry the current of the whole core. The solver does not list every
# source connection in each case (a grid fed at one pad read 111 of
# 157 mA), and a sum that falls short fails the check.
proc pad_currents {file layer_names points sizes} {
  set stream [open $file r]
  gets $stream header
  if {$header ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
    close $stream
    fail "unparsed header '$header' in $file"
  }
  set currents [lrepeat [expr {[llength $points] / 2}] 0.0]
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    lassign $fields layer_0 x_0 y_0 layer_1 x_1 y_1 current
    if {[llength $fields] != 7 || ![string is double -strict $current]} {
      close $stream
      fail "unparsed line '$line' in $file"
    }
    set index 0
    foreach layer_name $layer_names {x y} $points {width height} $sizes {
      set half_x [expr {$width / 2.0 + 1e-6}]
      set half_y [expr {$height / 2.0 + 1e-6}]
      set inside_0 [expr {$layer_0 eq $layer_name && abs($x_0 - $x) <= $half_x && abs($y_0 - $y) <= $half_y}]
      set inside_1 [expr {$layer_1 eq $layer_name && abs($x_1 - $x) <= $half_x && abs($y_1 - $y) <= $half_y}]
      if {$inside_0 != $inside_1} {
        lset currents $index [expr {[lindex $currents $index] + abs($current)}]
      }
      incr index
    }
  }
  close $stream
  return $currents
}

set core_current_ma [expr {$core_power * $power_scale / $supply_voltage * 1e3}]
foreach rail $rails {
  set tag ${workload}_[string tolower $rail]
  set currents [pad_currents $ir_dir/${tag}_currents.csv $source_layers($rail) $sources($rail) $source_sizes($rail)]
  set rail_total 0.0
  foreach pad $source_pads($rail) current $currents {
    set pad_current_ma($rail,$pad) [expr {$current * 1e3}]
    set rail_total [expr {$rail_total + $current * 1e3}]
    puts [format "ir_pad: %s %s %.1f mA" $rail $pad [expr {$current * 1e3}]]
  }
  puts [format "ir_pad: %s pads %.1f mA, core %.1f mA at %.2f x power" $rail $rail_total $core_current_ma $power_scale]
  if {abs($rail_total - $core_current_ma) > 0.01 * $core_current_ma} {
    fail [format "the %s pads carry %.1f mA, not the core's %.1f mA" $rail $rail_total $core_current_ma]
  }
}

# ============================================================================
# Frame of the drop map
# ============================================================================

# Die, core, keep-out, macros and sources in um, for the pictures
set stream [open $ir_dir/${workload}_frame.txt w]
puts $stream "die $die_area"
puts $stream "core $core_area"
puts $stream "keepout $keepout_area"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $stream [format "macro %.1f %.1f %.1f %.1f %s" [expr {[$box xMin] / $units}] \
      [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}] \
      [$inst getName]]
  }
}
foreach rail $rails {
  foreach {x y} $sources($rail) pad $source_pads($rail) {
    puts $stream [format "source %s %s %s %s %.1f" $rail $x $y $pad $pad_current_ma($rail,$pad)]
  }
}
close $stream

puts [format "ir_drop: %s worst %s %.2f mV and %s %.2f mV at %.2f x power, limit %.1f mV: %s" \
  $workload $power_net $drop($power_net,$power_scale) $ground_net $drop($ground_net,$power_scale) \
  $power_scale $drop_limit_mv $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
