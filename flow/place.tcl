# ============================================================================
# place.tcl   first global placement, for the scan order
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $result_dir/2_pdn.odb
read_sdc $sdc_file
use_extraction_rules $rc_rules_file
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Synthesis buffered nets before the cells had places
remove_buffers

# Wire length alone: the chains are not stitched yet, so timing would only
# see the scan flops' open inputs
global_placement -density $place_density -random_seed $place_seed

write_db  $result_dir/3_place.odb
write_def $result_dir/3_place.def
