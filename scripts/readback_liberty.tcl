# ============================================================================
# readback_liberty.tcl   hand-off timing model of one corner in STA
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set handoff_dir  $::env(HANDOFF_DIR)
set readback_dir $::env(READBACK_DIR)
set corner       $::env(CORNER)
set library      jackdaw_$corner
set lib_file     $handoff_dir/$library.lib

proc read_clean {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} result]
  set messages [string trim [sta::redirect_string_end]]
  if {$failed || $messages ne ""} {
    error "[lindex $args end]: $result $messages"
  }
}

# ============================================================================
# Model
# ============================================================================

if {![file exists $lib_file] || [file size $lib_file] == 0} {
  error "$lib_file is missing or empty"
}
read_clean read_liberty $lib_file
if {[get_lib_cells -quiet $library/$top_module] eq ""} {
  error "$lib_file holds no cell $top_module"
}

# Bits and scalar pins, without the bus names that head the bits
set pins {}
foreach pin [get_lib_pins $library/$top_module/*] {
  dict set pins [get_name $pin] [get_property $pin direction]
}
set bits {}
dict for {name direction} $pins {
  if {[llength [lsearch -all -glob [dict keys $pins] "$name\\\[*"]] == 0} {
    dict set bits $name $direction
  }
}
set clock_pins {}
foreach pin [get_lib_pins $library/$top_module/* -filter "is_clock==1"] {
  lappend clock_pins [get_name $pin]
}
if {[llength $clock_pins] == 0} {
  error "$lib_file marks no clock pin"
}

# ============================================================================
# One instance of the model in a wrapper
# ============================================================================

# Ports of the wrapper by name and width
set ports {}
dict for {bit direction} $bits {
  regexp {^([^\[]+)(\[(\d+)\])?$} $bit match name index number
  set width [expr {$index eq "" ? 1 : $number + 1}]
  if {![dict exists $ports $name] || [lindex [dict get $ports $name] 1] < $width} {
    dict set ports $name [list $direction $width]
  }
}

set wrapper_file $readback_dir/${library}_top.v
set stream [open $wrapper_file w]
puts $stream "module ${library}_top ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
  lassign $port direction width
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $stream "  $direction $range$name;"
}
set connections {}
foreach name [dict keys $ports] {
  lappend connections ".$name\($name\)"
}
puts $stream "  $top_module u_model ([join $connections {, }]);"
puts $stream "endmodule"
close $stream

read_clean read_verilog $wrapper_file
read_clean link_design ${library}_top

# ============================================================================
# Clocks and port delays
# ============================================================================

# Clock periods of the functional constraints
set stream [open $handoff_dir/jackdaw_func.sdc]
set constraints [read $stream]
close $stream
foreach pin $clock_pins {
  if {![regexp -line "create_clock\\s+-name\\s+(\\S+)\\s+-period\\s+(\\S+)\\s+\\\[get_ports\\s+$pin\\\]" \
        $constraints match clock period]} {
    error "the functional constraints hold no clock on $pin"
  }
  create_clock -name $clock -period $period [get_ports $pin]
}
set groups {}
foreach clock [all_clocks] {
  lappend groups -group $clock
}
set_clock_groups -asynchronous {*}$groups

# Every data pin faces every clock, so each check arc of the model shows as
# a path whichever clock it names. test_mode is held static and has no arc.
set data_inputs {}
set outputs {}
dict for {bit direction} $bits {
  if {$direction eq "input" && $bit ni $clock_pins && $bit ne "test_mode"} {
    lappend data_inputs $bit
  } elseif {$direction eq "output"} {
    lappend outputs $bit
  }
}
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock -add_delay [get_ports $data_inputs]
  set_output_delay 0 -clock $clock -add_delay [get_ports $outputs]
}

# ============================================================================
# Arcs
# ============================================================================

foreach bit $data_inputs {
  if {[llength [find_timing_paths -path_delay max -to [get_pins u_model/$bit]]] == 0} {
    error "$lib_file has no setup or recovery arc on $bit"
  }
}
foreach bit $outputs {
  if {[llength [find_timing_paths -path_delay max -to [get_ports $bit]]] == 0} {
    error "$lib_file has no clock to output arc on $bit"
  }
}

report_checks -path_delay max -to [get_pins {u_model/smp_data[0]}]
report_checks -path_delay min -to [get_pins {u_model/smp_data[0]}]
report_checks -path_delay max -to [get_ports dec_valid]
report_checks -path_delay max -to [get_ports tdo]

puts "model $corner: [dict size $bits] pins, clocks [lsort $clock_pins],\
      [llength $data_inputs] inputs with a check arc, [llength $outputs] outputs with a clock arc"
