# ============================================================================
# fill.tcl   filler cells and the final database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $result_dir/9_eco.odb

filler_placement $filler_cells
check_placement
global_connect

set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins are on no net"
}

write_db  $result_dir/final.odb
write_def $result_dir/final.def
write_verilog -remove_cells [list $bond_pad $pad_corner {*}$pad_fillers {*}$filler_cells] \
  $result_dir/final.v
