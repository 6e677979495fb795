# ============================================================================
# handoff.tcl   hand-off views of the final layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set view        $::env(VIEW)
set handoff_dir $::env(HANDOFF_DIR)
set final_db    $result_dir/final.odb
set view_corners {slow typ fast}

# Runs a read and stops on any warning, which names an object that the
# design lacks
proc read_clean {args} {
  tee -variable messages $args
  if {[regexp {\[(WARNING|ERROR) [^\]]+\][^\n]*} $messages found]} {
    error "[lindex $args end]: $found"
  }
}

# Stops unless every driver of the design has parasitics
proc check_annotation {spef_file} {
  tee -variable counts -quiet {report_parasitic_annotation}
  if {![regexp {Found 0 unannotated drivers} $counts] ||
      ![regexp {Found 0 partially unannotated drivers} $counts]} {
    error "$spef_file leaves drivers without parasitics:\n$counts"
  }
}

proc check_file {file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "$file is missing or empty"
  }
}

if {$view ni {abstract corner readback_abstract readback_netlist}} {
  error "unknown view $view"
}

# ============================================================================
# Abstract and netlist
# ============================================================================

if {$view eq "abstract"} {
  read_db $final_db

  # Nothing may route over the die, so every layer is closed outside the
  # pad pins
  write_abstract_lef -bloat_occupied_layers $handoff_dir/jackdaw.lef

  # The bond pads stay in the netlist, because the extracted port nets end
  # on them and carry their metal. Without them the parasitics name 52
  # instances that the netlist lacks, and each port net loses about 1.2 pF.
  write_verilog -remove_cells [list $pad_corner {*}$pad_fillers {*}$filler_cells] \
    $handoff_dir/jackdaw.v
}

# ============================================================================
# Parasitics and timing model of one corner
# ============================================================================

# Only the corner's own libraries are loaded, because with several corners
# in one session the fast model is written with the slow delays
if {$view eq "corner"} {
  set corner $::env(CORNER)
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
  read_db $final_db

  # A driving cell that names its library would bring the slow cell into
  # every corner's model, so such a line stops the run
  set stream [open $sdc_file]
  set constraints [read $stream]
  close $stream
  if {[regexp -line {^\s*set_driving_cell\s.*(-library\s|-lib_cell\s+\S+/)} $constraints line]} {
    error "$sdc_file names the library of a driving cell: $line"
  }
  read_clean read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  # The kit's reference extraction rules are nominal only, so every corner
  # carries the same parasitics
  set spef_file $handoff_dir/jackdaw_$corner.spef
  extract_parasitics -ext_model_file $rc_rules_file
  write_spef $spef_file
  read_clean read_spef $spef_file
  check_annotation $spef_file

  write_timing_model -library_name jackdaw_$corner -cell_name $top_module \
    $handoff_dir/jackdaw_$corner.lib
}

# ============================================================================
# Read-back of the abstract and the timing models
# ============================================================================

if {$view eq "readback_abstract"} {
  set lef_file $handoff_dir/jackdaw.lef
  check_file $lef_file
  read_lef $tech_lef
  read_clean read_lef $lef_file

  set master [[ord::get_db] findMaster $top_module]
  if {$master eq "NULL"} {
    error "$lef_file holds no macro $top_module"
  }

  # Outline and obstructions
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  lassign $die_area die_x0 die_y0 die_x1 die_y1
  set width  [expr {double([$master getWidth]) / $units}]
  set height [expr {double([$master getHeight]) / $units}]
  if {$width != $die_x1 - $die_x0 || $height != $die_y1 - $die_y0} {
    error "$lef_file gives an outline of $width x $height um"
  }
  set obstructions [llength [$master getObstructions]]
  if {$obstructions == 0} {
    error "$lef_file holds no obstructions"
  }

  # Pins
  set signal_pins {}
  set supply_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply_pins [$mterm getName]
    } else {
      lappend signal_pins [$mterm getName]:[string tolower [$mterm getIoType]]
    }
  }
  set supply_pins [lsort $supply_pins]
  if {$supply_pins ne [lsort [list $power_net $ground_net IOVDD IOVSS]]} {
    error "$lef_file has the supply pins $supply_pins"
  }
  set signal_pins [lsort $signal_pins]
  puts "abstract: [format %.0f $width] x [format %.0f $height] um,\
        [llength $signal_pins] signal pins, [llength $supply_pins] supply pins,\
        $obstructions obstructions"

  # Each model holds the signal pins of the abstract, and no two corners
  # share their tables
  set models {}
  foreach corner $view_corners {
    set lib_file $handoff_dir/jackdaw_$corner.lib
    check_file $lib_file
    read_liberty $lib_file
    if {[get_lib_cells -quiet jackdaw_$corner/$top_module] eq ""} {
      error "$lib_file holds no cell $top_module"
    }
    # Some readers list a bus beside its bits, so a name that heads bits is
    # left out
    set names {}
    foreach pin [get_lib_pins jackdaw_$corner/$top_module/*] {
      dict set names [get_name $pin] [get_property $pin direction]
    }
    set model_pins {}
    dict for {name direction} $names {
      if {[llength [lsearch -all -glob [dict keys $names] "$name\\\[*"]] == 0} {
        lappend model_pins $name:$direction
      }
    }
    if {[lsort $model_pins] ne $signal_pins} {
      error "$lib_file pins differ from the abstract: [lsort $model_pins]"
    }

    # Delay and check tables alone, since names and conditions differ anyway
    set stream [open $lib_file]
    set tables [regexp -all -inline {values\([^)]*\)} [read $stream]]
    close $stream
    if {[dict exists $models $tables]} {
      error "$lib_file has the tables of the [dict get $models $tables] model"
    }
    dict set models $tables $corner
    puts "model $corner: [llength $model_pins] pins match the abstract"
  }
}

# ============================================================================
# Read-back of the netlist
# ============================================================================

if {$view eq "readback_netlist"} {
  set netlist_file $handoff_dir/jackdaw.v
  check_file $netlist_file
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_clean read_verilog $netlist_file
  link_design $top_module

  # Pads, scan flops and lockup latches. Readers differ in whether they keep
  # the escapes of a bus index in an instance name, so names are compared
  # without them.
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]
  }
  set pads 0
  foreach side {north south east west} {
    foreach pad $pad_order($side) {
      if {![dict exists $masters $pad] || ![string match sg13g2_IOPad* [dict get $masters $pad]]} {
        error "$netlist_file lacks the pad $pad"
      }
      if {![dict exists $masters IO_BOND_$pad] || [dict get $masters IO_BOND_$pad] ne $bond_pad} {
        error "$netlist_file lacks the bond pad of $pad"
      }
      incr pads
    }
  }
  set scan_cells {}
  foreach plain [array names scan_twin] {
    lappend scan_cells $scan_twin($plain)
  }
  set scan_flops 0
  set plain_flops 0
  set lockup_latches 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_cells} {
      incr scan_flops
    } elseif {[info exists scan_twin($master)]} {
      incr plain_flops
    } elseif {$master eq $scan_lockup_latch} {
      incr lockup_latches
    }
  }
  if {$scan_flops == 0 || $lockup_latches == 0} {
    error "$netlist_file holds $scan_flops scan flops and $lockup_latches lockup latches"
  }
  puts "netlist: [llength [$block getInsts]] instances, $pads pads, $scan_flops scan flops,\
        $plain_flops flops off the chains, $lockup_latches lockup latches"
}
