# ============================================================================
# synth.tcl   gatesyn synthesis of the chip at the slow corner
# ============================================================================

# Words: purpose (netlist, count, plain or model), output folder, SDC file,
# then the RTL files in dependency order
set purpose   [lindex $argv 0]
set out_dir   [lindex $argv 1]
set sdc_file  [lindex $argv 2]
set rtl_files [lrange $argv 3 end]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# The standard cells come first because the first library sets the units,
# and the SRAM views come last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# The model run reads the kit's simulation models of the SRAMs instead
if {$purpose ne "model"} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
}

# Without the technology LEF the wire load model of the library is taken,
# which overestimates a design of this size.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set_thread_count 4

set_dont_use {sg13g2_IOPad*}

# The kit marks its clock gates dont_use. The gate with a test enable is
# freed so that inferred gates can be forced open by the scan enable.
unset_dont_use sg13g2_slgcp_1
set_clock_gating -cells sg13g2_slgcp_1

# The plain netlist of the RTL proof keeps the gates of the RTL alone, so
# that every register pairs with the same register of the other release.
if {$purpose in {plain model}} {
  set_clock_gating -off
}

# The model of the 512x64 macro holds 32768 bits, which stay registers
if {$purpose eq "model"} {
  set_memory_limit 32768
}

# Registers keep their names, polarity and count, so that the netlist pairs
# with the RTL in equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The count keeps the units apart, with logic optimised across them, so
# that every cell carries the path of its unit.
if {$purpose eq "count"} {
  set_keep_hierarchy -all -across
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

if {$purpose eq "model"} {
  read_rtl -top jackdaw -define FUNCTIONAL $rtl_files
} else {
  read_rtl -top jackdaw $rtl_files
}
read_sdc $sdc_file

# Every pad stays, also one whose core side nothing reads yet
set_dont_touch [get_cells u_pad_*]

# Kept units name their cells with / and the crossing exceptions of the SDC
# find nothing, so the count leaves the unrelated clocks untimed instead.
if {$purpose eq "count"} {
  set_clock_groups -asynchronous -group clk -group smp_clk -group ring_clk -group tck
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file mkdir $out_dir

if {$purpose eq "netlist"} {
  synthesize -stages $out_dir/stages
  write_hints $out_dir/hints
  write_netlist -flat $out_dir/jackdaw.v
  report_results > $out_dir/results.txt
  report_estimate > $out_dir/estimate.txt
  report_checks -path_count 20 > $out_dir/checks.txt
  report_cell_usage -flat > $out_dir/cell_usage.txt
  exit 0
}

if {$purpose in {plain model}} {
  synthesize
  write_netlist -flat $out_dir/jackdaw.v
  exit 0
}

synthesize
write_netlist -flat -paths $out_dir/count.v
report_results > $out_dir/count_results.txt

# ----------------------------------------------------------------------------
# Cell count per unit
# ----------------------------------------------------------------------------

# Buffers and tie cells are left out, as in the sign-off count of logic
# cells. Flip-flops and macros are counted within the logic cells.
set buffer_cells {}
foreach lib_cell [get_lib_cells *] {
  if {[get_property $lib_cell is_buffer]} {
    lappend buffer_cells [get_name $lib_cell]
  }
}

# Units by instance path. The stress synchronizer of the core wiring counts
# with the chip top.
proc unit_of {instance} {
  if {[regexp {^u_core\.u_stress_sync\.} $instance]} {
    return jackdaw
  }
  if {[regexp {^u_core\.u_([a-z_]+)\.} $instance -> unit]} {
    return $unit
  }
  if {[regexp {^u_crg\.} $instance]} {
    return crg
  }
  if {[regexp {^u_pad_} $instance]} {
    return pads
  }
  return jackdaw
}

set netlist [open $out_dir/count.v r]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> cell instance]} {
    continue
  }
  set unit [unit_of $instance]
  if {![info exists logic($unit)]} {
    set logic($unit) 0
    set flops($unit) 0
    set macros($unit) 0
    set skipped($unit) 0
  }
  if {[lsearch -exact $buffer_cells $cell] >= 0 || [string match sg13g2_tie* $cell]} {
    incr skipped($unit)
    continue
  }
  incr logic($unit)
  if {[regexp {^sg13g2_s?df} $cell]} {
    incr flops($unit)
  }
  if {[string match RM_IHPSG13_* $cell]} {
    incr macros($unit)
  }
}
close $netlist

set table [open $out_dir/cells.txt w]
puts $table [format "%-10s %8s %8s %8s %10s" unit logic flops macros "buf+tie"]
set totals {0 0 0 0}
foreach unit [lsort [array names logic]] {
  puts $table [format "%-10s %8d %8d %8d %10d" $unit $logic($unit) $flops($unit) $macros($unit) $skipped($unit)]
  set totals [list \
    [expr {[lindex $totals 0] + $logic($unit)}] \
    [expr {[lindex $totals 1] + $flops($unit)}] \
    [expr {[lindex $totals 2] + $macros($unit)}] \
    [expr {[lindex $totals 3] + $skipped($unit)}]]
}
puts $table [format "%-10s %8d %8d %8d %10d" total {*}$totals]
close $table
