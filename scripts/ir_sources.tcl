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
# width. The pad is fed where that strap lies on the pad, at the centre of
# their overlap.
set expected_pads 0
foreach {side count} $core_supply_pairs {
  incr expected_pads $count
}

set stream [open $::env(SOURCES) w]
puts $stream "# net, layer, x and y in um, pad"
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
    set landings {}
    foreach box $straps {
      set x_min [expr {max([$box xMin], [$pad xMin])}]
      set x_max [expr {min([$box xMax], [$pad xMax])}]
      set y_min [expr {max([$box yMin], [$pad yMin])}]
      set y_max [expr {min([$box yMax], [$pad yMax])}]
      if {$x_min < $x_max && $y_min < $y_max} {
        lappend landings [list [[$box getTechLayer] getName] \
          [expr {($x_min + $x_max) / 2.0 / $units}] [expr {($y_min + $y_max) / 2.0 / $units}]]
      }
    }
    if {[llength $landings] == 0} {
      continue
    }
    if {[llength $landings] > 1} {
      fail "pad [$inst getName] carries [llength $landings] straps of $rail"
    }
    lassign [lindex $landings 0] layer_name x y
    puts $stream [format "%s, %s, %.2f, %.2f, %s" $rail $layer_name $x $y [$inst getName]]
    puts [format "ir_sources: %s fed at %s on %s, %.2f %.2f um" $rail [$inst getName] $layer_name $x $y]
    incr fed_pads
  }
  if {$fed_pads != $expected_pads} {
    fail "$rail has $fed_pads pad straps, not $expected_pads"
  }
}
close $stream
