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
set_extraction_rules_file $rc_rules_file

# Routed layouts are extracted, placed ones estimated
if {[[ord::get_db_block] designIsRouted]} {
  extract_parasitics -ext_model_file $rc_rules_file -for_timing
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
