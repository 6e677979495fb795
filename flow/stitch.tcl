# ============================================================================
# stitch.tcl   scan chains by location and the scan enable tree
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir scan_trace.tcl]
set_thread_count $thread_count

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $result_dir/3_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc pad_net {block pad pin} {
  set inst [$block findInst $pad]
  if {$inst eq "NULL"} {
    error "pad $pad is not in the design"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "pin $pin of pad $pad is open"
  }
  return $net
}

# ============================================================================
# Scan flops and their clock trees
# ============================================================================

set scan_masters {}
foreach {plain twin} [array get scan_twin] {
  lappend scan_masters $twin
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  lassign [centre $inst] x y
  set root [clock_root [$inst findITerm CLK]]
  lappend flops [list $inst $x $y $root]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_limit} {
  error "only $flop_count scan flops, fewer than the chains"
}

# ============================================================================
# Order
# ============================================================================

# Chain i takes the i-th band of flops from the south, entering at the
# west sample pads and leaving at the east score pads. Inside its band a
# chain snakes east, west and east again over three rows of equal count.
set chain_count $scan_chain_limit
set base  [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set by_y  [lsort -integer -index 2 $flops]

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set band [lrange $by_y $start [expr {$start + $length - 1}]]
  incr start $length

  # Within a row the flops of one clock tree stay together, in the order of
  # their mean x, so that few lockup latches are needed
  set order {}
  set row_length [expr {int(ceil($length / 3.0))}]
  for {set row 0} {$row < 3} {incr row} {
    set members [lrange $band [expr {$row * $row_length}] [expr {($row + 1) * $row_length - 1}]]
    set direction [expr {$row % 2 == 0 ? "-increasing" : "-decreasing"}]
    set groups [dict create]
    foreach entry $members {
      dict lappend groups [lindex $entry 3] $entry
    }
    set keyed {}
    dict for {root group} $groups {
      set sum 0
      foreach entry $group {
        incr sum [lindex $entry 1]
      }
      lappend keyed [list $root [expr {$sum / [llength $group]}]]
    }
    foreach item [lsort -integer $direction -index 1 $keyed] {
      lappend order {*}[lsort -integer $direction -index 1 [dict get $groups [lindex $item 0]]]
    }
  }

  # A chain must not end on a synchronizer's first stage
  set last [expr {[llength $order] - 1}]
  for {set position $last} {$position > 0} {incr position -1} {
    if {![string match $sync_first_stage [[lindex $order $position 0] getName]]} {
      break
    }
  }
  if {$position != $last} {
    set moved [lindex $order $position]
    set order [lreplace $order $position $position]
    lappend order $moved
  }
  if {[string match $sync_first_stage [[lindex $order end 0] getName]]} {
    error "chain $chain holds only synchronizer first stages"
  }
  lappend chains $order
}

# ============================================================================
# Stitch
# ============================================================================

set test_mode [pad_net $block $test_mode_pad p2c]
set latch_master [$db findMaster $scan_lockup_latch]
set mux_master   [$db findMaster sg13g2_mux2_2]
set tie_master   [$db findMaster sg13g2_tiehi]

set latch_count 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  lappend lengths [llength $order]
  set previous_net [pad_net $block [lindex $scan_in_pads $chain] p2c]
  set previous_root ""
  set previous_flop NULL

  foreach entry $order {
    lassign $entry flop x y root

    # A lockup latch, open while the launching clock is low, joins two
    # clock trees, which shift mode drives from one pad through different
    # multiplexers
    if {$previous_flop ne "NULL" && $root ne $previous_root} {
      set name scan_lockup_${chain}_$latch_count
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set tie_net [new_net $block ${name}_high]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      set previous_net [new_net $block ${name}_q]
      [$latch findITerm Q] connect $previous_net
      lassign [centre $previous_flop] latch_x latch_y
      place_at $latch $latch_x $latch_y
      place_at $tie $latch_x $latch_y
      incr latch_count
    }

    set scan_data [$flop findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous_net
    set previous_net [[$flop findITerm Q] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [new_net $block [$flop getName]_scan_q]
      [$flop findITerm Q] connect $previous_net
    }
    set previous_root $root
    set previous_flop $flop
  }

  # The score pad's mux folds its constant test input in synthesis, so each
  # chain leaves through a mux of its own in front of the pad
  set pad [$block findInst [lindex $scan_out_pads $chain]]
  set pad_input [$pad findITerm c2p]
  set functional [$pad_input getNet]
  set mux [odb::dbInst_create $block $mux_master scan_out_mux_$chain]
  $pad_input disconnect
  set pad_net [new_net $block scan_out_$chain]
  $pad_input connect $pad_net
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect $previous_net
  [$mux findITerm S] connect $test_mode
  [$mux findITerm X] connect $pad_net
  lassign [centre $pad] pad_x pad_y
  lassign $core_area core_x0 core_y0 core_x1 core_y1
  set mux_x [expr {min(max($pad_x, round($core_x0 * $units)), round($core_x1 * $units) - [[$mux getMaster] getWidth])}]
  set mux_y [expr {min(max($pad_y, round($core_y0 * $units)), round($core_y1 * $units) - [[$mux getMaster] getHeight])}]
  place_at $mux $mux_x $mux_y
}
puts "scan chains: $chain_count chains of [join $lengths {, }] flops, $latch_count lockup latches"

# ============================================================================
# Scan enable tree
# ============================================================================

# The enable is constant in func mode, so repair leaves it alone. Its loads
# are gathered through any buffers that synthesis put in, and fed again by
# a tree that joins at most scan_enable_fanout pins a buffer, by location.
set scan_enable [scan_enable_net $block]

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

set root_net $scan_enable
while {1} {
  set driver [net_driver $root_net]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    break
  }
  set root_net [[[$driver getInst] findITerm A] getNet]
}

set sinks {}
set pending [list $root_net]
set old_buffers {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend pending [[$inst findITerm X] getNet]
      lappend old_buffers $inst
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_buffers {
  set output [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  if {$output ne $root_net && [llength [$output getITerms]] == 0} {
    odb::dbNet_destroy $output
  }
}

# Splits pins into the fewest groups of at most the fanout, halving along
# the wider side with each half taking its share of the groups
proc cluster {pins fanout} {
  set count [llength $pins]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  if {$groups <= 1} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach pin $pins x $xs y $ys {
    lappend keyed [list $pin [expr {$width >= $height ? $x : $y}]]
  }
  set sorted {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend sorted [lindex $entry 0]
  }
  set split [expr {round(double($count) * ($groups / 2) / $groups)}]
  concat [cluster [lrange $sorted 0 [expr {$split - 1}]] $fanout] \
    [cluster [lrange $sorted $split end] $fanout]
}

set buffer_master [$db findMaster $scan_enable_buffer]
set level 0
set buffer_count 0
set loads $sinks
while {[llength $loads] > $scan_enable_fanout} {
  set inputs {}
  foreach group [cluster $loads $scan_enable_fanout] {
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign [$pin getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
    }
    set name scan_enable_buffer_${level}_$buffer_count
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [new_net $block ${name}_x]
    [$buffer findITerm X] connect $net
    foreach pin $group {
      $pin connect $net
    }
    place_at $buffer [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    lappend inputs [$buffer findITerm A]
    incr buffer_count
  }
  set loads $inputs
  incr level
}
foreach pin $loads {
  $pin connect $root_net
}
puts "scan enable: [llength $sinks] pins under $buffer_count buffers in $level levels"

# ============================================================================
# Legality and supplies
# ============================================================================

detailed_placement
check_placement
global_connect

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      if {[$iterm getNet] eq "NULL"} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open_supplies
      }
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins are on no net"
}
check_power_grid -net $power_net
check_power_grid -net $ground_net

# ============================================================================
# Save
# ============================================================================

write_db  $result_dir/4_stitch.odb
write_def $result_dir/4_stitch.def
write_verilog -remove_cells [list $bond_pad $pad_corner {*}$pad_fillers] $result_dir/4_stitch.v
