.. ===========================================================================
.. 12_release_1_4.rst   release 1.4, the engine rests by block
.. ===========================================================================

===============================================
Run 12: release 1.4, the engine rests by block
===============================================

1 Purpose
=========

Release 1.4 paces the rotation engine by block (specification, section
6.9; runs 10 and 11). Run 12 is ``make signoff`` from a clean checkout of
commit 300399d, with the locked limits beside it and an empty build
folder, and ``signoff run signoff/jackdaw.toml --release`` on the same
layout beside it. It is the first layout built from the merged sources, in
full from synthesis and in the fixed outline. The sign-off command failed
two checks, DRC and electrical, so release 1.4 is not signed off by this
run; section 5 gives the faults and their fixes.

2 Runs before the release run
=============================

* The first make signoff of the new sources (commit a4fa13c) stopped at
  global route with 8 to 11 upright gcell edges over their kept share in
  the spine beside the west column's channel B corner, where the placement
  had put 216 cells against 69 in release 1.3's layout. Lowering the kept
  share of Metal2 or Metal4 left 4 and 6 edges; a row-free spine corner of
  60 um instead of 25 left none after the full reroute (commit 77d938c).
* The make signoff of commit 77d938c was stopped in its GDS step: the
  power sum at the chip's rate, tried on a trial layout, found no window of
  working cycles without a writing step, since with the engine resting
  every whole tile of work holds one. Such cycles now count with the
  writing windows (commit a3aa3e7).
* The make signoff of commit a3aa3e7 built the layout of this release. Its
  final DEF and netlist have the same SHA-256 as the release run's
  (90395d1ed47d and 8df8d908aa18). Its sign-off figures were recorded with
  ``signoff run --record`` (bench, size, placement, routing, power, slack,
  constrained, exceptions and goals) into ``runs/signoff.csv``, commit
  300399d, since the record check compares every release with that file.
  Its own sign-off run was stopped after LVS to free the machine, so its
  current density check, which reads that run's drop solution, failed; its
  other project checks passed with the figures of section 4.

3 Setup margin
==============

Release 1.2 and 1.3 met the slow corner with +0.440 ns, on the Goertzel
bank's product paths. The layout stages of release 1.3 gave +0.968 ns after
the clock tree and +0.213 ns after global route: the repair on global
routes, run with no margin, sized met paths down for area and moved 224
cells off the most sagging rails, 124 of the 127 that moved over 20 um in
the Goertzel multiplier, which stretched its nets from 756 to 1,499 um on
the worst path. The product gate's subtree was balanced (its 122 sinks
within 0.017 ns of the mean), and the early capture of that path, 0.2 ns,
came from its launch on a late leaf, as in release 1.1. The repair on
global routes now keeps 0.87 ns and moves no cell. From release 1.3's
placement this gave +1.286 ns at sign-off; release 1.4's layout gives
+1.247 ns, on an SRAM read into a covariance memory's read register, with
the product paths no longer among the worst.

4 Results
=========

The table gives release 1.4 against release 1.3 (run 09, the ECO's
layout). Power at the chip's rate comes from ``make power-rate`` with the
sign-off run's typical extraction.

=============================  ======================  ======================
Figure                         Release 1.3 (run 09)    Release 1.4 (run 12)
=============================  ======================  ======================
func setup WNS, slow           +0.440 ns               +1.247 ns
func hold WNS, slow / fast     +0.267 / +0.096 ns      +0.264 / +0.092 ns
shift setup slow, hold fast    +3.281 / +0.096 ns      +3.334 / +0.092 ns
IR drop, 1.25 x virus          15.55 / 14.66 mV        16.84 / 14.06 mV
IR drop, 1.25 x sustained      3.62 / 3.15 mV (bench)  4.24 / 3.29 mV (work)
clock from the pad, slow       2.290 ns, skew 0.390    2.168 ns, skew 0.495
clock from the pad, fast       1.143 ns, skew 0.234    1.008 ns, skew 0.262
clock port margin to 3.5 ns    0.098 ns                0.220 ns
sustained power, chip's rate   11.53 mW (run 10)       6.43 mW
virus power, sign-off          152.95 mW               152.32 mW
virus length                   8,759 cycles            8,759 cycles
rotation cycles x lanes        227 x 3 = 681           227 x 3 = 681
logic cells, registers         46,636, 8,766           47,158, 8,846
utilization, plan (final)      54.3% (56.5%)           54.5% (56.7%)
scan chains                    8 of 1,088 to 1,089     8 of 1,098 to 1,099
coverage, lines / branches     99.48% / 98.62%         99.48% / 98.53%
mutants, all / control         90% / 85%               90% / 85%
DRC markers, LVS               0, clean                5 (M5Fil.h), clean
electrical                     pass                    6 items failed
=============================  ======================  ======================

The sustained drop map of release 1.4 takes the activity of the working
window at the chip's rate (22.11 mW in the drop check), which draws more
than the block's mean of 6.43 mW; release 1.3's took the bench's
sustained run. The power at the chip's rate splits as below, every
window's netlist state equal to the RTL's at its end.

==========  ===========  ========  ==================
Window      Power (mW)   Share     Contribution (mW)
==========  ===========  ========  ==================
job         13.064       0.161%    0.021
frame       21.264       0.073%    0.015
frame_rest  7.160        0.958%    0.069
rest        5.205        91.749%   4.776
work_write  21.931       7.060%    1.548
total                              6.429
==========  ===========  ========  ==================

The 4,373 working cycles without a writing step lay only in tiles shared
with a job or a rest and count with ``work_write``. The sustained power is
44.2% below release 1.3's (target: at least 40%).

The sign-off command's verdict::

    SIGNOFF FAIL jackdaw (not signed off): 28 passed; failed: drc, electrical;
    not applicable: frozen, rebuilt, levels, faults

The record check passed all 20 figures against ``runs/signoff.csv``. The
project checks passed: the four-state check, the scan shift, the virus
length, the floorplan check, the clock tree check, the power at the chip's
rate, the IR drop, the current density, the threshold case, the rest probe
and the equivalence of the budget-0 RTL (80 registers without partner,
exactly the new ones; the first difference from reset a ring read of
CAPABILITY; 352 differing registers found and 151 listed, each only with
the allowance spent). ``signoff run --release`` on the same layout failed
the same two checks.

5 Faults, fixes and what is open
================================

The two failed checks of the sign-off report::

    FAIL  electrical   13 of 19 items passed
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_4_2__f__000780_/X 9 (at most 8)
            (the same in both modes at all three corners)
    FAIL  drc          3 of 4 items passed
            fail rule/M5Fil.h: 5 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage
            ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1600.00, 800.00),
            (1600.00, 1200.00), (2000.00, 800.00) and 2 more


* DRC, rule M5Fil.h: Metal5 with its fill covered 24.3 to 24.9% of five
  800 um windows over the spine, against 25%; release 1.4's layout has 6.5%
  less wire than release 1.3's (3.96 against 4.24 m). The project's fill
  had left Metal5 to the kit's script. It now adds 1 um squares of Metal5
  in the core, 0.42 um clear of every Metal5 shape and off the macros, as
  it did for Metal2 to Metal4 (``flow/fill_gds.py``). The GDS of the same
  layout (DEF 90395d1ed47d), made again with the new fill (17,703 Metal5
  squares), passed ``signoff run --only drc`` (``PASS drc 3 of 3 items
  passed``).
* Electrical, fanout in both modes at all three corners: the clock buffer
  ``clkbuf_4_2__f__000780_`` drove 9 pins against the library's limit of 8.
  The clock tree step moves the leaf buffer of a late macro up one level,
  and two macros (``u_cov[7]`` and ``u_vec[1]``) moved onto the same net.
  The move now keeps a macro where it is when the net above already has 8
  loads (``flow/cts.tcl``). From the same repaired placement the fixed
  flow left ``u_vec[1]`` in place, and ``signoff run --only
  slack,electrical`` passed both (electrical 19 of 19 items, setup +1.184
  ns, hold +0.095 ns); the clock check
  then gave 2.171 ns from the pad with a skew of 0.505 ns at slow, and
  1.016 ns with 0.247 ns at fast.
* The make signoff of a commit with both fixes, from a clean checkout, and
  ``signoff run --release`` on it were not part of this run, so release
  1.4 was not signed off by it; run 13 made them and signed it off.
* The held class's aim of ten times release 1.3's blocks in range is
  missed (run 11, section 3).
* ``make power`` (the breakdown over the bench's workloads) was not run on
  this layout, so no sustained figure at the bench's frame rate is given
  for release 1.4.
* The equivalence of the budget-0 RTL with release 1.3's is not decided by
  the tool (run 11, section 5).
* The flip-flop spread of the clock tree at the slow corner is 0.317 ns,
  0.017 ns over the plan's share of 0.3 ns; the skew limit of 0.6 ns holds.
* The hand-off views (``make handoff``, every read-back passed) and the
  layout picture of the README were made on the build of the make signoff
  of commit a3aa3e7, whose DEF and netlist equal this run's, before the
  fill fix. The step timing table and the drop maps come from this run.
