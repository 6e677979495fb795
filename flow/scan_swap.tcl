# ============================================================================
# scan_swap.tcl   swap flops for their scan twins
# ============================================================================

source [file join [file dirname [info script]] scan_trace.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# Every clock gate is forced open by the scan enable
set scan_enable [scan_enable_net $block]
set opened 0
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    set sce [$inst findITerm SCE]
    if {[$sce getNet] ne $scan_enable} {
      $sce disconnect
      $sce connect $scan_enable
      incr opened
    }
  }
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists scan_twin($master_name)]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root in $unscanned_clock_pads} {
    incr kept
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set twin [$db findMaster $scan_twin($master_name)]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops take their scan twin, $kept flops of unscanned clocks stay, $opened clock gates join the scan enable"
