# ============================================================================
# eco_import.tcl   new register cones into the released layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $::env(ECO_BASE_DB)
remove_fillers

set db    [ord::get_db]
set block [ord::get_db_block]

set new_cells    {}
set old_nets     {}
set rewired_pins 0

# ============================================================================
# Edits
# ============================================================================

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name is not in the layout"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "instance $inst_name has no pin $pin"
  }
  return $iterm
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the layout"
  }
  return $net
}

# An output pin that drove nothing gets a net of its own
proc eco_pin_net {inst_name pin} {
  set iterm [find_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "${::eco_prefix}net_${inst_name}_$pin"]
    $iterm connect $net
  }
  return $net
}

proc eco_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $name is not in the layout"
  }
  $bterm getNet
}

proc eco_add_cell {name master_name pin net_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "cell $master_name is not in the libraries"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "instance $name exists already"
  }
  [$inst findITerm $pin] connect [new_net $net_name]
  lappend ::new_cells $inst
}

proc eco_connect {inst_name pin net} {
  [find_iterm $inst_name $pin] connect $net
}

# The functional pin alone changes its net; scan pins stay on the chain
proc eco_rewire {inst_name pin net} {
  set iterm [find_iterm $inst_name $pin]
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  $iterm disconnect
  $iterm connect $net
  if {$old ne "NULL"} {
    lappend ::old_nets $old
  }
  incr ::rewired_pins
}

# Added registers join the clock net of a register that shares their clock
proc eco_add_register {name master_name clock_pin sibling sibling_pin} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "instance $name exists already"
  }
  set clock [[find_iterm $sibling $sibling_pin] getNet]
  if {$clock eq "NULL"} {
    error "the clock pin of $sibling is open"
  }
  [$inst findITerm $clock_pin] connect $clock
  lappend ::new_cells $inst
  lappend ::added_registers $name
}

set added_registers {}
source $::env(ECO_EDITS)

# ============================================================================
# Checks of the new cells
# ============================================================================

set open_pins {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open_pins] > 0} {
  error "[llength $open_pins] inputs of new cells are open, first [lindex $open_pins 0]"
}

# ============================================================================
# Sweep
# ============================================================================

# Cells without an output, the antenna diodes, load no net
proc loaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach pin [[[$iterm getInst] getMaster] getMTerms] {
      if {[$pin getIoType] eq "OUTPUT"} {
        return 1
      }
    }
  }
  return 0
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Gates whose outputs load nothing go, from the rewired pins backwards,
# until none is left. Registers, clock gates, macros, pads and cells under
# dont_touch stay. Nets are queued by name, since a swept net is gone.
set swept_cells  0
set swept_diodes 0
set swept_types  {}
set old_names [lsort -unique [lmap net $old_nets {$net getName}]]
set queue $old_names
while {[llength $queue] > 0} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [loaded $net]} {
    continue
  }
  set inst [driver $net]
  if {$inst eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} {
    continue
  }
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
    } else {
      lappend inputs [$pin_net getName]
    }
  }
  set used 0
  foreach output $outputs {
    if {[loaded $output]} {
      set used 1
    }
  }
  if {$used} {
    continue
  }

  dict incr swept_types [$master getName]
  incr swept_cells
  odb::dbInst_destroy $inst
  foreach output $outputs {
    foreach iterm [$output getITerms] {
      set diode [$iterm getInst]
      if {[[$diode getMaster] getName] ne $antenna_diode} {
        error "[$diode getName] hangs on the swept net [$output getName]"
      }
      odb::dbInst_destroy $diode
      incr swept_diodes
    }
    odb::dbNet_destroy $output
  }
  lappend queue {*}$inputs
}

# Nets that lost every pin
foreach name $old_names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# ============================================================================
# Placement
# ============================================================================

# Every new cell goes to the centroid of the pins that it connects to: the
# driver of each input and the loads of each output. Cells of one cone
# lean on each other, so the centroids are taken again until they settle.
set placed {}
proc pin_centre {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::placed $inst]} {
    return [dict get $::placed $inst]
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    return {}
  }
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [$other isOutputSignal] == $output} {
        continue
      }
      set point [pin_centre $other]
      if {$point ne ""} {
        lappend points $point
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  return $points
}

for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set points [neighbours $inst]
    if {[llength $points] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set placed $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

set core [$block getCoreArea]
set unplaced 0
foreach inst $new_cells {
  if {![dict exists $placed $inst]} {
    incr unplaced
    continue
  }
  lassign [dict get $placed $inst] x y
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2.0)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2.0)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
if {$unplaced > 0} {
  error "$unplaced new cells connect to nothing placed"
}
global_connect

puts "eco import: [llength $new_cells] cells added, $rewired_pins pins rewired, $swept_cells cells swept,\
$swept_diodes antenna diodes swept, [llength $added_registers] registers added"
if {$swept_cells != $eco_expected_dead} {
  error "$swept_cells cells were swept where the cone script expects $eco_expected_dead"
}

# ============================================================================
# Save
# ============================================================================

write_db  $result_dir/8_1_import.odb
write_def $result_dir/8_1_import.def

set stream [open $result_dir/8_1_import_cells.txt w]
foreach inst $new_cells {
  puts $stream [$inst getName]
}
close $stream

set stream [open $result_dir/8_1_import.rpt w]
puts $stream "cells added [llength $new_cells], pins rewired $rewired_pins, cells swept $swept_cells\
(expected $eco_expected_dead), antenna diodes swept $swept_diodes"
puts $stream "added registers, not on a scan chain: [llength $added_registers]"
foreach name $added_registers {
  puts $stream "  $name"
}
puts $stream "swept cells by type"
dict for {name count} $swept_types {
  puts $stream [format "  %-24s %6d" $name $count]
}
close $stream

