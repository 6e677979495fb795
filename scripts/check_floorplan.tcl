# ============================================================================
# check_floorplan.tcl   layout and GDS against the floorplan and scan targets
# ============================================================================

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_dir flow settings.tcl]

if {[info exists ::env(DEF)]} {
  set def_file $::env(DEF)
} else {
  set def_file $result_dir/4_stitch.def
}
if {![file exists $def_file]} {
  puts "FAIL: no placed layout at $def_file"
  exit 1
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set faults {}

proc fault {message} {
  lappend ::faults $message
  puts "FAIL: $message"
}

proc um {value} {
  format %.2f [expr {$value / $::units}]
}

# Names read from a DEF keep the escapes of their brackets
proc plain {name} {
  string map {\\[ [ \\] ]} $name
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc intersects {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}
}

set core [list]
foreach value $core_area {
  lappend core [expr {round($value * $units)}]
}
set keepout [list]
foreach value $keepout_area {
  lappend keepout [expr {round($value * $units)}]
}
lassign $core core_x0 core_y0 core_x1 core_y1
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1

# ============================================================================
# Utilization
# ============================================================================

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_um2    [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) / $units / $units}]
set keepout_um2 [expr {($keepout_x1 - $keepout_x0) * ($keepout_y1 - $keepout_y0) / $units / $units}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_um2 - $keepout_um2)}]
set whole_core  [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]
puts [format "utilization: %.1f %% of the core less the keep-out (target %s %%, tolerance %s), %.1f %% of the whole core" \
  $utilization $utilization_target $utilization_tolerance $whole_core]
puts [format "areas: cells %.0f um2, macros %.0f um2, core %.0f um2, keep-out %.0f um2" \
  $cell_area $macro_area $core_um2 $keepout_um2]
# The plan's utilization counts the scan netlist and the macros, so on a
# layout with its clock trees and repair buffers the figure is only printed.
set judge_utilization 1
if {[info exists ::env(UTILIZATION_JUDGED)] && $::env(UTILIZATION_JUDGED) eq "no"} {
  set judge_utilization 0
  puts "utilization: printed only, since this layout holds cells that the scan netlist has not"
}
if {$judge_utilization && abs($utilization - $utilization_target) > $utilization_tolerance} {
  fault [format "utilization %.1f %% is off the %s %% target by more than %s" \
    $utilization $utilization_target $utilization_tolerance]
}

foreach row [$block getRows] {
  set box [box_list [$row getBBox]]
  if {![covers $core $box]} {
    fault "row [$row getName] lies outside the core"
  }
}

# ============================================================================
# Keep-out
# ============================================================================

foreach inst [$block getInsts] {
  if {[intersects [box_list [$inst getBBox]] $keepout]} {
    fault "instance [$inst getName] lies in the keep-out"
  }
}

set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [box_list [$blockage getBBox]] $keepout]} {
    set blocked 1
  }
}
if {!$blocked} {
  fault "no placement blockage covers the keep-out"
}
foreach layer $keepout_layers {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [covers [box_list $box] $keepout]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    fault "no $layer obstruction covers the keep-out"
  }
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in $keepout_layers && [intersects [box_list $box] $keepout]} {
        fault "supply wire of [$net getName] on $layer crosses the keep-out"
      }
    }
  }
}

# Signal wires are read from the file, whose NETS section holds them as
# layer and point lists
set layer_order {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_order [$layer getName]
  }
}
set top_signal [lsearch $layer_order Metal5]
if {[lsearch $layer_order [lindex $signal_layers end]] > $top_signal} {
  fault "the flow routes signals up to [lindex $signal_layers end], above Metal5"
}

set stream [open $def_file]
set in_nets 0
set net_name ""
set crossing {}
set high_layers {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*NETS\s} $line]} {
    set in_nets 1
    continue
  }
  if {[regexp {^\s*END NETS} $line]} {
    break
  }
  if {!$in_nets} {
    continue
  }
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
    set net_name $name
  }
  if {![regexp {(?:ROUTED|NEW)\s+(\S+)\s+(.*)$} $line -> layer rest]} {
    continue
  }
  if {[lsearch $layer_order $layer] > $top_signal} {
    dict set high_layers $net_name $layer
  }
  set points [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $rest]
  set last_x ""
  set last_y ""
  foreach {all x y} $points {
    if {$x eq "*"} {
      set x $last_x
    }
    if {$y eq "*"} {
      set y $last_y
    }
    if {$last_x ne "" && $layer in $keepout_layers} {
      set segment [list [expr {min($x, $last_x)}] [expr {min($y, $last_y)}] \
        [expr {max($x, $last_x) + 1}] [expr {max($y, $last_y) + 1}]]
      if {[intersects $segment $keepout]} {
        dict set crossing $net_name $layer
      }
    }
    set last_x $x
    set last_y $y
  }
}
close $stream
dict for {name layer} $crossing {
  fault "signal $name crosses the keep-out on $layer"
}
dict for {name layer} $high_layers {
  fault "signal $name is routed on $layer, above Metal5"
}

# ============================================================================
# Pads
# ============================================================================

lassign $die_area die_x0 die_y0 die_x1 die_y1
set ring_depth [expr {round(($pad_offset + $pad_depth) * $units)}]
set side_count [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set name [plain [$inst getName]]
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  if {$y0 >= round($die_y1 * $units) - $ring_depth} {
    set side north
  } elseif {$y1 <= round($die_y0 * $units) + $ring_depth} {
    set side south
  } elseif {$x1 <= round($die_x0 * $units) + $ring_depth} {
    set side west
  } elseif {$x0 >= round($die_x1 * $units) - $ring_depth} {
    set side east
  } else {
    fault "pad $name is not in the pad ring"
    continue
  }

  if {[regexp {^u_pad_(north|south|east|west)_(io)?(vdd|vss)\d+$} $name -> planned io kind]} {
    dict incr side_count $side,$io$kind
  } elseif {[regexp {^u_pad_([a-z_]+)(\[\d+\])?$} $name -> port]} {
    set planned ""
    foreach {pattern edge} $port_side {
      if {[string match $pattern $port]} {
        set planned $edge
        break
      }
    }
  } else {
    fault "pad $name follows neither naming of the pads"
    continue
  }
  if {$planned eq ""} {
    fault "pad $name has no planned side"
  } elseif {$planned ne $side} {
    fault "pad $name stands on the $side edge, planned on the $planned edge"
  }
  if {[lsearch -exact $pad_order($planned) $name] < 0} {
    fault "pad $name is missing from the pad order of the $planned edge"
  }
}
foreach {edge pairs} $core_supply_pairs {
  foreach kind {vdd vss} {
    set count [expr {[dict exists $side_count $edge,$kind] ? [dict get $side_count $edge,$kind] : 0}]
    if {$count != $pairs} {
      fault "the $edge edge holds $count core $kind pads, planned $pairs"
    }
  }
}
foreach {edge pairs} $io_supply_pairs {
  foreach kind {iovdd iovss} {
    set count [expr {[dict exists $side_count $edge,$kind] ? [dict get $side_count $edge,$kind] : 0}]
    if {$count != $pairs} {
      fault "the $edge edge holds $count $kind pads, planned $pairs"
    }
  }
}

# ============================================================================
# Macros
# ============================================================================

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
set large_count 0
set reach [expr {round($min_channel * $units)}]
foreach inst $blocks {
  if {[[$inst getMaster] getName] ne $large_macro} {
    continue
  }
  incr large_count
  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  if {$orient eq "R0"} {
    set front [list $x0 [expr {$y0 - $reach}] $x1 $y0]
  } elseif {$orient eq "MX"} {
    set front [list $x0 $y1 $x1 [expr {$y1 + $reach}]]
  } else {
    fault "macro $name stands in $orient, only R0 and MX keep its pins on a channel"
    continue
  }
  if {![covers $core $front]} {
    fault "pin edge of macro $name faces the core edge within $min_channel um"
  } elseif {[intersects $front $keepout]} {
    fault "pin edge of macro $name faces the keep-out within $min_channel um"
  }
  foreach other $blocks {
    if {$other ne $inst && [intersects $front [box_list [$other getBBox]]]} {
      fault "pin edge of macro $name faces [$other getName] within $min_channel um"
    }
  }
}
if {$large_count != 10} {
  fault "the layout holds $large_count of the ten $large_macro"
}

# ============================================================================
# Scan chains
# ============================================================================

# Source of a scan input: back through buffers, delay cells and inverters,
# which repair may put on or take off a chain, and through a lockup latch
proc scan_source {iterm} {
  set inverted 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list NULL $inverted]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return [list NULL $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match sg13g2_inv_* $master]} {
      set iterm [$inst findITerm A]
      set inverted [expr {!$inverted}]
    } elseif {$master eq $::scan_lockup_latch} {
      set iterm [$inst findITerm D]
    } else {
      return [list $inst $inverted]
    }
  }
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend scan_flops $inst
  }
}

# Each flop's predecessor, through a lockup latch where there is one
set next [dict create]
set heads {}
foreach flop $scan_flops {
  lassign [scan_source [$flop findITerm SCD]] source inverted
  if {$inverted} {
    fault "scan input of [plain [$flop getName]] comes inverted"
  }
  if {$source ne "NULL" && [[$source getMaster] findMTerm SCD] ne "NULL"} {
    set previous [$source getName]
    if {[dict exists $next $previous]} {
      fault "scan flop [plain $previous] feeds two scan inputs"
    }
    dict set next $previous [$flop getName]
  } else {
    lappend heads $flop
  }
}

set lengths {}
set visited 0
foreach head $heads {
  set source [lindex [scan_source [$head findITerm SCD]] 0]
  set source_name [expr {$source eq "NULL" ? "nothing" : [plain [$source getName]]}]
  if {$source_name ni $scan_in_pads} {
    fault "chain at [plain [$head getName]] starts from $source_name, not a scan input pad"
  }
  set length 1
  set name [$head getName]
  while {[dict exists $next $name]} {
    set name [dict get $next $name]
    incr length
    if {$length > [llength $scan_flops]} {
      fault "chain at [plain [$head getName]] runs in a loop"
      break
    }
  }
  if {[string match $sync_first_stage $name]} {
    fault "chain at [plain [$head getName]] ends on the synchronizer stage [plain $name]"
  }
  lappend lengths $length
  incr visited $length
}
set chain_count [llength $lengths]
if {$chain_count == 0} {
  fault "the layout holds no scan chain"
} else {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  puts "scan: $chain_count chains of $shortest to $longest flops, [llength $scan_flops] scan flops"
  if {$chain_count > $scan_chain_limit} {
    fault "$chain_count scan chains, over the limit of $scan_chain_limit"
  }
  if {$longest - $shortest > $scan_chain_spread} {
    fault "scan chains of $shortest to $longest flops differ by more than $scan_chain_spread"
  }
}
if {$visited != [llength $scan_flops]} {
  fault "[expr {[llength $scan_flops] - $visited}] scan flops lie on no chain"
}

# ============================================================================
# Keep-out in the GDS
# ============================================================================

# The merge into the GDS drops the obstructions of the DEF, so the keep-out
# of a GDS is judged on its own shapes
set gds_file ""
if {[info exists ::env(GDS)]} {
  set gds_file $::env(GDS)
}
if {$gds_file eq ""} {
  puts "keep-out: no GDS is given, so the keep-out is not judged in a GDS"
} else {
  set command [list python3 [file join $project_dir scripts check_keepout_gds.py] --gds $gds_file \
    --area {*}$keepout_area --layers {*}$keepout_layers]
  set status [catch {exec {*}$command 2>@1} output]
  set verdict 0
  set gds_faults 0
  foreach line [split $output "\n"] {
    if {[regexp {^FAIL: (.*)$} $line -> message]} {
      fault "GDS: $message"
      incr gds_faults
    } elseif {[regexp {^check_keepout_gds: .* holds no shape} $line]} {
      set verdict 1
      puts $line
    } elseif {$line ne "child process exited abnormally"} {
      puts $line
    }
  }
  if {$status != 0 && $gds_faults == 0} {
    fault "the GDS check of $gds_file ended with no fault named"
  } elseif {$status == 0 && !$verdict} {
    fault "the GDS check of $gds_file gave no verdict"
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {$gds_file eq ""} {
  set judged $def_file
  set meet meets
} else {
  set judged "$def_file and $gds_file"
  set meet meet
}
if {[llength $faults] > 0} {
  puts "check_floorplan: [llength $faults] faults in $judged"
  exit 1
}
puts "check_floorplan: $judged $meet the floorplan and scan targets"
exit 0
