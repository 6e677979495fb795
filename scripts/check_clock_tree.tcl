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
foreach pin [clock_pins $core_clock] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "FAIL: [get_full_name $pin] has no arrival"
    exit 1
  }
  if {[get_property [get_property $pin instance] ref_name] in [list $large_macro $small_macro]} {
    lappend macro_arrivals $arrival
  } else {
    lappend flop_arrivals $arrival
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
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

puts "clock tree of $core_clock at $corner, $stage, $wires wires"
puts [format "  %-34s %8s %8s %8s" "" low high spread]
puts [format "  %-34s %8.3f %8.3f %8.3f" "flip-flops ([llength $flop_arrivals])" $flop_low $flop_high [expr {$flop_high - $flop_low}]]
puts [format "  %-34s %8.3f %8.3f %8.3f" "macro clock pins ([llength $macro_arrivals])" $macro_low $macro_high [expr {$macro_high - $macro_low}]]
puts [format "  %-34s %8.3f" "macros ahead of the mean flip-flop" $macro_lead]
puts [format "  insertion delay %.3f ns at %s (limit %.1f ns)" $latest $latest_pin $clock_latency_limit]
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
# Pieces of the latest path
# ============================================================================

# Walks from the latest clock pin back to the clock port, one driver at a
# time, and lists each cell and wire from the port down
set block [ord::get_db_block]
set pieces {}
set pin [get_pins $latest_pin]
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
      puts "FAIL: the path to $latest_pin stops at [get_full_name $pin], short of the clock port"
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
    puts "FAIL: no clock input found on [get_full_name $instance] on the path to $latest_pin"
    exit 1
  }
  lassign [[$block findInst [get_full_name $instance]] getLocation] x y
  lappend pieces [list "cell [get_full_name $instance]" \
    [format "%s at %.0f, %.0f um" [get_property $instance ref_name] [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    $driver_arrival [expr {$driver_arrival - [get_property $input arrival_max_rise]}]]
  set pin $input
}

puts "  pieces of the latest path, late rising edge in ns"
puts [format "    %-52s %-40s %8s %8s" piece "" arrival delay]
foreach piece [lreverse $pieces] {
  lassign $piece name detail arrival delay
  puts [format "    %-52s %-40s %8.3f %8.3f" $name $detail $arrival $delay]
}

# ============================================================================
# Verdict
# ============================================================================

set status 0
if {$latest > $clock_latency_limit} {
  puts "FAIL: insertion delay [format %.3f $latest] ns is over $clock_latency_limit ns"
  set status 1
}
if {$skew > $clock_skew_limit} {
  puts "FAIL: skew [format %.3f $skew] ns is over $clock_skew_limit ns"
  set status 1
}
if {$status == 0} {
  puts "check_clock_tree: $core_clock meets its insertion delay and skew limits at $corner"
}
exit $status
