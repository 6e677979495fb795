# ============================================================================
# timing.tcl   modes, corners, clock sinks and stage timing summaries
# ============================================================================

# Reads the libraries of every corner, before the design
proc read_timing_libraries {} {
  foreach corner $::corners {
    foreach lib $::corner_libs($corner) {
      read_liberty $lib
    }
  }
}

# Reads the constraints of a mode, and gives it a scene at every corner
proc read_mode {mode} {
  read_sdc -mode $mode $::mode_sdc($mode)
  foreach corner $::corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::corner_libs($corner)
  }
}

# Behind the tree every clock of every mode is propagated
proc propagate_clocks {} {
  foreach mode $::modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $::modes 0]
}

# Rising-edge register clock pins that this clock alone reaches in the mode
# of the constraints. The clock multiplexers pass the core clock to the
# other domains in shift mode only.
proc clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set names {}
    foreach source [get_property $pin clocks] {
      lappend names [get_name $source]
    }
    if {$names eq [list $clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Worst and total negative slack of one scene, and the count of failing ends
proc slack_figures {scene delay} {
  set ends [find_timing_paths -scenes $scene -path_delay $delay \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set worst 0.0
  set total 0.0
  foreach end $ends {
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }

  # Worst slack where nothing fails
  if {[llength $ends] == 0} {
    set worst [get_property [lindex [find_timing_paths -scenes $scene -path_delay $delay \
      -sort_by_slack -group_path_count 1] 0] slack]
  }
  list $worst $total [llength $ends]
}

# Area of every cell, macros included, in um2
proc cell_area {} {
  expr {[rsz::design_area] * 1e12}
}

# Wires that the stage times on, as its own script estimates or extracts
# them: a script may name them in wire_model, else they follow from what
# the layout holds
proc wire_model {} {
  if {[info exists ::wire_model]} {
    return $::wire_model
  }
  set block [ord::get_db_block]
  if {[$block designIsRouted]} {
    return extracted
  }
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
      return "global route"
    }
  }
  return placement
}

# Writes the timing summary of a stage in every mode at every corner to a
# file and the log, with the worst paths of each scene in the file. The
# same figures go to a CSV file beside it, which the table of timing at
# each step reads.
proc report_stage_timing {stage file} {
  set clocks [expr {[info exists ::clock_tree_built] ? "propagated" : "ideal"}]
  set wires [wire_model]
  set area [format %.0f [cell_area]]

  set stream [open $file w]
  set summary [open [file rootname $file].csv w]
  set header [format "%-6s %-6s %-6s %9s %11s %6s" mode corner check wns tns ends]
  puts $stream "timing of $stage in ns, $wires wires, $clocks clocks"
  puts $stream $header
  puts $header
  puts $summary "stage,wires,clocks,mode,corner,check,wns_ns,tns_ns,failing_ends,cell_area_um2"
  foreach mode $::modes {
    foreach corner $::corners {
      foreach {check delay} {setup max hold min} {
        lassign [slack_figures ${mode}_$corner $delay] worst total count
        set line [format "%-6s %-6s %-6s %9.3f %11.3f %6d" $mode $corner $check $worst $total $count]
        puts $stream $line
        puts $line
        puts $summary [join [list $stage $wires $clocks $mode $corner $check \
          [format %.3f $worst] [format %.3f $total] $count $area] ,]
      }
    }
  }
  puts $stream "cell area $area um2"
  close $summary
  close $stream
  puts "stage timing: $stage, $wires wires, $clocks clocks, cell area $area um2,\
written to [file rootname $file].csv"

  foreach mode $::modes {
    foreach corner $::corners {
      foreach delay {max min} {
        report_checks -scenes ${mode}_$corner -path_delay $delay -group_path_count 3 \
          -endpoint_path_count 1 -format full_clock -digits 3 >> $file
      }
    }
  }
}
