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
block is long enough.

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
domain and keep their values through core and sample resets.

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
moves from the core to the ring the same way, continuously. A write completes
in the core snapshot at most 2 us after its last bit. The two soft reset bits
drive the asynchronous assert of their domain's reset synchronizer directly.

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
and blocks Metal1 to TopMetal1, and TopMetal2 may cross it.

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
supply pad joins the ring through a TopMetal strap 28 um wide. TopMetal1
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
and its work 7.1% at 21.92 mW, 1.55 mW of the total. The bench's sustained run sends frames back to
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
