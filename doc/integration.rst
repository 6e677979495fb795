.. ===========================================================================
.. integration.rst  Jackdaw integration notes for board and system
.. ===========================================================================

======================================
Jackdaw LFD decoder: integration notes
======================================

1 Design
========

Jackdaw is the decoder die of a closed-loop neural implant. It sits between
the analog front end, which sends it 32 channels of samples, and the
stimulator controller, which receives one decision word per block. A host
sets its weights, labels and forgetting rate over a daisy-chained register
ring and reads its status the same way. A tester reaches the scan chains and
the test control register through the TAP. The pins, their timing and the
registers are given in *Jackdaw LFD decoder: interface*, and the arithmetic
in *Jackdaw LFD decoder: specification*.

The die measures 3240 x 2592 um, seal ring included, and carries 52 pads. The
figures of sections 4 and 9 were measured on the final layout of
release 1.6's sign-off run, run 18 (*Run 18: release 1.6, signed off
with hand-off*). The pad currents and current densities of sections 3.2 and 3.3
are those of release 1.4's sign-off run, run 13 (*Run 13: release 1.4,
signed off*), whose virus power lies 0.4% below release 1.6's. The power
in ordinary operation is release 1.6's.
The pads of section 2 stand where run 03 placed them, and every release
since keeps them there; their places are read from the final DEF.

2 Pads
======

2.1 Placement
-------------

The sample port faces the front end on the west edge and the decision port
faces the stimulator controller on the east edge. The ring, the TAP and
``test_mode`` are on the north edge, and ``clk`` and ``rst_n`` on the south
edge. The north-east corner of the core is kept free for the wafer-level
process monitor. The pads on each edge are counted in the table below.

=====  ===========  ===============  ================  =====
Edge   Signal pads  I/O supply pads  Core supply pads  Total
=====  ===========  ===============  ================  =====
north  9            2                4                 15
south  2            2                4                 8
west   10           2                2                 14
east   11           2                2                 15
all    32           8                12                52
=====  ===========  ===============  ================  =====

2.2 Pad list
------------

Every pad cell is 80 um wide and stands 180 um deep in the pad ring. Its
70 x 70 um bond pad lies on the same line, centred 125 um nearer the die edge
than the cell, and carries the pin. The pads
are listed in the table below, read from the final DEF. The order runs from
west to east on the north and south edges and from south to north on the
east and west edges. The coordinates are the centres of the bond pads, in um
from the lower left corner of the die.

=====  =====  ======================  =======================  ================  ======  ======
Edge   Order  Pad instance            Cell                     Pin               x (um)  y (um)
=====  =====  ======================  =======================  ================  ======  ======
north  1      ``u_pad_ring_clk``      ``sg13g2_IOPadIn``       ``ring_clk``      407     2487
north  2      ``u_pad_ring_din``      ``sg13g2_IOPadIn``       ``ring_din``      580     2487
north  3      ``u_pad_ring_dout``     ``sg13g2_IOPadOut16mA``  ``ring_dout``     753     2487
north  4      ``u_pad_north_iovdd0``  ``sg13g2_IOPadIOVdd``    ``IOVDD``         927     2487
north  5      ``u_pad_north_iovss0``  ``sg13g2_IOPadIOVss``    ``IOVSS``         1100    2487
north  6      ``u_pad_tck``           ``sg13g2_IOPadIn``       ``tck``           1273    2487
north  7      ``u_pad_tms``           ``sg13g2_IOPadIn``       ``tms``           1447    2487
north  8      ``u_pad_tdi``           ``sg13g2_IOPadIn``       ``tdi``           1620    2487
north  9      ``u_pad_tdo``           ``sg13g2_IOPadOut16mA``  ``tdo``           1793    2487
north  10     ``u_pad_trst_n``        ``sg13g2_IOPadIn``       ``trst_n``        1967    2487
north  11     ``u_pad_test_mode``     ``sg13g2_IOPadIn``       ``test_mode``     2140    2487
north  12     ``u_pad_north_vdd0``    ``sg13g2_IOPadVdd``      ``VDD``           2313    2487
north  13     ``u_pad_north_vss0``    ``sg13g2_IOPadVss``      ``VSS``           2487    2487
north  14     ``u_pad_north_vdd1``    ``sg13g2_IOPadVdd``      ``VDD``           2660    2487
north  15     ``u_pad_north_vss1``    ``sg13g2_IOPadVss``      ``VSS``           2833    2487
east   1      ``u_pad_dec_score[0]``  ``sg13g2_IOPadOut16mA``  ``dec_score[0]``  3135    385
east   2      ``u_pad_dec_score[1]``  ``sg13g2_IOPadOut16mA``  ``dec_score[1]``  3135    515
east   3      ``u_pad_dec_score[2]``  ``sg13g2_IOPadOut16mA``  ``dec_score[2]``  3135    645
east   4      ``u_pad_dec_score[3]``  ``sg13g2_IOPadOut16mA``  ``dec_score[3]``  3135    775
east   5      ``u_pad_dec_score[4]``  ``sg13g2_IOPadOut16mA``  ``dec_score[4]``  3135    906
east   6      ``u_pad_dec_score[5]``  ``sg13g2_IOPadOut16mA``  ``dec_score[5]``  3135    1036
east   7      ``u_pad_dec_score[6]``  ``sg13g2_IOPadOut16mA``  ``dec_score[6]``  3135    1166
east   8      ``u_pad_dec_score[7]``  ``sg13g2_IOPadOut16mA``  ``dec_score[7]``  3135    1296
east   9      ``u_pad_dec_decision``  ``sg13g2_IOPadOut16mA``  ``dec_decision``  3135    1426
east   10     ``u_pad_dec_valid``     ``sg13g2_IOPadOut16mA``  ``dec_valid``     3135    1556
east   11     ``u_pad_dec_irq``       ``sg13g2_IOPadOut16mA``  ``dec_irq``       3135    1686
east   12     ``u_pad_east_iovdd0``   ``sg13g2_IOPadIOVdd``    ``IOVDD``         3135    1817
east   13     ``u_pad_east_iovss0``   ``sg13g2_IOPadIOVss``    ``IOVSS``         3135    1947
east   14     ``u_pad_east_vdd0``     ``sg13g2_IOPadVdd``      ``VDD``           3135    2077
east   15     ``u_pad_east_vss0``     ``sg13g2_IOPadVss``      ``VSS``           3135    2207
south  1      ``u_pad_south_vdd0``    ``sg13g2_IOPadVdd``      ``VDD``           483     105
south  2      ``u_pad_south_vss0``    ``sg13g2_IOPadVss``      ``VSS``           808     105
south  3      ``u_pad_south_iovdd0``  ``sg13g2_IOPadIOVdd``    ``IOVDD``         1133    105
south  4      ``u_pad_south_iovss0``  ``sg13g2_IOPadIOVss``    ``IOVSS``         1458    105
south  5      ``u_pad_clk``           ``sg13g2_IOPadIn``       ``clk``           1783    105
south  6      ``u_pad_rst_n``         ``sg13g2_IOPadIn``       ``rst_n``         2108    105
south  7      ``u_pad_south_vdd1``    ``sg13g2_IOPadVdd``      ``VDD``           2433    105
south  8      ``u_pad_south_vss1``    ``sg13g2_IOPadVss``      ``VSS``           2758    105
west   1      ``u_pad_west_vdd0``     ``sg13g2_IOPadVdd``      ``VDD``           105     390
west   2      ``u_pad_west_vss0``     ``sg13g2_IOPadVss``      ``VSS``           105     529
west   3      ``u_pad_west_iovdd0``   ``sg13g2_IOPadIOVdd``    ``IOVDD``         105     669
west   4      ``u_pad_west_iovss0``   ``sg13g2_IOPadIOVss``    ``IOVSS``         105     808
west   5      ``u_pad_smp_data[0]``   ``sg13g2_IOPadIn``       ``smp_data[0]``   105     947
west   6      ``u_pad_smp_data[1]``   ``sg13g2_IOPadIn``       ``smp_data[1]``   105     1087
west   7      ``u_pad_smp_data[2]``   ``sg13g2_IOPadIn``       ``smp_data[2]``   105     1226
west   8      ``u_pad_smp_data[3]``   ``sg13g2_IOPadIn``       ``smp_data[3]``   105     1366
west   9      ``u_pad_smp_clk``       ``sg13g2_IOPadIn``       ``smp_clk``       105     1505
west   10     ``u_pad_smp_frame``     ``sg13g2_IOPadIn``       ``smp_frame``     105     1645
west   11     ``u_pad_smp_data[4]``   ``sg13g2_IOPadIn``       ``smp_data[4]``   105     1784
west   12     ``u_pad_smp_data[5]``   ``sg13g2_IOPadIn``       ``smp_data[5]``   105     1923
west   13     ``u_pad_smp_data[6]``   ``sg13g2_IOPadIn``       ``smp_data[6]``   105     2063
west   14     ``u_pad_smp_data[7]``   ``sg13g2_IOPadIn``       ``smp_data[7]``   105     2202
=====  =====  ======================  =======================  ================  ======  ======

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. No pad is
bidirectional or analog.

2.3 Bond pads and the kit's recommended rules
---------------------------------------------

The pad ring of the final GDS, all that lies outside the core, is held to
the kit's main and maximal DRC decks by ``make pad-ring-drc``. It breaks no
rule that the kit requires. Where the 70 x 70 um bond pads meet the kit's
pad cells it breaks three of the kit's recommended rules, which packaging
should know of:

=========  ============================================================  =======
Rule       Where                                                         Markers
=========  ============================================================  =======
Pad.kR     TopVia2 under the pad opening, in the bond pad's own layout   576
Pad.fR     pad cell metal (Metal2 to TopMetal2) that leaves the bond     705
           pad by less than 7 um
Pad.d1R    a pad cell's Activ 8.1 um from the pad opening, against 11.2  65
=========  ============================================================  =======

The decks count a marker once in each cell that holds it, so Pad.kR counts
the bond pad's 144 cuts once for each of its four orientations, not once
for each pad. The counts are those of run 19.

3 Supplies
==========

3.1 Supply rails
----------------

The two supplies are given in the table below, with the ranges of the kit's
slow and fast corners.

======  =============================================================  =======  ==============
Supply  Pads                                                           Nominal  Range
======  =============================================================  =======  ==============
core    six pairs of ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``       1.2 V    1.08 to 1.32 V
I/O     four pairs of ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``  3.3 V    3.0 to 3.6 V
======  =============================================================  =======  ==============

Every core supply pad must be bonded. The six pairs are the only feed points
of the core grid, and the IR-drop budget of the specification, section 13.4,
counts on all of them. Signal pins switch at the I/O supply level.

3.2 Supply current
------------------

Release 1.4's sign-off run (run 13) solved the grid at a virus power of
152.37 mW, 126.9 mA a rail, on the kit's typical SRAM Liberty, so the
figures are estimates; the project's drop check measured 146.44 mW of core
power over the virus window. The current of each core supply pad at 1.25
times the virus power is given in the table below. It is taken from the
grid solution as the current leaving each pad's feed area, where the pad's
strap meets its supply shape, and the six pads of each rail add up to the
core's 158.7 mA. Section 3.3 gives the current density of the grid behind
the pads.

=====================  =====  ============================  ================
Pad                    Edge   Current at 1.25 x virus (mA)  Kit rating (mA)
=====================  =====  ============================  ================
``u_pad_north_vdd0``   north  31.5                          none given
``u_pad_north_vss0``   north  25.8                          none given
``u_pad_north_vdd1``   north  8.4                           none given
``u_pad_north_vss1``   north  4.3                           none given
``u_pad_east_vdd0``    east   17.1                          none given
``u_pad_east_vss0``    east   14.4                          none given
``u_pad_south_vdd0``   south  31.6                          none given
``u_pad_south_vss0``   south  38.3                          none given
``u_pad_south_vdd1``   south  55.5                          none given
``u_pad_south_vss1``   south  45.9                          none given
``u_pad_west_vdd0``    west   14.6                          none given
``u_pad_west_vss0``    west   30.0                          none given
=====================  =====  ============================  ================

The kit gives no current rating for the pad cells ``sg13g2_IOPadVdd`` and
``sg13g2_IOPadVss``: their Liberty holds the supply pins and no leakage, and
their LEF only geometry. The busiest pad, ``u_pad_south_vdd1``, carries
55.5 mA. The figures are estimates, as they rest on the typical SRAM
Liberty.

In ordinary operation, at 2 kSa/s and the typical corner, release 1.6
draws 2.374 mW at its default budget (run 18), 0.152 mJ a block of 64 ms.
Release 1.4 drew 6.44 mW (0.41 mJ a block, run 13) and release 1.3, whose
engine never rests, 11.53 mW (run 10). In a rest, which is 91.7% of a
block, release 1.6 draws 1.159 mW against release 1.4's 5.218 mW, because
the core clock stops at the roots of the idle branches (section 4.3). The
figure is a sum over windows of each kind of cycle (the specification,
section 13.6). The bench's sustained workload sends frames about 98 times
faster than the chip's rate; its 23.48 mW for release 1.2 (run 07) and
21.60 mW for release 1.4 (run 13) are figures at that rate. The virus window of release 1.4 draws 146.4 mW at the
typical corner in the project's drop check. Release 1.6's sign-off run
gives a virus power of 153.05 mW, against 152.37 mW for release 1.4.

3.3 Current density
-------------------

The project's current density check holds every wire section and via array
of both core rails to the average-current limits of the *SG13G2 Process
Specification*, section 2.15 (11 years at 105 C), at 1.25 times the
power-virus power. It reads the current of every supply segment from
sign-off's drop solution, and the widths and cut counts from the final
layout. Everything from each pad's core pin is checked: the pad straps, the
ring, the meshes, the macro straps and their via arrays, the rail stacks,
the Metal1 rails and the macros' Metal4 supply pins. The pad cells and their
bond pads are not checked, because the kit gives no rating for them. The
worst item of each layer on release 1.4's layout (run 13) is given in the
table below.

===============================================  ====  ============  ==============  ============  =====
Item                                             Rail  Place (um)    1 x virus (mA)  Limit (mA)    Ratio
                                                                                     at 1.25 x
===============================================  ====  ============  ==============  ============  =====
Metal1 rail, 0.44 um                             VDD   1360, 654     0.189           0.44          0.537
Metal4 macro supply pin, 2.81 um                 VDD   2475, 456     0.991           5.62          0.220
Metal5 macro strap, 3 um                         VDD   2453, 381     1.072           6.00          0.223
TopMetal1 strap of ``u_pad_south_vss1``, 28 um   VSS   2736, 351     48.22           420           0.143
TopMetal2 ring beside ``u_pad_south_vdd1``       VDD   2452, 337     25.67           160           0.201
Via1 to Via4, rail stack of 6 cuts               VDD   1360, 654     0.240           2.40          0.125
Via4, macro strap into Metal4 pin, 6 x 6 cuts    VSS   813, 465      0.536           14.40         0.047
TopVia1, macro strap to mesh, 3 x 11 cuts        VSS   810, 369      2.108           46.20         0.057
TopVia2, mesh crossing, 5 x 5 cuts               VSS   2710, 352     14.95           250           0.075
TopVia2, pad strap to ring, 5 x 14 cuts          VSS   2736, 352     33.70           700           0.060
===============================================  ====  ============  ==============  ============  =====

The ratio is the current at 1.25 times over the limit. The worst item is a
Metal1 rail at 0.537 of its limit. A wide strap's current is the sum of the
current magnitudes across one section, which is an upper bound. The check
counts sign-off's solution, whose core current is 126.93 mA at 1 times,
against the project's drop check's 122.0 mA (section 3.2).

The core clock's root and trunk nets carry an average current of at most
0.048 mA, C V f from the typical extraction at 115 MHz, against 0.60 mA at
their narrowest wire (0.2 um on Metal4), in run 13. Only average currents were
checked, since the kit gives average limits only. RMS and peak currents
were not checked.

4 Clocks
========

4.1 Sources
-----------

The four clocks are mutually asynchronous, so no phase relation between them
is needed. Their periods are given in the specification, section 3, and
their sources in the table below.

============  ========  ========================================  ================================================
Clock         Pad edge  Source                                    Must run
============  ========  ========================================  ================================================
``clk``       south     board oscillator, 115 MHz at most         always
``smp_clk``   west      forwarded by the front end with its data  except between frames, where a stop holds the
                                                                  last sample of a frame and any decision word
                                                                  in the chip until it runs again
``ring_clk``  north     host, 10 MHz at most                      always
``tck``       north     tester or host, 10 MHz at most            only while the TAP is used
============  ========  ========================================  ================================================

``smp_clk`` also times the decision port. The stimulator controller must
therefore capture the decision outputs with the same clock, and any skew on
the board between the two copies of ``smp_clk`` comes out of the decision
port's budget. ``ring_clk`` must keep running, because configuration and
status cross between the ring and the core on its edges. The crossing bound
is counted in ``ring_clk`` and ``clk`` cycles, so it grows as ``ring_clk``
slows (the specification, section 9.3).

4.2 Core clock tree
-------------------

A single south pad drives ``clk`` into the 11 macros and every flip-flop.
The project's clock check measures the tree on extracted wires to every
flip-flop and macro clock pin, from the pad's outer pin, which is the
specification's reference point (section 13.3), and from the ``clk`` port
through the board driver of the constraints. Its results on release 1.6's
layout (run 18) are given in the table below.

==============================================  ===========  ===========  ===============
Figure                                          Slow corner  Fast corner  Limit or budget
==============================================  ===========  ===========  ===============
insertion delay from the pad's outer pin        2.373 ns     1.133 ns     3.5 ns
board driver of the constraints, port to pad    1.112 ns     0.475 ns
insertion delay from the ``clk`` port           3.485 ns     1.608 ns
skew over flip-flops and macros                 0.316 ns     0.197 ns     0.6 ns
spread of the flip-flops                        0.227 ns     0.173 ns     0.3 ns
earliest macro ahead of the earliest flip-flop  0.089 ns     0.024 ns     0.3 ns
macros ahead of the mean flip-flop              0.155 ns     0.077 ns
==============================================  ===========  ===========  ===============

The board driver's part is the constraints' driving cell into the 1.23 pF
that the bond pad's abstract puts on the port's net. A board with its own
driver adds its own delay to the pad's outer pin in place of it. The port
figure is the one that the constraints' port budgets use, and the project
holds it to 3.5 ns as well, with a margin of 0.015 ns at the slow corner
(0.101 ns in release 1.5, 0.217 ns in release 1.4, whose tree had no gates
near its roots). The layout's ECO stage enlarges the tree buffers of long
branch nets on the way to any sink later than that.

The skew splits into the flip-flops' own spread and the lead of the earliest
macro over the earliest flip-flop. The plan gives each half the skew limit,
and both keep within it at both corners. At the slow corner the latest sink
is ``u_core.u_ring.u_core.status_bundle[98]``, the earliest flip-flop
``u_core.u_rot.u_cov[4].u_mem.rd_q`` and the earliest sink the clock pin of
the Goertzel bank's 256x48 macro. The tree reaches 7,839 flip-flops and 11 macro clock pins
on ``clk``.

4.3 Clock gates
---------------

From release 1.5 the core clock stops near the roots of the branches that a
rest leaves idle. A root gate, fixed by the floorplan at the root of its
branch, stands in front of the Goertzel bank, the projection unit, the
classifier, the job control, the rotation engine and each of the ten memory
wrappers, and each macro clock pin has a gate of its own. The gates and the
events that open them are given in the table below, and the terms of each
enable in the specification, sections 14.3 to 14.6.

=====================  ================================  ==============================================
Gate                   Branch                            Open while
=====================  ================================  ==============================================
Goertzel bank          west zone                         a FIFO entry waits, a sample or x read is in
                                                         its pipeline, and 8 cycles after
projection unit        spine                             x or V words arrive, a partial sum or column
                                                         store is pending, and 2 cycles after
classifier             spine                             a diagonal stream, its power sequence, a
                                                         feature, score or decision word, a column
                                                         store, and 1 cycle after
job control            spine                             a job runs, from the block's end to its release
rotation engine        spine                             the init pass, stress mode, a job, and every
                                                         step of the budget, until the engine rests
memory wrappers (10)   the channel mouth of the macro    the macro's owner is busy, and 2 cycles after
                                                         its last request
macro clocks (11)      beside the macro                  the macro is enabled
=====================  ================================  ==============================================

Every gate is open while its unit's reset is low and for the whole of test
mode, in scan shift and capture. On the sample and ring clocks the FIFO's
storage, the receiver's byte position, the ring frame's fields and the
ring's copies of configuration, weights and status have gates opened by
their own write. The function is release 1.4's, apart from the ring's
status copy, which holds through a core soft reset. The RTL is proven against
release 1.4's register by register with the gates as load enables (run 15).
In a rest the free branch of the core clock reaches only the root gates and
the registers that must take every edge: the FIFO's read side, the ring's
and the decision port's crossings, the stress request and the reset
synchronizers.

5 Reset and start-up
====================

5.1 Resets
----------

Every domain has its own reset synchronizer, asserted asynchronously and
released at the second rising edge of its own clock. The resets and their
minimum lengths, from the specification, section 12, are given in the table
below.

=================  ==================  =========================================  ====================================
Reset              Source              Resets                                     Minimum length
=================  ==================  =========================================  ====================================
``rst_n``          pad, active low     every domain, the ring registers, the TAP  300 ns
core soft reset    CONTROL bit 0       core, sample receiver, FIFO and decision   one ring frame (48 ``ring_clk``
                                       handshake, then an init pass               cycles, 4.8 us at 10 MHz)
sample soft reset  CONTROL bit 1       sample receiver, FIFO and decision         one ring frame
                                       handshake
``trst_n``         pad, active low     the TAP alone                              100 ns
=================  ==================  =========================================  ====================================

A domain whose clock is stopped stays in reset until its clock runs, so the
clocks must run when ``rst_n`` is released. No port accepts a transfer while
the logic behind it is in reset. The first transfer that a port accepts is on
the third rising edge of its clock after the release, or the fourth where the
release falls within the setup time of a synchronizer (the interface
document, section 8). What each reset does to a transfer in flight is given
in the interface document, section 10.

5.2 Start-up
------------

The chip starts with the steps given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 8 56 36

   * - Step
     - Action
     - Seen as
   * - 1
     - Apply both supplies with ``rst_n`` low.
     -
   * - 2
     - Start ``clk``, ``smp_clk`` and ``ring_clk``. Each domain leaves reset
       on edges of its own clock.
     -
   * - 3
     - Release ``rst_n`` after at least 300 ns. Keep ``ring_din`` low until
       the ring has left reset.
     -
   * - 4
     - Wait for the init pass and the first configuration snapshot.
     - STATUS bit 0 low and bit 3 high
   * - 5
     - Configure the chip over the ring (section 6).
     -
   * - 6
     - Start the sample frames. The first decision word follows the first
       complete block.
     - ``dec_valid`` high

``trst_n`` resets the TAP alone and may be tied to ``rst_n`` on the board.

5.3 Soft resets
---------------

The host can also reset a part of the chip with the soft reset bits of
CONTROL. Each bit holds its domain in reset from the end of the frame that
sets it to the end of the frame that clears it, and the ring keeps every
register value. Two frames for a core soft reset of the chip at position 0,
with bias adaptation and the interrupt left enabled, are given below.

==================  ==========================================
Frame               Meaning
==================  ==========================================
``0x84010000000D``  write CONTROL = ``0x0D``, core held in reset
``0x84010000000C``  write CONTROL = ``0x0C``, core released
==================  ==========================================

After a core reset, the core repeats the init pass, fetches the configuration
from the ring again, and starts a new block at the next frame start. The
adaptive bias and the previous decision return to zero.

6 Register ring
===============

6.1 Protocol
------------

Up to 16 chips share one ring. Each chip's ``ring_dout`` drives the
``ring_din`` of the next, and the last one returns to the host. Bits are
sampled on the rising edge of ``ring_clk``, and the line idles low. A frame
is 48 bits, most significant first, with the fields given in the table below
(the specification, section 9.1).

=======  =====  ==============================================
Bits     Field  Meaning
=======  =====  ==============================================
47       start  always 1
46:43    hop    the chip with ``hop = 0`` takes the frame
42       write  1 for a write, 0 for a read
41:40    -      zero
39:32    addr   register address
31:0     data   write data, or read data on the way out
=======  =====  ==============================================

Every chip repeats ``ring_din`` on ``ring_dout`` 16 cycles later with the hop
field decremented by one, so a frame through a ring of ``N`` chips returns to
the host after ``16 N`` cycles. The host addresses the chip at position
``k`` (0 for the chip that it drives) with ``hop = k``. The chip that takes a
read replaces the data field with the register value, so every read and
write comes back to the host. Frames may follow each other without a gap. The
register map is given in the specification, section 9.2, and the timing of
reads and writes in the interface document, section 6.

``ring_din`` must settle within 45 ns of the rising edge of ``ring_clk``, and
``ring_dout`` is valid 50 ns before the next rising edge (the interface
document, section 3). The ring registers are reset by ``rst_n`` alone.

6.2 Configuration
-----------------

The host configures the chip with the steps below, which may be repeated at
any time.

1. Read CAPABILITY, and check the version and the number of lanes. Version
   4 is release 1.4, version 3 release 1.3 and version 2 releases 1.1 and
   1.2. Versions 2 and 3 take the same registers and writes, but their
   decisions differ, since version 3 skips rotations below a larger angle
   (the specification, section 6.4). Version 4 adds BUDGET and lets the
   rotation engine rest once the block's sweeps are done, so its decisions
   differ from version 3's unless BUDGET is 0. Weights and host-side
   models of the decision must therefore be those made for the version
   read, and a host should refuse a version it was not made for.
2. Write FORGET, SCORE and WEIGHT0 to WEIGHT3, and BUDGET if the default
   of two sweeps a block is not wanted.
3. Write CONTROL with bits 3:2 set as needed and bits 1:0 clear.
4. While training, write LABEL with the class of each block. Write 2 or 3 to
   stop the covariance update.

A write reaches the core within the crossing bound of the specification,
section 9.3. The block that a new value first applies to is given in the
interface document, section 9. A set of weights takes effect together when
it is written between the decision word of one block and the end of the
next, as that section states.

BUDGET gives the sweeps of 1,984 steps that the rotation engine runs after
each job before it rests until the next job ends (the specification,
section 6.9). At the default of 2 the engine works for about 7% of a block
of 64 ms, which cuts the sustained power, and it still follows the class
matrices within the first block after start-up and after a change of
label. A budget of 1 was found to lag when the labels alternate. A budget
of 0 keeps the engine working through the whole block, as release 1.3 did.
Each job takes the budget at its start, with the label, so a write that
arrives during a job takes effect one job later. STATUS bit 4 shows the
rest and bits 31:24 count the rests.

A class whose label is not written for a long time drifts from the
covariance it stands for (the specification, section 6.8). At the chip's
rate every class must be updated at least every 3,700 blocks, about 4
minutes, for every filter above 1% of the largest to keep its diagonal
within 10%, at the default budget as at a budget of 0.

The forgetting rate sets how quickly the class covariances follow a change of
state. Each block multiplies the old matrix by ``1 - f / 65536``, so the
matrices average over about ``65536 / f`` blocks (32 blocks, or about 2 s at
the nominal sample rate, for the reset value).

7 Decisions
===========

Each decision word is shown on the decision port with one ``dec_valid``
pulse, and stays on the outputs until the next word. ``dec_decision`` is the
class decision and ``dec_score`` the scaled score. ``dec_irq`` is set in a
word whose decision differs from the one before, when the interrupt is
enabled, and can serve the controller as a state-change interrupt. The host
can read the same word from DECISION and count words in BLOCKS.

A lost block shows as an increment of the overrun count in STATUS, and a lost
sample as an increment of the FIFO overflow count. Both stay at zero in
normal operation, so a host should read them from time to time.

8 TAP
=====

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register. It is
the only TAP of the chip and holds no boundary scan register, so the board
cannot test the chip's pins through it. Its instructions, from the
specification, section 10, are given in the table below.

===========  ======  ===============================================
Instruction  Code    Data register
===========  ======  ===============================================
IDCODE       0001    32 bits, ``0x14A4C001``, selected after a reset
TEST_CTRL    1000    8 bits, bit 0 requests the stress mode
BYPASS       1111    1 bit, also selected by every other code
===========  ======  ===============================================

``tck`` runs at 10 MHz at most. ``tms`` and ``tdi`` are sampled on its rising
edge and ``tdo`` changes on its falling edge. ``tdo`` is driven low outside
the shift states rather than released, so it must not share a board line
with the ``tdo`` of another device. In a chain of devices it drives the
``tdi`` of the next one. Both ``rst_n`` and ``trst_n`` reset the TAP, and
Test-Logic-Reset, however it is entered, selects IDCODE and clears TEST_CTRL
(the interface document, section 7).

The stress mode serves power measurement. The tester loads TEST_CTRL, shifts
a 1 into bit 0 and updates the register. Every covariance and eigenvector
macro then writes in every core cycle, and no decisions are made. The mode
ends only with a core reset, which also restores the memories. After a core
reset the mode cannot start again until bit 0 has been cleared and set again.

9 Test mode and scan
====================

9.1 Control
-----------

Shift mode is selected by the ``test_mode`` pin, held high for the whole test.
The TAP plays no part in it, because TEST_CTRL holds only the stress request,
and the TAP keeps running on ``tck`` in both modes. In shift mode every flop
except the TAP's runs on the ``clk`` pad through the clock multiplexers, the
domain resets come straight from ``rst_n`` without their synchronizers, and
the scan enable is ``smp_frame`` gated by ``test_mode``. The scan enable also
forces every leaf clock gate open, and ``test_mode`` holds the gates of
section 4.3 open for the whole test. Shift runs at 25 MHz (40 ns), the rate of the
specification, section 3. The pins in shift mode are given in the table below,
for a chain ``i`` from 0 to 7.

=====================================  ============================================
Pin                                    Use in shift mode
=====================================  ============================================
``test_mode``                          high for the whole test
``clk``                                scan clock, 25 MHz
``rst_n``                              reset of every domain, without synchronizers
``smp_frame``                          scan enable, high to shift
``smp_data[i]``                        input of chain ``i``
``dec_score[i]``                       output of chain ``i``
``dec_decision``, ``dec_valid``,       functional values
``dec_irq``
``tck`` and the TAP pins               TAP, still live
=====================================  ============================================

Every scan input and the scan enable must settle within 40% of the ``clk``
period after its rising edge, and every scan output is valid 40% of the
period before the next rising edge (the interface document, section 3). At
25 MHz that is 16 ns on both sides, measured at the pins.

9.2 Chains
----------

The final netlist of release 1.4 (run 13) holds the eight chains given in
the table below, traced by the project's scan check, which then shifted a
pattern through every chain in simulation at 25 MHz and read every bit out
in order. The chains are balanced and ordered by placement, so the order of
the flops is read from the hand-off netlist. Where a chain passes from one
clock tree to another it crosses a lockup latch, and no chain output is
inverted.

=====  ===============  ================  =====  ==============
Chain  Scan in          Scan out          Flops  Lockup latches
=====  ===============  ================  =====  ==============
0      ``smp_data[0]``  ``dec_score[0]``  1,099  0
1      ``smp_data[1]``  ``dec_score[1]``  1,099  3
2      ``smp_data[2]``  ``dec_score[2]``  1,099  0
3      ``smp_data[3]``  ``dec_score[3]``  1,099  0
4      ``smp_data[4]``  ``dec_score[4]``  1,099  3
5      ``smp_data[5]``  ``dec_score[5]``  1,099  3
6      ``smp_data[6]``  ``dec_score[6]``  1,099  3
7      ``smp_data[7]``  ``dec_score[7]``  1,098  3
all                                       8,791  15
=====  ===============  ================  =====  ==============

One load of every chain takes 1,099 shift cycles, or 44 us at 25 MHz. The 55
flip-flops of the TAP and its reset synchronizer stay off the chains. The
SRAM macros are not part of any chain, and their BIST ports are tied off, so
the memories are tested only through the function of the chip.

10 Hand-off views
=================

10.1 Views
----------

``make handoff`` builds the views given in the table below from the final
routed database of the checkout into ``build/handoff/`` and reads each one
back. For release 1.4 they were built from the layout of run 13, the
make signoff of a clean checkout of commit b14ae57, and every read-back
passed. Release 1.3's views
come from a checkout of its own commit, c9c9bd8. None of the views is kept
in the repository.

=====================  ======================================================================
File                   Content
=====================  ======================================================================
``jackdaw.gds``        the die with its pads, seal ring and fill, and the kit's no-fill shapes
                       of Metal1 to TopMetal1 over the process monitor's keep-out
``jackdaw.lef``        the die outline (3240 x 2592 um), the 32 signal and 4 supply pins on
                       the bond pads, and every layer obstructed over the die
``jackdaw_slow.lib``   the timing of the pins in functional mode at 1.08 V and 125 C
``jackdaw_typ.lib``    the same at 1.2 V and 25 C
``jackdaw_fast.lib``   the same at 1.32 V and -40 C
``jackdaw.v``          the final gate netlist, with pads, bond pads, scan chains and lockup
                       latches
``jackdaw_slow.spef``  the extracted parasitics of the final layout, one file a corner
``jackdaw_typ.spef``
``jackdaw_fast.spef``
``jackdaw_func.sdc``   the constraints of the ``func`` and ``shift`` modes, as the project
``jackdaw_shift.sdc``  times them
=====================  ======================================================================

The kit's reference extraction rules are nominal only, so the three SPEF
files hold the same parasitics and differ only in rounding. The netlist
contains the 52 ``bondpad_70x70`` cells, because the extracted port nets end
on them. The kit has no Liberty or Verilog model of this cell, so a
simulation of the netlist needs an empty module for it, and a timing tool
links it as a black box. The constraints name no library and serve every
corner. Their clocks must be propagated when they are used with the netlist
and the SPEF files. Each timing model maps every supply, ``IOVDD``
included, to the core voltage of its corner, and leaves out the path
exceptions with ``-through`` or ``-to``, so it may be tighter than the flat
timing.

10.2 Read-back
--------------

Each view is read back by a program other than the one that wrote it. A
read-back fails the target on an error, on a warning that names a lost or
unknown object, or when a view or its result is missing. The checks are
given in the table below, and their logs are kept in
``build/handoff/readback/``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 54

   * - View
     - Written by
     - Read back by
     - Check
   * - GDS
     - KLayout
     - Magic
     - Top cell ``jackdaw`` with the outline of the abstract, 52 pads on as
       many bond pads, 10 + 1 macros and the seal ring. Each of the 36 pins
       of the abstract carries a label of its name on one of its shapes.
       Any other error or warning line of the reader fails the check.
   * - LEF
     - the router
     - OpenROAD
     - Outline of the die, obstructions present, the 4 supply pins, and the
       same 32 signal pins with their directions as each timing model.
   * - Liberty
     - the router
     - OpenSTA, OpenROAD, Yosys
     - Each model is read without a message and timed as one instance with
       the functional clocks. Each of the 14 data inputs must show a setup
       or recovery arc and each of the 13 outputs a clock to output arc,
       and four arcs are reported. No two corners share their tables, and
       the 18 ports and their directions equal the netlist's.
   * - Netlist
     - the router
     - Yosys, OpenROAD, OpenSTA
     - Links on the kit's cells with every module and port found and no
       multiple or missing driver. It holds 52 pads, each with its bond pad,
       11 macros, no pad corner or pad filler, and scan flops and lockup
       latches (8,791 and 15 in release 1.4). Only the bond pad may be a
       black box.
   * - SPEF
     - the router
     - OpenSTA
     - Each corner read without a message on the netlist, with every net it
       names found and every driver annotated.
   * - SDC
     - copied from the constraints
     - OpenSTA
     - Each mode at each corner read without a message, so an object that
       the design lacks fails. No register without a clock, no output
       without a delay and no loop, and setup and hold paths are reported.

The results of the read-back of release 1.4's final layout (``make
handoff`` on the build of run 13, the make signoff of a clean checkout of
commit b14ae57) are given in the table below. The slacks come from plain
static timing on the hand-off views, with the derates of the constraints.
They are not sign-off figures: sign-off gave setup +1.184 ns and hold
+0.274 ns at slow and +0.095 ns at fast in ``func`` on the same layout.

=========================  ==============================================================
Read-back                  Result
=========================  ==============================================================
GDS                        3240 x 2592 um, 52 pads, 10 + 1 macros, seal ring, 36 pins
                           labelled
LEF and models             32 signal and 4 supply pins, 7 obstructions, pins equal
netlist                    59,975 instances, 52 pads, 8,791 scan flops, 55 flops off the
                           chains, 15 lockup latches
SPEF, each corner          60,591 nets annotated, every driver annotated
``func``, slow             setup +1.127 ns, hold +0.249 ns
``func``, typical          setup +3.768 ns, hold +0.159 ns
``func``, fast             setup +4.254 ns, hold +0.101 ns
``shift``, slow            setup +1.494 ns, hold +0.249 ns
``shift``, typical         setup +4.632 ns, hold +0.159 ns
``shift``, fast            setup +6.207 ns, hold +0.101 ns
=========================  ==============================================================

``make handoff-case`` makes a bad copy of each view and requires its
read-backs to fail. Each view is cut to half its size, and in a further case
the functional constraints name a port that the design lacks. The first
message of each failing read-back is given in the table below.

=====================  =======================  ==============================================
Bad view               Read-back                First message
=====================  =======================  ==============================================
GDS cut                Magic                    Error while reading cell "jackdaw": Unexpected
                                                EOF
LEF cut                OpenROAD                 Lef parser has encountered an error ... on
                                                token PORT
slow Liberty cut       OpenSTA, OpenROAD,       syntax error at line 999
                       Yosys
netlist cut            OpenROAD, Yosys,         syntax error
                       OpenSTA
slow SPEF cut          OpenSTA                  syntax error at line 1785435
``func`` SDC cut       OpenSTA                  set_false_path -from missing value
``func`` SDC, port     OpenSTA                  port 'tdo_pad' not found
=====================  =======================  ==============================================

10.3 Not checked
----------------

The read-back shows that each view is whole and agrees with the others. It
does not show that the design is right, which the sign-off checks on the
routed layout. The following was not checked.

* The GDS read-back counts instances and finds the top-level pin labels. It
  runs no DRC or LVS, and it checks neither the fill nor the seal ring's
  shapes. The floorplan check of ``make signoff`` holds the final GDS to the
  keep-out, with no shape of Metal1 to TopMetal1 inside it but the no-fill
  shapes.
* The arcs of the timing models are found, but their values are not compared
  with the flat timing of the netlist, nor are their supply voltages.
* A constraint file cut at a line boundary after its last port delay loses
  exceptions without any message, and its read-back would still pass.
* In shift mode OpenSTA's unconstrained endpoint check counts one register
  (``u_core.u_dec_tx.unit_ready``) whose only path comes from ``rst_n`` under
  the maximum delay of the constraints. That check, the input delay check
  (``rst_n`` and ``trst_n`` carry a maximum delay instead) and the multiple
  clock check (942 register pins behind the clock multiplexers in ``func``)
  are left out of the read-back.
* The typical corner is timed by the read-back alone, not by the flow.
* ``make handoff-case`` is not part of ``make ci``.
