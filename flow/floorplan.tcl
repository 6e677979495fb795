# ============================================================================
# floorplan.tcl   die, pad ring, macros and keep-out
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# ============================================================================
# Design
# ============================================================================

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $top_module

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Supplies are named before the pads abut, so the ring takes these nets
add_global_connection -net $power_net  -pin_pattern {^(VDD|vdd|VDD!|VDDARRAY!)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VSS|vss|VSS!)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# ============================================================================
# Die, rows and tracks
# ============================================================================

initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name

lassign $core_area core_x0 core_y0 core_x1 core_y1
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y \
    -x_offset [expr {fmod($core_x0, $track_pitch_x)}] \
    -y_offset [expr {fmod($core_y0, $track_pitch_y) + $track_pitch_y / 2}]
}
make_tracks TopMetal1
make_tracks TopMetal2

# ============================================================================
# Pad ring
# ============================================================================

make_io_sites -horizontal_site $io_site -vertical_site $io_site \
  -corner_site $io_corner_site -offset $pad_offset

# Every edge is cut into equal slots, one pad centred in each, so a filler
# always stands between two pads.
lassign $die_area die_x0 die_y0 die_x1 die_y1
set edge_start [expr {$pad_offset + $pad_depth}]
set edge_length(north) [expr {$die_x1 - $die_x0 - 2 * $edge_start}]
set edge_length(south) $edge_length(north)
set edge_length(east)  [expr {$die_y1 - $die_y0 - 2 * $edge_start}]
set edge_length(west)  $edge_length(east)

foreach edge {north south east west} {
  set count [llength $pad_order($edge)]
  set slot [expr {double($edge_length($edge)) / $count}]
  set row IO_[string toupper $edge]
  for {set i 0} {$i < $count} {incr i} {
    set name [lindex $pad_order($edge) $i]
    set pad [$block findInst $name]
    if {$pad eq "NULL"} {
      error "pad $name of the $edge edge is not in the netlist"
    }
    set width [expr {double([[$pad getMaster] getWidth]) / $units}]
    set location [expr {round($edge_start + $slot * ($i + 0.5) - $width / 2)}]
    place_pad -row $row -location $location [string map {[ \\[ ] \\]} $name]
  }
}

foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match PAD* $type] && [$inst getPlacementStatus] ne "FIRM"} {
    error "pad [$inst getName] has no place in the pad order"
  }
}

place_corners $pad_corner
foreach edge {NORTH SOUTH EAST WEST} {
  place_io_fill -row IO_$edge {*}$pad_fillers
}
connect_by_abutment

# The pads' pad pins are 3 um strips at the outer edge, so each needs a bond pad
set signal_and_supply_pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend signal_and_supply_pads [$inst getName]
  }
}
place_bondpad -bond $bond_pad -offset $bond_pad_offset $signal_and_supply_pads
remove_io_rows

# The terminals land on the top metal of the bond pads. Signal ports move to
# the top signal layer of the same pad, since no signal may stand above it.
set port_layer [[ord::get_db_tech] findLayer $signal_port_layer]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    foreach box $boxes {
      set moved [odb::dbBPin_create $bterm]
      odb::dbBox_create $moved $port_layer {*}$box
      $moved setPlacementStatus FIRM
    }
  }
}

# ============================================================================
# Macros
# ============================================================================

proc macro_key {name} {
  if {![regexp {(cov|vec)\D{0,4}(\d+)} $name -> kind index]} {
    error "macro $name is neither a covariance nor an eigenvector memory"
  }
  return $kind$index
}

set large_macros {}
set small_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $large_macro} {
    dict set large_macros [macro_key [$inst getName]] $inst
  } elseif {$master eq $small_macro} {
    lappend small_macros $inst
  }
}
if {[dict size $large_macros] != 10 || [llength $small_macros] != 1} {
  error "expected ten $large_macro and one $small_macro"
}

# Slot heights, bottom to top
set large_width  [expr {double([[[lindex [dict values $large_macros] 0] getMaster] getWidth]) / $units}]
set large_height [expr {double([[[lindex [dict values $large_macros] 0] getMaster] getHeight]) / $units}]
set slot_y {}
set y $core_y0
set channel 0
foreach orient $macro_slot_orient {
  lappend slot_y $y
  set y [expr {$y + $large_height}]
  if {$orient eq "R0"} {
    set y [expr {$y + $macro_back_gap}]
  } elseif {$channel < [llength $channel_heights]} {
    set y [expr {$y + [lindex $channel_heights $channel]}]
    incr channel
  }
}

set column_x(west) [expr {$core_x0 + $west_zone_width + $column_halo}]
set column_x(west) [expr {floor(($column_x(west) + $large_width) / $gcell_size) * $gcell_size - $large_width}]
set column_x(east) [expr {$core_x1 - $large_width}]
foreach column {west east} {
  foreach key $macro_column($column) y $slot_y orient $macro_slot_orient {
    set inst [dict get $large_macros $key]
    place_macro -macro_name [$inst getName] -location [list $column_x($column) $y] \
      -orientation $orient -exact
  }
}

# The east column must stop below the keep-out
lassign $keepout_area keepout_x0 keepout_y0 keepout_x1 keepout_y1
set column_top [expr {[lindex $slot_y end] + $large_height}]
if {$column_top + $min_channel > $keepout_y0} {
  error "east column top at $column_top um leaves no channel below the keep-out"
}

set small [lindex $small_macros 0]
set small_height [expr {double([[$small getMaster] getWidth]) / $units}]
set small_y [expr {$small_macro_centre_y - $small_height / 2}]
place_macro -macro_name [$small getName] -location [list $core_x0 $small_y] \
  -orientation $small_macro_orient -exact

# ============================================================================
# Keep-out, halos and rows
# ============================================================================

create_blockage -region $keepout_area
foreach layer $keepout_layers {
  create_obstruction -region $keepout_area -layer $layer
}

cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Cuts every row that meets a box given in um, keeping the parts on either side
proc cut_rows_in {block x0 y0 x1 y1} {
  set units [$block getDbUnitsPerMicron]
  set cut_x0 [expr {round($x0 * $units)}]
  set cut_y0 [expr {round($y0 * $units)}]
  set cut_x1 [expr {round($x1 * $units)}]
  set cut_y1 [expr {round($y1 * $units)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x0 [$box xMin]
    set row_y0 [$box yMin]
    set row_x1 [$box xMax]
    set row_y1 [$box yMax]
    if {$row_y1 <= $cut_y0 || $row_y0 >= $cut_y1 || $row_x1 <= $cut_x0 || $row_x0 >= $cut_x1} {
      continue
    }
    set site   [$row getSite]
    set step   [$row getSpacing]
    set name   [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set west_sites [expr {($cut_x0 - $row_x0) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x0 $row_y0 $orient HORIZONTAL $west_sites $step
    }
    set east_x0 [expr {$row_x0 + int(ceil(double($cut_x1 - $row_x0) / $step)) * $step}]
    set east_sites [expr {($row_x1 - $east_x0) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x0 $row_y0 $orient HORIZONTAL $east_sites $step
    }
  }
}

# The keep-out holds no instance
cut_rows_in $block {*}$keepout_area

# Channel mouths
foreach column {west east} {
  set insts {}
  foreach key $macro_column($column) {
    lappend insts [dict get $large_macros $key]
  }
  set channels {}
  foreach lower [lrange $insts 0 end-1] upper [lrange $insts 1 end] orient [lrange $macro_slot_orient 0 end-1] {
    if {$orient eq "MX"} {
      lappend channels [expr {[[$lower getBBox] yMax] / double($units)}] [expr {[[$upper getBBox] yMin] / double($units)}]
    }
  }
  set top_y [expr {[[[lindex $insts end] getBBox] yMax] / double($units)}]
  lappend channels $top_y [expr {$column eq "east" ? $keepout_y0 : $core_y1}]
  set channel_spans($column) $channels
  set box [[lindex $insts 0] getBBox]
  if {$column eq "west"} {
    set edge [expr {[$box xMax] / double($units)}]
    set channel_part [list [expr {$edge - $mouth_depth}] [expr {$edge + $macro_halo_x}]]
    set spine_part   [list [expr {$edge + $macro_halo_x}] [expr {$edge + $macro_halo_x + $mouth_spine_depth}]]
  } else {
    set edge [expr {[$box xMin] / double($units)}]
    set channel_part [list [expr {$edge - $macro_halo_x}] [expr {$edge + $mouth_depth}]]
    set spine_part   [list [expr {$edge - $macro_halo_x - $mouth_spine_depth}] [expr {$edge - $macro_halo_x}]]
  }
  foreach {channel_y0 channel_y1} $channels {
    cut_rows_in $block [lindex $channel_part 0] $channel_y0 [lindex $channel_part 1] $channel_y1
    cut_rows_in $block [lindex $spine_part 0] [expr {$channel_y0 - $mouth_spine_margin}] \
      [lindex $spine_part 1] [expr {$channel_y1 + $mouth_spine_margin}]
  }
}

# ============================================================================
# Scan flops
# ============================================================================

source [file join $flow_dir scan_swap.tcl]

# ============================================================================
# Side registers
# ============================================================================

# The side registers of each macro, the rest of the unit that holds its
# wrapper, are kept in a strip of the channel along its pin edge. This
# follows the scan swap, which makes the flops anew.
set strip_depth [expr {round($side_register_depth * $units)}]
set strip_gap   [expr {round($macro_halo_y * $units)}]
dict for {key inst} $large_macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set strip_y0 [expr {[$box yMax] + $strip_gap}]
  } else {
    set strip_y0 [expr {[$box yMin] - $strip_gap - $strip_depth}]
  }
  set region [odb::dbRegion_create $block side_$key]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $strip_y0 [$box xMax] [expr {$strip_y0 + $strip_depth}]
  set group [odb::dbGroup_create $region side_$key]
  set unit [join [lrange [split [$inst getName] .] 0 end-$side_register_levels] .].
  set members 0
  foreach cell [$block getInsts] {
    if {$cell ne $inst && [string first $unit [$cell getName]] == 0} {
      $group addInst $cell
      incr members
    }
  }
  if {$members == 0} {
    error "no side registers found under $unit"
  }
}

# ============================================================================
# Root clock gates
# ============================================================================

# Each root gate is fixed at the root of its branch, so that the tree
# builder takes it for one sink of the trunk and builds a tree of its own
# below it.

# Legal place nearest to a point in um for the centre of an instance: the
# row and site, and the row's orientation
proc nearest_site {block inst x y} {
  set units  [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set target_x [expr {round($x * $units) - $width / 2}]
  set target_y [expr {round($y * $units) - $height / 2}]
  set best {}
  foreach row [$block getRows] {
    set box  [$row getBBox]
    set step [$row getSpacing]
    set row_x0 [$box xMin]
    set last_x [expr {$row_x0 + (([$box xMax] - $row_x0 - $width) / $step) * $step}]
    if {$last_x < $row_x0} {
      continue
    }
    set site_x [expr {$row_x0 + round(double($target_x - $row_x0) / $step) * $step}]
    set site_x [expr {min(max($site_x, $row_x0), $last_x)}]
    set distance [expr {abs($site_x - $target_x) + abs([$box yMin] - $target_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $site_x [$box yMin] [$row getOrient]]
    }
  }
  if {$best eq ""} {
    error "no row has room for [$inst getName]"
  }
  lrange $best 1 end
}

set db [ord::get_db]
set gate_width [expr {double([[$db findMaster $clock_gate_cell] getWidth]) / $units}]

# Every gate of the patterns must be claimed by exactly one row of the table
set claimed [dict create]
set root_gate_places {}
foreach {pattern count branch place} $root_gates {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "root gates $pattern: found [llength $found], expected $count"
  }

  foreach inst $found {
    set name [$inst getName]
    if {[dict exists $claimed $name]} {
      error "root gate $name matches two rows of the table"
    }
    dict set claimed $name $branch
    if {[[$inst getMaster] getName] ne $clock_gate_cell} {
      error "root gate $name is a [[$inst getMaster] getName], not a $clock_gate_cell"
    }

    switch -- $branch {
      spine {
        lassign $place x y
      }
      {west zone} {
        set index [expr {[scan $west_zone_gate_channel %c] - [scan A %c]}]
        lassign [lrange $channel_spans(west) [expr {2 * $index}] [expr {2 * $index + 1}]] low high
        if {$high eq ""} {
          error "the west column has no channel $west_zone_gate_channel"
        }
        set x [expr {$column_x(west) - $gate_width / 2}]
        set y [expr {($low + $high) / 2}]
      }
      mouth {
        # The macro of the gate's unit, and the side register strip at its
        # pin edge, on the channel side of the rows cut at the mouth
        set unit [join [lrange [split $name .] 0 end-2] .]
        set macro ""
        dict for {key candidate} $large_macros {
          if {[string first $unit. [$candidate getName]] == 0} {
            set macro $candidate
            set macro_key $key
          }
        }
        if {$macro eq ""} {
          error "root gate $name has no macro in its unit $unit"
        }
        set box [$macro getBBox]
        set strip_offset [expr {$macro_halo_y + $side_register_depth / 2.0}]
        if {[$macro getOrient] eq "MX"} {
          set y [expr {[$box yMax] / double($units) + $strip_offset}]
        } else {
          set y [expr {[$box yMin] / double($units) - $strip_offset}]
        }
        if {$macro_key in $macro_column(west)} {
          set x [expr {[$box xMax] / double($units) - $mouth_depth - $gate_width / 2}]
        } else {
          set x [expr {[$box xMin] / double($units) + $mouth_depth + $gate_width / 2}]
        }
      }
      default {
        error "root gates $pattern: unknown branch $branch"
      }
    }

    lassign [nearest_site $block $inst $x $y] site_x site_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus FIRM
    lappend root_gate_places $inst
    puts [format "root gate %-50s %-10s at %8.2f %8.2f um" $name $branch \
      [expr {double($site_x) / $units}] [expr {double($site_y) / $units}]]
  }
}

foreach inst [$block getInsts] {
  foreach pattern $root_gate_patterns {
    if {[string match $pattern [$inst getName]] && ![dict exists $claimed [$inst getName]]} {
      error "clock gate [$inst getName] looks like a root gate but has no row in the table"
    }
  }
}

# No two root gates may share sites
foreach first $root_gate_places {
  set a [$first getBBox]
  foreach second $root_gate_places {
    set b [$second getBBox]
    if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "root gates [$first getName] and [$second getName] overlap"
    }
  }
}

# ============================================================================
# Save
# ============================================================================

write_db  $result_dir/1_floorplan.odb
write_def $result_dir/1_floorplan.def
