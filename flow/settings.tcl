# ============================================================================
# settings.tcl   layout flow settings by stage
# ============================================================================

# ============================================================================
# Inputs
# ============================================================================

set flow_dir    [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

foreach {variable default} {NETLIST build/synth/jackdaw.v SDC constraints/func.sdc
                            SHIFT_SDC constraints/shift.sdc PNR_DIR build/pnr} {
  if {![info exists ::env($variable)]} {
    set ::env($variable) [file join $project_dir $default]
  }
}
# Commands of the router's own, behind names of the flow
if {![info exists ::env(ROUTER_HOOKS)]} {
  error "ROUTER_HOOKS names no file of the router's commands"
}
source $::env(ROUTER_HOOKS)

set netlist_file $::env(NETLIST)
set sdc_file     $::env(SDC)
set result_dir   $::env(PNR_DIR)
set top_module   jackdaw
set thread_count 6

set kit_dir   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_flow  $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef  $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lefs [list \
  $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit_dir/sg13g2_io/lef/sg13g2_io.lef \
  $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef]

# The kit ships its bond pad as a layout cell only, so the abstract comes
# from the open flow's platform for the same kit.
lappend cell_lefs $kit_flow/lef/bondpad_70x70.lef

set slow_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib]

set fast_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib]

set corners {slow fast}
set corner_libs(slow) $slow_libs
set corner_libs(fast) $fast_libs

# The typical corner is not timed by the stages and serves the hand-off
# views only
set corner_libs(typ) [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib]

# Modes that the stages behind the clock tree time and repair, the main one
# first
set modes {func shift}
set mode_sdc(func)  $sdc_file
set mode_sdc(shift) $::env(SHIFT_SDC)

# Wire estimates foretell extraction by the kit's own rules
set rc_rules_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ============================================================================
# Floorplan
# ============================================================================

# Die and core in um, sized for 53% utilization at LANES = 3. The scan
# netlist holds 879,334 um2 of standard cells and the macros 1,571,874 um2,
# so the core less the keep-out needs 4,624,920 um2 and the whole core
# 4,714,920 um2. The die is the core plus 2 x 360 um, and at 1.25:1 that
# gives a die of 3240 x 2592 um. The core stands 360 um in from every die
# edge, less what its edges lose to the 0.48 um site and the 3.78 um row
# pitch from the die origin, which leaves 2520 x 1867.32 um and 53.1%.
set die_area  {0 0 3240 2592}
set core_area {360 362.88 2880 2230.2}
set site_name CoreSite

# Keep-out for the process monitor, north-east corner of the core
set keepout_area   {2580 1930.2 2880 2230.2}
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Routing tracks on Metal1 to Metal5, and the layers that signals take
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal2 Metal5}
set clock_layers  {Metal2 Metal5}

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

# 70 um bond pad plus 70 um to the seal ring
set pad_offset       140
set pad_depth        180
set io_site          sg13g2_ioSite
set io_corner_site   sg13g2_cornerSite
set pad_corner       sg13g2_Corner
set pad_fillers      {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
                      sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bond_pad         bondpad_70x70
set bond_pad_offset  {5 -70}

# Signal ports stand on their bond pad on the top signal layer; the bond
# pad carries every metal
set signal_port_layer Metal5

# Sides of the signal ports by name, and of the supply pads by the edge in
# their own names; the core supply pairs of each edge
set port_side {
  smp_*     west
  dec_*     east
  ring_*    north
  tck       north
  tms       north
  tdi       north
  tdo       north
  trst_n    north
  test_mode north
  clk       south
  rst_n     south
}
set core_supply_pairs {north 2 south 2 east 1 west 1}
set io_supply_pairs   {north 1 south 1 east 1 west 1}

# Pads in order, west to east on north and south, south to north on east
# and west; each edge is cut into equal slots with the pad centred in its own.
set pad_order(north) {
  u_pad_ring_clk u_pad_ring_din u_pad_ring_dout u_pad_north_iovdd0
  u_pad_north_iovss0 u_pad_tck u_pad_tms u_pad_tdi u_pad_tdo u_pad_trst_n
  u_pad_test_mode u_pad_north_vdd0 u_pad_north_vss0 u_pad_north_vdd1
  u_pad_north_vss1
}
set pad_order(south) {
  u_pad_south_vdd0 u_pad_south_vss0 u_pad_south_iovdd0 u_pad_south_iovss0
  u_pad_clk u_pad_rst_n u_pad_south_vdd1 u_pad_south_vss1
}
set pad_order(west) {
  u_pad_west_vdd0 u_pad_west_vss0 u_pad_west_iovdd0 u_pad_west_iovss0
  u_pad_smp_data[0] u_pad_smp_data[1] u_pad_smp_data[2] u_pad_smp_data[3]
  u_pad_smp_clk u_pad_smp_frame
  u_pad_smp_data[4] u_pad_smp_data[5] u_pad_smp_data[6] u_pad_smp_data[7]
}
set pad_order(east) {
  u_pad_dec_score[0] u_pad_dec_score[1] u_pad_dec_score[2] u_pad_dec_score[3]
  u_pad_dec_score[4] u_pad_dec_score[5] u_pad_dec_score[6] u_pad_dec_score[7]
  u_pad_dec_decision u_pad_dec_valid u_pad_dec_irq u_pad_east_iovdd0
  u_pad_east_iovss0 u_pad_east_vdd0 u_pad_east_vss0
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set large_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set small_macro RM_IHPSG13_1P_256x48_c2_bm_bist

# Each column holds five 512x64 macros, stacked from the south edge of the
# core. MX turns the pin edge north and R0 leaves it south, so slots 0 and 1
# face channel A, 2 and 3 channel B, and slot 4 channel C above the column.
# The covariance macros g and g + 4 share their write data and address and
# one read multiplexer, so each such pair faces one channel, where the
# shared wires fan out, and no bus runs along a column from one channel to
# another. The two classes of a band sit level on either side of the spine,
# and the eigenvector macros take the top slots.
set west_zone_width 360
set column_halo     17
set macro_back_gap  10

# The west column's spine edge falls on the grid of the global router's
# gcells, 15 Metal2 pitches, since a gcell cut by the column's edge lost
# half of its upright tracks at the channel corners
set gcell_size 7.2

# Heights of channels A and B. With 100 um each, about 300 wires met some
# 320 tracks at a mouth, and channel B meets the spine where its logic is
# densest. The columns then end at 1739.6 um, 190 um below the keep-out,
# which leaves channel C wider than the least channel.
set channel_heights {150 250}
set macro_slot_orient {MX R0 MX R0 MX}
set macro_column(west) {cov0 cov4 cov2 cov6 vec0}
set macro_column(east) {cov1 cov5 cov3 cov7 vec1}

# The 256x48 stands along the west pads, pins facing east (R90)
set small_macro_orient   R90
set small_macro_centre_y 1400

# Placement halos, and the least channel in front of a pin edge. The rows
# stand 10 um off a pin edge, so that the 348 Metal2 pins and their tie
# cells have room to turn onto Metal3 before the first row.
set macro_halo_x $column_halo
set macro_halo_y 10
set min_channel  100

# Every channel mouth holds no rows over the column halo, a depth of the
# channel and a depth of the spine, which reaches past the channel so that
# wires turning along the column pass its corners. All buses of a channel
# leave it there, and cells or the via stacks of the mesh took up to a
# fifth of their tracks. With a spine depth of 25 um, the placement of
# release 1.4's netlist put 216 cells in the spine beside the west
# column's channel B corner (69 in release 1.3's), and global routing left
# 8 to 11 upright gcell edges there over their kept share. At 60 um it left
# none after the full reroute.
set mouth_depth        80
set mouth_spine_depth  60
set mouth_spine_margin 30

# Side registers stand in a strip of the channel along their macro's pin
# edge; they belong to the unit two levels above the macro instance
set side_register_depth  30
set side_register_levels 2

# ----------------------------------------------------------------------------
# Root clock gates
# ----------------------------------------------------------------------------

# Each unit that a rest leaves idle has one root gate, fixed at the root of
# its branch: instance pattern, count, branch and, in the spine, the place
# of the gate's centre in um. The spine places lie near the centroid of
# each unit's cells in the placement of release 1.4, on the spine side of
# the west column for the projection unit, whose cells stand in channels B
# and C of the west column and in the west zone. The gate of each memory
# wrapper stands at the mouth of the channel that its macro faces.
set root_gates {
  u_core.u_gtz.u_gate_unit.u_gate            1   {west zone}  {}
  u_core.u_rot.u_gate_unit.u_gate            1   spine        {1830 1190}
  u_core.u_cov.u_gate_unit.u_gate            1   spine        {1845 1970}
  u_core.u_cls.u_gate_unit.u_gate            1   spine        {1650 1435}
  u_core.u_prj.u_gate_unit.u_gate            1   spine        {1545 1635}
  u_core.u_rot.u_*.u_mem.u_gate_unit.u_gate  10  mouth        {}
}

# Every instance that matches these must be one of the root gates above
set root_gate_patterns {*.u_gate_unit.u_gate}

# The trunk enters the west zone at the west end of channel B, the widest
# channel and the one nearest the Goertzel bank (centroid at 1,490 um)
set west_zone_gate_channel B

# ============================================================================
# Power grid
# ============================================================================

set power_net  VDD
set ground_net VSS

# Core ring on both top metals, between the pads and the core
set ring_width       10
set ring_spacing     5
set ring_core_offset 6

# Straps from each core supply pad to the ring
set pad_strap_width 28

# Metal1 rails along the rows
set rail_width 0.44

# Meshes over the whole core. The vertical straps start 50 um in, which puts
# the first strap past each channel mouth, and its rail stacks, 30 um clear
# of the mouth in both columns.
set mesh_vertical_layer    TopMetal1
set mesh_vertical_width    10
set mesh_vertical_pitch    100
set mesh_vertical_offset   50
set mesh_horizontal_layer  TopMetal2
set mesh_horizontal_width  10
set mesh_horizontal_pitch  100
set mesh_horizontal_offset 30

# Columns of cuts in the stacks from the rails up to the vertical mesh. A
# stack as wide as the strap closed 10 um of Metal2 and Metal4 tracks at
# every strap, a fifth of them over the core. Six cuts leave each rail with
# under 0.2 mV more drop, as it draws about 10 uA from a stack.
set rail_stack_columns 6

# Straps over the 512x64 macros only, across their Metal4 supply pins
set macro_strap_layer  Metal5
set macro_strap_width  3
set macro_strap_pitch  24
set macro_strap_offset 6

# TopMetal1 straps over the turned 256x48
set small_macro_strap_width  4
set small_macro_strap_pitch  20
set small_macro_strap_offset 4

# ============================================================================
# Placement
# ============================================================================

set place_density 0.62
set place_seed    1

# Utilization of the floorplan in percent: standard cells of the scan
# netlist and macros over the core less the keep-out
set utilization_target    53
set utilization_tolerance 3

# ============================================================================
# Scan
# ============================================================================

# Chains and their balance, in flops between the longest and the shortest
set scan_chain_limit  8
set scan_chain_spread 1

set scan_twin(sg13g2_dfrbp_1)  sg13g2_sdfrbp_1
set scan_twin(sg13g2_dfrbp_2)  sg13g2_sdfrbp_2
set scan_twin(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set scan_twin(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2
set scan_lockup_latch sg13g2_dllrq_1

# Scan enable tree
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8

# Levels of the enable tree, counted from its leaves, whose buffers the ECO
# stage restores to the buffer above
set scan_enable_restore_level 2

# Chain ends, the test mode pad, and what stays off the chains
set scan_in_pads {
  u_pad_smp_data[0] u_pad_smp_data[1] u_pad_smp_data[2] u_pad_smp_data[3]
  u_pad_smp_data[4] u_pad_smp_data[5] u_pad_smp_data[6] u_pad_smp_data[7]
}
set scan_out_pads {
  u_pad_dec_score[0] u_pad_dec_score[1] u_pad_dec_score[2] u_pad_dec_score[3]
  u_pad_dec_score[4] u_pad_dec_score[5] u_pad_dec_score[6] u_pad_dec_score[7]
}
set test_mode_pad        u_pad_test_mode
set unscanned_clock_pads {u_pad_tck}
set sync_first_stage     *u_stage1

# ============================================================================
# Repair
# ============================================================================

set repair_setup_margin 0.0

# Lead of a root gate's clock ahead of its registers, which the repairs
# before the tree take for the tree below the gate. The trees below the
# root gates took 1.2 to 1.6 ns at the slow corner, the most below the
# gates of the rotation engine and the projection unit.
set root_gate_clock_lead 1.5

# ============================================================================
# Clock tree
# ============================================================================

set core_clock     clk
set core_clock_pad u_pad_clk

# The kit's clock gate with a test enable, behind the clock gate wrapper,
# and the gates whose enable checks are reported one by one
set clock_gate_cell     sg13g2_slgcp_1
set macro_gate_patterns {*.u_gate_macro.u_gate}

# Limits of the specification, and the fanout limit of the kit's Liberty,
# which binds clock nets too
set clock_latency_limit 3.5
set clock_skew_limit    0.6
set clock_leaf_fanout   8

# Skew bound of the tree builder, which otherwise spends skew on timing.
# Buffers alone build the tree, since the smallest buffers and inverters put
# 0.4 ns stages on some branches and left 70 flip-flops 0.3 ns late. The
# buf_4 is left out too. Below the root gates its stages took about 0.2 ns,
# and without it the latest register of the first placement with root gates
# came 0.22 ns earlier, at 2.39 ns from the clock port after the tree.
set clock_max_skew 0.25
set clock_buffers  {sg13g2_buf_8 sg13g2_buf_16}

# A macro clock that comes later than this lead ahead of the mean flip-flop
# is moved up the tree. An early macro clock gives the read path and the
# hold of the macro inputs time within the skew limit.
set macro_clock_lead      0.15
set macro_clock_tolerance 0.05

# Moves of tree cells up one level, to bring the latest flip-flops earlier,
# and the share of the flip-flop spread kept for repair and routing, which
# added 0.04 ns from the tree to the final layout
set clock_trim_moves     40
set clock_spread_reserve 0.05

# Wire that a small tree buffer on the way to a core clock sink later than
# the limit from the clock port may drive after routing. A buffer with a
# longer one takes the large tree buffer in the ECO stage.
set clock_upsize_wire 1000

# Hold is repaired to this margin at both corners, since the inputs of the
# macros need 0.85 to 1.4 ns of hold at the slow corner
set hold_margin 0.1

# ============================================================================
# Global route
# ============================================================================

# Setup slack that the repair on global routes keeps in hand, a tenth of
# the core clock's period. With none, the repair took every path's slack
# above zero as free, sized the cells of met paths down for area and moved
# the Goertzel multiplier's cells off the sagging rails, which left its
# product paths 0.44 ns at the slow corner.
set route_setup_margin 0.87

# Share of each layer's tracks kept back from the global router. Metal2
# keeps about half for pin access, Metal3 less, since the channel buses run
# on it in long straight wires, and Metal4 and Metal5 hold no cell pins.
# With the 0.65, 0.5 and 0.15 that speed up detailed routing, a few gcell
# edges at the channel mouths stayed one or two tracks over; with 0.25 on
# Metal3, one edge did in one of three placement seeds.
set global_route_adjustments {Metal2 0.45 Metal3 0.2 Metal4 0.1 Metal5 0.1}

# Metal1 keeps this far from the edge of every macro. The macros' LEF gives
# their Metal1 as a plain obstruction, so the router held a 135 um wire
# 0.19 um from a wide Metal1 shape of the memory, where the kit's wide-metal
# rule (M1.e) asks for 0.22 um.
set macro_metal1_margin 0.5

# Antenna diodes, and the share of the antenna ratios that they keep free
set antenna_diode  sg13g2_antennanp
set antenna_margin 30

# ============================================================================
# Detailed route
# ============================================================================

# Signals route on Metal1 to Metal5 only; the top metals carry the grid
set detailed_route_layers {Metal1 Metal5}
set detailed_route_iterations 64

# ============================================================================
# Fill
# ============================================================================

# Filler cells only: the kit's decap cells break rule M1.b
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
