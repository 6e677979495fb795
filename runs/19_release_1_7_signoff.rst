.. ===========================================================================
.. 19_release_1_7_signoff.rst   release 1.7: the pads' TopVia2, signed off
.. ===========================================================================

=====================================================
Run 19: release 1.7, the pads' TopVia2, signed off
=====================================================

1 Purpose
=========

The kit's main DRC deck, run on the pad ring cut out of release 1.6's GDS,
finds TopVia2 cuts of the wrong size (TV2.a) and too close together
(TV2.b) in the core supply pads and their bond pads, where the sign-off
command's DRC found none. Run 19 finds the cause, mends the flow, adds a
project check that holds the pad ring to the kit's main and maximal decks,
and signs off the mended layout as release 1.7: ``make signoff`` from a
clean checkout of commit 59d0a75, with the locked limits beside it and an
empty build folder, and ``signoff run --release`` on the same layout
beside it, into a folder of its own.

2 Cause
=======

Release 1.6's layout was rebuilt from commit 6ddfc70 (final DEF SHA-256
2a3a7cc546db, release 1.6's). Every TopVia2 cut in its GDS is 0.9 um
square, as the rule wants. Of the flow's own via arrays, 18 lie within
1.06 um of a cut that a pad cell or a bond pad draws itself: 12 arrays of
70 x 70 um over the bond pads of the 12 core supply pads, and 6 of 65 x 15
um (or 15 x 65 um) inside the six ``sg13g2_IOPadVdd`` cells. Their cuts
lie on a grid of their own, 0.04 to 0.4 um off the cells' cuts nearby, so
that the two sets merge into shapes wider than 0.9 um and stand closer
than 1.06 um to each other.

The power grid stage made them. Its last step joins the pad straps to the
ring and the pads with ``add_pdn_connect`` between TopMetal1 and TopMetal2
over the existing shapes, and those include the two plates of a supply
pad's own pin (TopMetal1 0 to 80 x 140 to 158 um and TopMetal2 7.5 to 72.5
x 141.5 to 156.5 um in ``sg13g2_IOPadVdd``) and of its bond pad (both
plates 70 x 70 um). The cells join those plates with cuts of their own.
The step has stood since the first layout flow, so the GDS of earlier
releases is expected to hold the same arrays; only release 1.6's was
measured.

The sign-off command's DRC takes the pad cells and bond pads as black
boxes ("black boxes, not checked inside: ..., bondpad_70x70, sg13g2_Corner,
..." in its notes), so it checked no cut over them, and it leaves the kit's
extra rules out at this size.

3 The mend
==========

Commit 5ef08eb: after the last connection step, the power grid stage takes
out each via whose cuts lie wholly on shapes of one pin of one pad (or bond
pad) on both of its layers, and prints each one. It takes out exactly the
18 arrays, 12 on VDD and 6 on VSS; the straps' own vias at the pads stay.
The straps still end on the pads' inner supply shapes, and the feed points
of the sign-off's drop analysis stay on the straps. Every later stage
repeats exactly: the final DEF (SHA-256 df3636aa2aa3) differs from
release 1.6's only by the 18 vias.

4 The pad ring check
====================

Commit 3ce8221 adds ``make pad-ring-drc``. ``scripts/pad_ring_gds.py``
writes all that lies outside the core box of the final GDS: each top-level
instance and shape that reaches past the core is kept whole, so the cut
draws no new edge, and standard cells are left out, since their layouts
reach 0.24 um past the core's edge and, alone, break pSD.k (31 markers in
a first cut that kept them). ``scripts/pad_ring_drc.py`` runs the kit's
``run_drc.py`` on it: the 37 tables of the main deck and the maximal deck,
with the offgrid, angle and recommended rules and without density, which a
cut-out cannot meet. It fails on any marker of a rule that the kit
requires, on a table or deck that did not finish and on results that it
cannot read. Markers of the kit's recommended rules may be known with
their exact count. It takes about 15 minutes with four jobs, most of it in
the maximal deck, and runs beside the sign-off command in ``make
signoff``. Its case, ``make pad-ring-drc-case``, runs in CI in about 30 s.

The check on release 1.6's GDS (its pad ring, cut before the check left
standard cells out, cut again by the check) and on release 1.7's, with the
same known counts::

    release 1.6
    pad_ring_drc: 38 tables ran (37 of the main deck and the maximal deck), 863 rules, 20279 markers
    pad_ring_drc: Pad.gR (recommended): 140 markers: Min. recommended TopMetal1 (within dfpad) enclosure of TopVia2 = 1.40
    pad_ring_drc: Pad.kR: 6365 markers where 576 are known
    pad_ring_drc: TV2.a (required): 4584 markers: 5.24. TV2.a : Min. and max. TopVia2 width: 0.9 µm at (2861.910, 2478.545); ...
    pad_ring_drc: TV2.b (required): 8420 markers: 5.24. TV2.b : Min. TopVia2 space: 1.06 µm at (2845.895, 2478.545); ...
    pad_ring_drc: FAIL: 13145 faults in the pad ring of build/ring_before.gds

    release 1.7 (run 19)
    pad_ring_drc: 38 tables ran (37 of the main deck and the maximal deck), 863 rules, 1346 markers
    pad_ring_drc: PASS: the pad ring of build/pnr/final.gds breaks no rule of the kit's main and maximal decks
      beyond the known Pad.d1R=65, Pad.fR_M2=415, Pad.fR_M3=52, Pad.fR_M4=52, Pad.fR_M5=52, Pad.fR_TM1=52,
      Pad.fR_TM2=82, Pad.kR=576

The markers that stay are the kit's recommended rules where the bond pads
meet the kit's pad cells, given in the table below. The decks count a
marker once in each cell that holds it.

=========  ===============================================================  =======
Rule       Where                                                            Markers
=========  ===============================================================  =======
Pad.kR     TopVia2 under the pad opening, in the bond pad's own layout:     576
           its 144 cuts in each of its four orientations
Pad.fR     pad-cell metal of Metal2 to TopMetal2 that leaves the bond pad   705
           by less than 7 um (the sign-off command notes the same 705)
Pad.d1R    a pad cell's Activ 8.1 um from the pad opening, against 11.2 um  65
=========  ===============================================================  =======

On release 1.6's GDS the flow's arrays under the bond pads' openings also
broke Pad.gR (140) and added 5,789 Pad.kR markers.

5 The run
=========

* ``make signoff`` exited 2 after 63 minutes (3,781 s): synthesis and
  layout took about 3 minutes, the GDS 12 and the sign-off command 39. Its one failed step is
  the budget-0 proof (section 6); the sign-off command and every other
  project check passed. The final DEF has SHA-256 df3636aa2aa3, the final
  ODB ed4305cdb73f and the final GDS 2c50d4cccd00.
* The power grid stage's lines, the first and last::

      pad via: VDD via6_7_70000_70000_35_35_1960_1960 removed at 3135.000 2077.000, on IO_BOND_u_pad_east_vdd0/pad
      pad vias: 18 removed

* The sign-off command's verdict in the make signoff, and that of
  ``signoff run --release`` on the same build (2,325 s)::

      SIGNOFF PASS jackdaw: 30 passed; not applicable: frozen, rebuilt, levels, faults

  The record check passed 20 of 20 figures, so ``runs/signoff.csv`` stands;
  DRC passed 3 of 3 items and LVS 25 of 25.
* The project checks that passed: the four-state check of RTL and netlist,
  the scan shift (8 chains of 1,099 to 1,100 flip-flops, 14 lockup
  latches), the virus length (8,759 cycles), the floorplan check with the
  final GDS's keep-out and on the stitched layout, the pad ring check
  (section 4), the clock tree check at slow and fast, the power at the
  chip's rate, the drop, the current density, the filter choice beside the
  threshold, the rest probe, the proof against release 1.4 and the macro
  idle check.
* ``make handoff`` built every view from this layout and read each back
  (section 7).

6 The budget-0 proof
====================

``make equivalence-budget`` failed in this run, and again from the working
tree of commit edec7d7, whose RTL and proof scripts are release 1.6's::

    registers that differ: 375 found, 139 listed
    equivalence-budget: u_core.u_rot.u_seq.angle_at[4] differs without the allowance spent: FAIL
    equivalence-budget: u_core.u_rot.u_seq.angle_at[5] differs without the allowance spent: FAIL

Run 18 passed it with the same RTL, the same reference and the same tool
versions on another machine; two runs of the job from reset here gave the
same witness. The judge wants the allowance register ``spent`` at 1 among
the leaves of every register that differs. The two bits that fail are the
only ones whose list of leaves has 64 entries, the most of any, and
``spent`` is not among them, while it is at 1 among the leaves of
``angle_at[3]``, which has 23. A list cut short at 64 leaves
would explain the miss, but the tool's documentation names no such bound,
so that was not shown. The check was not changed, and stands in the README
as a miss.

7 Results
=========

Every figure of the sign-off command and of the project checks equals
run 18's, since the layouts differ only by the 18 vias in the pads:
setup +1.253 ns at slow, hold +0.244 and +0.091 ns, shift setup +3.360
ns, insertion delay from the pad 2.373 and 1.133 ns and from the port
3.485 and 1.608 ns, skew 0.316 and 0.197 ns, flip-flop spread 0.227 and
0.173 ns, a rest 1.159 mW, the block at the chip's rate 2.374 mW,
work_write 17.585 mW, frame_rest 3.979 mW, virus power 153.05 mW, drop at
1.25 x virus power 13.15 and 13.45 mV and at 1.25 x sustained power 3.67
and 2.84 mV, current density 0.346 of the limit, 47,789 logic cells,
mutants 28 of 30 and 17 of 20, coverage 99.51% and 98.69%. The current
density check now finds no via inside a pad cell or bond pad on either
rail.

``make handoff`` built every view from this layout in 198 s and read each
back: every driver has parasitics, the GDS read-back finds the top cell,
52 pads on as many bond pads, 11 macros and the seal ring, and the timing
models' read-back gives setup +1.201 ns and hold +0.226 ns at slow and hold
+0.100 ns at fast in ``func``, as in run 18.

``make final-images`` drew the layout picture of ``runs/images`` again
from this layout.

8 What is open
==============

The open items of the README stand, with the budget-0 proof's miss of
section 6 and the recommended rules of section 4 added.
