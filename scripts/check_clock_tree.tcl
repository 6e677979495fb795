# ============================================================================
# check_clock_tree.tcl   core clock insertion delay and skew at one corner
# ============================================================================

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_dir flow settings.tcl]
source [file join $project_dir flow timing.tcl]

foreach variable {STAGE CORNER} {
  if {![info exists ::env($variable)]} {
    puts "FAIL: $variable is not set"
    exit 1
  }
}
set stage  $::env(STAGE)
set corner $::env(CORNER)
if {![info exists corner_libs($corner)]} {
  puts "FAIL: no libraries for the corner $corner"
  exit 1
}
set database $result_dir/$stage.odb
if {![file exists $database]} {
  puts "FAIL: no layout at $database"
  exit 1
}

foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $database
read_sdc $sdc_file
set_propagated_clock [all_clocks]
use_extraction_rules $rc_rules_file

# Routed layouts are extracted, placed ones estimated
if {[[ord::get_db_block] designIsRouted]} {
  extract_routed_wires $rc_rules_file
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires estimated
}

# ============================================================================
# Arrivals
# ============================================================================

# Late rising arrivals from the clock port, with the constraints' derates
set flop_arrivals  {}
set macro_arrivals {}
set latest_pin ""
set latest 0.0
set earliest_pin ""
set earliest_flop_pin ""
set latest_flop_pin ""
foreach pin [clock_pins $core_clock] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "FAIL: [get_full_name $pin] has no arrival"
    exit 1
  }
  if {[get_property [get_property $pin instance] ref_name] in [list $large_macro $small_macro]} {
    lappend macro_arrivals $arrival
  } else {
    if {$earliest_flop_pin eq "" || $arrival < $earliest_flop} {
      set earliest_flop $arrival
      set earliest_flop_pin [get_full_name $pin]
    }
    if {$latest_flop_pin eq "" || $arrival > $latest_flop} {
      set latest_flop $arrival
      set latest_flop_pin [get_full_name $pin]
    }
    lappend flop_arrivals $arrival
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$earliest_pin eq "" || $arrival < $earliest_any} {
    set earliest_any $arrival
    set earliest_pin [get_full_name $pin]
  }
}
if {[llength $flop_arrivals] == 0 || [llength $macro_arrivals] == 0} {
  puts "FAIL: $core_clock reaches [llength $flop_arrivals] flip-flops and [llength $macro_arrivals] macros"
  exit 1
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set all_arrivals [concat $flop_arrivals $macro_arrivals]
set earliest [tcl::mathfunc::min {*}$all_arrivals]
set skew     [expr {$latest - $earliest}]
set flop_low  [tcl::mathfunc::min {*}$flop_arrivals]
set flop_high [tcl::mathfunc::max {*}$flop_arrivals]
set macro_low  [tcl::mathfunc::min {*}$macro_arrivals]
set macro_high [tcl::mathfunc::max {*}$macro_arrivals]
set macro_lead [expr {[mean $flop_arrivals] - [mean $macro_arrivals]}]

# The specification counts the insertion delay from the pad's outer pin.
# The constraints' board driver reaches that pin through the bond pad's
# load, which integration replaces with its own driver.
set pad_pin [get_pins -quiet $core_clock_pad/pad]
if {$pad_pin eq ""} {
  puts "FAIL: no outer pin $core_clock_pad/pad on the clock pad"
  exit 1
}
set pad_arrival [get_property $pad_pin arrival_max_rise]
if {![string is double -strict $pad_arrival]} {
  puts "FAIL: $core_clock_pad/pad has no arrival"
  exit 1
}
set from_pad [expr {$latest - $pad_arrival}]

# The plan lets the macro clocks lead by up to half the skew limit, and the
# flip-flops share the other half
set flop_spread  [expr {$flop_high - $flop_low}]
set macro_offset [expr {$flop_low - $macro_low}]
set share        [expr {$clock_skew_limit / 2.0}]

puts "clock tree of $core_clock at $corner, $stage, $wires wires"
puts [format "  %-34s %8s %8s %8s" "" low high spread]
puts [format "  %-34s %8.3f %8.3f %8.3f" "flip-flops ([llength $flop_arrivals])" $flop_low $flop_high $flop_spread]
puts [format "  %-34s %8.3f %8.3f %8.3f" "macro clock pins ([llength $macro_arrivals])" $macro_low $macro_high [expr {$macro_high - $macro_low}]]
puts [format "  %-34s %8.3f" "macros ahead of the mean flip-flop" $macro_lead]
puts [format "  flip-flop spread %.3f ns, margin %.3f ns to the plan's share of %.2f ns" $flop_spread \
  [expr {$share - $flop_spread}] $share]
puts [format "  earliest macro ahead of the earliest flip-flop %.3f ns, margin %.3f ns to the plan's lead of %.2f ns" \
  $macro_offset [expr {$share - $macro_offset}] $share]
puts [format "  earliest sink %s at %.3f ns, earliest flip-flop %s at %.3f ns" $earliest_pin $earliest_any \
  $earliest_flop_pin $earliest_flop]
puts [format "  latest sink %s at %.3f ns, latest flip-flop %s at %.3f ns" $latest_pin $latest \
  $latest_flop_pin $latest_flop]
puts [format "  board driver to the pad's outer pin %s: %.3f ns" [get_full_name $pad_pin] $pad_arrival]
puts [format "  insertion delay from the pad's outer pin %.3f ns (limit %.1f ns, margin %.3f ns)" $from_pad \
  $clock_latency_limit [expr {$clock_latency_limit - $from_pad}]]
puts [format "  insertion delay from the clock port %.3f ns at %s (margin %.3f ns)" $latest $latest_pin \
  [expr {$clock_latency_limit - $latest}]]
puts [format "  skew %.3f ns over flip-flops and macros (limit %.1f ns)" $skew $clock_skew_limit]

# Registers of the other clocks that take the rising edge, for their port
# budgets
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {$name eq $core_clock} {
    continue
  }
  set arrivals {}
  foreach pin [clock_pins $name] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] > 0} {
    puts [format "  %-8s %5d registers, arrivals %.3f to %.3f ns" $name [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

# ============================================================================
# Clock gates
# ============================================================================

# Register and macro clock pins behind a gate, through buffers, inverters
# and the gates below it
proc gate_sinks {inst} {
  set sinks {}
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {$master eq $::clock_gate_cell} {
        lappend pending [[$load findITerm GCLK] getNet]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Each root and macro gate: its clock, the insertion delay of the tree below
# it to the latest of its sinks, and the worst enable checks at this corner.
# Every enable must meet its setup and hold.
set gates [clock_gates]
set gate_failures {}
puts "  clock gates at $corner, arrivals and slack in ns"
puts [format "    %-50s %-6s %6s %8s %8s %8s %8s %8s" gate role sinks clock earliest latest setup hold]
foreach role {root macro} {
  set named {}
  foreach inst [dict get $gates $role] {
    lappend named [list [$inst getName] $inst]
  }
  foreach entry [lsort -index 0 $named] {
    lassign $entry name inst
    set clock [get_property [get_pins $name/CLK] arrival_max_rise]
    set arrivals {}
    foreach sink [gate_sinks $inst] {
      lappend arrivals [get_property [get_pins $sink] arrival_max_rise]
    }
    if {[llength $arrivals] == 0} {
      lappend gate_failures "the $role gate $name clocks nothing"
      continue
    }
    set setup [lindex [gate_check "" max [list $inst]] 0]
    set hold  [lindex [gate_check "" min [list $inst]] 0]
    puts [format "    %-50s %-6s %6d %8.3f %8.3f %8.3f %8s %8s" $name $role [llength $arrivals] $clock \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [slack_text $setup] [slack_text $hold]]
    if {$setup eq "-" || $hold eq "-"} {
      lappend gate_failures "the enable of $name is not timed"
    } elseif {$setup < 0 || $hold < 0} {
      lappend gate_failures [format "the enable of %s misses its check, setup %.3f ns, hold %.3f ns" \
        $name $setup $hold]
    }
  }
}
set leaves [dict get $gates leaf]
if {[llength $leaves] > 0} {
  lassign [gate_check "" max $leaves] setup setup_gate
  lassign [gate_check "" min $leaves] hold hold_gate
  puts [format "    %d leaf gates: worst setup %s ns at %s, worst hold %s ns at %s" [llength $leaves] \
    [slack_text $setup] $setup_gate [slack_text $hold] $hold_gate]
}

# ============================================================================
# Pieces of the latest path
# ============================================================================

# Walks from a clock pin back to the clock port, one driver at a time, and
# lists each cell and wire from the port down
proc path_pieces {sink} {
  set block [ord::get_db_block]
  set pieces {}
  set pin [get_pins $sink]
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach net_pin [get_pins -of_objects $net] {
      if {[get_property $net_pin direction] eq "output"} {
        set driver $net_pin
      }
    }
    set load_arrival [get_property $pin arrival_max_rise]
    if {$driver eq ""} {
      set port [get_ports -quiet -of_objects $net]
      if {$port eq ""} {
        puts "FAIL: the path to $sink stops at [get_full_name $pin], short of the clock port"
        exit 1
      }
      lappend pieces [list "port [get_full_name $port] to [get_full_name $pin]" "" $load_arrival $load_arrival]
      break
    }
    set driver_arrival [get_property $driver arrival_max_rise]
    set db_net [$block findNet [get_full_name $net]]
    set detail "[expr {[llength [get_pins -of_objects $net]] - 1}] loads"
    if {[$db_net getWire] ne "NULL"} {
      append detail [format ", %.0f um" [expr {[[$db_net getWire] getLength] / 1000.0}]]
    }
    set rule [$db_net getNonDefaultRule]
    if {$rule ne "NULL"} {
      append detail ", [$rule getName]"
    }
    lappend pieces [list "wire [get_full_name $net]" $detail $load_arrival [expr {$load_arrival - $driver_arrival}]]

    set instance [get_property $driver instance]
    set input ""
    foreach instance_pin [get_pins -of_objects $instance] {
      if {[get_property $instance_pin direction] eq "input"
          && [llength [get_property $instance_pin clocks]] > 0} {
        set input $instance_pin
      }
    }
    if {$input eq ""} {
      puts "FAIL: no clock input found on [get_full_name $instance] on the path to $sink"
      exit 1
    }
    lassign [[$block findInst [get_full_name $instance]] getLocation] x y
    lappend pieces [list "cell [get_full_name $instance]" \
      [format "%s at %.0f, %.0f um" [get_property $instance ref_name] [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      $driver_arrival [expr {$driver_arrival - [get_property $input arrival_max_rise]}]]
    set pin $input
  }
  return [lreverse $pieces]
}

foreach {title sink} [list "latest sink" $latest_pin "latest flip-flop" $latest_flop_pin \
    "earliest flip-flop" $earliest_flop_pin "earliest sink" $earliest_pin] {
  puts "  pieces of the path to the $title, late rising edge in ns"
  puts [format "    %-52s %-40s %8s %8s" piece "" arrival delay]
  foreach piece [path_pieces $sink] {
    lassign $piece name detail arrival delay
    puts [format "    %-52s %-40s %8.3f %8.3f" $name $detail $arrival $delay]
  }
}

# ============================================================================
# Verdict
# ============================================================================

# The port figure is held to the same limit, so that the constraints' board
# driver keeps its margin too
set status 0
if {$from_pad > $clock_latency_limit} {
  puts "FAIL: insertion delay [format %.3f $from_pad] ns from the pad's outer pin is over $clock_latency_limit ns"
  set status 1
}
if {$latest > $clock_latency_limit} {
  puts "FAIL: insertion delay [format %.3f $latest] ns from the clock port is over $clock_latency_limit ns"
  set status 1
}
if {$skew > $clock_skew_limit} {
  puts "FAIL: skew [format %.3f $skew] ns is over $clock_skew_limit ns"
  set status 1
}
foreach failure $gate_failures {
  puts "FAIL: $failure"
  set status 1
}
if {$status == 0} {
  puts "check_clock_tree: $core_clock meets its insertion delay and skew limits at $corner,\
and every root and macro gate its enable checks"
}
exit $status
