.. ===========================================================================
.. 03_first_full_pass.rst   first pass to a sealed, filled GDS
.. ===========================================================================

=======================================
Run 03: first full pass to a sealed GDS
=======================================

1 Purpose
=========

This pass took the placed chip through the clock trees, global and detailed
routing, filler cells, the seal ring and fill to a GDS, and ran the whole
sign-off on it in ``func`` and ``shift`` at every corner. It also applied the
final outline at 53% utilization. The layout was built from commit c48f893
(the first sign-off run, A), again from commit 61749bb with the fixes that
run A called for (run B), and by ``make signoff`` from a fresh clone of
commit ef0bdb9 (run C), and the sign-off ran once more after a bench run was
added (run D).

2 Outline
=========

The first outline (run 02) held the stitched netlist at 58.8% and its
channel mouths overflowed. The outline was computed again from the stitched
netlist at ``LANES = 3``, as the specification, section 13.1, derives it:
cells and macros of 2.448 mm\ :sup:`2` over the core less the keep-out at 53%,
at 1.25:1 with 360 um from the die edge to the core on every side.

================================  ======================  ======================
Figure                            Run 02 outline          Applied outline
================================  ======================  ======================
Die (um)                          3170 x 2530             3240 x 2592
Core (um)                         2450 x 1810             2520 x 1867.32
Die area (um\ :sup:`2`)           8,020,100               8,398,080
Channels A and B (um)             100 and 100             150 and 250
Utilization, plan's definition    58.8% (at ``LANES`` 4)  53.0%
Utilization, over the whole core  57.6%                   52.0%
================================  ======================  ======================

Each pair of covariance macros that shares its buses now faces one channel,
the channel mouths hold no rows, and the west column's spine edge lies on the
global router's cell grid. The floorplan check of the stitched layout reads::

    utilization: 53.0 % of the core less the keep-out (target 53 %, tolerance 3), 52.0 % of the whole core
    areas: cells 876116 um2, macros 1571874 um2, core 4705646 um2, keep-out 90000 um2
    scan: 8 chains of 1025 to 1025 flops, 8200 scan flops

3 Timing at each step
=====================

The flow's own timing at each saved stage is given in the table below, in ns,
at both corners in both modes. Placement is timed with ideal clocks and
estimated wires, the tree and global route with propagated clocks and
estimated wires, and detailed route on extracted wires. Every stage reported
no failing endpoint, so TNS is zero throughout.

=====================  ==========  ==========  ==========  ==========  ============
Stage                  func slow   func slow   func fast   shift slow  cell area
                       setup WNS   hold WNS    hold WNS    setup WNS   (um\ :sup:`2`)
=====================  ==========  ==========  ==========  ==========  ============
placement and repair   +0.978      n/a         n/a         n/a         2,489,955
clock tree             +1.190      +0.140      +0.100      +3.125      2,543,570
global route           +1.170      +0.179      +0.100      +3.137      2,545,564
detailed route         +1.078      +0.163      +0.087      +1.301      2,545,592
sign-off, run A        +1.237      +0.198      +0.083      +3.137      2,545,592
sign-off, run B        +1.240      +0.200      +0.084      +3.137      2,545,592
=====================  ==========  ==========  ==========  ==========  ============

The worst setup path at sign-off runs from the read data of a covariance
macro to its read register (``u_cov[4]``, ``A_DOUT[61]`` to ``rdata[61]``),
as the specification, section 13.5, foresees. The worst hold paths end on the
macros' data inputs, which the hold margin of 0.1 ns holds above zero at both
corners.

4 Clock tree
============

The project's clock check measures the core clock from the ``clk`` port,
through the pad, to every flip-flop and macro clock pin, on extracted wires.
Runs B and C read:

==========  ==============  ===============  =====================
Corner      Insertion (ns)  Skew (ns)        Macros ahead (ns)
==========  ==============  ===============  =====================
slow        3.296           0.460            0.205
fast        1.564           0.282            0.081
==========  ==============  ===============  =====================

Both stay inside the specification's 3.5 ns and 0.6 ns, but the slow
insertion delay leaves only 0.2 ns. The tree builder's own skew report after
the tree reads 0.654 ns, because it counts the clock gates' pins as sinks and
adds the uncertainty. The check first ran on wires that the router had not
annotated for timing, and read 1.545 ns. That was wrong, and the check now
annotates the extraction for timing.

5 First sign-off run (A)
========================

Run A (``signoff run signoff/jackdaw.toml -D layout=...``, 40 minutes at six
jobs) ended in ``SIGNOFF FAIL``. Every timing, electrical, clock, crossing,
equivalence, placement, routing, antenna, grid, LVS, power and gate-level
check passed. The failures were pending rows under which nothing failed any
more, and three open items::

    error drop/VDD: power.sources: ['TopMetal2', 2376.0, 289.0] lies on no wire of VDD
    fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
    fail rule/M1.e: 1 of '5.16. M1.e Min. space of Metal1 lines ...' at (802.76, 1739.67)
    fail rule/M2Fil.h: 6 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...'
    fail rule/M3Fil.h: 5 of ...
    fail rule/M4Fil.h: 3 of ...
    fail rule/Pad.kR: 10092 of 'TopVia2 under Pad not allowed ...'
    fail rule/Pad.gR: 1488 of 'Min. recommended TopMetal1 (within dfpad) enclosure of TopVia2 = 1.40'
    error run: runs/signoff.csv has no row for jackdaw

The causes and fixes were these.

* The power sources still gave the pad strap landings of the first outline.
  The power grid stage now prints the feed point of every strap, and the
  sources follow them.
* The kit's fill script had run without its Activ and GatPoly step, which
  takes far longer than the rest of the flow, so the die held 31.4% Activ and
  13.1% GatPoly. The project's fill now adds both outside every cell, 1.5 um
  clear of its outline, in 5 um tiles.
* Between the macro columns the logic holds about 17% of Metal2 to Metal4,
  and the kit's fill, 1.5 to 2 um from other metal, finds little room there.
  The 800 um windows over the spine held 21 to 24%. The project's fill adds
  1 um squares in the core at the kit's least fill spacing of 0.42 um, which
  raised the worst window to about 25.6% (Metal2) by the project's own
  measure.
* The router laid a 135 um Metal1 wire of ``u_core.u_prj.yq_sum[27]`` 0.19 um
  above the top edge of the macro ``u_vec[0]``, whose own Metal1 there is a
  wide shape that the kit's M1.e rule keeps 0.22 um away. The macros' LEF
  gives their Metal1 as a plain obstruction. Global routing now puts a
  0.5 um Metal1 obstruction around every macro.
* Pad.kR and Pad.gR are recommended rules of the kit's extra set, which a
  release of this size leaves out. They mark the TopVia2 arrays of the kit's
  own I/O cells under the bond pads. The configuration now leaves the extra
  rules out and says why.

6 Second sign-off run (B)
=========================

Run B (commit 61749bb, 23 minutes at six jobs, with ``--record``) passed 28
checks and failed drc alone::

    fail rule/GFil.d: 4 of '5.9. GFil.d : Min. GatPoly:filler space to Activ, GatPoly, Cont, pSD, nSD:block, SalBlock is 1.1 um' at (45.15, 47.48) ...
    SIGNOFF FAIL jackdaw (not signed off): 28 passed; failed: drc

The density rules, M1.e and the drop passed. The four markers lie at the
die corners, where the seal ring's chamfer brings its own Activ and pSD
within 1.1 um of the first fill tiles. The project's fill had kept clear of
the cells' outlines but not of the seal ring, which is no cell of the kit.
The fill now keeps 1.5 um from every device layer of the seal ring (commit
bdf4da5). The main figures of run B are given in the table below.

========================================  =============================
Figure                                    Run B
========================================  =============================
setup WNS, func, slow / typ / fast        +1.240 / +3.831 / +3.909 ns
hold WNS, func, slow / typ / fast         +0.200 / +0.142 / +0.084 ns
setup WNS, shift, slow / typ / fast       +3.137 / +5.659 / +6.942 ns
hold WNS, shift, slow / typ / fast        +0.200 / +0.142 / +0.084 ns
TNS, every mode and corner                0
power over the virus window (typical)     160.06 mW, 105.18 mW of it in macros
static drop at 1 x virus power            10.89 mV (0.91%, limit 1.6%)
utilization, placed cells over the core   54.1%
wire length, signal                       3.79 m on Metal1 to Metal5
router violations                         0
LVS                                       clean (25 items)
DRC markers                               4 (GFil.d)
========================================  =============================

7 Third run (C): make signoff from a clean checkout
===================================================

Run C ran ``make signoff`` in a fresh clone of commit ef0bdb9 with an empty
build folder and an empty home. It rebuilt synthesis and every layout stage
to the GDS in about 17 minutes, ran the whole sign-off and then the
project's checks, 54 minutes in all. Its netlist and final DEF were equal,
byte for byte, to those of run B, so the layout repeats exactly at the fixed
thread counts. The sign-off ended::

    PASS  drc          3 of 3 items passed, 1432 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS jackdaw: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check has nothing to compare in a clone outside the project's own
folder, so it reads N/A there. Every project check passed too.

After the ``skips`` bench run was added (commit 2d9535e), the whole sign-off
ran once more in the project's folder on the same layout (run D, 21
minutes). It passed all 29 checks, the lock included, with 17 bench items,
22 gate-level items, coverage of 99.53% of lines and 99.36% of branches,
and the same seven surviving mutants::

    SIGNOFF PASS jackdaw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

8 Project checks
================

The project's own checks on the final layout of run C are listed below.

==============================  ============================================  =======
Check                           Result                                        Verdict
==============================  ============================================  =======
scan shift, final netlist       8 chains of 1,025 flops, 13 lockup latches,   PASS
                                every bit out in order
four-state outputs after reset  control outputs known from release on         PASS
virus length                    8,759 core cycles, stress window 6,118        PASS
clock tree, slow and fast       section 4                                     PASS
floorplan and scan targets      55.2% final, keep-out, pads, macros, chains   PASS
IR drop at 1.25 x power         section 9                                     PASS
==============================  ============================================  =======

9 IR drop at 1.25 times the workload power
==========================================

The project's drop check dumps the nets of the final netlist over the stress
window of the ``virus`` run (16,364 to 69,563 ns) and over two block periods
of the ``sustained`` run (787,063 to 2,100,063 ns), scales every instance's
power by 1.25, and solves both rails fed at the six pad pairs. Run C's final
layout reads as given in the table below, against 24 mV (2% of 1.2 V).

=========  ============  ============  ==========================  ==========================
Workload   Power at 1 x  Power 1.25 x  VDD worst                   VSS worst
=========  ============  ============  ==========================  ==========================
virus      151.13 mW     188.91 mW     14.61 mV (1.22%) at 1437,   14.27 mV (1.19%) at 1358,
                                       654 um                      658 um
sustained  24.98 mW      31.23 mW      3.46 mV (0.29%) at 2183,    3.64 mV (0.30%) at 2072,
                                       1296 um                     741 um
=========  ============  ============  ==========================  ==========================

The virus peak lies in the west column's channel A, beside the spine. The
corner by the keep-out, which the requirements expected to be the hot spot,
lies near three pad pairs and is among the lowest drops. The maps are
the "before" maps of the hand-off:

.. image:: images/ir_virus_vdd.png
   :width: 480px

.. image:: images/ir_sustained_vdd.png
   :width: 480px

The VSS maps are ``images/ir_virus_vss.png`` and ``images/ir_sustained_vss.png``.
The check rejects its own case, a grid fed at the west pair alone, at
44.23 mV on VDD and 39.40 mV on VSS.

10 Surviving mutants
====================

The mutation check of run A passed, with 27 of 30 mutants caught overall and
16 of 20 in control logic. Each survivor was applied by hand to a copy of the
RTL and all ten bench runs were compared, by the writes to the 512x64 macros,
the stored ``y`` columns and the classifier's inputs, with the unmutated
copy. The outcome is given in the table below.

====  ==========================================  =============================================
No.   Mutant                                      Finding
====  ==========================================  =============================================
3     lane 1 ``s1_valid`` stuck at 1              equivalent: a lane's result is taken in the
                                                  cycle it appears, and the extra updates are
                                                  never read
23    test reset of the decision handshake        test mode only: a decision word in test mode
      inverted                                    needs frame starts on ``smp_frame``, which is
                                                  the scan enable there
26    core clock input of the sample clock        test mode only, for the same reason; the scan
      multiplexer stuck at 0                      shift simulation of the netlist covers it
90    projection ``partial_valid`` not reset      equivalent: it reloads from a reset register
                                                  and its sum restarts with every column
98    angle queue write enable stuck at 1         equivalent: it rewrites an invalid entry or a
                                                  valid one with its own value
101   ``kind == KIND_DIAG`` stuck at 1            equivalent: the classifier reads the register
                                                  only in cycles that the same condition flags
105   projection ``partial_final`` inverted       timing only: the last column is stored a
                                                  cycle earlier, which moved one job's start by
                                                  one step, an order the specification leaves
                                                  free
====  ==========================================  =============================================

A scratch bench that held ``test_mode`` high and sent frames caught 23 and 26
on the RTL, but on the netlist the same frames shift the scan chains, and the
specification defines no function for frames in test mode, so no such run
was added.

11 Not checked
==============

* The sign-off rtl check proves the final netlist equal to the RTL except at
  605 of 27,836 compare points (classifier ``raw`` bits and others), which
  rest on 20,000 random cycles, and it compares with ``test_mode`` at 0 only.
  The equivalence step of CI proves the stitched netlist with scan held off.
* Current density of the grid is not judged by the sign-off command nor by a
  project check.
* The power and drop figures rest on the kit's typical SRAM Liberty and are
  estimates.
* Pad.kR and Pad.gR of the kit's extra rules were seen in run A and are left
  out from run B on.
