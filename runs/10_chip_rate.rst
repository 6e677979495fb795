.. ===========================================================================
.. 10_chip_rate.rst   release 1.3 measured at the chip's rate
.. ===========================================================================

===============================================
Run 10: release 1.3 measured at the chip's rate
===============================================

1 Purpose
=========

Two figures of release 1.3 were taken at rates other than the chip's. The
drift program ran 500 steps a block, while the chip completes about 52,000
in a block of 64 ms, and the bench sends sample frames back to back on the
12.5 MHz sample clock, about 98 times the 2 kSa/s of the specification, so
its sustained workload is a block of 0.66 ms. Run 10 measures release 1.3
at the chip's rate, before the change of release 1.4, and defines the
sustained power at that rate. Release 1.3 is commit d3cc15a, which holds
release 1.3's change merged into the sources.

2 Steps a block
===============

The bench's sustained run takes 44,543 core cycles for 316 steps, 141
cycles a step, which gives about 52,200 steps in a block of 7,360,552 core
cycles. A block in which nearly every step skips completes a step at most
every 113 cycles, so up to about 65,000 steps; the power run of section 4
counted 63,366 steps a block at 116 cycles a step. The drift program uses
52,000 (``+steps=52000``), the low end.

3 Drift of a class that is not updated
======================================

The label run of the drift program (class 1 held after 1,000 warm-up
blocks) at 52,000 steps a block, with the ratio judged at every block
(``+until_leave``), first leaves 0.909 to 1.1 at block 3,566, 3.8 minutes
of operation::

    drift: label class 1 diagonal ratio first leaves 0.909 to 1.100 at block 3566: 0.905128 to 1.002960

The same run without the stop, judged every 10 blocks, gave the rows
below. Its class 1 ratio came back into range after its first leave and
spanned 0.605 to 1.137 over 50,000 blocks. It wrote about 155 steps a
block.

=======  ==================  ====================
Blocks   Class 1 distance    Class 1 ratio
=======  ==================  ====================
3,570    7.94e-3             0.884 to 1.003
5,000    8.46e-3             0.917 to 1.004
10,000   1.25e-2             0.959 to 1.007
20,000   1.39e-2             0.935 to 1.007
50,000   1.74e-2             0.773 to 1.037
=======  ==================  ====================

The 10,000-block runs of the four standard kinds at 52,000 steps a block
gave ``|V^T V - I|`` of 5.3e-4 (main), 5.2e-4 (label), 4.6e-4 (small) and
5.8e-4 (idle), and a labelled distance from block 100 on of 4.1e-3,
3.6e-3, 5.7e-4 and 1.9e-3. The composite off-diagonal level (the largest
off-diagonal element of ``A0 + A1`` over its largest diagonal element,
worst band, just before each job) stayed below 3.95e-3 in every block of
every run, so the engine at the chip's rate is converged within the first
block after the init pass and after a label change.

4 Sustained power at the chip's rate
====================================

The sustained power at the chip's rate is the power of a block of 64 ms at
2 kSa/s, at the typical corner on sign-off's typical extraction. Gate-level
activity over a whole block (7.4 million core cycles) is too long to
simulate, so the block is measured in windows (``make power-rate``):

1. The workload ``scripts/rate_workload.sv`` sends the bench's stimulus
   and configuration, with the label written in mid-block. It first sends
   64 blocks back to back, so that the class matrices, each updated every
   other block and forgetting 1/16 at each update, hold 87% of their
   steady level, and then one frame every 0.5 ms.
2. ``scripts/rate_monitor.sv`` sorts every core cycle of the two blocks
   after the first block at the chip's rate into a kind: job, frame,
   frame during a rest, rest, and work, the last split into tiles of 4,096
   cycles with or without a writing step. It saves the RTL's state every
   50 us.
3. One window of each kind, clear of ring writes, is run on the final
   netlist from the saved state before it. After the window every
   register and macro word of the netlist must equal the RTL's saved
   state, and the window is powered on the layout with the typical SPEF.
4. The block's power is the sum of each kind's share times its window's
   power.

Release 1.3 was measured on its ECO layout, as sign-off exported it, with
that run's typical SPEF. The span measured is 14,721,104 core cycles with
126,732 steps, 5,095 of them writing. Every window's netlist state equalled
the RTL's.

==========  ============================  ==========  ========  ==================
Window      Span                          Power (mW)  Share     Contribution (mW)
==========  ============================  ==========  ========  ==================
job         11,827 cycles                 13.728      0.1607%   0.022
frame       579 cycles                    12.199      1.0306%   0.126
work        4,096 cycles, no write        10.162      54.684%   5.557
work_write  4,096 cycles, 3 writes        13.197      44.124%   5.823
total                                                           11.528
==========  ============================  ==========  ========  ==================

Release 1.3 draws 11.53 mW at the chip's rate, 0.74 mJ a block. The bench's
sustained workload, frames back to back, gave 23.48 mW for release 1.2
(run 07); that is the sustained power at the bench's frame rate, and the
1.50 mJ a block derived from it in earlier records used the wrong block
length. The RTL run took 63 minutes and the four windows 3 minutes.

5 Not run, and limits
=====================

* The 64 fast blocks leave the engine writing 2,548 steps a block in the
  measured blocks, against about 175 in the drift program's steady state,
  so the figure is high for a chip that has run for a long time; with no
  write at all the engine would draw about 10.2 mW.
* The drift runs of release 1.3 at the chip's rate end at 50,000 blocks;
  longer runs (500,000 blocks, and the main and idle runs of 100,000) were
  started and stopped before their end, and their figures are not used.
* ``make power`` (the bench-rate breakdown) was not run on release 1.3's
  layout.
