.. ===========================================================================
.. design_review.rst  Jackdaw plan review cases and their fixes
.. ===========================================================================

==================================
Jackdaw LFD decoder: design review
==================================

1 Review
========

The plan of the Jackdaw decoder was reviewed against its requirements before
design work started. Concrete cases were worked through the plan and the
kit's views, its budgets were recomputed, and only faults shown by a failing
case were kept. A second read of the corrected plan found four more cases.
Every fix below is part of the specification.

Severity is high where the case breaks a decision, a target or the chip's
safe behaviour, medium where it degrades a result over time, and low where it
changes an estimate or a margin. A test marked planned has not been run yet.
Bench runs are named by their plus argument (``+test=NAME``).

2 Cases
=======

The cases of the first read are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A rotated 32-bit entry needs four 16 x 16 products, and rows ``p`` and
       ``q`` come from one single-port macro a cycle apart. With one
       multiplier a lane, an entry was written 11 or 12 cycles after its
       first read, against the limit of 9.
     - high
     - Each lane holds two 16 x 16 multipliers and forms an entry in two
       passes. The stage count from the row ``p`` address to the write is 9.
       A plane rotation covers one band, and the bands take turns.
     - Assertions in the memory interface and the sequencer in every bench
       run, silent in all ten passing runs. The sustained run passes at
       ``LANES`` = 3 (190 cycles a rotation) and passed in a debug build at
       ``LANES`` = 6 (116). ``LANES`` = 4 and 5 ran in the rotation
       engine's own bench only.
   * - R2
     - At 53% utilization the rotation engine, the projection unit and the
       classifier needed 0.34 to 0.42 mm\ :sup:`2` in a 200 um spine of
       0.24 mm\ :sup:`2`, over 140% density, while the west zone stayed
       below 25%.
     - high
     - The spine is widened to about 470 um, the west column moves west, and
       the 256x48 stands rotated along the west pads.
     - Density map and global-route overflow of the spine and the channels
       on the first placed floorplan (run 02): the spine was not over-full,
       but global routing overflowed at the channel mouths, taken up in
       run 03.
   * - R3
     - A 2.9 mm die around a 2.4 mm core left 250 um a side, less than the
       pad ring needs before the core ring.
     - high
     - The die is the core plus 2 x (140 + 180 + 40) um.
     - The floorplan script's pad ring and the floorplan check, in CI.
   * - R4
     - Nothing initialized the SRAMs after reset. From all ones, ``V`` is
       minus the all-ones matrix, of rank 1, and rotations keep it so. Every
       projection then equals minus the sum of ``x``, and the features
       collapse. Stress mode leaves the same state.
     - high
     - After every core reset an init pass writes ``V = I`` and ``A = 0``
       into all ten macros, and nothing reads them before it ends.
     - Gate-level bench runs from all ones and from random starts, and the
       first decision after each reset compared with the model in the
       ``config``, ``resets`` and ``stress`` runs. Gate-level runs are
       planned.
   * - R5
     - A core reset did not end stress mode. The request lived in the TAP,
       which only ``trst_n`` reset, so the synchronizer delivered it again
       two cycles after the reset and stress writes resumed.
     - high
     - A core flop holds the mode. It is set at a rotation boundary after
       the synchronized request rises, and cleared by any core reset.
       ``rst_n`` also resets the TAP.
     - Bench run that enters stress mode, applies a core soft reset and then
       ``rst_n``, and checks normal decisions after the init pass: the
       ``stress`` run.
   * - R6
     - A reset of one domain alone corrupted the sample FIFO. With write
       pointer 13 and read pointer 11, a core reset left the reader seeing 13
       entries in an 8-entry store. A sample reset left it reading 3 stale
       entries, and the Gray code jumped by three bits.
     - high
     - The sample receiver and both sides of the FIFO form one reset unit. A
       reset of either domain clears both pointers, and input waits for the
       next frame start.
     - Each domain's reset alone in mid-frame, with the first frame after it
       received intact: the ``resets`` run.
   * - R7
     - A core reset alone broke the ring-to-core toggle handshake. After two
       host writes the request toggle is back at 0, and the core's last-seen
       toggle resets to 0, so the core never took the host's values again
       while ring reads still returned them.
     - high
     - Each soft reset drives its domain's reset synchronizer directly, as a
       listed reset crossing, and the core asks for a fresh snapshot after
       every core reset.
     - Core soft reset after several ring writes, then decisions checked
       against the model with the host's weights: the ``config`` run.
   * - R8
     - The 24-bit Goertzel states overflowed on ordinary low-band input. A
       full-scale tone on bin 1 drives a state to about 4.3e7, against 8.4e6
       for 24 bits, and the recurrence never recovers from a wrap.
     - high
     - Samples are shifted right by 3 bits before the recurrence, and the
       specification gives the headroom of each band.
     - Full-scale tone on the lowest bin in the bench and the model, with no
       wrap: the ``tones`` run (feature 175, as expected).
   * - R9
     - The in-phase output alone is not band power. A bin-centred tone gives
       the same in-phase value in every block, and at one phase that value is
       zero while the quadrature part holds all the power.
     - high
     - Both outputs are handed over, and each feature uses
       ``yi^2 + yq^2``. The rank-one update stays on the in-phase part.
     - A tone on each band's bin at two phases 90 degrees apart gives the
       same feature within one code: the ``tones`` run.
   * - R10
     - The number of rotations before each job depends on the phase of the
       sample clock against the core clock, and one extra rotation changes
       the score, so an untimed model cannot match the decisions.
     - high
     - The step count at each job start is latched into JOB_STEPS, and the
       model replays it.
     - Sustained run comparing every decision, at two or more phases of
       ``smp_clk`` against ``clk``: the ``sustained`` run at phase 0 and
       the ``config`` run at 41.7 ns, with rotations running.

The cases of the second read are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - Every rotation rounds ``V``, and nothing restores its orthogonality,
       so ``V^T V`` drifts from ``I`` without limit over a long run.
     - medium
     - Fixed. Every step applies ``M = N R`` with the symmetric
       orthonormalization ``N = I - (G - I) / 2`` of its Gram block
       (specification, section 6.8). The cases of that change are O1 to O5.
     - The model's drift program: largest element of ``V^T V - I`` 6.9e-4
       over 100,000 blocks, where it was 0.165 after 1,000 blocks without
       the correction. The ``correction`` bench run at the top level.
   * - S2
     - A core-only reset during a decision transfer could clear the word or
       the request while the sample side captures it. The stimulator
       controller would then see a false or a repeated decision.
     - high
     - The word is held in flops without reset, both ends of the handshake
       are reset together, and no new request is raised until the
       acknowledge reads low.
     - The ``handshake`` run: sample resets at five points across a
       decision transfer, each word delivered whole or accounted lost. Core
       resets were swept across a transfer in the decision port's own
       bench only.
   * - S3
     - When rotations are skipped, an angle computed ahead can read a band's
       matrices before that band's previous rotation has written them. The
       result then differs from the order of steps that the model follows.
     - high
     - The angle of a band reads its matrices only after the band's previous
       rotation has written its last entry.
     - The ``skips`` run: a band 0 tone whose spatial pattern changes every
       block, with no energy in bands 1 to 3, which apply no rotation. Up
       to 32 band 0 rotations follow each other with the other bands'
       steps skipped, and every decision and rotation count matches the
       model. A copy of the RTL in which skipped steps may complete during
       a rotation fails it on decisions and counts. The band's own busy
       term is not what holds the order today: a skipped step completes
       only with no rotation in flight, so that term alone never blocks.
   * - S4
     - The TAP keeps the stress request set through a core soft reset, so
       the synchronized request rises again after the reset and stress mode
       restarts.
     - high
     - After a core reset, entry is armed only once the synchronized request
       has been seen low, and the request's synchronizer is not reset by a
       core reset.
     - The ``stress`` run, which found the first design restarting the mode
       (commit 8acf150 fixed it).

The lesser points, and the one proposal that was not taken, are listed in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - In normal operation each covariance macro is busy about 20% of the
       cycles, not 40%, so normal operation cannot serve as the power virus.
     - low
     - The virus uses stress mode.
     - The ``virus`` run: 8,759 core cycles, stress window 6,118.
   * - L2
     - Full 64-bit masks would widen each macro's bus and crowd the channels.
     - low
     - Masks travel as one bit per entry and are expanded beside the macro.
       Facing pin edges are at least 100 um apart.
     - Global route of run 03: no overflow with channels A and B widened
       to 150 and 250 um.
   * - L3
     - The projection unit's estimate left out ``x`` and ``y`` of one band.
     - low
     - Both are held in flops during the job, and the estimate covers them.
     - Trial synthesis (run 01): ``prj`` 7,675 cells, above the
       estimate.
   * - L4
     - Rotations with tiny angles add rounding without improving the result.
     - low
     - A rotation below the angle threshold is skipped.
     - The ``sustained`` run against the model.
   * - L5
     - A write costs 7% more energy than a read, so a virus built on reads
       understates the power.
     - low
     - The virus uses each macro's highest-energy access in every cycle, and
       its power window covers the stress phase alone.
     - The ``virus`` run and the sign-off power check of run 03: 160.1 mW
       over the stress window, 105.2 mW of it in the macros.
   * - L6
     - The throughput figure did not say what one rotation is.
     - low
     - ``FIGURE rotation_cycles`` counts one band's plane rotation, as a mean
       over the sustained run.
     - The ``sustained`` run: 190 cycles at ``LANES`` = 3.
   * - L7
     - An angle computed ahead of a job is stale once the job has updated
       the matrices.
     - low
     - The angle is discarded after a job, and the job latches the
       configuration snapshot at its start.
     - The ``sustained`` run against the model.
   * - L8
     - A 128-word handover burst stalls the Goertzel bank for as long as 7
       samples, which leaves an 8-entry FIFO no margin.
     - low
     - The FIFO holds 16 entries.
     - The ``sustained`` and ``virus`` runs, frames back to back with no
       FIFO overflow.
   * - L9
     - In shift mode a chain that passes between clock trees can fail hold.
     - low
     - Such a chain gets a lockup latch.
     - The scan shift simulation through every chain, in CI on the
       stitched netlist and on the final netlist of run 03 (8 chains of
       1,025 flops, 13 lockup latches).
   * - L10
     - The 10 pF board load exceeds the output pads' Liberty maximum
       capacitance.
     - low
     - Each output pad pin is listed as a pad exception and held to the range
       of its tables.
     - Sign-off electrical check of run 03: passed, the 13 pad pins held
       to their delay tables.
   * - L11
     - The sample inputs' 2 ns hold and the SRAM input hold had no plan.
     - low
     - A short ``smp_clk`` branch and delay cells serve the sample inputs.
       The SRAM inputs get one delay cell a pin and an early macro clock
       within the skew budget.
     - Sign-off hold of run 03: worst +0.198 ns at slow and +0.083 ns at
       fast, both on macro data inputs.
   * - L12
     - The macro power estimate left out the toggling of the data pins.
     - low
     - About 7% is added to the macro power estimate.
     - The sign-off power check of run 03 takes the macros' power from
       their Liberty with the pin activity of the ``virus`` run: 105.2 mW.
   * - L13
     - The project's utilization (scan netlist and macros over the core less
       the keep-out) differs by about a point from the sign-off figure
       (placed cells over the whole core).
     - low
     - The documents give both figures.
     - Run 03: 53.0% by the floorplan check, 54.1% by sign-off on the
       final layout with the tree and repair buffers.
   * - N1
     - A one-stage 16 x 16 multiply fits the period at the slow corner.
     - none
     - Not taken. Two stages stay, for the margin derived in the
       specification, section 13.5.
     - Sign-off setup of run 03: the lanes are not among the worst paths,
       and the worst setup slack is +1.237 ns on a macro read.

3 Orthogonality correction
==========================

The correction of section 6.8 changes the rotation engine, so it was
reviewed against the requirements before its RTL was written, in the same
way. Its cases are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - Rotating ``A`` by ``R`` alone while ``V`` is renormalized shrinks
       ``A`` against ``V^T C V`` by ``c^2 + s^2`` each rotation. With the
       label held at 0 for 1,000 blocks, the other class's diagonal fell to
       0.85 of its true value, enough to flip the sign of ``d`` between
       class powers of 1.00e8 and 1.10e8.
     - high
     - Both class matrices take ``M^T A M``, and the Gram block is complete
       before the step's first class matrix read. The rounding of ``V`` in
       16 bits remains a change of basis that ``A`` does not follow, so a
       class that is not updated drifts from ``V^T C V`` (case O5).
     - Drift program, label held for 10,000 blocks: labelled class within
       1.3e-3 of ``V^T C V``, the other within 1.0e-2, diagonals within
       0.95 to 1.31. Bench assertion that the Gram block is complete before
       launch.
   * - O2
     - The diagonal of ``M`` must exceed 1.0 (32767.98 at 1.0e-3 rad), but
       ``c`` and ``s`` saturate at 32767, so a correction through the 16-bit
       clamp is lost for every small rotation.
     - medium
     - The coefficients are 17-bit values in units of 2^-15, specified with
       their rounding in section 6.8, and reach the lanes' 17-bit operands
       unclamped.
     - Drift program, small angles only: ``|V^T V - I|`` 4.6e-4 over 20,000
       blocks. Bench assertion that every operand equals its coefficient,
       and a cover of values of 32768 and more (2,335 in one run).
   * - O3
     - Read serially, the Gram block adds about 40 cycles, and at
       ``LANES`` = 6 a rotation would end about 200 cycles after its first
       read against the bound of 170.
     - medium
     - The Gram block is read during the angle computation, in the cycles
       that the running step leaves free, with the angle's interlock. The
       bound counts from the step's first class matrix read.
     - The bound assertion in bench builds at 3, 4, 5 and 6 lanes, with no
       failure. ``FIGURE rotation_cycles`` 185 at 3 lanes, and 187, 203 and
       169 at 4, 5 and 6 lanes (products 748, 1,015 and 1,014, under 1,024).
   * - O4
     - A pair that stays skipped is never corrected, and the rounding of the
       rotations of its columns with others grows its cross product as the
       square root of time.
     - medium
     - A step with no rotation reads its Gram block too and writes the
       correction alone when its deviation reaches 8 units.
     - Drift program, one idle channel for 100,000 blocks: deviation of its
       pairs at most 11 units, ``|V^T V - I|`` 6.6e-4. The ``correction``
       bench run, with 8 correction-only steps matched to the model.
   * - O5
     - A class that is not updated drifts from ``V^T C V``. In release 1.2
       its distance grows in proportion to the block count or faster
       (5.8e-3 of the largest diagonal at 10,000 blocks, 5.5e-2 at
       100,000, 0.56 at 1,000,000 and 2.6 at 2,000,000), and the diagonal
       of a weaker filter leaves 0.909 to 1.1 between 10,000 and 20,000
       blocks. The cause is the rounding of the class matrices' entries
       under small rotations (run 08).
     - high
     - Release 1.3 raises the angle threshold to 512 (section 4 of this
       document), which cuts the distance to 8.6e-2 at 2,000,000 blocks
       (0.116 at its peak) and keeps every diagonal within 0.909 to 1.1 up
       to 200,000 blocks. The aims of 9.1e-2 through 2,000,000 blocks and
       of the diagonal through 1,350,000 blocks are not met, so the case
       stays open: a class must be updated at least every 200,000 blocks
       (3.6 hours) for its decisions to hold at that margin
       (specification, section 6.8).
     - Drift program, label held for 2,000,000 blocks, release 1.2 and
       release 1.3 (runs 08 and 09).

4 Angle threshold
=================

Release 1.3 raises the angle threshold of section 6.4 from 64 to 512
(capability version 3) against case O5. The change and the specification
were reviewed against the requirements in the same way, first at a
threshold of 2048, and its cases are listed in the table below. The figures
of the review column come from the review's own runs of the reference
model and bench, at the threshold named.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - A pair below the threshold keeps its columns up to half the
       threshold angle off the class matrices' common eigenvectors. At
       2048, with case O1's class powers of 1.00e8 and 1.10e8 and cross
       terms of +2e8 and -2e8, a pair 0.0156 rad off is never rotated, so
       ``d(0)`` stays at +2.45e6 instead of -1.0e7 and filters 0 and 1
       trade their feature slots.
     - high
     - The threshold is 512, where the lag is at most 3.9e-3 rad and moves
       ``d`` by at most 3% of the class cross terms' difference.
     - ``make threshold``: four lags from 0.0155 to 0.0037 rad keep
       filter 0 last and ``d(0)`` negative (-7.07e6 at the smallest lag,
       below the threshold). The same case fails at 2048 (runs 09 and 11,
       ``make threshold-case``).
   * - D2
     - The drift program runs 500 steps a block, while the chip completes
       about 52,000 in a block of 64 ms, so its figures understate the
       drift per block. At 52,000 steps a block and the label held,
       release 1.2's class 1 distance is 1.74e-2 at 10,000 blocks and its
       diagonal ratio leaves 0.909 to 1.1 by 5,000 blocks. At 2048 the
       alternating run wrote 2,264 steps a block against 382.
     - medium
     - The specification gives both rates (section 6.8). At 512 the
       alternating run writes 349 steps a block at the chip's rate, and the
       held label's distance is 1.25e-2 at 10,000 blocks with the ratio
       within 0.917 to 1.007.
     - Drift program with ``+steps=52000``, both releases (run 09).
   * - D3
     - ``FIGURE rotation_cycles`` counts cycles per writing step, so fewer
       writing steps raise it. At 2048 the products with the lane count
       were 726, 952, 1,145 and 1,236 at 3 to 6 lanes, over the goal of
       1,024 at 5 and 6 lanes.
     - medium
     - The chip is built with 3 lanes. At 512 the sustained run gives 227
       cycles, 681 with 3 lanes. Bench builds of release 1.4 at 4, 5 and 6
       lanes give 217, 219 and 201 cycles, products of 868, 1,095 and
       1,206, so the goal is missed at 5 and 6 lanes, as the specification
       now states (section 6.7). The case stays open for those builds.
     - The ``sustained`` bench run at 3 to 6 lanes (run 11).
   * - D4
     - The small-angle drift run applied no rotation at 2048 (largest
       angle 0), so it tested nothing and still passed.
     - medium
     - The run's leak is 0.4% so that its angles lie between the threshold
       and about three times it, and the run fails when it applies no
       rotation after its warm-up.
     - The small-angle run of ``make model`` (run 09): 26,785 writing
       steps, largest angle 1,509. The run fails with ``+leak=0``.
   * - D5
     - Figures of section 6.8, review cases L4, O2 and O5 and the README
       describe a threshold of 64 without saying so.
     - low
     - The specification names both versions' figures, and the documents
       state which release a figure belongs to.
     - Reading of the documents.
   * - D6
     - The integration notes' start-up step says to check the version but
       not which versions to accept. A host built for version 2 refuses a
       version 3 chip, and one that accepts any cannot tell that decisions
       differ.
     - low
     - The integration notes name the versions and say that weights and
       host models must match the version read.
     - Reading of the integration notes.

5 Step budget
=============

Release 1.4 lets the rotation engine rest once the block's budget of sweeps
is spent (specification, section 6.9, capability version 4). The change
and the specification were given with the requirements to a review that
had no part in them. It worked the cases of a budget written in mid-sweep
and in mid-block, a job arriving during a rest and during the last
budgeted step, a label change during a rest, stress mode entered during a
rest, a reset of each domain during a rest, the init pass, and budgets of 0
and 255, through the RTL and the model, and kept only the faults it could
show. They are listed in the table below. The review found the other cases
sound, among them the 19-bit allowance at 255 sweeps, the snapshot refresh
within the init pass, the enables of every new clock gate, and the
sequencer at a budget of 0, which matched release 1.3's output for output
over 8 million cycles of random skips, jobs and latencies.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1
     - A job that comes between an even step that skips and its odd
       partner's angle leaves the next allowance starting on an odd band,
       so that it ends on an even step whose partner is never issued. That
       step waited in the queue, the block ended with no rest and
       ``STEPS`` one short of ``JOB_STEPS + 1984 B``, and the step was
       discarded and computed again after the next job.
     - medium
     - A spent allowance launches such a step alone, as a pair whose odd
       step skips, so the block ends in a rest at its exact count
       (section 6.9).
     - Bench runs ``budget`` (job aimed at an odd count, B = 1) and
       ``rest`` (B = 255 written down to 2); both fail on the sequencer
       without the fix, with ``STEPS`` one short of the rest's count
       (run 11).
   * - B2
     - The job latches the budget at its start, with the label, so a
       write of BUDGET that reaches the core during a job takes effect
       one job later. The specification and the interface document said
       "at the next job's end".
     - low
     - Both documents state it (specification, section 6.9; interface
       document, section 6).
     - Bench run ``rest``: BUDGET 1 written inside a job, the rest after
       that job at two sweeps and after the next at one.
   * - B3
     - The sequencer's band register of the angle fetch took the free
       core clock in every cycle of a rest.
     - low
     - The register sits behind a clock gate opened by an angle start.
     - ``make rest-probe`` checks every cycle of every rest of the
       ``rest`` and ``budget`` runs for macro enables, angle starts and
       count changes, so the gate, which only an angle start opens, stays
       shut. The probe fails on a rest that does not wait for the plan
       (``make rest-probe-case``).


6 Gates near the roots
======================

The specification of the gates near the roots of the core clock (*Jackdaw
LFD decoder: plan*, sections 14.3 to 14.6) was read before the RTL was
written, by a reader who had no part in it. The cases worked through it were
a frame whose first byte arrives as the Goertzel gate closes, the block's last
Goertzel write as a job starts, a ring write of the weights, label,
forgetting rate or budget in a rest, a status read in a rest, stress mode
entered and left in a rest, test mode raised in a rest, scan shift and
capture with every functional enable low, each domain's reset in a rest and
in the cycle a gate opens, the init pass, a budget of 0 and the virus. Each
was traced cycle by cycle against release 1.4's RTL with the gates added, and
every combinational cover, settle count and enable source of the
specification was checked by hand. Only the two cases below showed a fault.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - After every power-up reset the held registers of the Goertzel bank,
       the projection unit and the classifier stay unknown until their
       first input (``read_data`` until the first read of the 256x48,
       ``product_high`` until the first sample, the classifier's power
       registers until the first job). An assertion that the held value
       *equals* its next state then fails in the first rest of every run.
     - medium
     - The assertions compare the whole group with case equality
       (``===``), sampled at the ungated clock edge while
       ``rst_n && !test_mode && !unit_en``.
     - Every bench run on the RTL from power-up: the 12 runs pass with the
       seven ``held_`` assertions in place, under sign-off's Verilator and
       under the simulator in four states (run 15). Each assertion was seen
       to fail once on a broken copy (a settle count of 0 or a term left
       out).
   * - G2
     - The macro clock pins pass ``u_gate_macro``, so the 11 macros no
       longer see an edge in a cycle with ``MEN`` low. The macros are
       compared at their pins, and a proof that takes gates only as load
       enables of registers does not cover them.
     - medium
     - Each macro clock pin is fed through a proof line that reads ``clk``
       in the proof copy. That an edge with ``MEN`` low changes neither the
       contents nor ``DOUT`` rests on the kit's model.
     - ``make macro-idle``: both kit models take 4,000 edges with ``MEN``
       low and every other input moving, and neither output nor contents
       change; its case, one enabled write among them, fails. The proof
       against release 1.4 adds a job that moves each macro's clock above
       its gates and ands their enables into ``MEN``, which passes, and
       fails on a macro gate opened by writes alone (run 15).
