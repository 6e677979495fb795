.. ===========================================================================
.. 17_release_1_6.rst   release 1.6, status copy and keep-out fill
.. ===========================================================================

==================================================
Run 17: release 1.6, status copy and keep-out fill
==================================================

1 Purpose
=========

Release 1.6 mends two faults of release 1.5. During a core soft reset the
ring's status copy could load the core's cleared bundle, so reads of
STATUS, JOB_STEPS, ROTATIONS, STEPS, BLOCKS and DECISION returned zeros at
about half of the phases of the reset, against the interface document,
section 10. And the kit's metal fill filled the process monitor's keep-out
in the final GDS, because the merge drops the DEF's obstructions. Run 17
is ``make signoff`` from a clean checkout of commit be97b25, with
``signoff run --release`` on the same layout beside it. It met every check
but two: the record of sign-off figures, and the clock check's insertion
delay from the clock port. Both are mended after it, and run 18 signs off
the release.

2 The status copy
=================

The core sends status continuously, so a request toggle is nearly always
on its way through the ring's synchronizer. CONTROL bit 0 rises at the ring
edge E0, and the core reset clears the bundle, the request and the
snapshot flag a few nanoseconds later. The flag's two-stage synchronizer
still reads 1 at E1 and E2, so a toggle that had reached ``request_seen``
at E0 or E1 loaded the cleared bundle. Commit 9832514 blocks the status
take while CONTROL bit 0 is set. The other transfers from the core to the
ring carry no data into a ring register: the configuration acknowledge and
the snapshot flag only decide when the ring sends a bundle, and a core
without a snapshot since its reset is sent one again.

The bench's new ``status_hold`` test sets CONTROL bit 0 sixteen times, one
ring cycle later each time over four status transfers and spread over the
``clk`` period, and holds every read during the reset to the read before it.
Its results are given in the table below.

================================  ======================  ================
Run                               Before the mend         After the mend
================================  ======================  ================
``status_hold``, Verilator        7 of 16 resets fail     16 of 16 hold
``status_hold``, the simulator    the same 7 fail         16 of 16 hold
sign-off bench check              17 of 18 items          18 of 18 items
================================  ======================  ================

A failing reset reads, for example, ``STATUS 00000008, then 00000000;
STEPS 00000020, then 00000000``. The test shares the bench run of
``together``, which now takes 5.2 to 5.8 s in the bench check instead of
1.8 s.

The proofs against releases 1.3 and 1.4 give their references the same term
(commit 62bf9e8). With it, ``make equivalence-rtl`` passes all four jobs and
``make equivalence-budget`` finds the same 80 new registers. With the
reference left as it was, the release job fails on 168 points, the 167 bits
of ``u_core.u_ring.u_regs.status`` and its acknowledge, so the status take
is the one change of function.

3 The keep-out fill
===================

The GDS flow now draws the kit's no-fill layer of each layer in
``keepout_layers`` (Metal1 to TopMetal1) over ``keepout_area`` before the
kit's fill runs, and the floorplan check holds the final GDS to the
keep-out with the same settings (commits a89b094 and 01613c6). The kit's
deck checks the no-fill layers only in its grid and angle rules, so the
boxes stay in the GDS. On release 1.5's layout, rebuilt from its own
flow, the GDS check found the fill given in the table below, and passed on
the same layout with the mend.

=========  ===============================
Layer      Fill in the keep-out, release 1.5
=========  ===============================
Metal1     43,486 um\ :sup:`2`
Metal2     44,100 um\ :sup:`2`
Metal3     40,000 um\ :sup:`2`
Metal4     40,000 um\ :sup:`2`
Metal5     40,000 um\ :sup:`2`
TopMetal1  42,330 um\ :sup:`2`
=========  ===============================

The kit's density-only DRC passed on that mended GDS. It reports only
failing windows, so the density of the 800 um windows beside the keep-out
was measured apart, on an approximation of the deck's window grid: the
lowest Metal1 window is 28.8% (limit 25%, 29.9% with the fill in) and the
lowest Metal2 window 32.2%. Filler cells west of the keep-out reach 0.07 to
0.24 um into it on NWell and pSD, layers outside the keep-out's rule, which
are not judged. ``make check-floorplan-gds-case`` shows the check failing on
a drawn case and runs in CI.

4 The run
=========

* ``make signoff`` exited 2 after 73 minutes (4,408 s). Synthesis and
  layout took 2.5 minutes and the GDS 17. The final DEF has SHA-256
  f41f7d8c52b9.
* The sign-off command's verdict in the make signoff, the same as that of
  ``signoff run --release`` beside it::

      FAIL  record       19 of 20 items passed, 0 s
              fail excepted_endpoints: 4678, recorded as 4674 (within 0.02)
      SIGNOFF FAIL jackdaw (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

* DRC found no marker and LVS passed. Setup is +1.253 ns at slow and hold
  +0.091 ns at fast; the virus draws 153.03 mW.
* Every project check passed but the clock check at slow. The floorplan
  check judged the final GDS::

      check_keepout_gds: build/pnr/final.gds holds no shape of Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1 in the keep-out 2580, 1930.2 to 2880, 2230.2
      check_floorplan: build/pnr/final.def and build/pnr/final.gds meet the floorplan and scan targets

* The clock check at slow::

      insertion delay from the pad's outer pin 2.393 ns (limit 3.5 ns, margin 1.107 ns)
      insertion delay from the clock port 3.505 ns at u_core.u_stress_sync.u_stage2/CLK (margin -0.005 ns)
      FAIL: insertion delay 3.505 ns from the clock port is over 3.5 ns

5 Clock port
============

Twelve sinks, the stress synchronizer and the decision port's held word,
came 3.505 ns after the clock port. The tree step had trimmed the latest
branches on placement estimates, where the latest flip-flop was at 2.513 ns
from the port. Those estimates give the port's board driver 0.152 ns
against the 1.112 ns of the extracted pad net, and put the two long branch
nets on the way to the twelve sinks (1,480 and 1,624 um, each driven by an
``sg13g2_buf_8``) short of their routed delay. At the tree step the twelve
were not the latest sinks.

Commit b1d7df6 gives the ECO stage, which sizes and buffers on extracted
wires and routes the touched nets again, one more repair: every core clock
sink later than the limit from the port has each ``sg13g2_buf_8`` on its
way from the pad, through the gates, that drives more than 1,000 um of
routed wire take the ``sg13g2_buf_16``. On this layout the ECO enlarges the
two buffers, and the figures of the table below follow at slow.

==============================================  ===================  ===================
Figure, slow corner                             Run 17               After the ECO step
==============================================  ===================  ===================
latest sink from the clock port                 3.505 ns             3.485 ns
latest sink from the pad's outer pin            2.393 ns             2.373 ns
spread of the flip-flops                        0.247 ns             0.227 ns
skew over flip-flops and macros                 0.336 ns             0.316 ns
setup, ECO stage                                +1.204 ns            +1.201 ns
hold at slow and fast, ECO stage                +0.227, +0.100 ns    +0.227, +0.100 ns
==============================================  ===================  ===================

The latest sink is then ``u_core.u_ring.u_core.status_bundle[98]``, whose
way drives no such wire, so the port margin is 0.015 ns. A reserve below
the limit, tried on the same layout, took in 1,422 sinks and a third buffer
and left that sink where it was, so the step keeps to the limit itself.

``runs/signoff.csv`` was recorded from the layout with the ECO step
(commit 8c00541), from a checkout of its own.
