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

# Clock arrivals of a clock's flip-flops, the macros left out
proc flop_arrivals {clock} {
  set arrivals {}
  foreach pin [clock_pins $clock] {
    if {[get_property [get_property $pin instance] ref_name] ni [list $::large_macro $::small_macro]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

# Clock gates of the kit's cell by role: root gates of the branches, gates
# in front of the macros, and leaf gates
proc clock_gates {} {
  set gates {root {} macro {} leaf {}}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::clock_gate_cell} {
      continue
    }
    set role leaf
    foreach {pattern count branch place} $::root_gates {
      if {[string match $pattern [$inst getName]]} {
        set role root
      }
    }
    foreach pattern $::macro_gate_patterns {
      if {[string match $pattern [$inst getName]]} {
        set role macro
      }
    }
    dict lappend gates $role $inst
  }
  return $gates
}

# Worst slack of the enable checks of some gates in one scene, with the gate
# that has it; a dash where no path reaches them. Without a scene the
# session's one corner is taken.
proc gate_check {scene delay gates} {
  set pins {}
  foreach inst $gates {
    lappend pins [get_pins [$inst getName]/GATE]
  }
  set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set worst ""
  foreach path [find_timing_paths {*}$scenes -path_delay $delay -to $pins \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property [get_property $path endpoint] instance]]]
    }
  }
  if {$worst eq ""} {
    return {- -}
  }
  return $worst
}

proc slack_text {slack} {
  if {$slack eq "-"} {
    return -
  }
  format %.3f $slack
}

# Root gates see their clock ahead of their registers by the tree below
# them. With ideal clocks each gets that lead as an estimate, so that the
# repairs before the tree see the enable checks that the tree will give.
proc estimate_gate_clock_lead {} {
  foreach inst [dict get [clock_gates] root] {
    set_clock_latency [expr {-$::root_gate_clock_lead}] [get_pins [$inst getName]/CLK]
  }
}

# Lines on the enable checks of the clock gates in the main mode at every
# corner: each root and macro gate alone, the leaf gates together, and the
# worst gate of each mode and corner
proc gate_check_lines {} {
  set gates [clock_gates]
  set main [lindex $::modes 0]
  set header [format "%-52s %-6s" gate role]
  foreach corner $::corners {
    append header [format " %11s %11s" "setup $corner" "hold $corner"]
  }
  set lines [list "clock gate enable checks in $main, slack in ns" $header]

  set rows {}
  foreach role {root macro} {
    set named {}
    foreach inst [dict get $gates $role] {
      lappend named [list [$inst getName] $inst]
    }
    foreach entry [lsort -index 0 $named] {
      lappend rows [list [lindex $entry 0] $role [lrange $entry 1 1]]
    }
  }
  set leaves [dict get $gates leaf]
  if {[llength $leaves] > 0} {
    lappend rows [list "worst of [llength $leaves] leaf gates" leaf $leaves]
  }
  foreach row $rows {
    lassign $row name role members
    set line [format "%-52s %-6s" $name $role]
    foreach corner $::corners {
      foreach delay {max min} {
        append line [format " %11s" [slack_text [lindex [gate_check ${main}_$corner $delay $members] 0]]]
      }
    }
    lappend lines $line
  }

  set all [concat {*}[dict values $gates]]
  foreach mode $::modes {
    foreach corner $::corners {
      foreach {check delay} {setup max hold min} {
        lassign [gate_check ${mode}_$corner $delay $all] slack gate
        lappend lines [format "worst gate %-6s %-6s %-6s %9s  %s" $mode $corner $check [slack_text $slack] $gate]
      }
    }
  }
  return $lines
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

  puts $stream ""
  foreach line [gate_check_lines] {
    puts $stream $line
    puts $line
  }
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
