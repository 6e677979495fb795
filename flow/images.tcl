# ============================================================================
# images.tcl   layout pictures of a stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage $::env(STAGE)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# The libraries sort the cells into clock tree cells, gates and registers
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $result_dir/$stage.def

set die_height [expr {[lindex $die_area 3] - [lindex $die_area 1]}]
set resolution [expr {$die_height / 1600.0}]

save_image -resolution $resolution $result_dir/$stage.png
save_image -resolution $resolution -display_option {{Nets/*} false} \
  $result_dir/${stage}_cells.png

# ============================================================================
# Clock tree and root gates
# ============================================================================

# Buffers and gates of the clock trees with the macros. A picture drawn
# without a window has no highlights, so each root gate is marked by a
# TopMetal2 obstruction 40 um wide around it, made in this session alone.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set mark  [expr {20 * $units}]
set mark_layer [[ord::get_db_tech] findLayer TopMetal2]
set marked 0
foreach inst [$block getInsts] {
  foreach {pattern count branch place} $root_gates {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      odb::dbObstruction_create $block $mark_layer [expr {$x - $mark}] [expr {$y - $mark}] \
        [expr {$x + $mark}] [expr {$y + $mark}]
      incr marked
    }
  }
}
puts "images: $marked root gates marked"

save_image -resolution $resolution -display_option {{Nets/*} false} \
  -display_option {{Instances/StdCells/*} false} \
  -display_option {{Instances/StdCells/Clock tree/*} true} \
  -display_option {{Instances/Physical/*} false} \
  $result_dir/${stage}_clock.png
