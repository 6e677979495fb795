# ============================================================================
# images.tcl   layout pictures of a stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage $::env(STAGE)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $result_dir/$stage.def

set die_height [expr {[lindex $die_area 3] - [lindex $die_area 1]}]
set resolution [expr {$die_height / 1600.0}]

save_image -resolution $resolution $result_dir/$stage.png
save_image -resolution $resolution -display_option {{Nets/*} false} \
  $result_dir/${stage}_cells.png
