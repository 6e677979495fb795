.. ===========================================================================
.. 02_first_placement.rst   first placement on the planned floorplan
.. ===========================================================================

====================================
Run 02: first placement of the chip
====================================

1 Purpose
=========

The first pass of the layout flow placed the full chip on the plan's first
outline (die 3.17 x 2.53 mm, core 2.45 x 1.81 mm) to judge the floorplan,
the scan stitching and the timing at placement. It ran on the netlist of the
working tree before commit 9814211, at ``LANES = 4`` (52,751 cells, 8,897
registers and 11 macros), so its figures cannot be rebuilt from a commit and
serve as the starting point only.

2 Results
=========

The main figures of the run are given in the table below.

=================================  ==================================
Figure                             Value
=================================  ==================================
Utilization, plan's definition     58.8% (target 53%)
Utilization, placed over core      57.6%
Scan chains                        8, of 1,105 and 1,106 flops
Lockup latches                     14
Setup WNS / TNS, slow, func        -36.59 ns / -186.1 ns
Functional endpoints only          +0.627 ns worst slack
Global-route overflow (trial)      about 4,500
=================================  ==================================

3 Diagnosis
===========

Every failing path ended on a scan data pin: a chain link from the sample
port (``smp_data[3]`` to ``u_core.u_gtz.mem_din[15]/SCD``, one level) or
between clock domains through a lockup latch. In functional mode
``test_mode`` holds the scan enable low, but the kit's Liberty puts no
condition on the scan data checks, so they were timed as real paths. With
these checks removed in a scratch copy of the constraints, WNS and TNS were
0.00 ns. The worst functional paths were the lane multiply stages (41
levels, +0.627 ns) and the macro read path (+0.92 ns against the plan's
1.02 ns).

The global-route trial overflowed at the mouth of the east channel and in
the spine at the same height, where the channel buses turn north. Soft
blockages over the channels moved the overflow into the spine, and densities
of 0.5 and 0.72 made it worse.

4 Fixes that followed
=====================

* The functional constraints disable the scan data check arcs, with the
  proof in their comment (commit b315e1d). A false path there had also
  removed the bound on chain links between clock domains.
* ``LANES = 3`` (run 01) and a core sized for 53% utilization (run 03).
* The congestion at the channel mouths is taken up in run 03.
