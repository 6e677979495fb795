.. ===========================================================================
.. 15_release_1_5.rst   release 1.5, gates near the roots of the core clock
.. ===========================================================================

=====================================================
Run 15: release 1.5, gates near the roots
=====================================================

1 Purpose
=========

Run 14 broke down the power of a rest on release 1.4's layout: a rest is
91.7% of a block at the chip's rate and drew 5.218 mW, 98.8% of it clock,
because the clock gates stood at the ends of the tree and 1,709 core
registers ran free. Release 1.5 stops the core clock near the roots of the
branches that a rest leaves idle, gates the free-running groups that hold,
and gates the sample and ring clock copies by their own write, without
changing what the chip does (*Jackdaw LFD decoder: plan*, sections 14.3 to
14.6). This run is the first layout of that design. It met every target at
the first attempt, and its sources were signed off with ``make signoff`` from
a clean checkout (section 6). Its hand-off failed on one clock buffer, and
run 16 signs off the layout without it.

2 The change
============

The specification of the gates was written first and read by a reader who
had no part in it (*design review*, section 6), who found two faults: the
held assertions needed case equality, and the macro clock pins needed a
proof of their own. Both fixes are in the specification and the RTL.

The synthesized netlist holds 138 clock gates against release 1.4's 99. The
new ones are given in the table below.

=================================  =====  ==========================================================
Gates                              Count  Opened by
=================================  =====  ==========================================================
root gates of the core units       5      the unit's work, a settle count after it, and its reset
                                          (Goertzel bank, projection, classifier, job control,
                                          rotation engine)
root gates of the memory wrappers  10     the macro's owner busy, its requests in flight, the init
                                          pass and stress mode
macro clock gates                  11     the macro's enable
ring core and decision port        5      each register group's own load condition
sample and ring clocks             8      each register group's own write
=================================  =====  ==========================================================

Seven groups of 437 bits, in the Goertzel bank, the projection unit and the
classifier, ran free in release 1.4 and settle within 8, 2 and 1 edges of
their unit's last activity. They stand behind their root gate on a clock of
their own, with an assertion each (section 3). Every other register behind
a new gate keeps its release 1.4 load condition, which the gate's enable
covers. Over all clocks the free-running registers fall from 1,709 to
181, and those whose clock pin toggles in a rest from 1,823 to 465, mostly
the ring's status copy, which release 1.4's load condition refreshes every
fourth ring edge, and the receiver's pad registers.

3 Function
==========

The function checks run on the RTL of commit 8b2181a, which the release
keeps.

* The locked bench passes 18 of 18 items under sign-off's Verilator, and
  its 12 runs pass under the simulator in four states. The rest probe
  passes on the rest run (4 rests, 52,686 cycles at rest) and the budget run
  (2 rests, 31,294 cycles), the same figures as release 1.4.
* The seven ``held_`` assertions hold in every run. Each was seen to fail
  once on a broken copy: a settle count of 0 fired ``held_tag``,
  ``held_v_input`` and ``held_power``, and with other assertions removed
  ``held_datapath`` and ``held_partial``; ``held_port`` and
  ``held_diagonal`` fired only with a term of the enable left out.
  Several broken copies still ended in ``BENCH PASS``, so for faults of
  the gating the assertions and the proof are the guard, not the bench's
  outputs.
* The proof against release 1.4 (``make equivalence-rtl``, commit b14ae57)
  passed all four of its jobs in 3 minutes: the proof copy register by
  register with every gate as a load enable, the copy with each macro's
  clock moved above its gates and their enables anded into the macro's
  enable, and each kit SRAM model against the same model behind a gate
  opened by its enable. The copy applies 8 proof lines. Its cases fail
  as they must: a classifier root gate with one term left out (the score
  registers differ), a macro gate opened by writes alone (the enables of
  the ten rotation macros differ), the old tracker case, and a model gate
  opened by writes alone.
* ``make macro-idle``: both macro models take 4,000 edges with the enable
  low and every other input moving, and neither output nor contents move.
  Its case, one enabled write among those edges, fails with 4 errors.
* The budget-0 proof against release 1.3 finds the same 80 new registers
  as in release 1.4 and passes as before, with 209 differing registers
  unjudged by the search's time limit (run 11).
* Coverage is 99.51% of lines and 98.69% of branches (release 1.4: 99.48%
  and 98.64%).
* Mutants: 28 of 30 over all modules (release 1.4: 29 of 30) and 17 of 20
  in control logic (the same). The draw changed with the RTL. Survivors:
  1, bit 14 of a held classifier input stuck at 0; 6, ``paused`` never
  reset, as before; 97, the start of a plan half stuck at 1; 105, one term
  of the Goertzel bank's root enable stuck at 1; 110, the saturation term
  of the overflow counter's gate stuck at 1. Mutants 105 and 110 only open
  a gate more often, which no output shows; mutant 1 changes a register
  that is read only after the next column store loads it again. The bench
  is locked in this release, so no test was added for them.

4 Layout
========

The floorplan fixes the 15 root gates at the roots of their branches
(*plan*, section 13.3), and the tree builder builds below each. The first
tree, with the smallest buffer allowed, reached the latest register 3.599
ns after the port at the final layout, over the 3.5 ns limit, and spread
the flip-flops over 0.308 ns. Without that buffer, and with a trim step
that moves the cell above the latest flip-flops up one level, the figures
of the final layout are those of the table below.

==============================================  ====================  ===================
Figure at the slow (fast) corner                Release 1.4 (run 13)  Release 1.5
==============================================  ====================  ===================
insertion delay from the pad's outer pin        2.171 (1.016) ns      2.292 (1.060) ns
insertion delay from the ``clk`` port           3.283 (1.491) ns      3.404 (1.535) ns
skew over flip-flops and macros                 0.505 (0.247) ns      0.321 (0.155) ns
spread of the flip-flops, share 0.3 ns          0.310 (0.175) ns      0.255 (0.120) ns
earliest macro ahead of the earliest flip-flop  0.195 (0.073) ns      0.066 (0.035) ns
==============================================  ====================  ===================

The timing after each stage is given in the table below, in ns, for
``func`` mode.

==========================  ==========  =========  ==========  =========
Stage                       Setup slow  Hold slow  Setup fast  Hold fast
==========================  ==========  =========  ==========  =========
repair, ideal clocks        +0.956      -0.880     +3.883      -1.272
clock tree                  +1.288      +0.231     +4.013      +0.101
global route                +1.262      +0.237     +4.021      +0.100
detailed route              +1.184      +0.221     +4.247      +0.092
ECO and fill                +1.184      +0.242     +4.247      +0.100
==========================  ==========  =========  ==========  =========

Global route had no overflow and detailed route no marker. The enable
checks of the gates at the final layout are met with room: the worst root
gate, ``u_cov[4]``'s wrapper, keeps +1.429 ns of setup at slow, the worst
macro gate +0.281 ns of hold at fast, and the worst of the 112 leaf gates
+1.506 ns of setup. The worst setup path at slow is the reset recovery of
a wrapper's request flag. Cell and macro area rose from 2,619,683 to
2,640,830 um\ :sup:`2`, mostly the larger clock buffers.

.. image:: images/release15_clock.png
   :width: 600px

The picture shows the tree cells, the gates and the macros of the final
layout, with a box at each root gate.

5 Power
=======

The windows of the power at the chip's rate have the same shares as in
release 1.4, and each window's netlist run ends in the RTL's state with no
register or macro word different. Powered on the layout with sign-off's
typical extraction, they give the figures of the table below
(``make power-rate``, ``make power-rest``; *Power of a rest*).

========================  ===========  ===========  ======  ===============
Window                    Release 1.4  Release 1.5  Change  Target
========================  ===========  ===========  ======  ===============
rest                      5.218 mW     1.136 mW     -78.2%  2.61 mW at most
work_write                21.916 mW    17.030 mW    -22.3%  5% above at most
frame_rest                7.176 mW     4.047 mW     -43.6%  5% above at most
block at the chip's rate  6.440 mW     2.314 mW     -64.1%  4.51 mW at most
========================  ===========  ===========  ======  ===============

The rest also meets the aim of 1.9 mW. The clock tree from the pad to the
first gate fell from 3.055 to 0.867 mW and the clock pins of free-running
registers from 1.934 to 0.130 mW. The work windows fell too, because the
macro clocks now take only their enabled edges (4.334 to 1.593 mW of macro
clock pins in work_write). A block takes 0.148 mJ, against 0.41 mJ.

By branch, the rest's clock fell in the west zone from 1.160 to 0.080 mW, in
the spine from 0.839 to 0.136 mW, in the trunk from 0.533 to 0.351 mW and
in channels A to C from 2.154 to 0.364 mW. The three largest places left in
a rest are the core tree above idle sinks alone (0.276 mW, 0.233 mW
removable), the core tree above idle and working sinks together (0.101
mW), and the sample and ring registers that hold with their tree (0.028
mW, 0.010 mW removable). The receiver's sample clock (0.342 mW) and the
register ring (0.258 mW) are now the largest units of a rest.

The virus power of the sign-off run is 152.15 mW, against 152.37 mW. Stress
mode runs no job, so the projection unit, the classifier and the job
control stay gated through the virus, and the virus leaves the ring's
gated registers idle between its reads. This stands as an open item of the
virus, whose bench does not change in this release.

6 Sign-off
==========

The figures of sections 4 and 5 were taken on the layout that the flow
built in a working copy of commit b5dd8e0. ``runs/signoff.csv`` was recorded
from it (commit 5258137), and ``make signoff`` then ran from a clean
checkout of commit ea5ec44 with the locked limits beside it and an empty
build folder, with ``signoff run --release`` on the same layout beside it,
into a folder of its own.

* The final DEF and ODB are those of the working copy (SHA-256
  d2febbcfb12e and 4934222c7019), so every figure above is this layout's.
* ``make signoff`` exited 0 after 130 minutes (7,799 s): synthesis and
  layout took 5 minutes, the GDS with its fill 28, the sign-off command
  about 80, and the project checks the rest. The sign-off command's verdict::

      SIGNOFF PASS jackdaw: 30 passed; not applicable: frozen, rebuilt, levels, faults

* ``signoff run --release`` on the same build::

      note: the kit's extra rules were not run: this is a release of over 10,000 cells
      SIGNOFF PASS jackdaw: 30 passed; not applicable: frozen, rebuilt, levels, faults

* The record check passed 20 of 20 figures against ``runs/signoff.csv``.
* Every project check passed: the four-state check, the scan shift (8
  chains of 1,099 to 1,100 flip-flops and 13 lockup latches), the virus
  length (8,759 cycles), the floorplan check (54.6% on the stitched
  layout), the clock tree check at slow and fast with every root and macro
  gate's enable check, the power at the chip's rate (2.314 mW), the drop
  (virus 16.40 mV and 13.39 mV, sustained 2.71 mV and 2.62 mV at 1.25
  times), the current density (0.518 of the limit, a Metal1 rail), the
  filter choice beside the threshold, the rest probe, the budget-0 proof,
  the proof against release 1.4 and the macro idle check.
* The rtl check proved the netlist equal to the RTL except at 633 of
  29,652 compare points, which rest on 64 random runs of 20,000 cycles with
  no difference. DRC found no marker, and LVS compared 197,338 instances
  and 61,052 nets with no fault.

``make power-rest`` on this layout (the windows of the working copy's
power measurement, on the same layout and RTL) renewed *Power of a rest*.
``make step-timing`` and ``make final-images`` renewed the step-timing
table and the layout picture, and the drop check drew the virus and
sustained maps of ``runs/images``.

``make handoff`` failed on this layout. The macro clock lead of the tree
step had moved the macro gate of ``u_cov[7]`` up past the buffer that drove
it alone, and that buffer (``clkbuf_leaf_2__000941_``) stayed with an empty
net, which the hand-off's extraction writes without parasitics, so its
check of the corner views stops. The tree step now removes buffers left
without a load (commit a005824). On the layout that it builds, one buffer
fewer, setup at slow is +1.140 ns at the ECO stage, the port insertion
delay 3.399 ns and the flip-flop spread 0.254 ns, and no driver lacks
parasitics.

7 What is open
==============

* Mutants over all modules are 28 of 30, one fewer than release 1.4's 29;
  control mutants are 17 of 20 as before. The survivors are listed in
  section 3; the bench is locked, so no test was added.
* The port insertion delay keeps 0.096 ns to the 3.5 ns limit at slow
  (release 1.4: 0.217 ns), because the root gates and their trees add a
  stage to every path.
* The virus leaves the projection unit, the classifier, the job control
  and the ring's gated registers idle (section 5).
* The held groups rest on assertions in the bench's runs, not on the proof.
  That a macro edge with its enable low changes nothing rests on the kit's
  models.
* The bench's runs took 100 to 119 s together on this loaded machine, and
  CI took 1,237 s on a fresh clone beside a sign-off run, against run 14's
  717 s on a quiet machine; the proof against release 1.4 and its cases
  add 256 s, and the function checks took 806 s.
* ``make handoff`` failed on this layout (section 6). Run 16 signs off the
  layout of commit a005824, which removes the buffer, with its hand-off,
  and is the sign-off of release 1.5.
