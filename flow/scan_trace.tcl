# ============================================================================
# scan_trace.tcl   clock roots and scan enable of the netlist
# ============================================================================

proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_clock_gate {inst} {
  string match sg13g2_slgcp* [[$inst getMaster] getName]
}

# The scan enable is the net that logic drives into the test enables of the
# clock gates. Gates that synthesis put in may hold theirs on a constant.
proc scan_enable_net {block} {
  foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} {
      continue
    }
    set net [[$inst findITerm SCE] getNet]
    set driver [net_driver $net]
    if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
  }
  error "no clock gate takes its test enable from logic"
}

# Walks from a clock pin back through buffers, inverters and clock gates to
# the pad, port or clock multiplexer that starts its tree.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match PAD* [$master getType]] || [string match sg13g2_mux2* [$master getName]]} {
      return [$inst getName]
    }
    set next NULL
    foreach pin {CLK A} {
      set next [$inst findITerm $pin]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      return [$inst getName]
    }
    set iterm $next
  }
  error "clock of [[$iterm getInst] getName] passes more than 64 cells"
}
