# ============================================================================
# readback_gds.tcl   hand-off GDS in Magic, against the abstract
# ============================================================================

# Magic goes on after an error in a script, so every failure ends the run
# with a non-zero exit code here.
proc fail {message} {
  puts "readback_gds: $message: FAIL"
  exit 1
}

set gds_file $::env(GDS_FILE)
set lef_file $::env(LEF_FILE)
set top      jackdaw

foreach file [list $gds_file $lef_file] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# ============================================================================
# Pins and outline of the abstract
# ============================================================================

set stream [open $lef_file]
set abstract [read $stream]
close $stream

if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $abstract match width height]} {
  fail "$lef_file gives no size"
}
set pin_rects {}
set pin ""
foreach line [split $abstract "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line match name]} {
    set pin $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line match name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line match x0 y0 x1 y1]} {
    dict lappend pin_rects $pin [list $x0 $y0 $x1 $y1]
  }
}
if {[dict size $pin_rects] == 0} {
  fail "$lef_file holds no pins"
}

# ============================================================================
# Layout
# ============================================================================

drc off
crashbackups stop
gds readonly true
if {[catch {gds read $gds_file} message]} {
  fail "$gds_file: $message"
}
if {$top ni [cellname list topcells]} {
  fail "$gds_file has the top cells [cellname list topcells]"
}
load $top
units microns

set outline [property FIXED_BBOX]
if {[llength $outline] != 4 || [expr {[lindex $outline 2] - [lindex $outline 0]}] != $width ||
    [expr {[lindex $outline 3] - [lindex $outline 1]}] != $height} {
  fail "$gds_file outline $outline differs from the abstract, $width x $height um"
}

# Instances that the hand-off must hold
set counts {}
foreach {cell least} {
  sg13g2_IOPadIn 1  sg13g2_IOPadOut16mA 1  sg13g2_IOPadVdd 1  sg13g2_IOPadVss 1
  sg13g2_IOPadIOVdd 1  sg13g2_IOPadIOVss 1  sg13g2_Corner 4  bondpad_70x70 1
  RM_IHPSG13_1P_512x64_c2_bm_bist 1  RM_IHPSG13_1P_256x48_c2_bm_bist 1  sealring 1
} {
  set count [llength [cellname list instances $cell]]
  if {$count < $least} {
    fail "$gds_file holds $count instances of $cell"
  }
  dict set counts $cell $count
}
set pads 0
foreach cell {sg13g2_IOPadIn sg13g2_IOPadOut16mA sg13g2_IOPadVdd sg13g2_IOPadVss
              sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} {
  incr pads [dict get $counts $cell]
}
if {$pads != [dict get $counts bondpad_70x70]} {
  fail "$gds_file holds $pads pads and [dict get $counts bondpad_70x70] bond pads"
}

# Every pin of the abstract carries a label of its name on one of its shapes
dict for {name rects} $pin_rects {
  box values 0 0 0 0
  findlabel $name
  lassign [box values] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set found 0
  foreach rect $rects {
    lassign $rect left bottom right top_edge
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top_edge} {
      set found 1
    }
  }
  if {!$found} {
    fail "$gds_file has no label $name on its pin"
  }
}

puts "readback_gds: top cell $top, $width x $height um, $pads pads on as many bond pads,\
      [dict get $counts RM_IHPSG13_1P_512x64_c2_bm_bist] + [dict get $counts RM_IHPSG13_1P_256x48_c2_bm_bist] macros,\
      seal ring, [dict size $pin_rects] pins labelled as in the abstract: PASS"
exit 0
