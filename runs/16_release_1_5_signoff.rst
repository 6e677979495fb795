.. ===========================================================================
.. 16_release_1_5_signoff.rst   release 1.5 signed off, with its hand-off
.. ===========================================================================

===============================================
Run 16: release 1.5, signed off with hand-off
===============================================

1 Purpose
=========

Run 15 signed off the first layout of release 1.5 (commit ea5ec44), but
``make handoff`` failed on it: the tree step had left one clock buffer
without a load, and the hand-off's extraction wrote its net without
parasitics. Commit a005824 removes such buffers in the tree step. Run 16 is
``make signoff`` from a clean checkout of that commit, with the locked
limits beside it and an empty build folder, and ``signoff run --release``
on the same layout beside it, into a folder of its own. It is the sign-off
of release 1.5.

2 The run
=========

* ``make signoff`` exited 0 after 124 minutes (7,428 s): synthesis and
  layout took 5 minutes, the GDS with its fill 29, and the sign-off command
  with the project checks the rest. The final DEF has SHA-256
  b4f9a6ba4218 and the final ODB 58421ea92dbb.
* The sign-off command's verdict in the make signoff::

      SIGNOFF PASS jackdaw: 30 passed; not applicable: frozen, rebuilt, levels, faults

* ``signoff run --release`` on the same build::

      note: the kit's extra rules were not run: this is a release of over 10,000 cells
      SIGNOFF PASS jackdaw: 30 passed; not applicable: frozen, rebuilt, levels, faults

* The record check passed 20 of 20 figures against ``runs/signoff.csv``,
  which then held run 15's layout's figures. A run of ``signoff run
  --record --only bench,gatesim,size,placement,routing,power,slack,constrained,exceptions,goals``
  on this layout, from a checkout of its own, wrote this layout's figures,
  and they replace run 15's in ``runs/signoff.csv`` (setup +1.291 ns, hold
  +0.091 ns, virus power 152.05 mW).
* Every project check passed: the four-state check, the scan shift (8
  chains of 1,099 to 1,100 flip-flops and 13 lockup latches), the virus
  length (8,759 cycles), the floorplan check (54.6% on the stitched
  layout), the clock tree check at slow and fast with every root and macro
  gate's enable check, the power at the chip's rate (2.309 mW), the drop
  (virus 16.45 mV and 13.33 mV, sustained 2.78 mV and 2.62 mV at 1.25
  times), the current density (0.524 of the limit, a Metal1 rail), the
  filter choice beside the threshold, the rest probe, the budget-0 proof,
  the proof against release 1.4 and the macro idle check. DRC found no
  marker, and LVS compared 197,790 instances and 61,205 nets with no
  fault.
* ``make handoff`` built every view from this layout and read each back:
  no driver is left without parasitics, and the timing models' read-back
  gives setup +4.289 ns and hold +0.101 ns at fast in ``func``.

3 Results
=========

The layout differs from run 15's by the one clock buffer that the tree step
now removes, and the stages behind the tree place and route around that
change. The figures that moved are given in the table below; every other
figure of run 15 (sections 4 and 5 of its record) holds for this layout.

==============================================  ====================  ====================
Figure                                          Run 15 (ea5ec44)      Run 16 (a005824)
==============================================  ====================  ====================
setup at slow, sign-off                         +1.292 ns             +1.291 ns
hold at slow and fast, sign-off                 +0.271 ns, +0.089 ns  +0.276 ns, +0.091 ns
setup at slow, ECO stage                        +1.184 ns             +1.140 ns
insertion delay from the pad's outer pin        2.292 ns, 1.060 ns    2.287 ns, 1.049 ns
insertion delay from the ``clk`` port           3.404 ns, 1.535 ns    3.399 ns, 1.523 ns
skew over flip-flops and macros                 0.321 ns, 0.155 ns    0.312 ns, 0.143 ns
spread of the flip-flops                        0.255 ns, 0.120 ns    0.254 ns, 0.109 ns
earliest macro ahead of the earliest flip-flop  0.066 ns, 0.035 ns    0.058 ns, 0.035 ns
cell area, logic                                1,068,956 um2         1,068,682 um2
wire length                                     4.131 m               4.138 m
rest, chip's rate                               1.136 mW              1.133 mW
work_write, chip's rate                         17.030 mW             17.008 mW
frame_rest, chip's rate                         4.047 mW              4.047 mW
block at the chip's rate                        2.314 mW              2.309 mW
virus power, sign-off                           152.15 mW             152.05 mW
drop at 1.25 x virus, VDD and VSS               16.40 mV, 13.39 mV    16.45 mV, 13.33 mV
drop at 1.25 x sustained, VDD and VSS           2.71 mV, 2.62 mV      2.78 mV, 2.62 mV
current density, 1.25 x virus                   0.518 of the limit    0.524 of the limit
rtl check points on random cycles               633 of 29,652         631 of 29,652
==============================================  ====================  ====================

``make power-rest`` on this layout renewed *Power of a rest*, and ``make
step-timing``, ``make final-images`` and the drop check drew the table,
the layout picture and the maps of ``runs/images`` again.

4 What is open
==============

The open items of run 15 (section 7 of its record) stand, but the
hand-off, whose views are now built and read back.
