# ============================================================================
# rest_breakdown.tcl   power, activity and connectivity of one window
# ============================================================================

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_dir flow settings.tcl]
set_thread_count 4

proc fail {message} {
  puts "rest_breakdown: $message: FAIL"
  exit 1
}

foreach variable {WINDOW VCD VCD_SCOPE ACTIVITY_FROM_NS ACTIVITY_TO_NS OUTPUT_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
set window     $::env(WINDOW)
set output_dir $::env(OUTPUT_DIR)
set vcd_file   $::env(VCD)

set least_annotated_pct 95.0

# ============================================================================
# Window against the dump
# ============================================================================

# The dump is checked before the layout is read, since a window outside it
# would read as a design at rest
set from_ns $::env(ACTIVITY_FROM_NS)
set to_ns   $::env(ACTIVITY_TO_NS)
if {![string is double -strict $from_ns] || ![string is double -strict $to_ns] || $to_ns <= $from_ns} {
  fail "the activity window from '$from_ns' to '$to_ns' ns is not a window"
}
if {![file readable $vcd_file]} {
  fail "cannot read $vcd_file"
}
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

# ============================================================================
# Layout, wires and activity
# ============================================================================

foreach variable {LAYOUT SPEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
set typical_libs $corner_libs(typ)
foreach path [list $::env(LAYOUT) $::env(SPEF) {*}$typical_libs] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
foreach lib $typical_libs {
  read_liberty $lib
}
read_db $::env(LAYOUT)
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]
if {![$block designIsRouted]} {
  fail "$::env(LAYOUT) is not routed"
}
file mkdir $output_dir

read_vcd -nets -scope $::env(VCD_SCOPE) -begin_time $begin_step -end_time $end_step $vcd_file

set annotation_file $output_dir/${window}_annotation.txt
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
if {$annotated_pct < $least_annotated_pct} {
  fail [format "only %.2f %% of the pins have activity, under %.0f %%" $annotated_pct $least_annotated_pct]
}

# ============================================================================
# Totals of the power report
# ============================================================================

# The core total is the design total less the pads, both as the power
# report sums them, so that a cell missing from the tables below shows
set power_report $output_dir/${window}_power.rpt
report_power -digits 9 > $power_report
set design_total ""
set pad_total ""
set stream [open $power_report r]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage sum]} {
    set design_total $sum
  } elseif {[regexp {^\s*Pad\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage sum]} {
    set pad_total $sum
  }
}
close $stream
if {$design_total eq "" || $pad_total eq ""} {
  fail "no Total or Pad row in $power_report"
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

# ============================================================================
# Pins and their activity
# ============================================================================

proc pin_name {inst iterm} {
  return "[$inst getName]/[[$iterm getMTerm] getName]"
}

set stream [open $output_dir/${window}_pins.tsv w]
puts $stream "instance\tpin\tdirection\tclock\tnet\tdensity\tduty"
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
    set pin [get_pins -quiet [pin_name $inst $iterm]]
    if {$pin eq ""} {
      set activity {0 0}
    } else {
      set activity [get_property $pin activity]
    }
    puts $stream [format "%s\t%s\t%s\t%d\t%s\t%.6e\t%.4f" [$inst getName] [[$iterm getMTerm] getName] \
      $direction $clock_pin [$net getName] [lindex $activity 0] [lindex $activity 1]]
  }
}
close $stream

# ============================================================================
# Clock pin power of registers and macros
# ============================================================================

# With every other pin held still at its own duty, the internal power of a
# register or macro is that of its clock pin alone. The duty is kept
# because the clock pin power of the kit's cells and macros depends on the
# state of the other pins.
array set still_pins {}
set clocked_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && [$master getType] ne "BLOCK"} {
    continue
  }
  set has_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set has_clock 1
      continue
    }
    set pin [get_pins [pin_name $inst $iterm]]
    lappend still_pins([format %.3f [lindex [get_property $pin activity] 1]]) $pin
  }
  if {$has_clock} {
    lappend clocked_insts $inst
  }
}
foreach duty [array names still_pins] {
  set_power_activity -pins $still_pins($duty) -activity 0 -duty $duty
}
array set clock_pin_power {}
foreach inst $clocked_insts {
  set name [$inst getName]
  set clock_pin_power($name) [lindex [sta::instance_power [sta::find_instance $name] $scene] 0]
  if {$clock_pin_power($name) > [lindex $power($name) 0] * 1.001 + 1e-12} {
    fail [format "%s has more clock pin power than internal power (%.3e against %.3e)" \
      $name $clock_pin_power($name) [lindex $power($name) 0]]
  }
}

# ============================================================================
# Instances
# ============================================================================

set units [$block getDbUnitsPerMicron]
set stream [open $output_dir/${window}_cells.tsv w]
puts $stream "instance\tmaster\ttype\tsequential\tx_um\ty_um\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w"
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  set box    [$inst getBBox]
  set pin_power [expr {[info exists clock_pin_power($name)] ? [format %.6e $clock_pin_power($name)] : ""}]
  puts $stream [format "%s\t%s\t%s\t%d\t%.2f\t%.2f\t%.6e\t%.6e\t%.6e\t%s" $name [$master getName] \
    [$master getType] [$master isSequential] [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] {*}$power($name) $pin_power]
}
close $stream

set stream [open $output_dir/${window}_macros.tsv w]
puts $stream "instance\torient\tx0_um\ty0_um\tx1_um\ty1_um"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $stream [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
      [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
  }
}
close $stream

# ============================================================================
# Window, clocks and totals
# ============================================================================

set core [$block getCoreArea]
set stream [open $output_dir/${window}_design.tsv w]
puts $stream "key\tvalue"
puts $stream "window\t$window"
puts $stream "from_ns\t$from_ns"
puts $stream "to_ns\t$to_ns"
puts $stream "vcd\t$vcd_file"
puts $stream "parasitics\t[file tail $::env(SPEF)]"
puts $stream [format "annotated_pct\t%.2f" $annotated_pct]
puts $stream "design_total_w\t$design_total"
puts $stream "pad_total_w\t$pad_total"
puts $stream [format "core_um\t%.2f %.2f %.2f %.2f" [expr {[$core xMin] / double($units)}] \
  [expr {[$core yMin] / double($units)}] [expr {[$core xMax] / double($units)}] [expr {[$core yMax] / double($units)}]]
foreach clock [all_clocks] {
  set ports [lmap port [get_property $clock sources] {get_full_name $port}]
  puts $stream [format "clock\t%s %.3f %s" [get_full_name $clock] [get_property $clock period] [join $ports ,]]
}
close $stream

puts [format "rest_breakdown: %s activity from %.0f to %.0f ns on %.2f %% of pins, core %.3f mW" $window \
  $from_ns $to_ns $annotated_pct [expr {($design_total - $pad_total) * 1e3}]]
exit 0
