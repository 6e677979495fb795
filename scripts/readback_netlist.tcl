# ============================================================================
# readback_netlist.tcl   hand-off netlist and timing models in Yosys
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set handoff_dir  $::env(HANDOFF_DIR)
set readback_dir $::env(READBACK_DIR)
set netlist_file $handoff_dir/jackdaw.v

set files [list $netlist_file]
foreach corner {slow typ fast} {
  lappend files $handoff_dir/jackdaw_$corner.lib
}
foreach file $files {
  if {![file exists $file] || [file size $file] == 0} {
    error "$file is missing or empty"
  }
}

# Port names of the top module by direction, as Yosys lists them
proc port_list {module} {
  global readback_dir
  set ports {}
  foreach direction {i o} {
    set list_file $readback_dir/ports_$direction.txt
    yosys tee -q -o $list_file select -list =$module/$direction:*
    set stream [open $list_file]
    foreach line [split [string trim [read $stream]] "\n"] {
      lappend ports $direction:[lindex [split $line /] end]
    }
    close $stream
  }
  return [lsort $ports]
}

# ============================================================================
# Netlist on the kit's cells
# ============================================================================

foreach lib $slow_libs {
  yosys read_liberty -lib $lib
}

# The kit ships no model of the bond pad, so an empty one stands in
set bond_pad_file $readback_dir/$bond_pad.v
set stream [open $bond_pad_file w]
puts $stream "module $bond_pad (inout pad);\nendmodule"
close $stream
yosys read_verilog -lib $bond_pad_file

yosys read_verilog $netlist_file
yosys hierarchy -check -top $top_module
yosys check -assert

set pads 0
foreach side {north south east west} {
  incr pads [llength $pad_order($side)]
}
set macros [expr {[llength $macro_column(west)] + [llength $macro_column(east)] + 1}]
yosys select -assert-count $pads $top_module/t:sg13g2_IOPad*
yosys select -assert-count $pads $top_module/t:$bond_pad
yosys select -assert-count $macros $top_module/t:RM_IHPSG13_*
yosys select -assert-count 0 $top_module/t:$pad_corner $top_module/t:sg13g2_Filler* %u
yosys stat

set netlist_ports [port_list $top_module]

# ============================================================================
# Timing models
# ============================================================================

# Each model must hold the ports of the netlist with their directions
foreach corner {slow typ fast} {
  yosys design -reset
  yosys read_liberty -lib $handoff_dir/jackdaw_$corner.lib
  set model_ports [port_list $top_module]
  if {$model_ports ne $netlist_ports} {
    error "jackdaw_$corner.lib ports $model_ports differ from the netlist ports $netlist_ports"
  }
  puts "readback_netlist: model $corner has the [llength $model_ports] ports of the netlist"
}

puts "readback_netlist: $netlist_file links with $pads pads, $pads bond pads and $macros macros,\
      [llength $netlist_ports] ports: PASS"
