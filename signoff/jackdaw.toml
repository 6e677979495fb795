# ============================================================================
# jackdaw.toml   sign-off configuration of the chip
# ============================================================================

include = "signoff/jackdaw.limits.toml"
design = "design.json"

# The layout folder can be set per run (-D layout=FOLDER) to judge a copy
[vars]
layout = "build/pnr"

[files]
synth = "build/synth/jackdaw.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# The layout is built on the kit's own LEF views, whose technology LEF names
# the top via rules that its power grid uses, so sign-off reads the same.
# The bond pad has no LEF in the kit and comes from the open flow's platform.

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# Kit corners, each with the pad library of its conditions

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The virus run prints the bounds of its stress phase. The core grid is fed
# only at the six core supply pairs, each at the feed point of its pad
# strap that the power grid stage prints (west, south, east, north).

[power]
from_ns = "stress_from_ns"
to_ns   = "stress_to_ns"
sources.VDD = [["TopMetal2",  289.0,  390.0], ["TopMetal2",  483.0,  289.0],
               ["TopMetal2", 2433.0,  289.0], ["TopMetal2", 2951.0, 2077.0],
               ["TopMetal2", 2313.0, 2303.0], ["TopMetal2", 2660.0, 2303.0]]
sources.VSS = [["TopMetal2",  309.0,  518.5], ["TopMetal1",  786.0,  309.0],
               ["TopMetal1", 2736.0,  309.0], ["TopMetal2", 2931.0, 2217.0],
               ["TopMetal1", 2486.0, 2283.0], ["TopMetal1", 2833.0, 2283.0]]

# The kit's extra rules are left out, as a release of this size does, and
# the DRC here takes the pad cells and bond pads as black boxes, checking no
# cut over them. The project's pad ring check
# (make pad-ring-drc) runs the kit's main and maximal decks over all that
# lies outside the core, pads and bond pads included.

[decks]
extra_rules = false

# Board drivers of every input, clocks included, as the SDC models them

[[timing.port]]
name   = "*"
modes  = ["func", "shift"]
driver = "sg13g2_buf_8"

# ----------------------------------------------------------------------------
# Output pads
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_dec_score*/pad", "u_pad_dec_decision/pad", "u_pad_dec_valid/pad",
          "u_pad_dec_irq/pad", "u_pad_ring_dout/pad", "u_pad_tdo/pad"]
reason = "the 10 pF board load of the specification lies above the output pad's Liberty max_capacitance of 2.1 pF but inside its delay tables"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Test mode comes first, because every domain but the TAP runs on clk there
# and the domain resets bypass their synchronizers.

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "trst_n"]
reason = "in shift mode the reset pad reaches every scanned flop through the test-mode bypass, and the tester holds it high while the chains shift"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "trst_n"]
reason = "the reset pads assert the reset synchronizer of every domain, which releases on its own clock"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_core.u_ring.u_regs.control[0]*", "u_core.u_ring.u_regs.control[1]*"]
reason = "the core and sample soft resets of the ring control register assert the core and sample reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_smp_rx.u_fifo.write_gray[*", "u_core.u_smp_rx.u_fifo.read_gray[*", "u_core.u_smp_rx.u_fifo.drop_toggle$*"]
reason = "Gray-coded pointers of the sample FIFO and its overflow toggle, each bit into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_smp_rx.u_fifo.entry[*"]
reason = "sample FIFO entries, read only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_dec_tx.request$*", "u_core.u_dec_tx.acknowledge$*"]
reason = "request and acknowledge of the decision handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_dec_tx.word_hold[*"]
reason = "decision word, held stable from the request until the acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ring.u_regs.config_request$*", "u_core.u_ring.u_core.config_acknowledge$*",
          "u_core.u_ring.u_core.snapshot_taken$*", "u_core.u_ring.u_core.status_request$*",
          "u_core.u_ring.u_regs.status_acknowledge$*"]
reason = "toggles of the configuration and status handshakes of the ring, and the snapshot flag"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring.u_regs.config_bundle[*", "u_core.u_ring.u_core.status_bundle[*"]
reason = "configuration and status bundles of the ring, held from their request toggle until the acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_tap.test_ctrl[0]*"]
reason = "stress request of the TAP test control register into its core synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { test_mode = 0 }
stage  = "layout"
reason = "scan flops and chains are stitched after placement, and test_mode held low holds the scan enable low and gives the score pins their functional value"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open while the launching clock is low, where a chain passes from one clock tree to another"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "cov"
text   = ["default: begin"]
reason = "the job sequence assigns only its nine named states, so no input leads to an unused state code"

[[coverage.exclude]]
module = "rot_cordic"
text   = ["default: begin"]
reason = "the angle unit assigns only its six named states, so no input leads to an unused state code"

[[coverage.exclude]]
module = "rot_cordic"
text   = ["end else if (x < -20'sd32768) begin"]
reason = "x starts non-negative in vectoring mode and only grows there, and in rotation mode it starts at 19898 and turns through less than the sum of the arctangent table, about 100 degrees, so it stays above -6000"

[[coverage.exclude]]
module = "rot"
text   = ["D_HOLD23: group_din[g] = {hold[3], hold[2]};", "default: group_din[g] = {2{hold[plan_group_hold[g]]}};"]
reason = "with three lanes the rotation plan sends only the write data codes D_LANES, D_HOLD and D_LANE2, because D_HOLD23 belongs to the plans of four or more lanes"

[[coverage.exclude]]
module = "rot_plan"
text   = ["if (b == 0 && !vec_own_read(i + 1)) begin"]
reason = "only the plans of four and six lanes share one eigenvector read between both bands of a pair, and LANES is 3"
