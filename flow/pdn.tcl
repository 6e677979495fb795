# ============================================================================
# pdn.tcl   core ring, meshes, rails and macro straps
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $result_dir/1_floorplan.odb

# The supply connections of the floorplan are kept in the database
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer $mesh_vertical_layer \
  -width $mesh_vertical_width -pitch $mesh_vertical_pitch \
  -offset $mesh_vertical_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer $mesh_horizontal_layer \
  -width $mesh_horizontal_width -pitch $mesh_horizontal_pitch \
  -offset $mesh_horizontal_offset -extend_to_core_ring

add_pdn_connect -grid core_grid -layers [list Metal1 $mesh_vertical_layer] \
  -max_columns $rail_stack_columns
add_pdn_connect -grid core_grid -layers [list $mesh_vertical_layer $mesh_horizontal_layer]

# ============================================================================
# Macro grids
# ============================================================================

# Metal5 straps across the Metal4 supply pins of the upright macros
define_pdn_grid -name large_macro_grid -macro -cells $large_macro \
  -grid_over_boundary
add_pdn_stripe -grid large_macro_grid -layer $macro_strap_layer \
  -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid large_macro_grid -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid large_macro_grid -layers [list $macro_strap_layer $mesh_vertical_layer]

# The 256x48 stands turned, so its Metal4 pins run east to west. Its own
# TopMetal1 straps cross them with stacked vias, closer than the mesh, since
# the array and periphery supplies of the macro lie apart.
define_pdn_grid -name small_macro_grid -macro -cells $small_macro \
  -grid_over_boundary
add_pdn_stripe -grid small_macro_grid -layer $mesh_vertical_layer \
  -width $small_macro_strap_width -pitch $small_macro_strap_pitch \
  -offset $small_macro_strap_offset
add_pdn_connect -grid small_macro_grid -layers [list Metal4 $mesh_vertical_layer]
add_pdn_connect -grid small_macro_grid -layers [list $mesh_vertical_layer $mesh_horizontal_layer]

# The grid is cut off from the pads until their straps below join it, so
# this first build warns of it (PSM-9098)
pdngen

# ============================================================================
# Pad straps
# ============================================================================

# The ring's automatic pad connection joins every pad's rail and misses the
# north and south pads, so each core supply pad gets a strap of its own. A
# strap that crosses the outer ring wire runs on the layer across that side
# and steps aside from the other net's mesh ends.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set strap_spacing [expr {round($ring_spacing * $units)}]

proc pin_shapes {inst pin layer} {
  set shapes {}
  set transform [$inst getTransform]
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $layer} {
        continue
      }
      set rect [$box getBox]
      $transform apply $rect
      lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

proc net_shapes {net layer} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc overlaps {a b margin} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 + $margin && $bx0 < $ax1 + $margin && $ay0 < $by1 + $margin && $by0 < $ay1 + $margin}
}

set ring_box [list \
  [expr {round(([lindex $core_area 0] - $ring_core_offset - 2 * $ring_width - $ring_spacing) * $units)}] \
  [expr {round(([lindex $core_area 1] - $ring_core_offset - 2 * $ring_width - $ring_spacing) * $units)}] \
  [expr {round(([lindex $core_area 2] + $ring_core_offset + 2 * $ring_width + $ring_spacing) * $units)}] \
  [expr {round(([lindex $core_area 3] + $ring_core_offset + 2 * $ring_width + $ring_spacing) * $units)}]]
set inner_ring_box [list \
  [expr {round(([lindex $core_area 0] - $ring_core_offset - $ring_width) * $units)}] \
  [expr {round(([lindex $core_area 1] - $ring_core_offset - $ring_width) * $units)}] \
  [expr {round(([lindex $core_area 2] + $ring_core_offset + $ring_width) * $units)}] \
  [expr {round(([lindex $core_area 3] + $ring_core_offset + $ring_width) * $units)}]]
set strap_width [expr {round($pad_strap_width * $units)}]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    set pin vdd
    set net [$block findNet $power_net]
    set other [$block findNet $ground_net]
    set reach $ring_box
  } elseif {$master eq "sg13g2_IOPadVss"} {
    set pin vss
    set net [$block findNet $ground_net]
    set other [$block findNet $power_net]
    set reach $inner_ring_box
  } else {
    continue
  }
  set orient [$inst getOrient]
  set vertical [expr {$orient in {R0 MX R180 MY}}]
  set box [$inst getBBox]
  lassign $reach reach_x0 reach_y0 reach_x1 reach_y1

  # Landing: the pad's own supply shape in its inner half, on TopMetal2 where
  # the pad has one there
  set die_centre_x [expr {([lindex $die_area 0] + [lindex $die_area 2]) * $units / 2}]
  set die_centre_y [expr {([lindex $die_area 1] + [lindex $die_area 3]) * $units / 2}]
  set pad_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pad_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set landing {}
  foreach layer {TopMetal2 TopMetal1} {
    foreach shape [pin_shapes $inst $pin $layer] {
      lassign $shape x0 y0 x1 y1
      if {$vertical} {
        set inner [expr {abs(($y0 + $y1) / 2 - $die_centre_y) < abs($pad_y - $die_centre_y)}]
      } else {
        set inner [expr {abs(($x0 + $x1) / 2 - $die_centre_x) < abs($pad_x - $die_centre_x)}]
      }
      if {$inner} {
        lappend landing $layer $shape
      }
    }
    if {[llength $landing] > 0} {
      break
    }
  }
  if {[llength $landing] != 2} {
    error "pad [$inst getName] has no single inner $pin shape"
  }
  lassign $landing landing_layer landing_shape
  lassign $landing_shape land_x0 land_y0 land_x1 land_y1

  # Straps into the inner ring cross the outer one on the layer across it.
  # A strap that meets the ring through vias keeps clear of the mesh of both
  # nets, so that its vias are whole; one on the ring's own layer only
  # avoids the other net.
  if {$pin eq "vdd"} {
    set strap_layer TopMetal2
  } elseif {$vertical} {
    set strap_layer TopMetal1
  } else {
    set strap_layer TopMetal2
  }
  set ring_layer [expr {$vertical ? "TopMetal2" : "TopMetal1"}]
  set blockers [net_shapes $other $strap_layer]
  if {$strap_layer ne $ring_layer} {
    lappend blockers {*}[net_shapes $net $strap_layer]
  }

  if {$vertical} {
    set centre $pad_x
    if {[$box yMin] > $reach_y1} {
      set span [list [expr {$reach_y1 - round($ring_width * $units)}] $land_y1]
    } else {
      set span [list $land_y0 [expr {$reach_y0 + round($ring_width * $units)}]]
    }
  } else {
    set centre $pad_y
    if {[$box xMin] > $reach_x1} {
      set span [list [expr {$reach_x1 - round($ring_width * $units)}] $land_x1]
    } else {
      set span [list $land_x0 [expr {$reach_x0 + round($ring_width * $units)}]]
    }
  }

  set placed 0
  set shifts {0}
  for {set step 1} {$step <= $mesh_horizontal_pitch} {incr step} {
    lappend shifts [expr {$step / 2.0}] [expr {-$step / 2.0}]
  }
  foreach shift $shifts {
    set low  [expr {$centre + round($shift * $units) - $strap_width / 2}]
    set high [expr {$low + $strap_width}]
    if {$vertical} {
      set strap [list $low [lindex $span 0] $high [lindex $span 1]]
    } else {
      set strap [list [lindex $span 0] $low [lindex $span 1] $high]
    }
    set clear 1
    foreach shape $blockers {
      if {[overlaps $strap $shape $strap_spacing]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "no room for the strap of pad [$inst getName]"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [$tech findLayer $strap_layer] {*}$strap STRIPE

  # The feed point of the rail lies on the strap where it covers the pad's
  # landing shape
  lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
  set feed_x [expr {(max($strap_x0, $land_x0) + min($strap_x1, $land_x1)) / 2.0 / $units}]
  set feed_y [expr {(max($strap_y0, $land_y0) + min($strap_y1, $land_y1)) / 2.0 / $units}]
  puts [format "pad strap: %s on %s, %g um wide, feed point %.1f %.1f" [$inst getName] $strap_layer \
    [expr {$strap_width / $units}] $feed_x $feed_y]
}

# The straps meet ring and pad rails on the other top metal through vias
pdngen -reset
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name pad_straps -existing
add_pdn_connect -grid pad_straps -layers {TopMetal1 TopMetal2}
pdngen

# ============================================================================
# Vias inside the pads
# ============================================================================

# The connection step also puts vias where two top-metal shapes of one pad's
# own supply pin overlap: in each supply cell and in its bond pad. The pad's
# layout joins those shapes already, with TopVia2 cuts on a pitch of its own,
# and two sets of cuts in one place break the kit's TopVia2 width and space
# rules. Each via whose cuts lie wholly on shapes of one pin of one pad, on
# both of its layers, is taken out; the straps still lie on the pad's shapes
# of their own layer.
set pad_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {PAD PAD_INOUT PAD_POWER PAD_INPUT PAD_OUTPUT COVER COVER_BUMP}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    foreach layer {TopMetal1 TopMetal2} {
      foreach shape [pin_shapes $inst $pin $layer] {
        lappend pad_pins [list [$net getName] [$inst getName] $pin $layer $shape]
      }
    }
  }
}

proc covered {rect net inst pin layer pad_pins} {
  lassign $rect x0 y0 x1 y1
  foreach entry $pad_pins {
    lassign $entry entry_net entry_inst entry_pin entry_layer shape
    if {$entry_net ne $net || $entry_inst ne $inst || $entry_pin ne $pin || $entry_layer ne $layer} {
      continue
    }
    lassign $shape sx0 sy0 sx1 sy1
    if {$sx0 <= $x0 && $sy0 <= $y0 && $x1 <= $sx1 && $y1 <= $sy1} {
      return 1
    }
  }
  return 0
}

set removed 0
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      # The via's cut footprint
      set cut {}
      foreach via_box [$box getViaBoxes] {
        if {[[$via_box getTechLayer] getType] eq "CUT"} {
          if {[llength $cut] == 0} {
            set cut [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
          } else {
            lassign $cut cx0 cy0 cx1 cy1
            set cut [list [expr {min($cx0, [$via_box xMin])}] [expr {min($cy0, [$via_box yMin])}] \
                          [expr {max($cx1, [$via_box xMax])}] [expr {max($cy1, [$via_box yMax])}]]
          }
        }
      }
      if {[llength $cut] == 0} {
        continue
      }
      # Pins of a pad under the via's two layers
      set owners {}
      foreach entry $pad_pins {
        lassign $entry entry_net entry_inst entry_pin entry_layer shape
        if {$entry_net eq $net_name && [overlaps $cut $shape 0]} {
          lappend owners [list $entry_inst $entry_pin]
        }
      }
      foreach owner [lsort -unique $owners] {
        lassign $owner inst pin
        if {[covered $cut $net_name $inst $pin TopMetal1 $pad_pins] &&
            [covered $cut $net_name $inst $pin TopMetal2 $pad_pins]} {
          puts [format "pad via: %s %s removed at %.3f %.3f, on %s/%s" $net_name [[$box getBlockVia] getName] \
            [expr {[lindex [$box getViaXY] 0] / double($units)}] [expr {[lindex [$box getViaXY] 1] / double($units)}] \
            $inst $pin]
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "pad vias: $removed removed"

# ============================================================================
# Save
# ============================================================================

write_db  $result_dir/2_pdn.odb
write_def $result_dir/2_pdn.def
