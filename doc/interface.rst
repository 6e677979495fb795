.. ===========================================================================
.. interface.rst  Jackdaw ports, registers and their timing
.. ===========================================================================

==============================
Jackdaw LFD decoder: interface
==============================

1 Design
========

The chip ``jackdaw`` has four interfaces. The analog front end sends sample
frames on the sample port with its own forwarded clock. The stimulator
controller receives one decision word per block on the decision port, timed
by the same clock. A host configures the chip and reads its status over the
register ring, and a tester uses the TAP and the scan chains. The behaviour
behind the ports, with every formula and the register map, is given in the
specification and is not repeated here.

A core reset is either ``rst_n`` or the core soft reset. Both clear the core
domain and start an init pass.

2 Pins
======

The 32 signal pins are listed in the table below. Their pad sides and their
use in shift mode are given in the specification, section 2.

==================  ===  ===============  ============================================
Pin                 Dir  Timed by         Function
==================  ===  ===============  ============================================
``smp_clk``         in                    sample clock, forwarded by the front end
``smp_frame``       in   ``smp_clk``      high with the first byte of a sample frame
``smp_data[7:0]``   in   ``smp_clk``      sample bytes
``dec_score[7:0]``  out  ``smp_clk``      score of the last decision word
``dec_decision``    out  ``smp_clk``      decision of the last decision word
``dec_valid``       out  ``smp_clk``      high for one cycle with each new word
``dec_irq``         out  ``smp_clk``      interrupt flag of the last decision word
``ring_clk``        in                    register ring clock
``ring_din``        in   ``ring_clk``     frames from the host or the previous chip
``ring_dout``       out  ``ring_clk``     frames to the next chip or back to the host
``tck``             in                    test clock
``tms``             in   ``tck``          TAP mode select
``tdi``             in   ``tck``          TAP data input
``tdo``             out  ``tck`` falling  TAP data output
``trst_n``          in   asynchronous     TAP reset, active low
``test_mode``       in   static           high selects shift mode
``clk``             in                    core clock, and the scan clock in shift mode
``rst_n``           in   asynchronous     chip reset, active low
==================  ===  ===============  ============================================

3 Timing at the pins
====================

Every budget is counted at the pins, from the launching edge of the timing
clock given in the table. An input must settle by the time given and must
hold until the time given after the next rising edge, at which the chip
captures it. An output is valid by the time given and holds until the time
given after the next rising edge, at which the receiver captures it. Every
output drives the board load of the decision port (the specification,
section 11). The budgets in functional mode are given in the table below.

===========================  ===================  ===========================================  ====
Pins                         Launching edge       Settles or is valid                          Hold
===========================  ===================  ===========================================  ====
``smp_frame``, ``smp_data``  ``smp_clk`` rising   36 ns after the edge                         2 ns
``dec_*``                    ``smp_clk`` rising   the specification, section 11                0 ns
``ring_din``                 ``ring_clk`` rising  45 ns after the edge                         0 ns
``ring_dout``                ``ring_clk`` rising  50 ns before the next edge                   0 ns
``tms``, ``tdi``             ``tck`` rising       40% of a period after the edge               0 ns
``tdo``                      ``tck`` falling      40% of a period before the next rising edge  0 ns
===========================  ===================  ===========================================  ====

In shift mode every scan input and the scan enable settle within 40% of the
``clk`` period after its rising edge, and every scan output is valid 40% of
the period before the next rising edge. ``rst_n`` and ``trst_n`` are asserted
asynchronously and released through the reset synchronizers, so they carry no
budget. ``test_mode`` must be steady for the whole of a test.

4 Sample port
=============

4.1 Frame timing
----------------

A frame occupies consecutive rising edges of ``smp_clk``, counted from the
edge that samples ``smp_frame`` high. The byte sampled at each edge is given
in the table below, for a channel ``c`` from 0 to 31.

======  =============  ========================================
Edge    ``smp_frame``  ``smp_data``
======  =============  ========================================
0       1              channel 0, bits 15:8
1       0              channel 0, bits 7:0
2c      0              channel ``c``, bits 15:8
2c + 1  0              channel ``c``, bits 7:0
63      0              channel 31, bits 7:0
64      1 or 0         first byte of the next frame, or ignored
======  =============  ========================================

Each byte settles within the input budget after the edge before the one that
samples it, and stays until the hold time has passed. The front end sends one
frame per sample period, and may also send frames back to back. A block ends
after 128 sample indices (the specification, section 5.1), so at the nominal
sample rate one decision word leaves every 64 ms.

4.2 Flow control
----------------

The port has no flow control towards the front end. Completed samples enter
the FIFO, and a sample that finds it full is dropped and counted in STATUS.
Frames back to back need the core clock at its specified 115 MHz, and then
no sample is dropped, the block-end handover included. With a slower core
clock the front end must keep to one frame per sample period. The Goertzel
bank can otherwise fall behind the frames, and because its x reads for the
block-end job wait for an empty FIFO, samples are then dropped and every
block that ends before the job completes is an overrun.

5 Decision port
===============

A new decision word appears as shown in the table below, where ``k`` is the
rising edge of ``smp_clk`` at which the port registers the word.

============  =============  ============================================
Edge          ``dec_valid``  ``dec_score``, ``dec_decision``, ``dec_irq``
============  =============  ============================================
before ``k``  0              previous word
``k``         1              new word
``k + 1``     0              new word, held until the next word
============  =============  ============================================

Words leave at most once per block, so two words are always many thousands of
``smp_clk`` cycles apart. ``dec_irq`` is a field of the word and stays with
it, so it is a level that lasts until the next word. A receiver takes a word
at the rising edge of ``smp_clk`` that follows the rise of ``dec_valid``.
After ``rst_n`` every output of the port is low until the first word.

With frames back to back at the clocks of the specification, section 3,
``dec_valid`` rises at most 13,108 ``clk`` cycles and 5 ``smp_clk`` cycles
(114.4 us) after the edge that samples the last byte of a block, and at most
4,364 ``clk`` cycles and 5 ``smp_clk`` cycles (38.3 us) when the job's label
(2 or 3) updates no class matrix. Of the ``smp_clk`` cycles, one takes the
last sample into the FIFO and at most four carry the word across the
handshake. Of the ``clk`` cycles, at most 288 wait for the rotation in
flight.

6 Register ring
===============

6.1 Frames
----------

The frame format and the register map are given in the specification,
sections 9.1 and 9.2. ``ring_dout`` idles low. Every chip repeats a frame
with the delay given in section 9.1, so a frame sent through a ring of ``N``
chips returns to the host after ``N`` such delays. The host addresses the
chip at position ``k`` of the ring (0 for the chip that the host drives) with
``hop = k``. The chip that takes a frame still forwards it, so every read and
write comes back to the host.

Two frames are given below as examples, written as 48-bit hexadecimal values
with the start bit leftmost.

==================  =========================================
Frame               Meaning
==================  =========================================
``0x840200000001``  write LABEL = 1 in the chip at position 0
``0x901000000000``  read STATUS from the chip at position 2
==================  =========================================

6.2 Reads and writes
--------------------

A read returns the register value at the ``ring_clk`` edge that samples the
last address bit. For a read-write register this is the value in the ring
domain. For a read-only register it is the latest copy of the core's value
that the ring has received, which lags the core by at most eight ``ring_clk``
cycles at the clocks of the specification, section 3. A write takes effect at
the edge that samples its last bit, so a read in the next frame returns the
new value. The core holds a configuration write in its snapshot within the
crossing bound of the specification, section 9.3. The two soft reset bits of
CONTROL act on their domains directly, without that delay.

The notes in the table below add to the register map.

===================  ============================================================
Register             Note
===================  ============================================================
CAPABILITY           reads ``0x04042003``, since bits 7:0 hold the lane count
                     and the chip is built with ``LANES`` = 3 (a release 1.3
                     chip reads ``0x03042003`` and a release 1.2 chip
                     ``0x02042003``)
CONTROL              each soft reset bit holds its domain in reset while it is 1
LABEL                labels 2 and 3 update neither class matrix, and the word is
                     still sent
BUDGET               each job latches the budget at its start, with the label,
                     and applies it at its end, so a write during a job takes
                     effect a job later; 0 keeps the engine running through
                     the whole block
STATUS               the three counts saturate at 255 and clear only with a
                     core reset, and bit 4 is set while the rotation engine
                     rests
JOB_STEPS to BLOCKS  the four counts wrap to zero and clear with a core reset
DECISION             the last decision word of the core, zero after a core reset
===================  ============================================================

7 TAP
=====

The TAP is an IEEE 1149.1 controller with the instructions of the
specification, section 10. It is the only TAP of the chip, and the chip has
no boundary scan register. ``rst_n`` and ``trst_n`` both reset it.
Test-Logic-Reset, however it is entered, selects IDCODE and clears TEST_CTRL,
at once under either reset and at the first rising edge of ``tck`` in the
state when ``tms`` leads there. A new value of TEST_CTRL takes effect in
Update-DR, and its bit 0 reaches the core through a two-stage synchronizer.
Bits 7:1 of TEST_CTRL have no function.

8 Ports in reset
================

Every domain leaves reset at the second rising edge of its own clock after
its reset source is released (the specification, section 12). For a soft
reset, the source is released at the ``ring_clk`` edge that samples the last
bit of the frame that clears the bit in CONTROL. A domain whose clock is
stopped stays in reset until its clock runs. The minimum reset lengths are
those of the specification, section 12. A soft reset cannot be made shorter
than its minimum, because the frame that clears the bit always follows the
frame that sets it.

No port accepts a transfer while the logic behind it is in reset. The table
below gives what every port does during a reset and the first transfer that
it accepts afterwards. The first edge is the third rising edge of the port's
clock after the release, or the fourth where the release falls within the
setup time of a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 14 20 36 30

   * - Port
     - Reset by
     - During reset
     - First transfer accepted
   * - Sample port
     - ``rst_n``, core soft reset, sample soft reset
     - Bytes are ignored.
     - The first frame start sampled on or after the first edge.
   * - Decision port
     - ``rst_n`` for the outputs, and all three for the handshake
     - ``dec_valid`` stays low. Under ``rst_n`` the other outputs are low,
       and under a soft reset they hold the last word.
     - The next decision word that the core produces.
   * - Register ring
     - ``rst_n``
     - ``ring_din`` is ignored and ``ring_dout`` is low.
     - A start bit sampled on or after the first edge.
   * - TAP
     - ``rst_n``, ``trst_n``
     - The controller stays in Test-Logic-Reset and ``tdo`` is low.
     - ``tms`` is followed from the first edge on.

9 Requests that meet
====================

The table below lists every case in which two requests can meet on one
register, memory, flag or handshake. Each row gives the outcome, or states
that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A configuration write and the latch of the snapshot at a job start
     - The job uses the snapshot that the core holds at its start. A write
       whose last bit comes at least the crossing bound before the job start
       is used. A later one may be used by this job, or only by the next. A
       job starts after the last sample of its block, so a write that ends
       the crossing bound before the last byte of the block is always used.
   * - Writes to several configuration registers around one job start
     - The job may use some of the new values and not others, because each
       write crosses on its own. All of them are used together when they are
       written after the decision word of one block and at least the crossing
       bound before the end of the next.
   * - A change of LABEL within a block
     - The whole block updates the class matrix of the label latched at its
       job start. A block is never split between two labels.
   * - A change of a weight, a shift, the forgetting rate or an enable within
       a block
     - The new value applies from the first job that latches it, for the
       whole of that job.
   * - A block that ends while the previous block's job still runs
     - The block is dropped and the overrun count increments. No decision word
       is sent for it. The next block starts at sample index 0 and is
       processed normally.
   * - A block that ends in stress mode
     - The block is dropped and counted as an overrun.
   * - A sample that arrives at a full FIFO
     - The sample is dropped and the FIFO overflow count increments. The rest
       of the frame continues, and each later sample is written as soon as
       there is room, with its own channel tag. A dropped sample of channel
       31 holds the sample index until the next sample of channel 31.
   * - A frame start before the last byte of a frame
     - The frame ends early as the specification, section 4.1, states.
   * - A stress request during a plane rotation
     - The rotation completes and writes all its entries. The mode starts at
       the next rotation boundary, at most 289 ``clk`` cycles after the
       ``tck`` edge that loads TEST_CTRL.
   * - A stress request during a block-end job or the init pass
     - The job or the init pass completes first. The mode starts at the
       boundary before the next step, which after a job comes before the
       job's decision word leaves the core.
   * - A stress request still set across a core reset
     - The reset ends the mode. The mode is not entered again until the core
       has seen the synchronized request low, so TEST_CTRL bit 0 must be
       cleared and then set again.
   * - A stress request cleared while the mode runs
     - The mode continues until the next core reset.
   * - A ring read of a status register while the core updates it
     - The read returns one whole copy, from before or after the update, and
       the order is free. Two registers read in two frames come from
       different copies.
   * - The DECISION register and the decision port with the same word
     - The order is free. Either can show the new word first.
   * - The snapshot refresh after a core reset and a host write
     - The order is free. The core ends with the ring's latest values.
   * - A write followed by a read of the same register in the next frame
     - The read returns the new value.
   * - A write to a read-only register or to an unknown address
     - The write is ignored and the frame is forwarded.
   * - A new decision word while the previous one is in transfer
     - This cannot happen, because a block lasts far longer than the
       handshake. While ``smp_clk`` is stopped a word waits in the core, and
       no new block can end.

10 Resets during transfers
==========================

The outcome of each reset during each transfer between domains is given in
the table below. The core soft reset and the sample soft reset both reset the
sample receiver, both sides of the FIFO and both ends of the decision
handshake, because these form one reset unit. After any reset that reaches
the sample receiver, input is dropped until the next frame start. After any
reset of the decision handshake, the core raises no new request until the
acknowledge reads low.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Transfer
     - ``rst_n``
     - Core soft reset
     - Sample soft reset
     - ``trst_n``
   * - Samples through the FIFO
     - Entries are lost and both pointers clear.
     - Entries are lost and both pointers clear. The Goertzel bank restarts
       at sample index 0.
     - Entries are lost and both pointers clear. The block in progress
       continues without the lost samples.
     - No effect.
   * - Decision word through the handshake
     - The word is lost and the outputs go low.
     - The word is delivered whole or not at all, never twice, and no false
       word is sent. The outputs hold the last delivered word.
     - As for the core soft reset.
     - No effect.
   * - Ring frame at the port
     - The frame is lost. The host must keep ``ring_din`` low until the ring
       has left reset, because a later bit could be taken as a start bit.
     - No effect. The frame that sets the bit completes and is forwarded.
     - No effect.
     - No effect.
   * - Configuration snapshot to the core
     - The ring registers return to their reset values, and the core takes
       them after the release.
     - The snapshot returns to the reset values of the ring registers, and
       the core clears its own snapshot flag.
       After the release the core asks for a refresh, and holds the ring's
       current values within the crossing bound, counted from the release.
     - No effect.
     - No effect.
   * - Status to the ring
     - The copies and the core's values return to their reset values.
     - The ring keeps the last copy it received until the first transfer
       after the release. A read returns the old or the new values, never a
       mix. The counts restart from zero.
     - No effect.
     - No effect.
   * - TEST_CTRL to the core
     - The TAP resets, TEST_CTRL clears and stress mode ends.
     - The TAP keeps its state and stress mode ends. Entry waits until the
       request has been seen low.
     - No effect.
     - The TAP resets, a shift in progress is lost and TEST_CTRL clears.
       Stress mode, if active, continues until a core reset.
