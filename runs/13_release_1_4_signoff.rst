.. ===========================================================================
.. 13_release_1_4_signoff.rst   release 1.4 signed off
.. ===========================================================================

================================
Run 13: release 1.4, signed off
================================

1 Purpose
=========

Run 12 built release 1.4 and failed two checks of the sign-off command,
the Metal5 density of the DRC and one clock buffer's fanout, both fixed
after it (run 12, section 5). Run 13 is ``make signoff`` from a clean
checkout of commit b14ae57, which holds both fixes, with the locked limits
beside it and an empty build folder, and ``signoff run
signoff/jackdaw.toml --release`` on the same layout beside it, into a
folder of its own. It is the sign-off of release 1.4.

2 The run
=========

* ``make signoff`` exited 0 after 131 minutes (7,867 s): synthesis,
  layout and GDS took about 25 minutes, the sign-off command about 90,
  and the project checks the rest.
* The final DEF and netlist have the same SHA-256 (a40b0dca2842 and
  1b7b7f0f6097) as the layout that run 12's clock leaf fix was tried on,
  rebuilt from run 12's placement, so that trial's slack and electrical
  figures (run 12, section 5) were this layout's.
* The sign-off command's verdict in the make signoff::

      SIGNOFF PASS jackdaw: 30 passed; not applicable: frozen, rebuilt, levels, faults

* ``signoff run --release`` on the same build, started once the GDS was
  written::

      note: the kit's extra rules were not run: this is a release of over 10,000 cells
      SIGNOFF PASS jackdaw: 30 passed; not applicable: frozen, rebuilt, levels, faults

  Its report gives ``"verdict": "PASS"`` and ``"release": true``.
* The record check passed 20 of 20 figures against ``runs/signoff.csv``,
  which then held run 12's layout's figures. A run of ``signoff run
  --only bench,size,placement,routing,power,slack,constrained,exceptions,goals
  --record`` on this build wrote this layout's figures, and they replace
  run 12's in ``runs/signoff.csv``: setup +1.184 ns (was +1.247), hold
  +0.095 ns (+0.092), cell area 1.0478 (1.0472) mm\ :sup:`2`, wire 3.981
  (3.964) m, virus power 152.37 (152.32) mW; the others are unchanged.
* The two checks that failed in run 12::

      PASS  electrical   19 of 19 items passed
      PASS  drc          3 of 3 items passed
      PASS  lvs          25 of 25 items passed

* Every project check passed: the four-state check (RTL and netlist), the
  scan shift (8 chains of 1,098 to 1,099 flops), the virus length (8,759
  cycles), the floorplan check on the stitched and final layouts, the clock
  tree check at slow and fast, the power at the chip's rate (every
  window's netlist state equal to the RTL's at its end), the IR drop of
  both workloads, the current density of the grid and of the clock trunk,
  the threshold case, the rest probe (rest and budget runs) and the
  equivalence of the budget-0 RTL (80 registers without partner, exactly
  the new ones; from reset the first difference is a ring read at address
  0x00, CAPABILITY; 352 differing registers found and 151 listed, each only
  with the allowance spent, 201 unlisted and unjudged).

3 Results
=========

The table gives release 1.4 (this run) against release 1.3 (run 09, the
ECO's layout) and against run 12's layout, which differs only by the
Metal5 fill and the clock leaf fix.

=============================  ======================  ======================  ======================
Figure                         Release 1.3 (run 09)    Run 12                  Release 1.4 (run 13)
=============================  ======================  ======================  ======================
func setup WNS, slow           +0.440 ns               +1.247 ns               +1.184 ns
func hold WNS, slow / fast     +0.267 / +0.096 ns      +0.264 / +0.092 ns      +0.274 / +0.095 ns
shift setup slow, hold fast    +3.281 / +0.096 ns      +3.334 / +0.092 ns      +3.333 / +0.095 ns
IR drop, 1.25 x virus          15.55 / 14.66 mV        16.84 / 14.06 mV        16.62 / 13.82 mV
IR drop, 1.25 x sustained      3.62 / 3.15 mV (bench)  4.24 / 3.29 mV (work)   4.71 / 3.29 mV (work)
current density, of the limit  0.555                   0.514                   0.537
clock from the pad, slow       2.290 ns, skew 0.390    2.168 ns, skew 0.495    2.171 ns, skew 0.505
clock from the pad, fast       1.143 ns, skew 0.234    1.008 ns, skew 0.262    1.016 ns, skew 0.247
clock port margin to 3.5 ns    0.098 ns                0.220 ns                0.217 ns
sustained power, chip's rate   11.53 mW (run 10)       6.43 mW                 6.44 mW
virus power, sign-off          152.95 mW               152.32 mW               152.37 mW
virus length                   8,759 cycles            8,759 cycles            8,759 cycles
rotation cycles x lanes        227 x 3 = 681           227 x 3 = 681           227 x 3 = 681
logic cells, registers         46,636, 8,766           47,158, 8,846           47,158, 8,846
utilization, plan (final)      54.3% (56.5%)           54.5% (56.7%)           54.5% (56.8%)
scan chains                    8 of 1,088 to 1,089     8 of 1,098 to 1,099     8 of 1,098 to 1,099
coverage, lines / branches     99.48% / 98.62%         99.48% / 98.53%         99.48% / 98.53%
mutants, all / control         90% / 85%               90% / 85%               90% / 85%
DRC markers, LVS               0, clean                5 (M5Fil.h), clean      0, clean
electrical                     pass                    6 items failed          pass
=============================  ======================  ======================  ======================

The sustained power at the chip's rate is 44.1% below release 1.3's
(target: at least 40%). It splits as below (``make power-rate``, on this
run's typical extraction).

==========  ===========  ========  ==================
Window      Power (mW)   Share     Contribution (mW)
==========  ===========  ========  ==================
job         13.061       0.161%    0.021
frame       21.253       0.073%    0.015
frame_rest  7.176        0.958%    0.069
rest        5.218        91.749%   4.787
work_write  21.916       7.060%    1.547
total                              6.440
==========  ===========  ========  ==================

The sustained drop map takes the working window at the chip's rate, which
draws 22.09 mW in the drop check, more than the block's mean of 6.44 mW.
The worst VDD drop of that map moved from 4.24 to 4.71 mV, at hold buffers
beside (1432, 1138) um, with the clock tree's changed leaf; it stays under
a fifth of the 24 mV limit.

The clock tree check gave a flip-flop spread at slow of 0.310 ns, 0.010
ns over the plan's share of 0.30 ns; the skew limit of 0.6 ns holds with
0.095 ns to spare.

The bench's sustained run, frames back to back at about 98 times the
chip's rate, was powered on this layout with ``make power`` after the
sign-off, on the sign-off run's typical extraction, its drop folder kept
apart from the release's (``make power IR_SUSTAINED=bench
IR_DIR=build/ir_bench POWER_SPEF=...``). It draws 21.60 mW over 787 to
2,099 us of the run, the sustained power at the bench's frame rate,
against 23.48 mW for release 1.2 (run 07); the share of rest in that run
was not measured. Its parts::

    power_breakdown: sustained part clock_ahead         3.055 mW  14.1 %
    power_breakdown: sustained part register_clock      3.918 mW  18.1 %
    power_breakdown: sustained part logic               5.106 mW  23.6 %
    power_breakdown: sustained part macros              5.576 mW  25.8 %
    power_breakdown: sustained core total 21.597 mW, pads 0.027 mW apart

The same command gave 146.03 mW for the virus window.

4 Views, pictures and tables from this run
==========================================

On the build of this run, after the sign-off:

* ``make handoff`` built the views from this layout and read each back:
  every read-back passed, the netlist links 52 pads, 52 bond pads and 11
  macros, and the timing read-back in OpenSTA gave setup +1.127 ns and
  hold +0.249 ns at slow, and hold +0.101 ns at fast, in ``func`` (the
  views time the die alone, with no board driver on the clock port).
* ``make final-images`` drew the layout picture from this run's GDS, and
  ``make step-timing`` the table of timing at each step.
* The drop maps in ``runs/images`` are this run's (virus, and sustained at
  the chip's rate).

5 What is open
==============

* The held class's aim of ten times release 1.3's blocks in range is
  missed (run 11, section 3); the release goes on with the best figure,
  3,746 blocks against 3,566.
* The equivalence of the budget-0 RTL with release 1.3's is not decided by
  the tool (run 11, section 5).
* The throughput goal is missed at 5 and 6 lanes (run 11); the chip has 3.
* The flip-flop spread of the clock tree at slow exceeds the plan's share
  by 0.010 ns (section 3).
