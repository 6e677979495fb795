# ============================================================================
# ir_sources.tcl   core supply feed points of a layout
# ============================================================================

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_dir flow settings.tcl]

proc fail {message} {
  puts "ir_sources: $message: FAIL"
  exit 1
}

foreach variable {SOURCES} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
if {[info exists ::env(LAYOUT)]} {
  set layout $::env(LAYOUT)
} else {
  set layout $result_dir/final.odb
}
if {![file readable $layout]} {
  fail "cannot read $layout"
}
read_db $layout

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set strap_width [expr {round($pad_strap_width * $units)}]

# ============================================================================
# Pad straps
# ============================================================================

# Each core supply pad joins the ring through one strap of the pad strap
# width. The pad is fed on its own supply shape over the area where the
# strap meets it. A strap that reaches the pad's shape on the other top
# metal does so through a via, and the feed stays on the pad's layer so
# that the via is part of the path.

# Overlap of two boxes as a list, or empty
proc overlap {a b} {
  set x_min [expr {max([$a xMin], [$b xMin])}]
  set x_max [expr {min([$a xMax], [$b xMax])}]
  set y_min [expr {max([$a yMin], [$b yMin])}]
  set y_max [expr {min([$a yMax], [$b yMax])}]
  if {$x_min < $x_max && $y_min < $y_max} {
    return [list $x_min $y_min $x_max $y_max]
  }
  return {}
}

# Top metal shapes of a pad's pin on a net, placed
proc pad_shapes {inst net_name} {
  set shapes {}
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer_name [[$box getTechLayer] getName]
        if {$layer_name ni {TopMetal1 TopMetal2}} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend shapes [list $layer_name $rect]
      }
    }
  }
  return $shapes
}

set expected_pads 0
foreach {side count} $core_supply_pairs {
  incr expected_pads $count
}

set stream [open $::env(SOURCES) w]
puts $stream "# net, layer, x, y, width and height in um, pad"
foreach rail [list $power_net $ground_net] {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    fail "the layout has no net $rail"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && min([$box getDX], [$box getDY]) == $strap_width} {
        lappend straps $box
      }
    }
  }

  set fed_pads 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "PAD_POWER"} {
      continue
    }
    set pad [$inst getBBox]
    set pad_straps {}
    foreach box $straps {
      if {[overlap $box $pad] ne ""} {
        lappend pad_straps $box
      }
    }
    if {[llength $pad_straps] == 0} {
      continue
    }
    if {[llength $pad_straps] > 1} {
      fail "pad [$inst getName] carries [llength $pad_straps] straps of $rail"
    }
    set strap [lindex $pad_straps 0]
    set strap_layer [[$strap getTechLayer] getName]

    # Pad shapes under the strap, the strap's own layer first
    set landing {}
    foreach shape [pad_shapes $inst $rail] {
      lassign $shape layer_name rect
      set area [overlap $strap $rect]
      if {$area eq ""} {
        continue
      }
      if {$landing eq "" || ($layer_name eq $strap_layer && [lindex $landing 0] ne $strap_layer)} {
        set landing [list $layer_name {*}$area]
      }
    }
    if {$landing eq ""} {
      fail "the $rail strap of pad [$inst getName] meets no top metal shape of the pad"
    }
    lassign $landing layer_name x_min y_min x_max y_max
    set x [expr {($x_min + $x_max) / 2.0 / $units}]
    set y [expr {($y_min + $y_max) / 2.0 / $units}]
    set width  [expr {($x_max - $x_min) / $units}]
    set height [expr {($y_max - $y_min) / $units}]
    puts $stream [format "%s, %s, %.3f, %.3f, %.3f, %.3f, %s" $rail $layer_name $x $y $width $height [$inst getName]]
    puts [format "ir_sources: %s fed at %s on %s, %.2f %.2f um, %.1f x %.1f um" $rail [$inst getName] \
      $layer_name $x $y $width $height]
    incr fed_pads
  }
  if {$fed_pads != $expected_pads} {
    fail "$rail has $fed_pads pad straps, not $expected_pads"
  }
}
close $stream
