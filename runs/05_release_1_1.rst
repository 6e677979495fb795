.. ===========================================================================
.. 05_release_1_1.rst   release 1.1, current density and hand-off figures
.. ===========================================================================

=======================
Run 05: release 1.1
=======================

1 Purpose
=========

Release 1.1 changes no RTL, no testbench and no layout script. It adds the
project's current density check of the supply grid and the clock trunk,
gives the clock figures at the specification's reference point, corrects the
feed of the project's drop check, and measures the drift of a class matrix
that is not updated over two million blocks. Run 05 is ``make signoff`` from
a clean checkout of commit 33cfcf0, with the locked limits in place. A
``make signoff`` of the same layout scripts in the work folder built a final
DEF with the same checksum and gave the same sign-off figures and project
check results. Every sign-off figure equals run 04 C's, whose RTL and layout
scripts release 1.1 keeps.

2 Sign-off
==========

The clean checkout passed every check with the lock in place, and every
project check passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 1057 s
    PASS  ir           2 of 2 items passed, 3205 s
    PASS  lvs          25 of 25 items passed, 3532 s
    PASS  drc          3 of 3 items passed, 3604 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS jackdaw: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/jackdaw.toml --release`` then passed on the same
layout, in the same checkout, in 75 minutes::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS jackdaw: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off figures are those of run 04 C: setup +1.257, +3.883 and
+3.943 ns (slow, typical, fast), hold +0.220, +0.150 and +0.098 ns, shift
setup +3.260 ns, 162.4 mW of virus power, 0 DRC markers, LVS clean.

3 Clock tree
============

The clock check now measures the insertion delay from the clock pad's
outer pin, which is the specification's reference point, as well as from
the ``clk`` port, and splits the skew into the flip-flops' own spread and
the lead of the earliest macro over the earliest flip-flop. Its slow-corner
lines are below::

    flip-flops (7777)                     3.020    3.384    0.364
    macro clock pins (11)                 2.845    3.031    0.186
    flip-flop spread 0.364 ns, margin -0.064 ns to the plan's share of 0.30 ns
    earliest macro ahead of the earliest flip-flop 0.175 ns, margin 0.125 ns to the plan's lead of 0.30 ns
    board driver to the pad's outer pin u_pad_clk/pad: 1.112 ns
    insertion delay from the pad's outer pin 2.272 ns (limit 3.5 ns, margin 1.228 ns)
    insertion delay from the clock port 3.384 ns at u_core.u_rot.u_cov[4].u_mem.addr_q[6]$_DFF_P_/CLK (margin 0.116 ns)
    skew 0.539 ns over flip-flops and macros (limit 0.6 ns)

The figures at both corners are given in the table below.

==============================================  ======  ======
Figure (ns)                                     Slow    Fast
==============================================  ======  ======
insertion delay from the pad's outer pin        2.272   1.133
board driver, port to pad                       1.112   0.475
insertion delay from the ``clk`` port           3.384   1.607
skew over flip-flops and macros                 0.539   0.297
spread of the flip-flops                        0.364   0.255
earliest macro ahead of the earliest flip-flop  0.175   0.042
==============================================  ======  ======

The latest flip-flop, ``u_core.u_rot.u_cov[4].u_mem.addr_q[6]``, sits
behind the address clock gate of its covariance macro. The gate's input is
reached at 2.795 ns through seven trunk and leaf buffers, and the gate and
the two buffers of its own subtree add 0.589 ns. The earliest flip-flop,
``u_core.u_ring.u_core.status_bundle[124]``, is ungated and reached at
3.020 ns through nine buffers with short leaf wires. The earliest sink is
the clock pin of the covariance macro ``u_cov[6]`` at 2.845 ns, whose leaf
buffer the tree script moves up for the macros' lead.

The spread of the flip-flops therefore comes from the gated branches, whose
subtrees the tree builder balances against the free branches only
coarsely. A step in the tree script that moves a late gate's leaf buffer up
one level, as the script does for the macros, was tried in a work folder.
On the tree stage's estimated wires only one gate's flip-flops came more
than 0.25 ns after the earliest flip-flop, so the step moved one leaf
buffer, and the changed placement left one gcell edge a track over its
capacity in global routing. The late branches show only on extracted
wires, after routing, where the tree can no longer be changed without
another route. The step was not kept, and the spread stands 0.064 ns over
the plan's share, with the skew 0.061 ns inside its limit.

4 Current density
=================

The new check reads sign-off's current of every segment of both supply
nets at the virus power, the widths of the final layout's supply wires and
the cut counts of its via arrays, and holds each item to the limits of the
*SG13G2 Process Specification*, section 2.15, at 1.25 times that power. The
feeds of each rail add up to the core current (135.25 mA at 1 times). The
worst item of each layer and via is given in the table below, with the
current at 1 times and the ratio of the current at 1.25 times to the limit.

=============================================  ====  ============  =======  ==========  =====
Item                                           Rail  Place (um)    1 x mA   Limit (mA)  Ratio
=============================================  ====  ============  =======  ==========  =====
Metal1 rail, 0.44 um                           VDD   2241, 646     0.225    0.44        0.640
Metal4 macro supply pin, 2.81 um               VDD   2475, 456     1.035    5.62        0.230
Metal5 macro strap, 3 um                       VDD   2453, 381     1.118    6.00        0.233
TopMetal1, strap of ``u_pad_south_vss1``       VSS   2736, 351     50.54    420         0.150
TopMetal2, ring beside ``u_pad_south_vdd1``    VDD   2452, 337     26.83    160         0.210
Via1 to Via4, rail stack of 6 cuts             VDD   1360, 654     0.211    2.40        0.110
Via4, macro strap into Metal4 pin, 36 cuts     VSS   813, 465      0.561    14.40       0.049
TopVia1, macro strap to mesh, 33 cuts          VSS   810, 369      2.223    46.20       0.060
TopVia2, mesh crossing, 25 cuts                VSS   2710, 352     15.67    250         0.078
TopVia2, pad strap to ring, 70 cuts            VSS   2736, 352     35.33    700         0.063
=============================================  ====  ============  =======  ==========  =====

Nothing is over its limit, and the Metal1 rails are the nearest, at 0.640.
The busiest pad, ``u_pad_south_vdd1``, feeds 57.93 mA at 1.25 times into a
28 um TopMetal2 strap rated 448 mA. The pad cells and bond pads are not
judged, since the kit gives them no rating. The core clock's root and
trunk nets carry at most 0.032 mA (C V f from the typical extraction)
against 0.60 mA at their narrowest wire. RMS and peak currents were not
checked, since the kit gives average limits only.

The case of the check (``make current-density-case``, also in CI) passes a
small grid and rejects it with its via array cut to one cut, with a row of
the current file cut short, with twice the power that its feed carries, and
with a 10 pF clock root.

5 Drop check against sign-off's
===============================

The project's drop check read 10% (VDD) and 15% (VSS) above sign-off's
solution at the same power. Both solutions were run on the same final
layout at sign-off's virus power (162.30 mW), with the pad feeds given once
as sign-off's pins and once as the project's points. On VDD the project's
check read 13.23 mV against 11.69 mV with sign-off's own feed boxes, and
moving the feeds changed neither (13.14 and 11.66 mV). Via resistance is
not the cause, because with every metal set near zero the two agree (1.23
and 1.22 mV) and both take the kit's 20, 4 and 2.2 ohm a cut.

The difference lies in how the wires are meshed, with 140,067 resistors in
the project's check against 385,628 in sign-off's. At the worst pin
(``rebuffer6323``, at the open end of a Metal1 rail 84 um from its nearest
stack) the rail alone drops 3.31 mV in the project's check and 2.83 mV in
sign-off's. The 72 cells on that rail draw 0.225 mA, and a hand sum over
them from the nearest cut gives 3.31 mV, so the project's check is right
there. The other 1.06 mV lies in the grid above the stack and was not
compared with a third solution.

On VSS a second cause added 0.5 mV, and it was a fault of the project's
check. The solver places point sources on the net's top layer only, so the
check had fed the four TopMetal1 VSS pad straps through a 126-cut TopVia2
that the layout does not have, and the east and west straps above the real
via down to the pad's TopMetal1 shape. From commit 33cfcf0 the check feeds
each pad as a pin of its net over the area where the strap meets the pad's
supply shape, on that shape's layer. Its figures before and after are
given in the table below (1.25 times the virus power).

====  ========================  ========================
Rail  Release 1.0 feed          Pad shape feed (run 05)
====  ========================  ========================
VDD   16.08 mV (12.87 at 1 x)   16.47 mV (13.17 at 1 x)
VSS   14.96 mV (11.97 at 1 x)   14.62 mV (11.70 at 1 x)
====  ========================  ========================

The sustained workload reads 4.64 mV on VDD and 3.58 mV on VSS at 1.25
times its 29.64 mW. The check still rejects a grid fed at the west pair
alone (49.28 mV VDD, 41.95 mV VSS), and a feed line without its width and
height. The maps in ``runs/images/ir_*.png`` are this run's.

6 Drift of a class that is not updated
======================================

The drift program ran with the label held at 0 for 2,000,000 blocks
(``+run=label +blocks=2000000 +every=1000``, about two hours on one core).
The class that is not updated was 5.8e-3 of the largest diagonal from
``V^T C V`` after 10,000 blocks, 5.5e-2 after 100,000, 0.56 after
1,000,000 and 2.6 after 2,000,000. The distance grows in proportion to the
block count up to a million blocks and faster beyond, not with its square
root. It reaches the level at which review case O1 flips ``d`` at about
220,000 blocks (3.9 hours), and a weaker filter's diagonal leaves 0.909 to
1.1 between 10,000 and 20,000 blocks. The full table is in the
specification, section 6.8, and the case is review case O5. The same run
read ``|V^T V - I|`` at 8.6e-4 at block 991,343, above the estimate of
7e-4 for independent roundings and within the worst-case bound of 4.6e-2::

    drift: label largest over 2000000 blocks: V^T V - I 8.565e-04 (919699 units of 2^-30, block 991343), A - V^T C V class 0 1.687e-03 class 1 3.459e+00
    drift: label V^T V - I 8.565e-04 against the bound 7.000e-04 for independent roundings: EXCEEDED
    drift: label V^T V - I 8.565e-04 against the worst-case bound 4.558e-02: within

7 Not checked
=============

* The pad cells and bond pads carry no current rating in the kit and are
  not checked for current density. RMS and peak currents are not checked.
* The 1.06 mV of the drop gap above the Metal1 stacks was not compared with
  a third solution.
* The flip-flops' spread stays 0.064 ns over the plan's share (section 3).
* Power and drop rest on the kit's typical SRAM Liberty and are estimates.
