.. ===========================================================================
.. 18_release_1_6_signoff.rst   release 1.6 signed off, with its hand-off
.. ===========================================================================

===============================================
Run 18: release 1.6, signed off with hand-off
===============================================

1 Purpose
=========

Run 17 built release 1.6 and failed the record of sign-off figures and the
clock check's insertion delay from the clock port (run 17, sections 4 and
5). Commit b1d7df6 gives the ECO stage a step that enlarges long-wire tree
buffers on the way to late clock sinks, and commit 8c00541 records the
figures of the layout that follows. Run 18 is ``make signoff`` from a clean
checkout of commit 8c00541, with the locked limits beside it and an empty
build folder, and ``signoff run --release`` on the same layout beside it,
into a folder of its own. It is the sign-off of release 1.6.

2 The run
=========

* ``make signoff`` exited 0 after 67 minutes (4,016 s): synthesis and
  layout took 3 minutes, the GDS 15, and the sign-off command with the
  project checks the rest. The final DEF has SHA-256 2a3a7cc546db and the
  final ODB 8b7b000b8c1c, the same DEF as the layout that
  ``runs/signoff.csv`` was recorded from.
* The ECO stage enlarged two tree buffers::

      eco: the core clock reaches u_core.u_stress_sync.u_stage2/CLK 3.505 ns after its port, 12 sinks over 3.5 ns, 2 tree buffers to enlarge
      eco: 2 tree buffers enlarged, the core clock reaches u_core.u_ring.u_core.status_bundle[98]$_DFFE_PN0P_/CLK 3.485 ns after its port

* The sign-off command's verdict in the make signoff, and that of
  ``signoff run --release`` on the same build::

      SIGNOFF PASS jackdaw: 30 passed; not applicable: frozen, rebuilt, levels, faults

  The record check passed 20 of 20 figures, DRC found no marker outside
  the macros' black boxes, and LVS passed 25 of 25 items.
* Every project check passed: the four-state check of RTL and netlist, the
  scan shift (8 chains of 1,099 to 1,100 flip-flops and 14 lockup
  latches), the virus length (8,759 cycles), the floorplan check with the
  final GDS's keep-out, the clock tree check at slow and fast, the power at
  the chip's rate, the drop, the current density, the filter choice beside
  the threshold, the rest probe, the budget-0 proof, the proof against
  release 1.4 and the macro idle check. The keep-out lines::

      check_keepout_gds: build/pnr/final.gds holds no shape of Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1 in the keep-out 2580, 1930.2 to 2880, 2230.2
      check_floorplan: build/pnr/final.def and build/pnr/final.gds meet the floorplan and scan targets

* ``make handoff`` built every view from this layout and read each back:
  every driver has parasitics, the GDS read-back finds the top cell, 52
  pads, 11 macros and the seal ring, and the timing models' read-back gives
  setup +1.201 ns and hold +0.226 ns at slow and hold +0.100 ns at fast in
  ``func``.

3 Results
=========

The figures of release 1.5 (run 16) and release 1.6 (run 18) are given in
the table below. Where two figures stand, they are the slow and fast
corners, or VDD and VSS.

==============================================  ====================  ====================
Figure                                          Run 16 (a005824)      Run 18 (8c00541)
==============================================  ====================  ====================
setup at slow, sign-off                         +1.291 ns             +1.253 ns
hold at slow and fast, sign-off                 +0.276 ns, +0.091 ns  +0.244 ns, +0.091 ns
shift mode setup at slow                        +3.350 ns             +3.360 ns
insertion delay from the pad's outer pin        2.287 ns, 1.049 ns    2.373 ns, 1.133 ns
insertion delay from the ``clk`` port           3.399 ns, 1.523 ns    3.485 ns, 1.608 ns
skew over flip-flops and macros                 0.312 ns, 0.143 ns    0.316 ns, 0.197 ns
spread of the flip-flops                        0.254 ns, 0.109 ns    0.227 ns, 0.173 ns
earliest macro ahead of the earliest flip-flop  0.058 ns, 0.035 ns    0.089 ns, 0.024 ns
logic cells                                     47,626                47,789
cell area, logic                                1,068,682 um2         1,079,258 um2
wire length                                     4.138 m               4.103 m
rest, chip's rate                               1.133 mW              1.159 mW
work_write, chip's rate                         17.008 mW             17.585 mW
frame_rest, chip's rate                         4.047 mW              3.979 mW
block at the chip's rate                        2.309 mW              2.374 mW
virus power, sign-off                           152.05 mW             153.05 mW
drop at 1.25 x virus, VDD and VSS               16.45 mV, 13.33 mV    13.15 mV, 13.45 mV
drop at 1.25 x sustained, VDD and VSS           2.78 mV, 2.62 mV      3.67 mV, 2.84 mV
current density, 1.25 x virus                   0.524 of the limit    0.346 of the limit
rtl check points on random cycles               631 of 29,652         631 of 29,652
mutants, all and control                        28 of 30, 17 of 20    28 of 30, 17 of 20
coverage, lines and branches                    99.51%, 98.69%        99.51%, 98.69%
==============================================  ====================  ====================

The RTL change adds one term to the ring's status take and a bench test,
so the function checks hold their figures; the mutants' survivors are the
same five (1, 6, 97, 105 and 110). The layout differs throughout, since
synthesis placed the changed netlist afresh: the tree is 0.086 ns later
from the pad, and the block at the chip's rate 2.8% higher, mostly in the
working window. The current density's worst section moved to a Metal1
rail at 0.346 of its limit. The port margin of the clock is 0.015 ns.

``make power-rest`` on this layout renewed *Power of a rest*, and ``make
step-timing``, ``make final-images``, ``make density-map`` and the drop
check drew the table, the layout picture and the maps of ``runs/images``
again. The three largest places left in a rest are the core tree and gates
above idle sinks alone (0.235 mW), the core tree above idle and working
sinks together (0.107 mW) and the sample and ring registers that hold
(0.030 mW).

4 What is open
==============

The open items of the README stand. The port margin of the clock tree,
0.015 ns at slow, is the narrowest figure of this layout.
