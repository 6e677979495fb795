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

2 Supplies and pads
===================

The die has 52 pads. The two supplies are given in the table below, with the
ranges of the kit's slow and fast corners.

======  =============================================================  =======  ==============
Supply  Pads                                                           Nominal  Range
======  =============================================================  =======  ==============
core    six pairs of ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``       1.2 V    1.08 to 1.32 V
I/O     four pairs of ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``  3.3 V    3.0 to 3.6 V
======  =============================================================  =======  ==============

Every core supply pad must be bonded. The six pairs are the only feed points
of the core grid, and the IR-drop budget of the specification, section 13.4,
counts on all of them. Signal pins switch at the I/O supply level. The pads
on each edge are counted in the table below.

=====  ===========  ===============  ================  =====
Edge   Signal pads  I/O supply pads  Core supply pads  Total
=====  ===========  ===============  ================  =====
north  9            2                4                 15
south  2            2                4                 8
west   10           2                2                 14
east   11           2                2                 15
all    32           8                12                52
=====  ===========  ===============  ================  =====

The sample port faces the front end on the west edge and the decision port
faces the stimulator controller on the east edge. The ring, the TAP and
``test_mode`` are on the north edge, and ``clk`` and ``rst_n`` on the south
edge. The north-east corner of the core is kept free for the wafer-level
process monitor.

3 Clocks
========

The four clocks are mutually asynchronous, so no phase relation between them
is needed. Their periods are given in the specification, section 3, and
their sources in the table below.

============  ========  ========================================  ==========================
Clock         Pad edge  Source                                    Must run
============  ========  ========================================  ==========================
``clk``       south     board oscillator                          always
``smp_clk``   west      forwarded by the front end with its data  always
``ring_clk``  north     host                                      always
``tck``       north     tester or host                            only while the TAP is used
============  ========  ========================================  ==========================

``smp_clk`` also times the decision port. The stimulator controller must
therefore capture the decision outputs with the same clock, and any skew on
the board between the two copies of ``smp_clk`` comes out of the decision
port's budget. ``ring_clk`` must keep running, because configuration and
status cross between the ring and the core on its edges.

4 Reset and start-up
====================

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
     - Release ``rst_n`` after at least its minimum length (the
       specification, section 12). Keep ``ring_din`` low until the ring has
       left reset.
     -
   * - 4
     - Wait for the init pass and the first configuration snapshot.
     - STATUS bit 0 low and bit 3 high
   * - 5
     - Configure the chip over the ring (section 5).
     -
   * - 6
     - Start the sample frames. The first decision word follows the first
       complete block.
     - ``dec_valid`` high

``trst_n`` resets the TAP alone and may be tied to ``rst_n`` on the board.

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

5 Configuration
===============

The host configures the chip with the steps below, which may be repeated at
any time.

1. Read CAPABILITY, and check the version and the number of lanes.
2. Write FORGET, SCORE and WEIGHT0 to WEIGHT3.
3. Write CONTROL with bits 3:2 set as needed and bits 1:0 clear.
4. While training, write LABEL with the class of each block. Write 2 or 3 to
   stop the covariance update.

A write reaches the core within the crossing bound of the specification,
section 9.3. The block that a new value first applies to is given in the
interface document, section 9. A set of weights takes effect together when
it is written between the decision word of one block and the end of the
next, as that section states.

The forgetting rate sets how quickly the class covariances follow a change of
state. Each block multiplies the old matrix by ``1 - f / 65536``, so the
matrices average over about ``65536 / f`` blocks (32 blocks, or about 2 s at
the nominal sample rate, for the reset value).

6 Decisions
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

7 Test mode and scan
====================

Shift mode is selected with ``test_mode`` high, held for the whole test. Every
flop except the TAP's then runs on the ``clk`` pad, at the shift rate of the
specification, section 3. The pins of the chains are given in the table
below, for a chain ``i`` from 0 to 7.

========================  ===========================================
Pin                       Use in shift mode
========================  ===========================================
``clk``                   scan clock
``rst_n``                 reset of every domain, without synchronizers
``smp_frame``             scan enable, high to shift
``smp_data[i]``           input of chain ``i``
``dec_score[i]``          output of chain ``i``
``tck`` and the TAP pins  TAP, still live
========================  ===========================================

The scan enable also forces every clock gate open. The eight chains are
balanced and ordered by placement, so their exact order is read from the
hand-off netlist. Where a chain passes from one clock tree to another it
crosses a lockup latch. The SRAM macros are not part of any chain, and their
BIST ports are tied off, so the memories are tested only through the function
of the chip. The budgets of the chain pins are given in the interface
document, section 3.

Stress mode serves power measurement. The tester loads the TEST_CTRL
instruction, shifts a 1 into bit 0 and updates the register. Every covariance
and eigenvector macro then writes in every core cycle, and no decisions are
made. The mode ends only with a core reset, which also restores the memories.
After a core reset the mode cannot start again until bit 0 has been cleared
and set again.

8 TAP
=====

The TAP is an IEEE 1149.1 controller with the instructions of the
specification, section 10. It holds no boundary scan register, so the board
cannot test the chip's pins through it. ``tdo`` is driven low outside the
shift states rather than released, so it must not share a board line with
the ``tdo`` of another device. In a chain of devices it drives the ``tdi`` of
the next one.

9 Hand-off views
================

``make handoff`` builds the views given in the table below from the final
routed database into ``build/handoff/``. None of them is kept in the
repository.

=====================  ======================================================================
File                   Content
=====================  ======================================================================
``jackdaw.gds``        the die with its pads, seal ring and fill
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
simulation of the netlist needs an empty module for it. The constraints name
no library and serve every corner. Their clocks must be propagated when they
are used with the netlist and the SPEF files.

Each view is read back in a fresh session before the target completes. The
LEF and the three Liberty files must hold the same signal pins, no two
Liberty files may share their delay tables, and the netlist must link with
every pad and bond pad, take both modes' constraints without warnings and
have every driver annotated by each SPEF file.
