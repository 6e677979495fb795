# ============================================================================
# eco_place.tcl   legal places for the cells of the ECO
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $result_dir/8_1_import.odb

set block [ord::get_db_block]

set stream [open $result_dir/8_1_import_cells.txt]
set new_cells [split [string trim [read $stream]] \n]
close $stream

set new {}
foreach name $new_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "new cell $name is not in the layout"
  }
  lassign [$inst getLocation] x y
  dict set new $name [list $x $y]
}

# Every other placed cell is locked around the legalizer and placed again
# after it, so that only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

# Largest move from the centroid that the import stage gave
set units [$block getDbUnitsPerMicron]
set largest 0.0
set total 0.0
dict for {name place} $new {
  lassign [[$block findInst $name] getLocation] x y
  set distance [expr {(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double($units)}]
  set largest [expr {max($largest, $distance)}]
  set total [expr {$total + $distance}]
}

write_db  $result_dir/8_2_place.odb
write_def $result_dir/8_2_place.def

set count [dict size $new]
puts [format "eco place: %d new cells legalized, %d cells locked, move from the centroid %.2f um at most, %.2f um on average" \
  $count [llength $locked] $largest [expr {$count > 0 ? $total / $count : 0.0}]]
