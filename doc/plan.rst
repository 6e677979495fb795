.. ===========================================================================
.. plan.rst  Jackdaw LFD decoder specification
.. ===========================================================================

==================================
Jackdaw LFD decoder: specification
==================================

1 Design
========

Jackdaw is the decoder die of a closed-loop neural implant. It receives 32
channels of 16-bit local field potential samples at 2 kSa/s from the analog
front end, measures four bands per channel over blocks of 128 samples with a
Goertzel bank, and keeps two class covariance matrices per band. A rotation
engine runs cyclic Jacobi sweeps that diagonalize the composite of the two
class matrices, and applies every plane rotation to both class matrices and
to the eigenvector matrix of the band. At the end of each block, sixteen log
band-power features of the four extreme filters of every band feed a linear
discriminant with an adaptive bias, and a decision word leaves on the decision
port. A register ring on its own clock carries weights, labels, the forgetting
factor and status.

The die is built in IHP SG13G2 as one flat level, ``jackdaw``, with its pad
ring of 52 pads, 11 SRAM macros and about 44,000 logic cells at
``LANES = 3``. The first estimate was about 31,000. It was corrected after
the trial synthesis of run 01, which found the rotation engine and the
projection unit above their first estimates, and whose table gives the
cause. The core runs
at 115 MHz at the slow corner (1.08 V, 125 C). The level is flat, so there is
no hierarchy to time across.

All arithmetic below is two's complement. ``>>>`` is an arithmetic right
shift (rounding towards minus infinity), ``sat8``, ``sat16`` and ``sat32`` clamp
a value to the signed 8-bit, 16-bit and 32-bit range, and ``bitlen(m)`` is the number of bits
of the non-negative integer ``m`` (``bitlen(0) = 0``).

2 Ports and pads
================

Every signal port is a pad. The signal ports are listed in the table below.

==================  =====  ==========  =========  ===============================
Port                Dir    Edge        Clock      Shift mode use
==================  =====  ==========  =========  ===============================
``smp_clk``         in     west        own        unused
``smp_frame``       in     west        smp_clk    scan enable
``smp_data[7:0]``   in     west        smp_clk    scan inputs 0 to 7
``dec_score[7:0]``  out    east        smp_clk    scan outputs 0 to 7
``dec_decision``    out    east        smp_clk    functional value
``dec_valid``       out    east        smp_clk    functional value
``dec_irq``         out    east        smp_clk    functional value
``ring_clk``        in     north       own        unused
``ring_din``        in     north       ring_clk   unused
``ring_dout``       out    north       ring_clk   unused
``tck``             in     north       own        TAP stays live
``tms``             in     north       tck        TAP stays live
``tdi``             in     north       tck        TAP stays live
``tdo``             out    north       tck        TAP stays live
``trst_n``          in     north       async      TAP stays live
``test_mode``       in     north       static     selects test mode
``clk``             in     south       own        scan clock
``rst_n``           in     south       async      scan reset
==================  =====  ==========  =========  ===============================

Inputs use ``sg13g2_IOPadIn``. Outputs use ``sg13g2_IOPadOut16mA``. Each edge
holds one I/O supply pair (``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``).
Core supply pairs (``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``) sit one on east
and west and two on north and south, and are the only feed points of the core
grid. The pad instances are named ``u_pad_<port>`` for signal pads and
``u_pad_<edge>_<kind><n>`` for supply pads.

3 Clocks and modes
==================

The four clocks are mutually asynchronous.

============  ===========  ===========================================
Clock         Period       Contents
============  ===========  ===========================================
``clk``       8.695 ns     all processing and the 11 macros
``smp_clk``   80 ns        sample capture, FIFO write side, decision port
``ring_clk``  100 ns       ring shift logic and the ring register copies
``tck``       100 ns min   TAP and its test control register
============  ===========  ===========================================

In ``func`` mode ``test_mode`` is low. In ``shift`` mode ``test_mode`` is high,
every flop but the TAP's runs on the ``clk`` pad (25 MHz) through clock
multiplexers, the scan enable is ``smp_frame`` gated by ``test_mode``, the
eight chains enter on ``smp_data`` and leave on ``dec_score``, every clock gate
is forced open by the scan enable, and the domain resets come straight from
``rst_n``.

4 Sample receiver
=================

4.1 Frame format
----------------

Bytes are sampled on the rising edge of ``smp_clk``. A frame is 64 bytes: the
samples of channels 0 to 31 in order, each as two bytes, most significant byte
first. ``smp_frame`` is high with the first byte of a frame and low with every
other byte. A frame start may follow the last byte of the previous frame
directly. Bytes after the 64th of a frame and before the next frame start are
ignored. A frame start that arrives before the 64th byte ends the frame early:
the samples already completed stand, a half sample is dropped, and the new
frame starts with channel 0.

4.2 FIFO
--------

Each completed sample is written, tagged with its channel number, into an
asynchronous FIFO of 16 entries of 21 bits (channel in bits 20:16, sample in
bits 15:0) with Gray-coded pointers. When the FIFO is full the sample is
dropped and the FIFO overflow count (status) is incremented, saturating at
255. The core side reads one entry whenever the Goertzel bank can take it.

4.3 Reset unit
--------------

The sample receiver and both sides of the FIFO form one reset unit. A reset of
the sample domain or of the core domain resets both sides and clears both
pointers. After the unit leaves reset, input is dropped until the next frame
start.

5 Goertzel bank
===============

5.1 Recurrence
--------------

Band ``b`` uses bin ``k`` of the 128-point block, with the constants below
(``C`` in Q2.14, ``S`` in Q1.15). A block holds 128 sample indices ``n``.

====  ====  ==========  ======  =======  ================  ===============
Band  Bin   Frequency   C       S        Tone peak state   Headroom (24 b)
====  ====  ==========  ======  =======  ================  ===============
0     1     15.6 Hz     32729   1608     5,342,499         1.22 (any input)
1     2     31.3 Hz     32610   3212     2,674,471         2.47
2     4     62.5 Hz     32138   6393     1,343,706         4.92
3     8     125 Hz      30274   12540    685,015           9.74
====  ====  ==========  ======  =======  ================  ===============

The headroom column is 2^23 over the largest state that any input can
produce, ``4096 * sum(|sin(w j)|, j = 1..128) / sin(w)``, which the
recurrence's rounding raises to 6,885,134 on band 0 in the reference model. No
input wraps a state while each channel receives one sample at each index. A
channel updated twice at one index, after a frame cut short, can pass the
headroom.

For each sample ``d`` of channel ``ch`` the bank computes, for each band:

* ``u = d >>> 3``
* ``s = u + ((C * s1 + 8192) >>> 14) - s2``, kept in 24 bits
* ``s2 = s1`` and ``s1 = s``

where ``s1`` and ``s2`` are the states of ``(ch, b)`` in the working buffer.
At sample index ``n = 0`` the stored states are taken as zero. The index
``n`` advances after a sample of channel 31, and a block ends when ``n`` passes
127. A channel that receives two samples at one index (after a frame that was
cut short) is updated twice, and at ``n = 0`` only its last sample counts.
The init pass does not clear the state macro. A channel that misses a sample
(after a FIFO overflow) keeps its states for that index, so a channel that
misses index 0 continues from the old contents of the working buffer, and the
result of that block is not defined.

5.2 Block end and outputs
-------------------------

At block end the working and finished buffers swap, unless a block-end job is
still running. In that case the block is dropped, the overrun count (status)
is incremented, saturating at 255, and the working buffer is used again from
``n = 0``. After a swap a job is requested. The job reads the finished buffer
of band ``b`` for channels 0 to 31 as:

* ``xi = sat16((s1 - ((C * s2 + 16384) >>> 15)) >>> 5)``
* ``xq = sat16(((S * s2 + 16384) >>> 15) >>> 5)``

Note that the constant for the cosine in Q1.15 equals ``C``.

6 Rotation engine
=================

6.1 Memories
------------

Every 512x64 macro sits behind a wrapper that ties ``A_DLY`` high and the BIST
port off. The layouts are given in the table below.

===============  ==========================  =================================
Instance         Contents                    Word at address ``a``
===============  ==========================  =================================
``u_cov[2b+k]``  class ``k`` matrix of band  ``a = 16 i + w``: bits 31:0 hold
                 ``b``, 32 x 32 x 32 bits    ``A(i, 2w)``, bits 63:32 hold
                                             ``A(i, 2w + 1)``
``u_vec[m]``     rows ``16m`` to ``16m+15``  ``a = 32 (i - 16m) + j``: bits
                 of ``V`` for all bands      ``16b+15:16b`` hold ``V_b(i, j)``
``u_gtz_state``  Goertzel states, two        ``a = 128 buf + 4 ch + b``: bits
                 buffers of 128              23:0 hold ``s1``, 47:24 ``s2``
===============  ==========================  =================================

Writes of single entries use the bit masks. A mask travels as one bit per
entry and is expanded to 32 or 16 bits beside the macro. ``V`` entries are
Q1.15, and the matrices are kept symmetric, ``A(j, i) = A(i, j)``.

6.2 Init pass
-------------

After every core reset an init pass writes ``A = 0`` into all eight covariance
macros and ``V = I`` (diagonal entries 32767, others 0) into both eigenvector
macros, all ten in parallel over 512 cycles. Nothing reads these macros before
the pass ends, and no job or rotation starts before it ends.

6.3 Step sequence
-----------------

The sequencer works through steps ``t = 0, 1, 2, ...`` counted from the end of
the init pass. Step ``t`` handles band ``b = t mod 4`` and pair number
``(t div 4) mod 496`` in the cyclic order (0,1), (0,2), ..., (0,31), (1,2),
..., (30,31). Each step computes an angle from the current matrices of its
band, together with the Gram block of its two eigenvector columns (section
6.8), and then applies one plane rotation with its correction, applies the
correction alone, or is skipped and writes nothing. The results depend only
on the order of steps and jobs, never on timing.

6.4 Angle
---------

For band ``b`` and pair ``(p, q)``, with ``A0`` and ``A1`` its class matrices:

* ``X = (A0(q,q) + A1(q,q)) - (A0(p,p) + A1(p,p))``
* ``Y = 2 (A0(p,q) + A1(p,q))``
* if ``X < 0``, ``X = -X`` and ``Y = -Y``
* if ``X = 0`` and ``Y = 0`` the step has no rotation
* ``e = bitlen(max(X, |Y|)) - 16``; if ``e >= 0`` then ``x = X >>> e`` and
  ``y = Y >>> e``, else ``x = X << -e`` and ``y = Y << -e``

The CORDIC unit uses the table ``T = 51472, 30386, 16055, 8150, 4091, 2047,
1024, 512, 256, 128, 64, 32, 16, 8, 4, 2`` (``atan(2^-i)`` in units of 2^-16
rad). In vectoring mode it starts with ``z = 0`` and for ``i = 0..15``:

* if ``y >= 0``: ``x, y, z = x + (y >>> i), y - (x >>> i), z + T[i]``
* else: ``x, y, z = x - (y >>> i), y + (x >>> i), z - T[i]``

with ``x`` and ``y`` updated from their old values together. ``Z = z`` is the
double angle. If ``|Z| < 512`` the step has no rotation (a version 2 chip
used 64, section 6.8). Otherwise the rotation mode starts with
``x = 19898``, ``y = 0``, ``z = Z >>> 1`` and for ``i = 0..15``:

* if ``z >= 0``: ``x, y, z = x - (y >>> i), y + (x >>> i), z - T[i]``
* else: ``x, y, z = x + (y >>> i), y - (x >>> i), z + T[i]``

and gives ``c = sat16(x)`` and ``s = sat16(y)`` in Q1.15. Internal values need
20 bits signed and never overflow.

6.5 Rotation
------------

A step that writes applies the 2 x 2 matrix ``M`` of section 6.8, whose four
coefficients ``mpp``, ``mqp``, ``mpq`` and ``mqq`` are 17-bit signed values
in units of 2^-15. Without a correction ``M`` is the plane rotation, with
``mpp = mqq = c``, ``mpq = s`` and ``mqp = -s``. With
``rotm(a, b) = sat32((mpp a + mqp b + 16384) >>> 15)`` and
``rotp(a, b) = sat32((mpq a + mqq b + 16384) >>> 15)``, a step of band ``b``
in ``(p, q)`` updates each class matrix ``A`` from its values before the step
(the congruence ``M^T A M``):

* for every ``j`` other than ``p`` and ``q``: ``A(p,j) = rotm(A(p,j), A(q,j))``
  and ``A(q,j) = rotp(A(p,j), A(q,j))``, with ``A(j,p)`` and ``A(j,q)``
  written equal to them
* ``rpp = rotm(A(p,p), A(q,p))``, ``rpq = rotm(A(p,q), A(q,q))``,
  ``rqp = rotp(A(p,p), A(q,p))``, ``rqq = rotp(A(p,q), A(q,q))``
* ``A(p,p) = rotm(rpp, rpq)``, ``A(p,q) = A(q,p) = rotp(rpp, rpq)``,
  ``A(q,q) = rotp(rqp, rqq)``

and the eigenvectors of the band (``V M``), for every row ``i``, with
``rotm16`` and ``rotp16`` the same forms clamped by ``sat16``:

* ``V(i,p) = rotm16(V(i,p), V(i,q))`` and ``V(i,q) = rotp16(V(i,p), V(i,q))``

The coefficients reach the multipliers as they are. They are never clamped
to 16 bits, since a diagonal coefficient of 32768 or more is what restores a
column that has shrunk.

6.6 Lanes and pipeline
----------------------

A lane holds two 16 x 16 multipliers, enough for one 32 x 16 product per pass,
and forms one rotated entry in two passes. The number of lanes is the
parameter ``LANES`` (3 to 6) and is read from the capability register. Rows
``p`` and ``q`` are two words of one single-port macro and are read a cycle
apart. An entry is written at most 9 core cycles after the read of its row
``p`` word is launched, and a read never issues to an entry with a write in
flight. Every step that writes ends within ``1024 / LANES`` core cycles of
its first class matrix read. The angle and the Gram block of a later step may
be computed while a step runs, but they read a band's class matrices and
eigenvector columns only after the band's previous writing step has written
its last entry, and the Gram block of a step is complete before the step's
first class matrix read.

The Gram block is formed on one 16 x 16 multiplier, three products a row and
one eigenvector read a cycle in the cycles that the running step leaves
free, followed by the eight products of the coefficients. A step's Gram
block therefore takes at least 113 core cycles, so steps without a rotation
complete at most once every 113 cycles. In the sustained run at
``LANES`` = 3 it took 122 cycles on average, during the other half's step.
While the engine works at ``LANES`` = 3, each step completes at most 512
core cycles after the one before it, and the first step after a job at most
515 cycles after the job releases the engine. The longest gap comes where the
next writing pair must still form both its Gram blocks, one after the other
at 113 cycles each with a cycle after each, before its rotation of 284 cycles.
Version 2 in the capability register marks a chip with the correction,
version 3 a chip with the angle threshold of 512 (release 1.3), and version 4
a chip with the step budget of section 6.9 (release 1.4).

6.7 Counters
------------

The step count (steps completed since the init pass) and the rotation count
(steps that wrote since the init pass, whether with a rotation or with the
correction alone) are 32-bit status registers that wrap around. A skipped
step completes when its angle and Gram block are known and every earlier step
has completed. The job count and ``JOB_STEPS`` wrap alike. The step number
``t`` of section 6.3 does not wrap, so the pair sequence is kept by its own
band and pair counters. A rest (section 6.9) adds no steps, and ``JOB_STEPS``
is still the step count at the start of the job.

The throughput figure ``rotation_cycles`` is the number of core cycles per
writing step over a window in which the engine works. It never counts the
cycles of a rest: the bench gives it only when the rest count of STATUS is
the same at both ends of its window and the rest bit is clear at both. The
sustained run gives 227, 217, 219 and 201 cycles at ``LANES`` of 3, 4, 5
and 6 (run 11), so the goal of 1,024 for the product with the lane count
holds at 3 and 4 lanes and is missed at 5 and 6 (1,095 and 1,206).

6.8 Orthogonality of V
----------------------

Every step corrects the two columns that it touches towards orthonormality,
so that ``V^T V`` stays near ``I``. The correction is the first-order
symmetric orthonormalization ``N = I - (G - I) / 2`` of the 2 x 2 Gram block
``G`` of columns ``p`` and ``q``, applied before the rotation, so the step
applies ``M = N R`` to ``V`` and ``M^T A M`` to both class matrices of the
band. ``A`` then keeps following ``V^T C V``, where ``C`` is the class
covariance in channel terms that the updates of section 7.1 accumulate.

The Gram block is read from ``V`` before the step writes. With
``v(i) = V(i,p)`` and ``u(i) = V(i,q)`` as Q1.15 integers and the sums exact
over the 32 rows ``i``:

* ``Spp = sum v(i)^2``, ``Sqq = sum u(i)^2``, ``Spq = sum v(i) u(i)``
* ``epp = sat12((2^30 - Spp + 32768) >>> 16)``
* ``eqq = sat12((2^30 - Sqq + 32768) >>> 16)``
* ``epq = sat12((32768 - Spq) >>> 16)``

where ``sat12`` clamps to -2048 to 2047. The values ``e`` are the entries of
``N - I = -(G - I) / 2`` in units of 2^-15. The deviation of the pair is
``dev = max(|epp|, |eqq|, |epq|)``.

A step with a rotation uses the ``c`` and ``s`` of section 6.4. A step with
no rotation applies the correction alone, with ``c = 32768`` and ``s = 0``,
when ``dev >= 8``, and is skipped otherwise. The coefficients of ``M`` are:

* ``mpp = c + ((epp c - epq s + 16384) >>> 15)``
* ``mqp = -s + ((epq c - eqq s + 16384) >>> 15)``
* ``mpq = s + ((epp s + epq c + 16384) >>> 15)``
* ``mqq = c + ((epq s + eqq c + 16384) >>> 15)``

Each lies between -36,864 and 36,864, inside the 17-bit range, so none is
clamped. ``V = I`` after the init pass has ``Spp = 32767^2`` and so
``epp = 1``, which leaves every pair below the threshold.

The bound on ``V`` is derived from what one step adds. A step rounds each
of the 64 entries that it writes by at most 2^-16, and each coefficient of
``M`` by at most 2^-16, which moves an element of ``V^T V`` in rows ``p`` or
``q`` by at most ``delta = 2 (32 x 2^-16 x 2^-0.5 + 2 x 2^-16) ~ 7e-4`` in
the worst case, and by about 3e-5 as a standard deviation when the roundings
are independent. The correction removes the deviation of its pair to second
order, ``3/8 (G - I)^2``, and leaves the pair within one step's rounding of
orthonormal. Between two visits of a pair in the cyclic order each of its
columns takes part in 60 other steps of the band, and a pair with no rotation
is corrected once its deviation reaches 8 units (``|G - I| >= 2^-11``). The
largest element of ``|V^T V - I|`` is therefore at most
``2^-11 + 60 delta ~ 4.6e-2`` in the worst case, and about
``2^-11 + 8 x 3e-5 ~ 7e-4`` for independent roundings. A pair can read a
deviation above 8 at its visit, since it drifts between visits.

The class matrices take the same congruence as ``V``, so the correction adds
no error of its own to ``A``. Both are rounded in every step that writes,
however: ``V`` to 16 bits and each class matrix entry to an integer. The
labelled class forgets these errors at the rate ``f`` of its updates, so its
distance from ``V^T C V`` stays bounded. A class that is not updated keeps
them, and its distance grows with time.

The reference model's drift program measured the figures in the table
below, with 500 steps a block (``make model`` for version 2 and ``make
eco-model`` for version 3, four runs side by side each). The distance of
``A`` is the largest element of ``|A - V^T C V|`` over the largest diagonal
element of ``V^T C V``, worst band, from block 100 on.

=================================  ========  =============  =============  ==================  ==================
Run                                Blocks    ``|V^T V-I|``  ``|V^T V-I|``  ``A`` distance      ``A`` distance
                                             version 2      version 3      version 2           version 3
=================================  ========  =============  =============  ==================  ==================
alternating labels                 100,000   6.9e-4         8.5e-4         1.6e-3              1.3e-3
label held at 0 after 1,000        10,000    6.1e-4         6.9e-4         1.3e-3 labelled,    1.2e-3 labelled,
                                                                           1.0e-2 other        5.8e-3 other
small angles only                  20,000    4.6e-4         4.7e-4         6.9e-4              5.8e-4
one channel idle, pairs skipped    100,000   6.6e-4         8.1e-4         1.5e-3              1.5e-3
=================================  ========  =============  =============  ==================  ==================

The small-angle run of version 3 has a leak four times 0.1% so that its
double angles lie between the threshold and about three times it (1,509 at
most), and it fails if it applies no rotation after its warm-up. Over the
alternating run 24,522 of 50 million steps wrote the correction alone in
version 2 and 100,646 in version 3. Without the correction the largest
element of ``|V^T V - I|`` was 0.165 after 1,000 blocks.

In version 2 (release 1.2, angle threshold 64) the distance of the class
that is not updated grows in proportion to the number of blocks (table
below, ``+run=label +blocks=2000000 +every=1000``). Its cause is the
rounding of the class matrices' own entries, not that of ``V``. At the
drift program's signal levels an entry is an integer of a few thousand or
less, and a rotation by a double angle of 64 units of 2^-16 rad changes an
entry of 1,000 by half a unit, which the rounding throws away in the same
way at every visit. With ``V`` kept exact in the model the drift was
unchanged (5.7e-2 at 100,000 blocks against 5.5e-2), and with both ``V``
and ``A`` kept exact it stayed at 4.0e-4. The two causes suspected first, the correction taken
by ``A`` for a rounding of ``V`` and a correction only partly expressed in
``V``, do not explain it.

Version 3 therefore raises the angle threshold of section 6.4 to a double
angle of 512 units (a rotation of 3.9e-3 rad), at which a rotation moves an
entry of 1,000 by about four units. A pair below the threshold keeps its
columns off the class matrices' common eigenvectors by up to half the
threshold angle, and the threshold is not higher because of that lag. At 2048 a pair 0.0155 rad off moved
``d`` of review case D1 by 1.24e7 and turned its sign, and at 512 a pair
0.0037 rad off moves it by 2.9e6 of the case's margin of 1.0e7 (``make
eco-threshold``).

The table below gives the long run of both versions. The diagonal ratio is
the range of the class's diagonal entries over those of ``V^T C V``, for
every filter above 1% of the largest. The operation time counts 64 ms a
block.

===========  ===========  ==============  =================  ==============  ==================
Blocks       Operation    Distance,       Diagonal ratio,    Distance,       Diagonal ratio,
                          version 2       version 2          version 3       version 3
===========  ===========  ==============  =================  ==============  ==================
1,000        64 s         1.3e-3          0.998 to 1.002     1.5e-3          0.999 to 1.003
10,000       11 min       5.8e-3          0.979 to 1.044     3.9e-3          0.996 to 1.009
20,000       21 min       1.6e-2          0.962 to 1.106     5.9e-3          0.991 to 1.055
100,000      1.8 h        5.5e-2          0.857 to 1.742     7.8e-3          0.943 to 1.007
200,000      3.6 h        7.7e-2          0.649 to 2.154     1.4e-2          0.941 to 1.020
500,000      8.9 h        0.34            0.363 to 6.449     2.1e-2          0.834 to 1.138
1,000,000    17.8 h       0.56            -1.906 to 14.504   4.1e-2          0.923 to 1.049
2,000,000    35.6 h       2.6             -24.41 to 46.90    8.6e-2          0.893 to 1.220
===========  ===========  ==============  =================  ==============  ==================

In version 3 the distance grows about five times a decade from 100,000 to
1,000,000 blocks and doubles again to 2,000,000, so it still grows in
proportion to the block count, at a tenth to a thirtieth of version 2's
level. It is 8.6e-2 at 2,000,000 blocks (35.6 hours), but it peaked at
0.116 between 1,000,000 and 2,000,000 blocks, above the 9.1% at which case
O1 flips ``d``. The diagonal ratio of the weakest filters moves faster. It
first leaves 0.909 to 1.1 between 200,000 and 500,000 blocks (3.6 to 8.9
hours), against 10,000 to 20,000 blocks in version 2, and over the whole
run it spans -0.22 to 2.26 for a filter near 1% of the largest. The aims
of 9.1e-2 through 2,000,000 blocks and of the ratio through 1,350,000
blocks (24 hours) are therefore not met. What limits the result is the
rounding that remains, of ``V`` in every writing step and of the class
matrices in the rotations above the threshold: with both kept exact in the
model nothing drifts (run 08). A class must be updated at least every
200,000 blocks (3.6 hours) for every filter above 1% of the largest to hold
its diagonal within 10%. This remains listed as a weakness of the design
(review case O5).

The drift program ran 500 steps a block, while the chip completes about
52,000 steps in a block of 64 ms at about 141 core cycles a step, so the
tables above understate the drift per block. From release 1.4 on the
program runs the chip's schedule: each block has its job and then the steps
of the budget of section 6.9, at most 52,000 (``+steps``, ``+budget``;
``+steps=500 +budget=0`` gives the runs above, line for line). Release
1.3's chip, which never rests, is the program at ``+budget=0``. The ratio
is now judged at every block, where the tables above judged it only at
their rows; judged so, version 2 first leaves 0.909 to 1.1 at block 2,755
at the old rate.

At the chip's rate the held class of the label run first leaves 0.909 to
1.1 at block 3,566 in version 3 (3.8 minutes), and at block 3,746 in
version 4 at its default budget of two sweeps (4.0 minutes). Budgets of
one and four sweeps give 3,749 and 4,671. The distance and ratio of the
held class at both are given in the table below (run 10 for version 3,
run 11 for version 4).

==========  ========  ===================  ====================  ===================  ====================
Blocks      Time      Distance, version 3  Ratio, version 3      Distance, version 4  Ratio, version 4
==========  ========  ===================  ====================  ===================  ====================
10,000      11 min    1.25e-2              0.959 to 1.007        5.1e-3               0.950 to 1.009
20,000      21 min    1.39e-2              0.935 to 1.007        1.36e-2              0.965 to 1.014
50,000      53 min    1.74e-2              0.773 to 1.037        1.77e-2              0.972 to 1.020
100,000     1.8 h     not run              not run               3.20e-2              0.832 to 1.026
200,000     3.6 h     not run              not run               3.28e-2              0.673 to 1.193
500,000     8.9 h     not run              not run               1.03e-1              0.715 to 1.134
==========  ========  ===================  ====================  ===================  ====================

The budget cuts the steps a block thirteenfold and the writing steps of
the held run from about 155 to about 80 a block, but it does not delay the
first leave of the ratio much. The model's account of the held class's
error in the 500 blocks before the leave (run 11) shows why: the steps
that move its weakest diagonal are the rotations just above the
threshold, which the engine takes when the class's own off-diagonal error
pushes a pair over it, so that the rotation carries that error into the
diagonal. They are as many at two sweeps a block as at 26. An early rest
after a sweep that writes nothing, unbiased rounding of the class
matrices, a soft threshold and a threshold of 1024 were tried in the model
and left the first leave between 2,405 and 3,761 blocks. Only twelve more
fraction bits for the class matrices keep the ratio within range over
10,000 blocks, which the 32-bit entries cannot hold with the range the
update needs. A class must therefore be updated at least every 3,700
blocks (about 4 minutes) at the chip's rate for every filter above 1% of
the largest to hold its diagonal within 10%. The aims of review case O5
(the diagonal for 1,350,000 blocks and the distance below 9.1e-2 through
2,000,000 blocks) are not met at the chip's rate: the distance is 1.03e-1
at 500,000 blocks.

The same runs are the longest tests of the bound on ``V``. The largest
element of ``|V^T V - I|`` over the 2,000,000 blocks was 8.6e-4 in version
2, at block 991,343, above the estimate of about 7e-4 for independent
roundings, and 7.0e-4 in version 3, at block 818,893, both far within the
worst-case bound of 4.6e-2. The steps that write rose from 198 a block
over the first million blocks to 437 a block over the second in version 2,
and were 28 a block over the whole run in version 3.

6.9 Step budget and rest
------------------------

At the chip's rate a block of 64 ms holds about 52,000 steps, 26 sweeps of
1,984 steps, while the class matrices change only at the job. The sequencer
therefore runs a budget of sweeps after each job and then rests. The budget
``B`` is bits 7:0 of BUDGET (section 9.2), in sweeps of 1,984 steps, and is
part of the configuration that the core holds in its snapshot.

At the end of every job the sequencer loads an allowance of ``1984 B``
steps, with the ``B`` that the job latched at its start together with the
label, and at the end of the init pass with the ``B`` of the snapshot. Each step that it issues,
that is each angle it starts, takes one from the allowance. Once the
allowance is spent no further step is issued, and the steps already issued
complete and write as usual. The engine rests when the allowance loaded was
not zero and is spent, every issued step has completed, and neither stress
mode nor the init pass is active. During a rest no macro of the engine is
enabled and the engine's registers take no clock edge, apart from those that
the job and the register ring use.

The rest ends when the next job starts. The job runs as in section 7.1, with
nothing in flight to discard, and at its end the allowance is loaded again
and the sequencer continues from the step after the last one completed. A
job that arrives while the last budgeted steps are still in flight is taken
as in section 7.1. Such a job can leave the next allowance starting at an
odd band, so that its last step is an even step whose partner is never
issued. That step is then applied alone, as a pair whose odd step skips,
and the block still ends in a rest. With no stress mode in between, the step count at a rest
is therefore exactly ``JOB_STEPS + 1984 B`` of the job before, provided the
next job starts at least ``512 x 1984 B + 4`` core cycles after that job
released the engine (17.7 ms at ``B`` = 2), by the step bound of section 6.6.

A write of BUDGET therefore takes effect at the end of the first job that
starts after it reaches the snapshot, one job later where it arrives
during a job, and the running block keeps the allowance it loaded. ``B = 0`` never rests, and the chip then
behaves as release 1.3 in every register but the capability version and the
fields of this section. Stress mode never rests, so the virus is unchanged.
A core reset clears the allowance and the rest, and the init pass that
follows loads the allowance. The refresh of the snapshot after a core reset
(section 9.3) completes well within the init pass of 512 cycles, so the
current BUDGET is taken. A ring reset returns BUDGET to its default, which
the core takes at the next job's end, and a sample reset does not reach the
engine.

The engine does not rest early when a whole sweep writes nothing, although
that would save a little more. A fixed count of steps a block keeps the
step count of every block exact, so the host can check it against
``JOB_STEPS``.

7 Block-end job
===============

7.1 Order
---------

When a job is requested the sequencer stops issuing rotations, the rotation in
flight completes, and any angle computed ahead is discarded. The job then
latches the step count into ``JOB_STEPS`` and the configuration snapshot that
the core holds, and runs bands 0 to 3 in turn. After the job the sequencer
starts again from the next step, computing its angle from the stored
matrices. For band ``b`` the job performs the steps below.

1. Read ``xi`` and ``xq`` of channels 0 to 31 (section 5.2).
2. Project: ``yi(j) = sat16((sum over i of V_b(i,j) xi(i) + 65536) >>> 17)``
   and ``yq(j)`` alike, for ``j = 0..31``.
3. Update the class matrix ``A_L`` of the band, where ``L`` is the label, if
   the label is 0 or 1. For every ``(i, j)``, with ``P = yi(i) yi(j)`` and
   ``f`` the forgetting rate: ``A(i,j) = sat32(A(i,j) - ((A(i,j) f + 32768)
   >>> 16) + ((P f + 32768) >>> 16))``.
4. Choose the four extreme filters from ``d(i) = A0(i,i) - A1(i,i)`` after the
   update: sort the indices by ``d`` from largest to smallest, the lower index
   first where equal. Feature ``4b + 0`` uses the first index, ``4b + 1`` the
   second, ``4b + 2`` the last and ``4b + 3`` the second last.
5. For each chosen filter ``i``, ``P = yi(i)^2 + yq(i)^2`` (32 bits unsigned)
   and the feature is ``8 (bitlen(P) - 1) + m``, where ``m`` is the 3 bits
   below the leading one of ``P`` (zeros shifted in where ``P < 8``), or 0 for
   ``P = 0``.

The forgetting factor is ``1 - f / 65536``. A steady tone gives the same
feature at any phase, because the feature uses both ``yi`` and ``yq``.

7.2 Discriminant and decision
-----------------------------

``raw = sum over k of w(k) feat(k)``, with the 16 signed 8-bit weights. The
mean ``M`` is a signed 32-bit value in Q24.8, zero after a core reset. Then
``score = raw - (M >>> 8)``, and when bias adaptation is enabled
``M = M + ((256 raw - M) >>> kb)`` with ``kb`` the bias shift. The decision
word holds ``dec_score = sat8(score >>> ks)`` (``ks`` is the score shift),
``dec_decision = 1`` when ``score > 0``, and ``dec_irq = 1`` when the
interrupt is enabled and the decision differs from the previous word's (0
after a core reset).

8 Stress mode
=============

Bit 0 of the TAP test control register requests the stress mode. A core flop
holds the mode. It is set at the next rotation boundary after a rising edge of
the synchronized bit, and cleared by any core reset. After every core reset
entry is armed only once the synchronized bit has been seen low. The
synchronizer of the bit is not reset by a core reset, so a bit that stays set
across a soft reset keeps the mode off. In the mode,
every covariance and eigenvector macro writes in every core cycle, with all
mask bits set and address and data alternating between complementary
patterns, and every lane takes operands that alternate in the same way. Jobs
and rotations stop, the Goertzel bank keeps running, and a block that ends is
dropped and counted as an overrun. Memory contents are lost. Only a core reset
ends the mode, and its init pass restores the memories.

9 Register ring
===============

9.1 Frame format
----------------

The ring is a daisy chain of up to 16 chips on ``ring_clk``. Bits are sampled
on the rising edge. The line idles low. A frame is 48 bits, most significant
first, as given in the table below.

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

``ring_dout`` repeats ``ring_din`` 16 cycles later. Every chip forwards the
hop field decremented by one (modulo 16). The chip that takes a read replaces
the data field with the register value, captured as the address completes. A
write takes effect after its last bit. Frames may follow each other without a
gap. An unknown address reads as zero and ignores writes.

9.2 Register map
----------------

The registers are listed in the table below. RW registers live in the ring
domain and keep their values through core and sample resets. Bits outside
the listed fields read as zero and ignore writes.

=======  ============  ====  ===========  ==========================================
Address  Name          Type  Reset        Fields
=======  ============  ====  ===========  ==========================================
0x00     CAPABILITY    RO    see fields   7:0 LANES, 15:8 channels (32), 23:16
                                          bands (4), 31:24 version (4)
0x01     CONTROL       RW    0x0000000C   0 core soft reset, 1 sample soft reset,
                                          2 bias adaptation enable, 3 interrupt
                                          enable
0x02     LABEL         RW    0x00000003   1:0 label (0, 1 = class; 2, 3 = none)
0x03     FORGET        RW    0x00000800   15:0 forgetting rate ``f``
0x04     SCORE         RW    0x00000804   3:0 bias shift ``kb``, 11:8 score
                                          shift ``ks``
0x05     BUDGET        RW    0x00000002   7:0 sweeps a block ``B`` (0 = never
                                          rest)
0x08     WEIGHT0       RW    0            ``w(4n + r)`` in bits ``8r+7:8r``,
0x09     WEIGHT1       RW    0            for register ``WEIGHTn``
0x0A     WEIGHT2       RW    0
0x0B     WEIGHT3       RW    0
0x10     STATUS        RO    0            0 init busy, 1 stress, 2 job busy, 3
                                          snapshot taken, 4 rest, 15:8 overruns,
                                          23:16 FIFO overflows, 31:24 rests
0x11     JOB_STEPS     RO    0            step count at the last job start
0x12     ROTATIONS     RO    0            rotations applied
0x13     STEPS         RO    0            steps completed
0x14     BLOCKS        RO    0            jobs completed
0x15     DECISION      RO    0            7:0 score, 8 decision, 9 irq of the
                                          last decision word
=======  ============  ====  ===========  ==========================================

9.3 Crossings
-------------

The RW registers from LABEL to WEIGHT3 and bits 3:2 of CONTROL form the
configuration, BUDGET included. After every write the ring copies them into a held bundle and
toggles a request. The core takes the bundle into its snapshot when it sees
the toggle, and answers with an acknowledge toggle. The ring refreshes the
bundle only after the acknowledge. After every core reset the core sends a
refresh request back, so that it receives the current values again. Status
moves from the core to the ring the same way, continuously. A write is in
the core snapshot at most 3 ``ring_clk`` cycles and 6 ``clk`` cycles after
the ``ring_clk`` edge that samples its last bit, which covers a request that
the write finds still open. After a core soft reset the snapshot holds the
current values at most 3 ``ring_clk`` cycles and 9 ``clk`` cycles after the
edge that releases it. The longer of the two is the crossing bound, 0.38 us
at the clocks of section 3, and it stays within 2 us for a ``ring_clk`` of
1.6 MHz or more. The two soft reset bits drive the asynchronous assert of
their domain's reset synchronizer directly.

10 TAP
======

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register. TDO
changes on the falling edge of ``tck`` and is low outside the shift states.

===========  ======  ================================================
Instruction  Code    Data register
===========  ======  ================================================
IDCODE       0001    32 bits, 0x14A4C001 (selected after reset)
TEST_CTRL    1000    8 bits, bit 0 requests the stress mode
BYPASS       1111    1 bit; every other code selects it too
===========  ======  ================================================

Capture-IR loads 0001 into the instruction register, and Capture-DR of
TEST_CTRL loads its current value.

11 Decision port
================

The core passes each decision word to the ``smp_clk`` domain through a
request and acknowledge handshake, with the word held stable in flops without
reset. The port registers the word on a rising edge of ``smp_clk``, drives
``dec_score``, ``dec_decision`` and ``dec_irq`` until the next word, and
raises ``dec_valid`` for one ``smp_clk`` cycle with each word. The outputs
settle within 12 ns of the edge into 10 pF. The handshake forms one reset unit
with the sample receiver: a reset of either domain clears both ends, and no
new request is raised until the acknowledge reads low. A word whose transfer
is cut by a reset is either delivered whole or not at all.

12 Resets
=========

Every domain has its own reset synchronizer, asserted asynchronously and
released after two edges of its clock. The resets and their effects are given
in the table below.

=================  ========================  ======================================  ==========
Reset              Source                    Effect                                  Min length
=================  ========================  ======================================  ==========
``rst_n``          pad                       every domain and the TAP                300 ns
core soft reset    CONTROL bit 0             core domain, sample receiver, FIFO and  one frame
                                             decision handshake; init pass follows
sample soft reset  CONTROL bit 1             sample receiver, FIFO and decision      one frame
                                             handshake (both ends)
``trst_n``         pad                       the TAP alone                           100 ns
=================  ========================  ======================================  ==========

A soft reset lasts from the ring write that sets its bit to the ring write
that clears it, so it is never shorter than one ring frame (48 ``ring_clk``
cycles). No port accepts a transfer while the logic behind it is in reset. The
ring registers are reset by ``rst_n`` alone.

13 Floorplan and clocking
=========================

13.1 Die and core
-----------------

The chip is floorplanned as the one flat level of section 1, with no
partitions. The core is sized for 53% utilization, where utilization is the
area of the cells and macros over the core less the keep-out. The areas of the
stitched netlist at ``LANES`` = 3, as measured by the floorplan check of run
03, are given in the table below. The macro sizes come from the kit's LEFs.

===================================  ======  ==================  ===================
Item                                 Count   Each                Area (um\ :sup:`2`)
===================================  ======  ==================  ===================
``RM_IHPSG13_1P_512x64_c2_bm_bist``  10      784.48 x 191.34 um  1,501,024
``RM_IHPSG13_1P_256x48_c2_bm_bist``  1       596.48 x 118.78 um  70,850
scan flip-flops                      8,200   63.5 um\ :sup:`2`   520,778
flip-flops of the TAP clock          55      49 um\ :sup:`2`     2,694
lockup latches                       13      29 um\ :sup:`2`     377
other cells                          36,726  9.6 um\ :sup:`2`    352,266
cells                                44,994                      876,116
macros                               11                          1,571,874
total                                                            2,447,990
===================================  ======  ==================  ===================

Scan stitching formed 8 chains of 1,025 flip-flops and added the 13 lockup
latches. Most flip-flops are the ``x`` and ``y`` registers of the projection
unit, the registers beside the macros and the register ring.

At 53% the core less the keep-out needs 2,447,990 / 0.53 = 4,618,849
um\ :sup:`2`, or 4,708,849 um\ :sup:`2` with the 90,000 um\ :sup:`2` keep-out.
Each side of the die adds 140 um from the die edge to the pads (bond pads and
seal ring), 180 um of pad and about 40 um for the core ring, so the die is the
core plus 2 x 360 um. A die of 1.25:1 around that core measures 3,238 x 2,590
um, which is rounded up to 3,240 x 2,592 um (8.398 mm\ :sup:`2`).

The core stands 360 um in from every die edge, less what its edges lose to
the 0.48 um site and the 3.78 um row pitch counted from the die origin. It
spans 360 to 2,880 um in x and 362.88 to 2,230.2 um in y, which is 2,520 x
1,867.32 um in 494 rows and 4,705,646 um\ :sup:`2`. The utilization is then
2,447,990 / 4,615,646 = 53.0%. Sign-off counts placed cells over the whole
core, which reads 52.0% for the same cells. After the clock tree, repair and
routing of run 03, the router reported 2,545,592 um\ :sup:`2` of cells and
macros, 54% of the whole core. These stages added 97,602 um\ :sup:`2` (11%) to
the cells.

The outline stayed fixed when the orthogonality correction of section 6.8
was added (run 04). Its stitched netlist holds 936,294 um\ :sup:`2` of cells,
8 chains of 1,088 to 1,089 flip-flops and 11 lockup latches, so the
utilization as built is (936,294 + 1,571,874) / 4,615,646 = 54.3%. The final
layout of run 04, with its clock trees and repair and ECO buffers, holds
1,039,651 um\ :sup:`2` of cells, 56.6% by the same definition.

With the 140 um margin and a corner cell of 180 um at each end of an edge,
2,600 um of pad row remain on the north and south edges and 1,952 um on the
east and west edges. The fullest edges, north and east, need 1,200 um for
their 15 pads of 80 um. Each edge is cut into equal slots with one pad
centred in each.

This outline is the one fixed at RTL freeze. Later netlists are fitted to it
and do not change it.

13.2 Macros and zones
---------------------

The ten 512x64 macros stand in two columns of five. A macro has all its
signal pins along one long edge, and is placed unrotated (R0, pins south) or
mirrored about the x axis (MX, pins north), so that every pin edge faces a
horizontal channel. Two facing pin edges share a channel, and two backs are
apart only by a gap of 10 um for the supply straps. Each column is stacked
from the south edge of the core as given in the table below, with the tops
in die coordinates.

=========  ============  ============  ===========  ===========  ========
Item       West column   East column   Orientation  Height (um)  Top (um)
=========  ============  ============  ===========  ===========  ========
slot 0     ``u_cov[0]``  ``u_cov[1]``  MX           191.34       554.22
channel A                                           150          704.22
slot 1     ``u_cov[4]``  ``u_cov[5]``  R0           191.34       895.56
strap gap                                           10           905.56
slot 2     ``u_cov[2]``  ``u_cov[3]``  MX           191.34       1,096.90
channel B                                           250          1,346.90
slot 3     ``u_cov[6]``  ``u_cov[7]``  R0           191.34       1,538.24
strap gap                                           10           1,548.24
slot 4     ``u_vec[0]``  ``u_vec[1]``  MX           191.34       1,739.58
=========  ============  ============  ===========  ===========  ========

The covariance macros ``u_cov[g]`` and ``u_cov[g + 4]`` share their write
data, their address and one read multiplexer. Each such pair faces one
channel, where the shared wires fan out, and no bus runs along a column from
one channel to another. The two classes of a band sit level on either side
of the spine, and the eigenvector macros take the top slots, facing channel
C above the columns.

A macro's bus has 142 wires: 64 data inputs, 64 data outputs, 9 address bits,
3 controls and one mask bit for each entry of the word. Metal3 and Metal5
give 238 horizontal tracks each in 100 um at the 0.42 um pitch. Less the
share kept back from the global router (a fifth on Metal3 and a tenth on
Metal5) and up to a fifth taken by cells and the via stacks of the mesh,
some 320 tracks are left at a channel mouth of 100 um. About 300 wires met
them there, and the global route of run 02 on the first outline overflowed
at the mouth of the east channel. Channel A is therefore 150 um high, which
leaves about 485 tracks at its mouth. Channel B meets the spine where the
spine's logic is densest, and is 250 um high (about 810 tracks).

Channel C carries the one bus of each eigenvector macro. The east column
ends at 1,739.58 um, 190.62 um below the keep-out, which leaves channel C
wider than the least channel of 100 um. Above the west column, 490.62 um of
height remain up to the north edge of the core.

The side registers of each macro, which are the cells of its memory unit
(``u_mem``), are kept in a strip 30 um deep along its pin edge, 10 um off the
macro. The macros have placement halos of 17 um beside the columns and 10 um
at their pin edges, so that the 348 Metal2 pins and their tie cells can turn
onto Metal3 before the first row. All buses of a channel leave it at its
mouth, so the rows there are cut over the column halo and 80 um into the
channel. They are also cut over 25 um of the spine, from 30 um below the
channel to 30 um above it, so that wires turning along the column pass its
corners.

From west to east the zones of the core are given in the table below. Cell
areas come from the placement of run 03 after scan stitching, and density is
the cell area over the zone less its macros and the keep-out.

===========  ========  ==========  ====================  =======  =============================================
Zone         x (um)    Width (um)  Cells (um\ :sup:`2`)  Density  Contents
===========  ========  ==========  ====================  =======  =============================================
west zone    360.00    374.72      176,585               28%      the 256x48, sample receiver, Goertzel bank,
                                                                  part of the projection unit
west column  734.72    784.48      119,036               17%      five 512x64 macros and their side registers,
                                                                  part of the projection unit, TAP
spine        1,519.20  576.32      497,893               46%      lanes, CORDIC unit, sequencer, register ring,
                                                                  projection unit, classifier
east column  2,095.52  784.48      82,602                13%      five 512x64 macros and their side registers,
                                                                  decision port, keep-out
core         360.00    2,520.00    876,116
===========  ========  ==========  ====================  =======  =============================================

The west column's spine edge falls on the 7.2 um grid of the global router's
gcells (15 Metal2 pitches), since a gcell cut by the column's edge lost half
of its upright tracks at the channel corners. The column therefore stands at
734.72 um, 2.28 um west of where the 360 um west zone and the 17 um halo
would put it. The east column stands against the east edge of the core. The
spine takes the rest of the core width, 576.32 um with the two 17 um halos.

The 256x48 stands turned (R90) against the west edge of the core, centred at
1,400 um, with its pins facing east. The register ring and the TAP are
placed along the north edge above the west column and the spine, the
decision port registers beside the east pads, and the core clock pad on the
south edge below the spine.

The keep-out is the 300 x 300 um square at the north-east corner of the core,
from 2,580 to 2,880 um in x and 1,930.2 to 2,230.2 um in y. It holds no rows
and blocks Metal1 to TopMetal1, and TopMetal2 may cross it. The GDS carries
the kit's no-fill shapes of Metal1 to TopMetal1 over it, so the metal fill
leaves it empty on those layers and fills only TopMetal2 there.

13.3 Clock trees
----------------

The core clock enters at the south pad below the spine. A trunk runs north
from the pad into the spine and branches into each channel and into the west
zone. The tree built in run 03 reached 8,225 sinks, which are the clock pins
of the 11 macros and of the flip-flops and lockup latches that take the core
clock in either mode. Every leaf net drives at most 8 sinks, the kit's fanout
limit, which calls for at least 1,029 leaf nets.

The insertion delay from the outer pin of the pad must stay within 3.5 ns,
and the skew within 0.6 ns over the flip-flops and the macro clock pins. The
estimate in the table below follows the path to the farthest sink, about 3.3
mm from the pad at the north-west corner of the core, at the slow corner.

=========================================  ==========
Stage                                      Delay (ns)
=========================================  ==========
input pad, rising edge                     0.2
trunk and branches, a buffer every 400 um  2.0
clock gate                                 0.3
leaf buffer and wire                       0.3
total                                      2.8
=========================================  ==========

The 0.7 ns left covers the spread of the built tree. The macro clock pins may
be up to 0.3 ns early, which helps their input hold and the read path of
section 13.5. The flip-flops then share the other 0.3 ns of the skew limit.

As built in run 05, the tree reaches 8,788 clock pins. At the slow corner
its latest path takes 2.272 ns from the pad's outer pin, within the
estimate, with 1.228 ns of margin to the limit. The constraints' board
driver adds 1.112 ns ahead of that pin, because the bond pad's abstract
gives the port's net 1.23 pF, so the port sees 3.384 ns. The skew is
0.539 ns. The flip-flops spread over 0.364 ns, 0.064 ns beyond their share,
and the earliest macro leads the earliest flip-flop by 0.175 ns, within its
share. The latest flip-flops sit behind clock gates, whose subtrees the tree
builder balances against the free branches only coarsely.

From release 1.5 the tree is built below the root gates of section 14.3,
which the floorplan fixes at the roots of their branches, as given in the
table below (lower-left corners).

==========================  ==================================  ==================================
Gate                        Branch                              Place (um)
==========================  ==================================  ==================================
Goertzel bank               west zone, at the west end of       726.72, 1,220.94
                            channel B
rotation engine             spine                               1,825.92, 1,186.92
classifier                  spine                               1,645.92, 1,432.62
projection unit             spine, west edge, nearest the       1,540.80, 1,632.96
                            unit's cells in the west column
job control                 spine                               1,840.80, 1,969.38
memory wrappers             the channel mouth that the macro    x 1,430.88 (west column) and
                            faces, in its side-register strip   2,175.84 (east column)
==========================  ==================================  ==================================

The tree builder takes each fixed gate as one sink of the trunk and builds
a tree below it, and balances these subtrees against the free sinks only
coarsely. The smallest buffer is left out of the tree, because below the
largest gates, with 1.5 to 1.7 ns of tree, its stages made the latest
registers 0.22 ns later. A trim step then moves the cell that feeds the
latest flip-flops up one level wherever that narrows their spread. The
trim works on placement estimates, which give the port's board driver 0.15
ns instead of the 1.11 ns of the extracted pad net, so the ECO stage looks
again on extracted wires. Every sink later than 3.5 ns from the port has
each ``sg13g2_buf_8`` on its way that drives more than 1,000 um of routed
wire replaced by the ``sg13g2_buf_16``. As built in run 18, the latest path
takes 2.373 ns from the pad's outer pin and 3.485 ns from the port. The
skew is 0.316 ns, the flip-flops spread over 0.227 ns, within their share,
and the earliest macro leads the earliest flip-flop by 0.089 ns.

The sample clock has two branches from its west pad. A short one reaches the
input registers beside the west pads, and a long one crosses the die to the
decision port registers at the east pads. The registers of each port share
one local branch, so their clock arrivals stay within sign-off's port skew.
The ring clock and the TAP clock stay along the north edge. In shift mode the
sample and ring clock trees hang behind their multiplexers, driven from the
core clock pad.

The port paths are estimated against the budgets of *Jackdaw LFD decoder:
interface*, section 3, in the table below.

====================  =========================================  ============
Port path             Estimate at the slow corner                Margin
====================  =========================================  ============
sample inputs, setup  data pad 1.2 ns, clock branch 0.7 ns       about 43 ns
sample inputs, hold   data pad 0.2 ns, clock branch 0.7 ns       about 1.4 ns
decision outputs      clock 2.2 ns, register 0.4 ns, pad 4.4 ns  about 4 ns
``ring_dout``         clock 0.6 ns, register 0.4 ns, pad 4.4 ns  about 44 ns
``tdo``               clock 1.1 ns, register 0.4 ns, pad 4.4 ns  about 3.5 ns
====================  =========================================  ============

``ring_din``, ``tms`` and ``tdi`` have no hold time at the pins, while their
registers get the clock about 0.6 ns after the pad. Their paths therefore
need about 0.6 ns of delay cells. In shift mode the scan inputs face a clock
that arrives about 2.8 ns late, and need about 3 ns of delay before the first
flip-flop of each chain.

13.4 Power grid and IR drop
---------------------------

The limit is 2% of 1.2 V (24 mV) on each rail at 1.25 times the power-virus
power. Static drop is linear in current, so sign-off holds it as 1.6%
(19.2 mV) at the virus power itself. The chip is one flat level, so the whole
budget belongs to it. The virus power is estimated at the typical corner in
the table below, from the kit's Liberty energies.

=================  =======================================================================  ===========
Load               Basis                                                                    Power (mW)
=================  =======================================================================  ===========
ten 512x64 macros  a write in every cycle at 80.0 pJ and 115 MHz, and 7% for the data pins  98
256x48 macro       at most one access a cycle at 48.4 pJ                                    5.6 at most
logic              estimate before synthesis                                                30 to 50
total                                                                                       134 to 154
=================  =======================================================================  ===========

At 1.2 V that is at most 128 mA on each rail, or 21 mA per core supply pad
on average.

The grid has Metal1 followpins, Metal5 straps over the macros only that cross
their Metal4 supply pins, and meshes of vertical TopMetal1 and horizontal
TopMetal2 straps over the whole core, with a core ring on both top metals.
The channels get no Metal5 straps, so that the buses keep Metal5. Each core
supply pad joins the ring through a TopMetal strap 28 um wide that ends on
the pad's inner supply shape. The pad cell and its bond pad join
their TopMetal1 and TopMetal2 plates with TopVia2 cuts of their own, so the
grid puts no via between two shapes of one pad's pin: a second array there
would break the kit's TopVia2 size and spacing. TopMetal1
straps stop at the keep-out, and TopMetal2 straps cross it. The hot spot is
expected in the east column beside the keep-out, farthest from the pads, so
the north and east core supply pairs are placed as close to it as the pad
order allows.

The vertical straps start 50 um in from the west edge of the core and the
horizontal straps 30 um in from the south edge. The 50 um offset puts the
first strap past each channel mouth, with its rail stacks 30 um clear of the
mouth in both columns. The rails reach TopMetal1 through via stacks of 6 cut
columns. A stack as wide as the strap closed 10 um of Metal2 and Metal4
tracks at every strap, a fifth of those tracks over the core. A stack draws
about 10 uA from its rail, so the six columns add under 0.2 mV to the drop.

A first sizing uses straps of 10 um on both top metals, with each rail
repeating every 100 um. Each rail then has an effective sheet resistance of
0.21 ohm/sq on TopMetal1 and 0.145 ohm/sq on TopMetal2, about 0.17 ohm/sq
together. The drop at the virus power is estimated in the table below, for a
busiest pad that carries 30 mA.

=========================  ======================================================================  =========
Part                       Model                                                                   Drop (mV)
=========================  ======================================================================  =========
feed pad spreading         half-plane point feed, (Rs / pi) ln(900 / 50), Rs = 0.17 ohm/sq, 30 mA  4.8
mesh under load            TopMetal1 alone across the core height, J Rs H\ :sup:`2` / 8            2.5
macro straps and vias      Metal5 straps and via arrays, about 8 mA a macro                        under 0.5
via stacks and followpins  one via stack of 6 cut columns every 100 um of each row                 under 1
total                                                                                              about 9
=========================  ======================================================================  =========

The estimate leaves about half of the 19.2 mV for the uneven current of the
macro columns. IR maps of the virus and sustained workloads, from the first
full pass and from the final database, replace it.

As built, at 1.25 times the virus power, the drop of run 05 is 16.47 mV
(1.37%) on VDD and 14.62 mV (1.22%) on VSS, and sign-off reads 11.7 mV
(0.97%) at the virus power itself, against 13.17 mV from the project's
check at the same power. The two solutions mesh the wires differently, and
run 05's record, section 5, gives the cause. The busiest pad,
``u_pad_south_vdd1``, carries 54.4 mA rather than the 30 mA assumed above,
which raises the feed spreading term to about 8.7 mV. Both rails peak about
650 um up the core, where the drop from the south-west corner's feeds meets
that from ``south_vdd1``, so the margin to 24 mV is 7.5 mV. The worst item
of the grid against the current density limits is a Metal1 rail at 0.640
of its limit (integration notes, section 3.3).

Release 1.2 draws 23.48 mW in the sustained workload at the typical corner
(run 07, on sign-off's extraction), against 29.44 mW in release 1.1. A block
of 128 samples lasts 64 ms, so it costs 1.50 mJ, against 1.88 mJ. The
virus window draws 146.4 mW by the same measurement. Both figures rest on
the kit's typical SRAM Liberty and are estimates.

13.5 Critical paths
-------------------

The read path from a macro and the 16 x 16 multiply bind the core period. The
read data of each macro is captured by a register in its channel, with the
budget at the slow corner given in the table below.

======================================================  =========
Item                                                    Time (ns)
======================================================  =========
clock period                                            8.695
setup uncertainty                                       -0.26
macro clock to output, upper end of the kit's table     -6.60
late derate of 5%                                       -0.33
wire to the register within 150 um (estimate)           -0.15
register setup through its scan multiplexer (estimate)  -0.33
left for clock skew                                     1.02
======================================================  =========

The kit's table gives 6.4 to 6.6 ns for the loads and clock slews that occur
here. The skew limit fits in the 1.02 ns left, and an early macro clock adds
to it.

As built in release 1.4, such a read path is the worst of the chip at the
slow corner, with +1.184 ns of setup slack at sign-off (run 13). The
repair on global routes keeps a margin of 0.87 ns, a tenth of the period,
and moves no cell. Without the margin it sized met paths down for area,
and its moves off the most sagging rails spread the Goertzel bank's
multiplier, whose product paths then set the worst slack of releases 1.2
and 1.3 at +0.440 ns.

A 16 x 16 product takes 6.8 ns at the slow corner. In one stage it would need
6.8 x 1.05 + 0.35 + 0.33 + 0.26 = 8.08 ns with the register's clock to output,
its setup and the uncertainty, which leaves 0.6 ns for wire, the scan
multiplexer and skew. The lanes therefore split the multiply over two stages.
With about half of the product in each, a stage needs about 4.5 ns and has
about 4 ns to spare.

13.6 Sustained power
--------------------

The sustained power is the power of a block of 64 ms at the specified rate
of 2 kSa/s, at the typical corner on sign-off's typical extraction, with
the engine at its reset budget. Gate-level activity over a whole block is
too long to simulate, so the block is measured in windows. An RTL run sends
the bench's stimulus at the chip's rate, after 64 blocks sent back to back
that fill the class matrices, and sorts every core cycle of two blocks into
a kind: the job, a frame arriving while the engine works or rests, the
engine resting, and the engine working, in tiles of 4,096 cycles with or
without a writing step. One window of each kind is run on the final
netlist from the RTL's saved state, must end in the RTL's state, and is
powered on the layout. The block's power is the sum of each kind's share
times its window's power, and working cycles that lie only in tiles shared
with other kinds count with the working kind that has a window.

Release 1.3, whose engine never rests, draws 11.53 mW so (run 10), and
release 1.4 at its budget of two sweeps draws 6.44 mW, 44.1% less (run
13). Its rests take 91.7% of the block at 5.22 mW, 4.79 mW of the total,
and its work 7.1% at 21.92 mW, 1.55 mW of the total. From release 1.5 the
clock stops near the roots of the idle branches (section 14.3), and release
1.6 draws 2.374 mW, 63.1% below release 1.4 and 0.152 mJ a block (run 18).
Its rests draw 1.159 mW, 1.06 mW of the total, and its work 17.59 mW, 1.24
mW of the total. The bench's sustained run sends frames back to
back, about 98 times the specified rate, and gives the sustained power at
the bench's frame rate: 23.48 mW for release 1.2 (run 07) and 21.60 mW
for release 1.4 (run 13).

14 Units
========

The core is split into the units below. Every unit is one module in one file
of ``rtl/``, with helper modules of its own where it needs them. Widths are in
bits, and every signal is in the ``clk`` domain unless stated.

==============  ============  ================================================
Unit            Module        Job
==============  ============  ================================================
sample rx       smp_rx        byte capture, sample assembly, asynchronous FIFO
Goertzel bank   gtz           recurrence, state macro, block end, x readout
projection      prj           ``y = V^T x`` for one band, x and y in flops
covariance      cov           job control and the rank-one update sequence
rotation        rot           sequencer, CORDIC, lanes, memory interface,
                              init pass, stress mode
classifier      cls           extreme filters, log power, discriminant, bias
decision port   dec_tx        handshake and output registers
register ring   ring          frame decode, registers, crossings
TAP             tap           1149.1 controller and TEST_CTRL
clocks, resets  crg           clock multiplexers and reset synchronizers
core            jackdaw_core  the units above and their wiring
chip            jackdaw       pad ring, ``crg`` and ``jackdaw_core``
==============  ============  ================================================

14.1 Signals between units
--------------------------

The table lists the signals between units. A stream is a sequence of cycles
with its valid signal high, in the order given, with gaps allowed.

=======================  =============  ==================================================
Signal                   From, to       Meaning
=======================  =============  ==================================================
fifo_valid, fifo_data    smp_rx, gtz    FIFO head, 21 bits (section 4.2)
fifo_ready               gtz, smp_rx    pop the head this cycle
fifo_overflow            smp_rx, core   one-cycle pulse per dropped sample
block_done               gtz, cov       one-cycle pulse after a swap (job request)
overrun                  gtz, core      one-cycle pulse per dropped block
job_busy                 cov, gtz       a job is running (block end then drops)
stress                   rot, gtz       stress mode is active
x_start, x_band[1:0]     cov, gtz       start the x stream of one band
x_valid, x_chan[4:0],    gtz, prj       x stream, channels 0 to 31 in order
x_i[15:0], x_q[15:0]
x_loaded                 prj, cov       all 32 x pairs of the band are held, low
                                        from x_start
v_valid, v_col[4:0],     rot, prj       V stream of the job's band: column j outer
v_row[3:0], v_lo[15:0],                 (0 to 31), row r inner (0 to 15); v_lo is
v_hi[15:0]                              V(r, j), v_hi is V(r + 16, j)
y_ready                  prj, cov       yi and yq of the band are complete, low
                                        from x_start
yi[31:0][15:0]           prj, rot       projections, held until the next x_start
d_valid, d_index[4:0],   rot, cls       diagonal stream after the update, index 0 to
d_a0[31:0], d_a1[31:0]                  31: A0(i,i) and A1(i,i) of the band
d_band[1:0]              cov, cls       band of the diagonal stream
feat_done                cls, cov       the four features of the band are done
y_store                  prj, cls       a column of yi and yq moves at the next edge
decide                   cov, cls       one-cycle pulse after band 3
word_valid, word[9:0]    cls, dec_tx    decision word: 7:0 score, 8 decision, 9 irq
cfg_*                    ring, cov      core snapshot: label, forget, kb, ks, adapt,
                                        irq_en, weights[15:0][7:0], snapshot taken
job_*                    cov, rot/cls   snapshot latched at job start
stress_req               core, rot      TEST_CTRL bit 0 after a two-stage synchronizer
status fields            rot/cov, ring  init_busy, stress, job_busy, job_steps, rotations,
                                        steps, blocks (32 bits each where counts)
scan_en                  crg, units     scan enable, forces clock gates open
=======================  =============  ==================================================

14.2 Clock gating
-----------------

Every clock gate is the kit's latch-based gate with a test enable, placed
behind the ``clock_gate`` wrapper, and ``scan_en`` forces it open in shift
mode. A gate stands only in front of registers that keep their value in
every cycle in which it is closed, so each register behind it takes the
same next state as a register with a load enable would. Synthesis infers no
further gates on the kept registers, apart from 12 gates on 68 bits.

Release 1.2 adds the gates of the table below to the 63 of release 1.1, on
registers that moved only a few times a block but took the clock in every
cycle. The bits are those of the synthesized netlist, and the open share is
the share of core cycles in which the gate is open over the two block periods
of the sustained workload, from the RTL.

=======  ===================  ==========================================  =====  ======
Unit     Gate                 Registers, opened by                        Bits   Open
=======  ===================  ==========================================  =====  ======
ring     ``u_gate_snapshot``  core snapshot, by a new request toggle      158    0.00%
ring     ``u_gate_status``    status bundle, by its acknowledge           160    2.17%
rot      ``u_gate_coef``      coefficients of the plan, by a launch       136    0.25%
rot      ``u_gate_entry``     waiting step results, by an angle result    162    0.83%
                              or a queue shift
rot      ``u_gate_count``     step and rotation counts, by a launch or    80     0.66%
                              a completion
rot      ``u_gate_queue``     angle positions and queue valid bits, by    26     1.49%
                              an angle start or result, a queue shift or
                              a discard
rot      ``u_gate_init``      init pass address, during the init pass     10     0.00%
rot      ``u_gate_out``       V and diagonal stream outputs, by read      110    2.88%
                              data of the job
rot      ``u_gate_h``         row factor of the update, by its cycle      32     0.17%
cls      ``u_gate_track``     extreme filter trackers and chosen          174    0.17%
                              filters, by the diagonal stream
cls      ``u_gate_feature``   feature and raw score, by a power result,   30     0.04%
                              a feature or ``decide``
cls      ``u_gate_score``     score, bias error, mean and decision word,  109    0.02%
                              by ``decide`` and the shift that follows
gtz      ``u_gate_sample``    sample channel and value, by a FIFO pop     18     5.43%
gtz      ``u_gate_product``   held state, low product, sum base and x     122    22.08%
                              results, by the first multiplier cycle of
                              a read and the x sums
prj      ``u_gate_sum``       column sums, by a valid partial sum         74     2.71%
cov      ``u_gate_blocks``    job count, by the release of a job          32     0.00%
=======  ===================  ==========================================  =====  ======

The 16 gates take 1,433 flip-flops off the free-running core clock, which
leaves 786 there. Over the sustained workload the clock reaches 1,628
flip-flops a cycle on average, against 3,021 in release 1.1, counting the 68
bits behind inferred gates as always clocked.

Release 1.4 adds eight gates, so that the rotation engine takes no clock
edge during a rest (section 6.9). They are given in the table below. Each
opens in every cycle in which its registers can load, so the registers
behind it keep release 1.3's next state at any budget, and the gates also
close between steps.

=======  ======================  ============================================
Unit     Gate                    Registers, opened by
=======  ======================  ============================================
rot      ``u_gate_control``      stress mode, pause and step allowance of the
                                 sequencer, by the init pass, a stress
                                 request, a pause or an angle start
rot      ``u_gate_fetch``        band of the angle fetch, by an angle start
rot      ``u_gate_control``      CORDIC state and count, by a start, an
                                 abort, busy or done
rot      ``u_gate_control``      Gram unit's state, by a start, busy or its
                                 read pipeline settling
rot      ``u_gate_count``        rotation plan's count and position, by a
                                 start or busy
rot      ``u_gate_valid``        each lane's valid pipeline (3 gates), by a
                                 setup, a load or a valid stage
=======  ======================  ============================================

The engine's macro wrappers keep 30 flip-flops and the job controller 43 on
the free core clock. During a rest they hold their value, and no macro is
enabled, so the macros' clock pins draw no internal power by the kit's
Liberty.

The gates in front of registers with an asynchronous reset are also open
while ``rst_n`` of their unit is low. A simulator whose reset is low from
the start sees no falling edge and applies such a reset only at a clock
edge, which a closed gate would never give. These registers keep their own
load conditions, so the open gate changes nothing in the reset or after it.
Every gated register therefore takes the next state of release 1.1 in every
cycle, and the equivalence proof of the RTL against release 1.1 pairs the
registers one to one and takes each gate for a load enable. No register is
held while its release 1.1 value would change, so no bench assertion is
needed for the gating.

14.3 Gates near the roots of the core clock
-------------------------------------------

Release 1.5 stops the core clock near the root of each branch that a rest
leaves idle. The Goertzel bank waits between frames, the covariance update,
the projection unit and the classifier between blocks, and the rotation
engine once its budget is spent. Each of these units gets a root gate,
``u_gate_unit``, on the ungated ``clk``, and every register and leaf gate of
the unit that need not take the clock in a rest hangs below it. Each memory
wrapper of the engine has a root gate of its own at the mouth of the channel
that its macro faces, and every macro clock pin has a leaf gate,
``u_gate_macro``, opened by the macro's enable. The floorplan places the root
gates at the roots of their branches (the west zone, the spine and the
channel mouths), and the clock tree is built below each. The free branch of
the core clock then holds only the root gates and the registers that must
take the clock in a rest: the synchronizers, the FIFO's read side, the
ring's crossings, the decision handshake, the TAP's request and the reset
synchronizers. On the sample and ring clocks the copies of status,
configuration and weights and the FIFO's storage are gated by their own
write.

Every new gate is the ``clock_gate`` wrapper, with ``test_mode`` on its test
enable, so it is open in scan shift and in capture. A root gate is opened by

``unit_en = !rst_n | unit_active | unit_settling``

``unit_active`` is an OR of terms decoded from registers of the core clock.
It covers every leaf gate enable of the unit and the load condition of every
register directly below the gate, in every state, so each such register takes
release 1.4's next state in every cycle. ``unit_settling`` is high while a
settle counter, reloaded while the unit is active, counts down. It keeps the
gate open for the few edges that the free-running datapath registers of
release 1.4 need to reach their fixed point after the last activity. Those
registers take the clock ``gclk_held``, and each of their groups has an
immediate assertion (labels ``held_*``), sampled at the edge of the ungated
``clk``, that the next state of the whole group is identical (``===``) to its
value whenever ``rst_n && !test_mode && !unit_en``. Case equality lets a
group that no input has reached since power-up, such as ``read_data``
before the first read, hold its unknown value.

The function is that of release 1.4, apart from the status copy of section
14.6. The proof synthesizes a copy of the RTL in which each line
``assign X = E;  // proof: F`` reads ``F`` for ``E``. The copy has no settle
term and clocks the held groups on ``clk``, and it is compared with release
1.4's RTL register by register, with each clock gate taken as the load enable
of its registers. The held groups rest on their
assertions, which the bench's runs exercise in every rest. Each macro clock
pin is fed through a line of the same form that reads ``clk`` in the copy,
so the macros take every edge there as in release 1.4. That a macro edge
with ``MEN`` low changes neither the contents nor ``DOUT`` rests on the kit's
model, and a simulation of the model checks it.

Each enable is decoded from registers of its gate's own clock domain that
change at the edge before the first edge that its registers need, so it is
high for that whole cycle. A root gate sees its clock early by the insertion
delay below it, and its clock-gating check must meet at the slow corner on
the built tree.

14.4 Gates of the Goertzel bank, projection, classifier and job control
-----------------------------------------------------------------------

14.4.1 Design
~~~~~~~~~~~~~

The Goertzel bank (``gtz``), the projection unit (``prj``), the classifier
(``cls``) and the job controller (``cov``) each get one root gate,
``u_gate_unit``, fed by the ungated ``clk`` and placed at the root of the
unit's branch of the clock tree. Every register of these four units hangs
below it, together with the unit's existing leaf gates, whose ``clk`` input
becomes ``gclk_unit``. No register of the four units stays on the free
branch, so none of them keeps the clock in a rest.

Each root gate is enabled by

``unit_en = !rst_n | unit_active | unit_settling``

where ``rst_n`` is the unit's reset (``rst_core_n``), so that the gate is open
while the reset is low, as for the existing gates of section 14.2.
``unit_active`` is an OR of named terms. Each term is a register of the
``clk`` domain or a decode of a few such registers, and the terms together
cover every leaf gate enable of the unit and the load condition of every
register clocked directly by ``gclk_unit``. The cover holds for every state
and input, reachable or not, so that the equivalence proof can take the gate
for the load enable of those registers. ``unit_settling`` is
``settle_count != 0``, where ``settle_count`` is a down-counter on
``gclk_unit``, reset to its full count, reloaded while ``unit_active`` is
high and counting down to zero. It keeps the gate open while the
free-running datapath registers of release 1.4 reach their fixed point after
the last activity. These registers are clocked by ``gclk_held``, an alias of
``gclk_unit``, and each group of them has an assertion that it never holds
while its release 1.4 value would change (section 14.4.4). The proof copy reads
``1'b0`` for ``unit_settling`` and ``clk`` for ``gclk_held``, as the markers
on their two lines say.

The ring core (``ring_core``) and the core end of the decision port
(``dec_tx``) get no root gate. Their synchronizers and handshake registers
stay on the free clock. The four status counter groups of the ring core and
the held decision word of the decision port get leaf gates opened by the
load condition that they already had in release 1.4.

Every new gate is the ``clock_gate`` wrapper with its test enable on the
unit's ``test_mode`` input, so it is open in scan shift and in capture.
The existing leaf gates keep ``scan_en``.

14.4.2 Gates
~~~~~~~~~~~~

The new gates and the registers behind them are listed in the table below.
Bits are counted from the RTL. A unit's count includes the registers behind
its existing leaf gates, which now hang below the root gate, and its settle
counter.

=========  ====================  =========  ===========================================  =====
Unit       Gate                  Branch     Registers behind the gate                    Bits
=========  ====================  =========  ===========================================  =====
gtz        ``u_gate_unit``       west zone  sequencer, block index and x requests 24,    366
                                            tag valid bits 7, macro controls and
                                            operand selects 6, x outputs 11, settle
                                            count 4, held groups 163, ``u_gate_sample``
                                            21, ``u_gate_product`` 130, and the 256x48
gtz        ``u_gate_macro``      leaf       clock pin of the 256x48 ``u_gtz_state``      macro
prj        ``u_gate_unit``       spine      stream input and handshake flags 8, settle   2,272
                                            count 2, held groups 140, ``u_gate_low``
                                            512, ``u_gate_high`` 512, ``u_gate_sum``
                                            74, ``u_gate_y`` 1,024
cls        ``u_gate_unit``       spine      stream input, sequence and pulse             470
                                            registers 22, settle count 1, held groups
                                            134, ``u_gate_track`` 174,
                                            ``u_gate_feature`` 30, ``u_gate_score`` 109
cov        ``u_gate_unit``       spine      job sequence 16, ``u_gate_blocks`` 32,       244
                                            ``u_gate_latch`` 196
ring_core  ``u_gate_overruns``   leaf       overrun count                                8
ring_core  ``u_gate_overflows``  leaf       FIFO overflow count                          8
ring_core  ``u_gate_rests``      leaf       rest count                                   8
ring_core  ``u_gate_decision``   leaf       last decision word of the status             10
dec_tx     ``u_gate_word``       leaf       held decision word ``word_hold``             10
=========  ====================  =========  ===========================================  =====

The events that open and close each gate are given in the table below.

=========  ====================  =======================================  ========================================
Unit       Gate                  Opens on                                 Closes
=========  ====================  =======================================  ========================================
gtz        ``u_gate_unit``       a FIFO entry waiting, ``x_start`` or     8 cycles after the FIFO is empty, no x
                                 an x read pending                        read is pending and the sample or x
                                                                          pipeline has drained (last macro access,
                                                                          ``x_valid``, ``block_done`` and
                                                                          ``overrun`` low)
gtz        ``u_gate_macro``      ``mem_men`` set, in the cycle before     the cycle after each access
                                 the access edge
prj        ``u_gate_unit``       ``x_valid``, ``x_start`` or ``v_valid``  2 cycles after the last x word, V word,
                                                                          partial sum or column store
cls        ``u_gate_unit``       ``d_valid``, ``decide``, a column store  1 cycle after the last diagonal word,
                                 of the projection unit (``y_store``)     power step, feature, score shift,
                                 or a band change                         decision word, band change or column
                                                                          store
cov        ``u_gate_unit``       ``block_done``                           the cycle after the job's release, when
                                                                          the sequence is back in ``IDLE`` (no
                                                                          settle count)
ring_core  ``u_gate_overruns``   an overrun with the count below 255      the next cycle
ring_core  ``u_gate_overflows``  a seen overflow with the count below     the next cycle
                                 255
ring_core  ``u_gate_rests``      the first cycle of a rest, with the      the next cycle
                                 count below 255
ring_core  ``u_gate_decision``   ``word_valid``                           the next cycle
dec_tx     ``u_gate_word``       ``word_valid`` with request and          the next cycle
                                 acknowledge low
=========  ====================  =======================================  ========================================

The projection unit's x rings extend from the spine into the west zone and
the west column, and its subtree is built below its root gate wherever its
registers are placed. The gates of the ring core and the decision port are
opened by exactly the load condition of their registers in release 1.4. For
the asynchronously reset counters the enable also holds ``!rst_n``, as for
the existing gates. ``word_hold`` has no reset and its gate has no reset term.

14.4.3 Enables
~~~~~~~~~~~~~~

The terms of each ``unit_active`` are given in the tables below, with the
registers whose load condition or leaf enable each term covers. A register
whose change needs two terms (its input and its own value) is covered when
both stand in the OR.

The Goertzel bank's terms are the following.

==================  ================================================  ==================================================
Term                Expression                                        Covers
==================  ================================================  ==================================================
``sample_waiting``  ``fifo_valid``                                    ``start_sample``: ``busy``, ``op_x``, ``step``,
                                                                      ``u_gate_sample``
``x_request``       ``x_start | x_pending``                           ``start_x``, ``x_pending``, ``x_read_chan``,
                                                                      ``x_read_band``, ``x_out_chan``
``sample_busy``     ``busy``                                          ``busy``, ``op_x``, ``step``, ``block_index``,
                                                                      ``work_buf``, ``block_end``, ``read_slot``
``tag_valid``       ``tag_issue_valid | tag_macro_valid |``           the tag valid chain, ``u_gate_product``
                    ``tag_low_valid | tag_high_valid |``              (``tag_low_valid``, ``x_first_sum``,
                    ``tag_sum_valid | tag_sine_high | tag_sine_sum``  ``tag_sine_sum``), ``x_valid``, ``x_chan``
``macro_control``   ``mem_men | mem_wen | mem_ren``                   the three macro controls, ``u_gate_macro``
``operand_pick``    ``!pick_held | pick_s1 | pick_s2``                ``pick_held``, ``pick_s1``, ``pick_s2`` (with
                                                                      ``tag_macro_valid``)
``block_pulse``     ``block_done | overrun``                          the fall of both pulses
``x_output``        ``x_valid``                                       the fall of ``x_valid``
==================  ================================================  ==================================================

The projection unit's terms are the following.

===================  ==============================================  ==================================================
Term                 Expression                                      Covers
===================  ==============================================  ==================================================
``x_input``          ``x_valid | x_start``                           ``u_gate_low``, ``u_gate_high`` (x load),
                                                                     ``x_loaded``, ``y_ready``
``v_input``          ``v_valid | v_valid_in``                        ``v_valid_in``, the ring turn of ``u_gate_low``
                                                                     and ``u_gate_high``, ``partial_valid``,
                                                                     ``partial_last``, ``partial_final``
``partial_pending``  ``partial_valid | partial_last |``              ``u_gate_sum``, ``store``, ``store_final``
                     ``partial_final``
``store_pending``    ``store | store_final``                         ``u_gate_y``, ``y_ready``
===================  ==============================================  ==================================================

The classifier's terms are the following.

===================  ==================================================  ==================================================
Term                 Expression                                          Covers
===================  ==================================================  ==================================================
``diagonal_input``   ``d_valid | d_valid_in | d_end_in | stream_end``    ``d_valid_in``, ``d_end_in``, ``stream_end``,
                                                                         ``u_gate_track``, the start of the sequence
``band_change``      ``d_band != d_band_in``                             ``d_band_in``
``power_sequence``   ``sequence_busy | power_ready``                     ``sequence_busy``, ``filter_count``, ``step``,
                                                                         ``power_ready``
``filter_change``    ``power_filter != filter_count |``                  ``power_filter``, ``feature_filter``
                     ``feature_filter != power_filter``
``feature_pending``  ``feature_ready | feat_done``                       ``u_gate_feature``, ``feature_ready``,
                                                                         ``feat_done``
``score_pending``    ``decide | shifting | word_step | word_valid``      ``u_gate_feature``, ``u_gate_score``,
                                                                         ``word_step``, ``word_valid``
``y_change``         ``y_store``                                         the held group ``held_power`` (section 14.4.4)
===================  ==================================================  ==================================================

``band_change`` and ``filter_change`` are the exact load conditions of three
narrow registers that load in every cycle, and they make those registers
provable. ``y_store`` is a new output of the projection unit, its register
``store``, which is the enable of ``u_gate_y``. The columns ``yi`` and ``yq``
move at the edge after it, and the classifier's power registers follow them
at the next edge even while the classifier waits for its diagonal stream.

The job controller's terms are the following.

==================  ===================================================  ==================================================
Term                Expression                                           Covers
==================  ===================================================  ==================================================
``job_running``     ``state != IDLE``                                    every register of the sequence outside ``IDLE``,
                                                                         ``u_gate_blocks``, ``u_gate_latch``
``job_request``     ``block_done``                                       leaving ``IDLE``: ``state``, ``job_busy``,
                                                                         ``pause_req``
``pulse_pending``   ``x_start | cmd_valid | decide``                     the fall of the three pulses
``handshake_seen``  ``x_loaded & !x_seen | y_ready & !y_seen |``         ``x_seen``, ``y_seen``, ``feat_seen`` in ``IDLE``
                    ``feat_done & !feat_seen``
==================  ===================================================  ==================================================

The job controller has no free-running datapath, so it has no settle counter
and ``unit_en = !rst_n | unit_active``.

Every term is a register or a decode of at most five register bits, and
``fifo_valid`` is the compare of the FIFO's read pointer with the second
stage of its write pointer synchronizer. The deepest enable is the Goertzel
bank's, the 5-bit compare and an OR of 22 inputs, about five levels of
logic. It must meet the clock-gating check at the slow corner against the
root gate's clock, which arrives early by the insertion delay below the gate.

14.4.4 Held registers
~~~~~~~~~~~~~~~~~~~~~

The groups on ``gclk_held`` are listed in the table below. Each register has
its next state as a named signal ``<register>_next``, and each group has an
immediate assertion at the rising edge of the ungated ``clk``. Under exactly
``rst_n && !test_mode && !unit_en`` it requires the concatenated next states
of the whole group to be case-equal (``===``) to the concatenated registers.
Case equality is needed because most held registers have no reset and stay
unknown until their first use (``read_data`` until the first read, the
products until the first sample, the projection and classifier groups until
the first job), and an unknown bit compares equal to itself only under
``===``. The last column gives the number of edges, after the first cycle
with ``unit_active`` low, within which the group reaches its fixed point.

=====  =================  ====================================================  ====  ======
Unit   Assertion          Registers                                             Bits  Edges
=====  =================  ====================================================  ====  ======
gtz    ``held_tag``       ``x``, ``zero`` and ``band`` fields of the issue,     18    5
                          macro, low, high and sum tags
gtz    ``held_datapath``  ``read_data``, ``factor``, ``product_high``           89    7
gtz    ``held_port``      ``mem_addr``, ``mem_din``                             56    8
prj    ``held_v_input``   ``v_first_in``, ``v_last_in``, ``v_final_in``,        35    1
                          ``v_lo_in``, ``v_hi_in``
prj    ``held_partial``   ``partial_first``, ``yi_byte0``, ``yi_byte1``,        105   2
                          ``yq_byte0``, ``yq_byte1``
cls    ``held_diagonal``  ``d_index_in``, ``difference``                        38    1
cls    ``held_power``     ``magnitude_i``, ``magnitude_q``, ``bits_i``,         96    1
                          ``bits_q``, ``power``
=====  =================  ====================================================  ====  ======

The settle counts follow from the chains of held registers. In the first
cycle with ``unit_active`` low every register on ``gclk_unit`` already holds
the value that it keeps while the gate is closed, so a held register whose
inputs are all such registers reaches its fixed point one edge later, and
each held register in between adds one edge.

* Goertzel bank, 8 edges (a 4-bit counter). The tag fields move one stage an
  edge and are final after 5 edges. ``factor`` selects on the high and sum
  tags (6), ``mem_addr`` on the sum tags (6), ``product_high`` takes the
  product of ``factor`` (7), and ``mem_din`` takes the second-stage sum of
  ``product_high`` (8). ``read_data`` follows ``mem_dout`` one edge after the
  last macro read, whose ``mem_men`` is a term.
* Projection unit, 2 edges (2 bits). ``v_lo_in``, ``v_hi_in`` and the row
  flags follow registers of the rotation engine that move only at the edge
  that raises ``v_valid``, a term. The partial products and
  ``partial_first`` follow them and the ring heads, which turn at the edge
  after the last x word or V word.
* Classifier, 1 edge (1 bit). ``difference`` and ``d_index_in`` follow the
  diagonal outputs of the engine, which move only with ``d_valid``. The
  power registers follow ``yi`` and ``yq`` at the edge after a column store:
  ``y_store`` high in cycle ``S`` passes edge ``S + 1``, which shifts the
  columns, and reloads the count, which passes edge ``S + 2``, at which the
  power registers take the new column.

While the reset is low every gate is open, so the held registers without a
reset settle during the reset (at least 34 core cycles for ``rst_n`` and one
ring frame for a soft reset). The held registers with a reset (the tag
fields, the row flags of the V stream and ``partial_first``) leave the reset
at their reset value, which need not be their fixed point (the first tag
takes ``first_index``, which is 1 after a reset). The full count at the
release gives them the edges that they need.

The free-running registers of the job controller, the ring core and the
decision port either load a known condition or stay on the free clock, so
those units have no held group.

The bench's sustained run exercises every group. Each assertion fails in
that run on a copy of the RTL with its unit's settle count at zero, or with
one term left out of ``unit_active`` (``macro_control`` for ``held_port``,
``v_valid`` for ``held_v_input``, ``d_valid`` for ``held_diagonal``), with
the assertions that would fail first removed from the copy.

14.4.5 Events at a closing gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edge ``n`` is the rising edge of ``clk`` at which registers take the value
set up in cycle ``n - 1``. The margin of an event is the number of cycles
for which the enable is high before the first edge that its registers need.
Every enable below is launched by a register at the edge before, so the
least margin is one cycle, which is the full period less the insertion
delay below the root gate.

*Frame arriving as the Goertzel gate closes.*

The Goertzel gate closes at edge ``c + 8`` after the last sample of a frame
(edge ``c`` ends its last active cycle). The first byte of the next frame
reaches the core only as a FIFO entry. The sample is complete with its
second byte, the FIFO write pointer moves on the sample clock and crosses
through two flip-flops of the free clock, and ``fifo_valid`` rises at edge
``e``, at least two core edges after the write. In cycle ``e``
``sample_waiting`` holds the gate open whatever the count, so edge
``e + 1`` reaches ``busy``, ``op_x``, ``step`` and, through
``u_gate_sample``, the sample registers, while the FIFO pops at the same
edge on the free clock. The margin is one cycle, from the second
synchronizer stage through the compare to the root gate, and nothing
depends on whether the gate closed before. While the frame streams at the
chip's rate a sample arrives every 18 to 19 core cycles and keeps the bank
busy for 13 of them, so the gate stays open until 8 cycles after the
frame's last write.

*Last Goertzel write of a block as a job starts.*

The last sample of a block ends at edge ``k`` with ``step`` at 11. Edge
``k`` sets ``block_done`` (or ``overrun``), toggles ``work_buf`` and loads
``mem_men`` and ``mem_wen`` for the write of band 3, whose address was set up
in cycle ``k - 1`` with the old ``work_buf``. In cycle ``k`` ``block_pulse``
and ``macro_control`` hold the Goertzel gate open, and ``mem_men`` opens
``u_gate_macro``, so the write takes edge ``k + 1``. In the same cycle the
job controller's ``job_request`` passes edge ``k + 1``, which moves it to
``PAUSE``. Its gate then stays open through ``job_running`` until the
release. The engine pauses at edge ``k + 2`` at the earliest, ``x_start``
follows at ``k + 3``, ``x_pending`` at ``k + 4`` and ``busy`` at ``k + 5``, so
the first x read reaches the macro at edge ``k + 7`` or later, well after the
write. ``x_request`` reopens the Goertzel gate at ``x_start`` if the settle
count has run out. Each of these enables has a margin of one cycle.

*Ring write during a rest.*

A write of the weights, label, forgetting factor or budget ends in a toggle
of the configuration request, which the ring core's synchronizer takes on
the free clock. ``u_gate_snapshot`` then loads the snapshot as in release
1.4, with its margin of one cycle. No root gate is involved. The snapshot
feeds ``u_gate_latch`` of the job controller, which loads only in ``PAUSE``
under ``job_running``, and the budget feeds the rotation engine. A write
during a rest therefore changes no register of the four gated units until
the next job starts, exactly as in release 1.4.

*Status read during a rest.*

The status handshake runs on the free clock through ``u_gate_status``, which
takes the live status at each acknowledge. The fields that now come from
gated registers (``blocks``, ``JOB_STEPS``, job busy and the four counter
groups) hold their value in a rest exactly as in release 1.4, because each
is behind a gate whose enable covers its load condition. A read during a
rest returns the same bundle as release 1.4, with no new margin.

*Stress mode entered and left during a rest.*

The stress request crosses into the core through its synchronizer on the
free clock, and the rotation engine enters the mode. Of the four gated
units only the Goertzel bank reads ``stress``, and only at a block end,
which lies inside ``sample_busy``. A block that ends in the mode gives
``overrun``, which opens ``u_gate_overruns`` with a margin of one cycle. No
job starts in the mode, so the projection unit, the classifier and the job
controller stay closed. Clearing the request does not end the mode. Only a
core reset does, and it opens every root gate through ``!rst_n``.

*Test mode raised during a rest.*

``test_mode`` drives the test enable of every new gate. The bench changes it
only while every clock is low, when the gate latches are transparent, so
each gate opens cleanly for the next rising edge and every register takes
every edge as in release 1.4. The settle counters keep counting on their
open gates, and the held assertions are masked. In the together run the
decision word of the last block crosses with ``test_mode`` high, and
``u_gate_word`` and ``u_gate_decision`` are open then. When ``test_mode``
falls, each gate returns to its enable. A count that has reached zero by
then means at least the full count of edges since the last activity, so
every held group is at its fixed point.

*Scan shift and capture.*

``test_mode`` is high in shift and in capture, and ``scan_en`` is a subset.
With every functional enable low the new gates are therefore open in both,
every flop of the four units shifts, and the capture edge reaches every
register that took it in release 1.4: the registers directly below a root
gate capture, as they did on the free clock, and the existing leaf gates
follow ``scan_en`` and their enables as before. ``u_gate_macro`` is open, so
the 256x48 sees every capture edge with its ``MEN`` from the scanned
``mem_men``. The three settle counters add 7 flip-flops to the chains.

*Resets.*

A core reset (the ``rst_n`` pad or the core soft reset) asserts
``rst_core_n`` asynchronously. ``!rst_n`` opens all four root gates from the
next rising edge at which the latch is transparent, the registers with a
reset clear at once, the held registers and the data behind the leaf gates
take edges while the reset is low, and the settle counters load their full
count. The release is synchronous to ``clk``. In the cycle after it the
Goertzel bank stays open for 8 edges, the projection unit for 2 and the
classifier for 1. The job controller is in ``IDLE`` with every term low and
closes at once, which its registers do not need. The path from the reset
synchronizer through the test-mode multiplexer to the gate is timed like
any enable path. A core reset that arrives in the cycle in which a gate
opens only holds it open.

The sample unit reset (``rst_smp_core_n`` on the core side) clears the FIFO
read side and the core end of the decision handshake. ``fifo_valid`` falls,
so ``sample_waiting`` falls, and a sample that the bank has already taken
completes. Input is dropped until the next frame start (section 4.3), so
no entry is waiting at the release. The assertion is asynchronous, so a
reset that lands on the edge at which ``fifo_valid`` opens the gate reaches
the gate latch and ``busy`` through the same compare, a hazard that release
1.4 already had at ``busy`` and ``u_gate_sample``. The enable of
``u_gate_word`` is exactly the old load condition of ``word_hold``, so it
follows the cleared request as before.

A ring reset and a TAP reset reach none of the new gates. After a ring reset
the configuration is sent again through ``u_gate_snapshot``, and a TAP reset
clears the stress request, which the core sees through its synchronizer.

*Init pass.*

The init pass follows every core reset and belongs to the rotation engine.
The four gated units are idle unless frames arrive, which the Goertzel bank
takes as usual. A block that ends during the pass moves the job controller
to ``PAUSE``, where ``job_running`` holds its gate open until the engine
pauses after the pass.

*Budget of 0.*

The gated units never wait on the engine's rest. Their streams come from the
job, which runs at any budget, so every gate opens and closes as at the
default budget. ``u_gate_rests`` never opens, because the engine never
rests.

*Virus.*

The virus runs in stress mode. The Goertzel bank takes frames back to back
and its gate stays open, with ``u_gate_macro`` following each access, and
``u_gate_overruns`` opens once a block. No job starts in stress mode
(section 8), so the projection unit, the classifier and the job controller
are idle and their root gates close after their settle counts. The virus
power therefore falls by the clock of these three units. In run 14's rest
breakdown their free-running clock pins drew 0.789 mW and their share of the
tree 0.983 mW, about 1.2% of the virus power (an estimate from the rest,
not a measurement of the virus). This stands as an open item of the virus,
which leaves these units idle.

14.4.6 Registers on the free clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers of these units that stay on the free clock are given in the
table below. The Goertzel bank, the projection unit, the classifier and the
job controller have none. Registers of two kept groups of the rest
breakdown move behind root gates, because terms cover them: ``busy``,
``op_x`` and ``step`` of the FIFO read side (``sample_waiting``,
``x_request``, ``sample_busy``), and the whole start of a job, which is
``block_done`` and ``overrun`` (``sample_busy``, ``block_pulse``) and the
eleven sequence registers of the job controller (``job_running``,
``job_request``, ``pulse_pending``, ``handshake_seen``).

===========  ========================================  ====  ========  ===================================================
Unit         Registers                                 Bits  Clock     Reason
===========  ========================================  ====  ========  ===================================================
ring_core    ``u_request_sync``                        2     clk       synchronizer of the configuration request
ring_core    ``u_acknowledge_sync``                    2     clk       synchronizer of the status acknowledge
ring_core    ``overflow_seen``, ``rest_seen``          2     clk       load in every cycle with no condition, and the
                                                                       ring core has no root gate
dec_tx       ``request``                               1     clk       request of the decision handshake
dec_tx       ``u_acknowledge_sync``                    2     clk       synchronizer of the acknowledge
dec_tx       ``unit_ready``, ``u_request_sync``,       4     smp_clk   port end of the handshake
             ``acknowledge``
dec_tx       ``dec_valid``, ``dec_score``,             11    smp_clk   port registers, which take the word across the
             ``dec_decision``, ``dec_irq``                             crossing and share one local branch for the port
                                                                       skew and the clock-to-output budget
===========  ========================================  ====  ========  ===================================================

The snapshot and status registers of the ring core stay behind their leaf
gates of release 1.2 on the free clock. A root gate over the ring core would
cover only ``overflow_seen``, ``rest_seen`` and the clock pins of its six
leaf gates, about 12 uW, while its status gate opens every few hundred
cycles in a rest. The port registers of the decision port take the
sample clock at 12.5 MHz, and gating the ten bits of the word by ``take``
would save about 3 uW against a later port clock.

14.4.7 Notes
~~~~~~~~~~~~

* The classifier takes a new input ``y_store``, driven by a new output
  ``y_store`` of the projection unit (its register ``store``), listed in
  section 14.1.
* ``y_change`` is not a leaf enable or a load condition. It covers the input
  of ``held_power``, which moves with ``yi`` while the classifier waits.
  Without it these 96 bits would have to stay on the free clock.
* ``u_gate_macro`` gates a macro clock pin, not registers. The 256x48 takes
  its clock through the marker line ``assign clk_macro = gclk_macro;  //
  proof: clk``, so the proof copy drives it from the ungated ``clk`` as in
  release 1.4, and the claim that an edge with ``MEN`` low changes neither
  the macro's contents nor its output rests on the kit's model, which is
  checked separately.
* The kept groups of the rest breakdown lose ``busy``, ``op_x``, ``step``,
  ``block_done``, ``overrun`` and the job controller's sequence, which now
  take no clock in a rest.
* The clock of the 256x48 passes two gates. Its clock pin may stay up to
  0.3 ns early (section 13.3), which the read path of ``read_data`` relies
  on, so the tree below the Goertzel root must keep that lead.

14.5 Root gates of the rotation engine
--------------------------------------

From release 1.5 the rotation engine takes the core clock through eleven
root gates. One stands at the root of the engine's branch in the spine and
clocks the sequencer, the angle unit, the Gram unit, the plan, the lanes,
the result holds and the job controller. One stands in each of the ten
memory wrappers (``rot_mem``), at the channel mouth that its macro faces,
and clocks the side registers in the strip along the macro's pin edge.
Each macro clock pin also has a leaf gate of its own, opened by the
macro's enable. The 74 leaf gates of release 1.4 in the engine keep their
enables and their scan enable, and now hang below the root gate of their
part. During a rest every one of these gates is closed, so no part of the
engine's tree below them toggles and no macro clock pin is driven.

Each new gate is the ``clock_gate`` wrapper with ``test_mode`` on its test
enable. A root gate takes the ungated ``clk`` and is opened by
``unit_en = !rst_n || unit_active``, where ``rst_n`` is the core reset and
``unit_active`` is an OR of the terms of sections 14.5.2 and 14.5.3. Every
register behind these gates has a known load condition, and
``unit_active`` covers each of them. No register of the engine is
free-running behind a gate, and none is held while its release 1.4 value
would change. The engine therefore needs no settle counter (its settle
count is 0, and ``unit_settling`` is left out), no ``gclk_held`` group and
no ``held_`` assertion.

14.5.1 Gates
~~~~~~~~~~~~

The new gates of the engine are given in the table below. Bits are counted
from the RTL at ``LANES`` = 3, and the registers that were on the free
clock in release 1.4 are marked as taken directly.

=====================  ================  =========  ==============================================  =====  ============================  ======================================
Instance               Gate              Branch     Registers behind it                             Bits   Opened by                     Closed from
=====================  ================  =========  ==============================================  =====  ============================  ======================================
``u_rot``              ``u_gate_unit``   spine      sequencer 440, angle unit 329, Gram unit 367,   2,656  a core reset, the init pass,  the first cycle of a rest (section
                                                    plan 23, lanes 798 (266 each), result holds,           a stress request, a job       6.9), settle count 0
                                                    row factor and fetch band 546, job controller          request, steps left in the
                                                    153 (43 directly), behind 44 leaf gates                allowance
``u_cov[m].u_mem``     ``u_gate_unit``   channel    request flags ``ren_q``, ``wen_q``, ``rd_q``    142    a core reset, the init pass,  the third cycle after the last
                                         mouth      (3 directly), address and mask 11, write data   each   stress mode, a busy owner     request once the owner is idle,
                                                    64, read data 64, behind 3 leaf gates                  of the macro                  settle count 0
``u_vec[m].u_mem``     ``u_gate_unit``   channel C  request flags (3 directly), address and mask    144    as above                      as above
                                         mouth      13, write data 64, read data 64, behind 3              each
                                                    leaf gates
each ``u_mem``         ``u_gate_macro``  leaf       the macro's ``A_CLK``                           0      ``ren_q || wen_q`` (the       every cycle with the macro's
                                                                                                           macro's ``men``)              enable low
=====================  ================  =========  ==============================================  =====  ============================  ======================================

The instances are those of ``u_rot``, with ``m`` from 0 to 7 for the class
macros and 0 to 1 for the eigenvector macros, 21 gates in all. Together
4,080 bits hang below the eleven root gates. Of these, 73 were on the free
clock in release 1.4 (43 in the job controller and 3 in each wrapper), and
4,007 sat behind the 74 leaf gates. The branch of each wrapper's gate
is the channel mouth of its macro (section 13.2), as given in the table
below.

=============================  ==============
Wrappers                       Channel mouth
=============================  ==============
``u_cov[0]``, ``u_cov[4]``     channel A west
``u_cov[1]``, ``u_cov[5]``     channel A east
``u_cov[2]``, ``u_cov[6]``     channel B west
``u_cov[3]``, ``u_cov[7]``     channel B east
``u_vec[0]``                   channel C west
``u_vec[1]``                   channel C east
=============================  ==============

The macro gate sits beside the macro's clock pin, below the wrapper's root
gate. It passes exactly the edges at which the macro is enabled. With
``A_MEN`` low the macro neither reads nor writes and holds ``A_DOUT``, so
an edge it no longer takes changed nothing in release 1.4. The clock pin is
fed through the marker line ``assign clk_macro = gclk_macro;  // proof:
clk``, so the equivalence proof drives every macro from the ungated clock
as release 1.4 did, and the claim that an edge with ``A_MEN`` low changes
neither the contents nor ``A_DOUT`` rests on the kit's model, which a
separate check of that model backs.

14.5.2 Terms of the engine's gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each part of the spine gives its terms as one output (``clock_needed`` of
``rot_seq``, ``rot_cordic``, ``rot_gram``, ``rot_job`` and each
``rot_lane``), and ``unit_active`` is the OR of these and ``plan_busy``.
The plan needs no output of its own. Each term is a
register or a shallow function of registers of the ``clk`` domain. The
terms are given in the table below with the enables and load conditions
that imply them.

=======================================  ============  ========================================================
Term                                     Part          Implied by
=======================================  ============  ========================================================
``init_busy``                            sequencer     ``u_gate_init``, the init pass in ``u_gate_control``, the
                                                       reload of the allowance from ``cfg_budget`` at its end
``stress_arming``                        sequencer     loads of ``armed`` and ``stress_pending`` in
                                                       ``u_gate_control``
``stress_pending``, ``stress``           sequencer     ``u_gate_control``, the discard that enters stress mode,
                                                       the stress loads of every lane
``pause_req``                            sequencer     ``u_gate_control``, the discard of a job, and with it the
                                                       abort of the angle and Gram units
``paused``                               sequencer     ``u_gate_control``, the reload from ``job_budget`` at the
                                                       job's end
``!spent``                               sequencer     ``angle_start``: ``u_gate_control``, ``u_gate_queue``,
                                                       ``u_gate_fetch``, the start of the angle and Gram units
``entry_valid[0]``                       sequencer     ``plan_start``, ``complete_skip`` and the queue shift:
                                                       ``u_gate_coef``, ``u_gate_count``, ``u_gate_queue``,
                                                       ``u_gate_entry``, the start of the plan
``busy``, ``done``                       angle unit    its four gates, and ``angle_done`` of the Gram unit
``busy``, ``done``, ``gap``,             Gram unit     its eight gates, and ``angle_done`` of the sequencer
``flight != 0``,                                       (``u_gate_queue``, ``u_gate_entry``)
``flight_q != {3{on_q}}``,
``pending_pq != 0``, ``mul_valid``,
``prod_valid``, ``coef_mul``,
``coef_prod``
``plan_busy``                            plan          ``u_gate_count``, ``plan_done`` and every decode of the
                                                       plan: lane loads and set-ups, ``u_gate_hold`` of the four
                                                       groups
``cmd_valid && paused``, ``active``,     job           the loads of its 43 registers, ``u_gate_out``,
``cmd_done``, ``out_valid != 0``,        controller    ``u_gate_h`` and its lane loads and set-ups
``out_count != 0``, ``v_valid``,
``d_valid``
``set_q``, ``s1_valid`` of each lane     lanes         ``u_gate_s1``, ``u_gate_s2``, ``u_gate_valid``
=======================================  ============  ========================================================

``stress_arming`` is ``armed == stress_req``. The start and abort inputs
of the angle and Gram units are ``angle_start`` and the discard. ``angle_start`` requires ``!spent``, and the discard
requires ``pause_req`` or, through ``enter_stress``, ``stress_pending``.
The registers of the job controller load in release 1.4 only when a command
arrives while idle, while active, when ``cmd_done`` clears, while
``out_valid`` shifts, when ``out_count`` clears after a command, and when
``v_valid`` or ``d_valid`` changes, which the terms of its row cover.

During a rest ``init_busy``, ``stress_pending``, ``stress``, ``pause_req``
and ``paused`` are low and ``spent`` is high, the queue is empty and the
angle, Gram and plan units are idle, which section 6.9 requires for a rest.
The Gram unit's pipeline flags are clear by its ``done``, and the job
controller and lanes finished with the job and the last step.
``stress_arming`` is low, because ``armed`` is high with the request low, or
low with a request that has stayed high since the reset. So
``unit_active`` is low from the first cycle of a rest, and it stays low
until a job request, a stress request or a core reset.

14.5.3 Terms of a wrapper's gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In each wrapper ``unit_active = fill_init || fill_stress || owner_busy ||
ren_q || wen_q || rd_q``. ``owner_busy`` is a new input, formed in
``rot`` from registers of the units that route requests to the macro. It
is implied by every request that ``rot`` passes to the wrapper, as given in
the table below, where band ``b = m div 2``, half ``h = m div 4`` and pair
band ``k = b mod 2``.

==============  ============================================================  ==============================================
Wrapper         ``owner_busy``                                                Requests that imply it
==============  ============================================================  ==============================================
``u_cov[m]``    ``(plan_busy && plan_half == h && plan_act[k])``              plan requests, which need ``plan_busy``, the
                ``|| (job_active && job_half == h)``                          half and the band's ``act``, job requests,
                ``|| (angle_read && fetch_band == b)``                        which need ``job_active`` and the half, and
                                                                              angle reads of the band
``u_vec[m]``    ``plan_busy || gram_busy || job_active``                      plan requests, Gram reads (state ``SUM``) and
                                                                              the V stream of a job
==============  ============================================================  ==============================================

``fill_init``, ``fill_stress`` and the requests imply ``next_read ||
next_write``, which is the enable of ``u_gate_addr`` and the load condition
of ``ren_q`` and ``wen_q`` from 0. ``ren_q`` or ``wen_q`` high covers their
load to 0, the load of ``rd_q`` from ``ren_q`` and the macro gate, and
``rd_q`` covers its own load to 0 and ``u_gate_read``. A request in cycle
``t`` therefore keeps the gate open for the edges that end cycles ``t`` to
``t + 2``, after which it closes unless the owner is still busy.

14.5.4 Registers on the free clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No register of the engine's netlist stays on the free clock. The free
branch of the engine holds only its eleven root gates. The one register of
the RTL that stays on ``clk`` is given in the table below.

=====================  ====  ===========================================================
Register               Bits  Reason
=====================  ====  ===========================================================
``u_rot.gram_known``   4     state of the bench check that a step's Gram block is
                             complete at its launch, read by no cell, so synthesis
                             removes it. It stays on ``clk`` so that the check samples
                             every cycle.
=====================  ====  ===========================================================

The stress request synchronizer (``u_stress_sync``) that drives
``stress_req`` belongs to the core and stays in its kept group.

14.5.5 Events at a closing gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles are counted by rising edges of ``clk``: cycle ``n`` runs from edge
``n`` to edge ``n + 1``. A gate passes edge ``n + 1`` when its enable is
high in cycle ``n``. The spare cycles of an event are the cycles in which
the enable is already high before cycle ``n``, where edge ``n + 1`` is the
first edge that a register behind the gate needs. Zero spare cycles is the
normal case of a gate, which the clock-gating check times.

*Job request in a rest.* The block's last Goertzel write and the swap
happen in the Goertzel bank, and ``block_done`` reaches only ``cov``,
which sets ``pause_req`` at edge ``n``. In cycle ``n`` the rest bit falls
(it is logic of ``pause_req``), ``unit_active`` rises with ``pause_req``,
and the engine's gate passes edge ``n + 1``, where ``paused`` is set. That
is 0 spare cycles. From there ``pause_req`` and ``paused`` hold the gate
open through the job. Each command arrives with ``cmd_valid && paused``
while the gate is already open, at least one cycle after ``paused``. At
the job's end ``cov`` clears ``pause_req``, and in that cycle ``paused``
is still high, so the reload of the allowance takes its edge. From the
next cycle ``!spent`` holds the gate open. A request that is set in the
first cycle of a rest opens the gate at once, and ``paused`` takes the same
edge as in release 1.4. A job that arrives while the last steps are in
flight finds the gate open.

*Frame at a closing Goertzel gate.* A frame reaches the engine only as a
later job request, above.

*Ring write of the weights, the label, the forgetting rate or the budget
in a rest.* The write reaches the core snapshot (``cfg_*``), which the
engine reads only as ``cfg_budget`` in the last cycle of the init pass.
The job's copies (``job_label``, ``job_forget``, ``job_budget``) change
only at a job start, after ``pause_req`` has opened the gate. No engine
register loads, and the gate stays closed. A new budget is taken at the
end of the first job that starts after it reaches the snapshot (section
6.9).

*Status read in a rest.* The status crossing takes ``rest``,
``init_busy``, ``stress``, ``steps`` and ``rotations`` from the engine in
every cycle. They are registers behind the closed gate or logic of them,
and hold their values. A read sees exactly what release 1.4 shows.

*Stress entered and left in a rest.* The synchronizer's output
``stress_req`` rises at edge ``n``. In cycle ``n``, ``armed ==
stress_req`` opens the engine's gate for edge ``n + 1``, where
``stress_pending`` is set (0 spare cycles). In cycle ``n + 1`` the rest
bit falls and ``enter_stress`` discards, and ``stress`` is set at edge ``n
+ 2``. In cycle ``n + 2``, ``fill_stress`` opens every wrapper's gate for
edge ``n + 3``, where ``wen_q`` rises (0 spare cycles). In cycle ``n +
3`` the macro gates open for the first stress write at edge ``n + 4``. A
request that falls again after one cycle has already set
``stress_pending``, as in release 1.4. When the request falls in stress
mode, ``stress`` holds every gate open until a core reset ends the mode.

*Test mode raised in a rest.* ``test_mode`` is the test enable of all 21
new gates, so they open at the next low phase of ``clk``. The bench changes
``test_mode`` only while ``clk`` is low. The 73 registers that release 1.4
clocked every cycle take every edge again and hold, because their load
conditions are low. The leaf gates keep their enables and ``scan_en``,
which stays low while ``smp_frame`` is low, and the macros take edges with
``men`` low. The core reset then comes from ``rst_n`` directly, which is
high. When ``test_mode`` falls, the gates close at the next low phase. The
engine's function does not change, so the decision word of the together
run leaves as in release 1.4.

*Scan shift and capture with every functional enable low.* In shift,
``test_mode`` and ``scan_en`` open every root, macro and leaf gate, and the
chains pass every register as in release 1.4. The engine adds no register,
so the eight chains stay as they are. In capture ``test_mode`` still opens
the root and macro gates, whatever ``unit_active`` is, and the leaf gates
follow their functional enables as in release 1.4. Every register
therefore captures exactly what it captured in release 1.4, where the
registers now on ``gclk_unit`` took the free clock.

*Core reset in a rest.* ``rst_core_n`` falls asynchronously (from
``rst_n`` or the core soft reset) and clears every register of the engine
without a clock edge. ``!rst_n`` opens the root gates at the next low phase,
as for the leaf gates (section 14.2). The synchronizer releases the reset
at an edge, after which ``init_busy`` is high from its reset value, and
``init_busy`` and ``fill_init`` keep every root gate open with no closed
cycle. Every macro gate is closed during the reset, because ``ren_q`` and
``wen_q`` are clear, and a macro with ``men`` low ignored those edges in
release 1.4.

*Core reset in the cycle a gate opens.* A reset that falls in the cycle
``pause_req`` or ``stress_req`` rises also clears ``pause_req`` (``cov``
shares the reset) and ``stress_pending``. A reset in the cycle a request
reaches a wrapper clears ``ren_q`` and ``wen_q``, so the macro gate does
not pass the request, and release 1.4's macro saw it with ``men`` low as
well. The init pass follows in both cases.

*Other resets.* A sample reset does not reach the engine. The ring
registers are reset by ``rst_n`` alone, which resets the core too. A TAP
reset clears TEST_CTRL, and ``stress_req`` falls two cycles later. With the
request already low nothing changes, and in stress mode ``stress`` holds the
gates open.

*Init pass.* After every core reset ``init_busy`` is high for 512 cycles.
It opens the engine's gate, ``fill_init`` opens every wrapper's gate, and
``wen_q`` opens every macro gate from the first init write on. The reload
from ``cfg_budget`` takes the edge after ``init_addr`` = 511 while
``init_busy`` is still high. In the next cycle ``!spent`` keeps the
engine's gate open. Each wrapper's gate passes the edge of its macro's
last init write, with ``wen_q`` high, and then closes until its owner is
busy.

*Budget of 0.* ``limited`` stays low and ``spent`` never rises, so
``!spent`` holds the engine's gate open in every cycle and the engine never
rests, as section 6.9 specifies. The wrappers' gates still open and close
with their owners, and the macro gates with their enables.

*Virus.* Stress mode holds ``stress`` in the engine, ``fill_stress`` in
every wrapper and ``wen_q`` in every macro gate, so all 21 gates are open
in every cycle of the virus. Its power changes only by that of the added
gates.

The spare cycles of the events that open a gate are given in the table
below, at ``LANES`` = 3.

=====================================  ==================  =====================================  ======
Event                                  Gate                First edge needed                      Spare
=====================================  ==================  =====================================  ======
job request (``pause_req``)            engine              ``paused``                             0
job command (``cmd_valid``)            engine              ``active`` of the job controller       1 or more
stress request                         engine              ``stress_pending``                     0
end of the init pass, of a job         engine              reload of the allowance                open
core reset released                    all root gates      first init write                       open
stress mode                            every wrapper       first stress request                   0
angle fetch of band ``b``              ``u_cov[2b]``,      first read of the angle unit           0
                                       ``u_cov[2b+1]``
step of the plan                       ``u_cov[m]``        first read of group ``m mod 4``        0, 4,
                                                                                                  8, 12
step of the plan                       ``u_vec[m]``        first read of the macro                0, 6
Gram block                             ``u_vec[m]``        first read                             0
V stream, diagonal stream              ``u_vec[m]``,       first read                             0
                                       ``u_cov[m]``
rank-one update                        ``u_cov[m]``        first read of the row                  4
macro request                          macro gate          edge with ``men`` high                 0
=====================================  ==================  =====================================  ======

14.5.6 Timing of the enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A root gate sees ``clk`` earlier than its registers by the insertion delay
below it, so each enable path has the period less the uncertainty, that
delay and the gate's setup. The estimates of the table below are for the
slow corner, before the tree is built.

==========================  ==================================================  ============  =========
Gate                        Longest enable path                                 Path (ns)     Room (ns)
==========================  ==================================================  ============  =========
engine                      register in the spine, OR of about 45 terms and     about 1.7     about 6.7
                            the compares (five levels), wire in the spine
wrapper                     ``owner_busy`` from the spine's registers, or       about 2.0     about 7.2
                            ``ren_q`` from the strip, up to 780 um of wire
macro                       ``ren_q || wen_q`` beside the gate                  about 0.6     about 8.0
==========================  ==================================================  ============  =========

The room assumes 0.26 ns of uncertainty, 0.2 ns of gate setup and about
1.5 ns below the engine's gate and 1.0 ns below a wrapper's gate. The
clock-gating check of each enable must meet at the slow corner on the
built tree.

14.6 Gates of the sample and ring clocks
----------------------------------------

The sample clock (``smp_clk``) and the ring clock (``ring_clk``) get no root
gates. Their register groups that hold through a rest are gated at the leaf,
each by its own write. Every such gate is opened by the load condition of its
registers, decoded from registers of the gate's own clock domain, and every
register keeps that condition inside the gate. Each condition is release
1.4's, except that the status copy also waits while CONTROL bit 0 is set
(section 14.6.1), a term that the proof's release 1.4 reference is given as
well. The proof therefore takes each gate as a load enable and pairs the
registers one to one. Where one gate serves several registers of
one ``always`` block, its enable is the OR of their conditions, so it covers
each of them exactly as the block's own guard did.

Apart from the status copy during a core soft reset, no register of these
units is held while its release 1.4 value would change.
They have no ``gclk_held`` clock, no settle counter and no ``held_``
assertion, and they drive no macro clock, so they carry no ``// proof:``
line. The core clock side of the FIFO is a kept group and stays on the free
``clk``.

As in section 14.2, every gate is also open while the reset of its domain is
low, because a simulator whose reset is low from the start applies it only at
a clock edge. The test enable of every gate is ``test_mode``, so each gate is
open in scan shift and capture. Each module of these units (``smp_rx``,
``smp_fifo``, ``ring``, ``ring_frame``, ``ring_regs``) takes ``test_mode`` as
an input.

14.6.1 Gates
~~~~~~~~~~~~

The new gates are listed in the table below. All of them are leaf gates, and
the synthesized netlist holds 875 flip-flops behind them. The sample clock
gates sit in the west zone beside the sample receiver, and the ring clock
gates along the north edge with the register ring. Bits are those of the RTL,
with the synthesized count in parentheses where synthesis removed unread bits
(the three low sample bits of each FIFO entry, which the Goertzel bank does
not read). The open share is the share of edges of the gate's clock at which
the enable is high, over the bench's sustained run (frames back to back) and,
for the sample clock, at the chip's rate of one frame in 6,250 sample clock
cycles.

=======  ======================  =========================================  ==========  ============================  ================================  ===============
Unit     Gate                    Registers                                  Bits        Opened by                     Closed after                      Open
=======  ======================  =========================================  ==========  ============================  ================================  ===============
smp_rx   ``u_gate_entry``        FIFO storage ``entry``, write pointers     346 (298)   a completed sample that the   the edge that writes it           50.0% (0.51%)
         (``u_fifo``)            ``write_bin`` and ``write_gray``                       FIFO takes (``push``)
smp_rx   ``u_gate_position``     byte position ``byte_count``               7           a captured frame start, or a  the edge at which the position    99.97% (1.02%)
                                                                                        frame in progress             reaches 64 (idle)
ring     ``u_gate_header``       ``selected``, ``write``, ``address``       10          frame bit index 4 (last hop   bit index 15 (last address bit)   2.29%
         (``u_frame``)                                                                  bit)
ring     ``u_gate_data``         write data shift ``data``                  31          bit index 16                  bit index 47 (last bit)           6.10%
         (``u_frame``)
ring     ``u_gate_reply``        read reply ``read_shift``                  32          bit index 15 of a read for    bit index 47                      4.87%
         (``u_frame``)                                                                  this chip
ring     ``u_gate_write``        ``control``, ``label``, ``forget``,        166         the last bit of a write for   the same edge                     0.04%
         (``u_regs``)            ``bias_shift``, ``score_shift``,                       this chip (``write_strobe``)
                                 ``budget``, ``weights``
ring     ``u_gate_bundle``       configuration copy ``config_bundle``       164         ``send``                      the same edge                     0.07%
         (``u_regs``)
ring     ``u_gate_status_copy``  status copy ``status``                     167         a new status request with     the same edge                     24.99%
         (``u_regs``)                                                                   the snapshot taken and
                                                                                        CONTROL bit 0 clear
all                                                                         923 (875)
=======  ======================  =========================================  ==========  ============================  ================================  ===============

The enables are given in the table below, each beside the release 1.4 load
condition, which every enable but the status copy's equals. ``index`` is
zero outside a frame, so the frame's decodes are written from ``busy`` and
``bit_index`` alone, and no enable depends on ``ring_din``.
``write_strobe``, ``read_strobe`` and ``replying`` are written the same way,
which changes no value.

======================  ==============================================  ==============================================
Gate                    Enable                                          Release 1.4 load condition
======================  ==============================================  ==============================================
``u_gate_entry``        ``!smp_rst_n || push``                          ``push`` (entry and both write pointers)
``u_gate_position``     ``!smp_rst_n || frame_in || !frame_idle``       ``frame_in || !frame_idle``
``u_gate_header``       ``!rst_n || busy && bit_index >= 4 &&``         ``in_frame`` with index 4, 5 or 6 to 15
                        ``bit_index <= 15``
``u_gate_data``         ``!rst_n || busy && bit_index >= 16``           ``in_frame && index >= DATA_FIRST``
``u_gate_reply``        ``!rst_n || read_strobe || replying``           the same
``u_gate_write``        ``!rst_n || write_strobe``                      ``write_strobe``
``u_gate_bundle``       ``!rst_n || send``                              ``send``
``u_gate_status_copy``  ``!rst_n || status_take``, where                ``taken_sync && request_seen !=
                        ``status_take = taken_sync &&                   status_acknowledge``
                        !core_soft_reset && request_seen !=
                        status_acknowledge``
======================  ==============================================  ==============================================

The status copy takes nothing while CONTROL bit 0 is set, because a toggle
already on its way when the bit resets the core would still meet the
snapshot flag high and load the core's cleared bundle. The copy therefore
holds its last values through a core soft reset until the first transfer
after the release. The core sends status continuously, and each bundle
costs four ring clock cycles to cross (two synchronizer stages,
``request_seen``, then the load). The status copy therefore loads at every
fourth ring edge, in a rest as well, although its value does not change
there. Its load condition cannot be narrowed further, so that gate stays
open a quarter of the time. The other ring gates are closed through a rest
unless the host sends a frame.

Every enable is decoded from registers of its own domain in the cycle before
the edge that loads. At most about six cell levels lie between those
registers and the gate, against 80 ns (sample clock) and 100 ns (ring clock).
A leaf gate sees its clock early only by its own leaf (about 0.3 ns), so the
clock-gating check has nearly a whole period of margin at the slow corner
(estimate).

14.6.2 Registers on free clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers of these units that keep the ungated clock are listed in the
table below, with the reason for each.

==================================  ===========  ====  ==========================================================
Register                            Clock        Bits  Reason
==================================  ===========  ====  ==========================================================
``frame_in``, ``data_in``           smp_clk      9     load the port pads at every edge, with no load condition
``high_byte``                       smp_clk      8     its condition (``frame_in || !byte_count[0]``) holds while
                                                       the receiver is idle, so it follows the idle bytes through
                                                       a rest and a gate would stay open
``drop_toggle``                     smp_clk      1     one bit, less than the gate that it would need
``u_fifo.g_sync[*].u_read_sync``    smp_clk      10    read pointer synchronizer
``read_bin``, ``read_gray``         clk          10    FIFO read side (kept)
``g_sync[*].u_write_sync``,         clk          12    write pointer and drop synchronizers (kept)
``u_drop_sync``
``drop_seen``, ``fifo_overflow``    clk          2     overflow pulse (kept)
``u_frame.line``                    ring_clk     16    delay line, loads ``ring_din`` at every edge
``u_frame.busy``, ``bit_index``     ring_clk     7     their condition includes a start bit on ``ring_din``, a
                                                       pad, which no enable may take
``u_regs`` synchronizers            ring_clk     6     configuration acknowledge, snapshot flag and status
                                                       request (kept)
``update_pending``,                 ring_clk     4     ring crossings (kept)
``config_request``,
``request_seen``,
``status_acknowledge``
==================================  ===========  ====  ==========================================================

That leaves 28 flip-flops of these units on the free sample clock, 33 on the
free ring clock and 24 on the free core clock, against 381 (333 synthesized),
603 and 24 in release 1.4.

14.6.3 Events at a closing gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges are counted from the one that captures the event. S0 is a sample clock
edge, E0 the ring clock edge that samples a frame's start bit, and C0 a core
clock edge.

*A frame whose first byte arrives as a Goertzel gate closes.* S0 captures
``smp_frame`` into ``frame_in``, which opens ``u_gate_position`` for S1,
where ``byte_count`` becomes 1. The first sample is complete in the cycle
after S1, so ``push`` opens ``u_gate_entry`` for S2, which writes the entry
and advances ``write_gray``. Each enable is high for the whole cycle before
its edge. The write pointer reaches ``fifo_valid`` through two free
synchronizer stages on ``clk``, and ``fifo_valid`` is a compare of two free
registers there, current in every core cycle. A Goertzel root gate whose
active term holds ``fifo_valid`` is therefore open for the core edge after
the second stage, one core cycle after ``fifo_valid`` rises, whichever cycle
the gate closed in. The FIFO's read side never waits for a gate.

*The block's last Goertzel write as a job starts.* This reaches these units
only as a change of the status fields, which the next status copy carries.

*A ring write of the weights, label, forgetting factor or budget in a rest.*
``busy`` and ``bit_index`` take the start bit at E0 on the free clock.
``bit_index`` reaches 4 at E3, which opens ``u_gate_header`` for E4 to E15.
``u_gate_data`` opens for E16 to E47. At E46 ``write_strobe`` rises from
registers alone, so ``u_gate_write`` passes E47, the edge at which the
register takes ``{data, ring_din}`` as in release 1.4, and
``update_pending`` rises on the free clock. ``send`` is high after E47 if
the last request has been acknowledged, so ``u_gate_bundle`` passes E48,
which copies the new values and toggles ``config_request``. The core takes
the bundle into its snapshot as before, and section 6.9 gives when the
budget takes effect. Every enable is high for one whole ring cycle before
its edge.

*A status read in a rest.* The header passes as above. At E14 ``bit_index``
is 15 with ``selected`` set and ``write`` clear, so ``u_gate_reply`` passes
E15, which takes the read multiplexer, and stays open to E47 for the shift.
The status copy behind it was loaded at most four ring cycles before E15,
from a bundle that the core sent at most four ring cycles before the load,
so its values are at most eight ring cycles old, as in release 1.4.

*Stress mode entered and left in a rest.* Stress reaches these units only
through the status fields, which the copy takes at its next refresh.

*Test mode raised in a rest.* ``test_mode`` is static, and rises while
every clock is low, as the together run raises it. The clock multiplexers then give ``clk`` to
both domains, and every new gate is open from the first edge after that,
through its test enable. Each register keeps its own load condition behind
the gate, so it takes release 1.4's next state at every edge. When
``test_mode`` falls, every gate takes its functional enable again in the low
phase before the next edge, and the state is release 1.4's.

*Scan shift and capture with every functional enable low.* ``test_mode`` is
high in both, so every gate is open and every flip-flop of these units
shifts and captures. The captured value is the register's functional next
state, because the load condition stays in front of it as a multiplexer. Only
the gate enables themselves are then not observed by scan. No flip-flop is
added, so the chains keep their lengths.

*Resets in a rest.* A sample reset (from ``rst_n`` or either soft reset)
asserts ``smp_rst_n`` asynchronously. Both sample gates open, and the
pointers and the position clear at once. If the assertion falls near a
sample clock edge, a gate may pass a short pulse. The registers with a reset
stay in reset, and only a FIFO entry could take a wrong value, as it could in
release 1.4, where ``push`` falls as the position clears. The reset clears
both pointers, so no entry is read before it is written again. The release
follows a sample clock edge, so the reset term falls a whole cycle before the
next edge, where the load conditions take over. ``frame_in`` is on the free
clock, so a frame start at the first edge after the release opens
``u_gate_position`` for the edge after it, as at any frame start.

The ring domain is reset by ``rst_n`` alone. Every gated ring register has an
asynchronous reset, so a short pulse at the assertion is harmless. A write
whose last bit meets the assertion is lost, as in release 1.4, because the
reset holds the register. A frame whose start bit comes at the first edge
after the release is decoded as any other, since ``busy`` and ``bit_index``
are on the free clock. A core reset also resets the sample unit as above, and
reaches the ring domain through ``taken_sync`` and the acknowledge
synchronizer, which lead to a bundle refresh through ``send`` at the same
edges as in release 1.4. A core soft reset closes ``u_gate_status_copy``
from the edge that sets CONTROL bit 0, through ``status_take``, and the copy
loads again at the first status transfer after the release. The FIFO's core
side resets on its free clock. The TAP reset reaches none of these units.

*The init pass.* After a core reset the ring refreshes the bundle once or
twice through ``send`` and ``u_gate_bundle``, within the pass, and the status
copy resumes with the first snapshot.

*A budget of 0.* No enable of these units depends on the budget or on a
rest, so nothing changes.

*The virus.* The virus sends frames back to back and reads the ring only
around the start and the end of its stress window. ``u_gate_entry`` is open at every
other sample edge in frames, and the ring's gated registers, apart from
every fourth status copy, take no edge between the reads. Its power
therefore falls by the clock pins of those ring registers and their leaves,
about 0.1 to 0.2 mW by run 14's figures (estimate). The register ring is the
unit that the virus leaves idle.
