.. ===========================================================================
.. 11_step_budget.rst   choice of the step budget, tests and review
.. ===========================================================================

==================================================
Run 11: the step budget, its tests and its review
==================================================

1 Purpose
=========

Release 1.4 lets the rotation engine rest once the block's budget of sweeps
is spent (specification, section 6.9). Run 11 chooses the default budget in
the reference model, measures the drift of a held class at it, and records
the bench, the equivalence run and the review of the change. The base is
release 1.3 at the chip's rate (run 10).

2 Choice of the budget
======================

The drift program ran 10,000 blocks of each standard kind at budgets of
1, 2 and 4 sweeps and at 0 (release 1.3's chip, 52,000 steps a block).
Tracking was judged by ``|V^T V - I|`` and the labelled class's distance
against 1.5 times release 1.3's figures of section 6.8, and by the
composite off-diagonal level just before each job (run 10, section 3),
which is what the next projection uses.

=========  ===========  ============  ================  ================  ==========================
Budget     Main, V      Main, dist.   Off level, peak   Blocks over 1e-2  Writing steps a block, main
=========  ===========  ============  ================  ================  ==========================
1 sweep    7.1e-4       1.49e-3       1.36e-1           259               456
2 sweeps   7.4e-4       1.44e-3       8.1e-3            0                 336
4 sweeps   6.7e-4       1.35e-3       4.9e-3            0                 244
0 (26)     5.3e-4       4.06e-3       3.9e-3            0                 585
=========  ===========  ============  ================  ================  ==========================

Every budget keeps ``V`` and the labelled distance within the bound (1.28e-3
and 1.95e-3 for the main run). One sweep a block lags the composite
whenever the labels alternate: its off-diagonal level returned above 1e-2
in 259 of 10,000 blocks, up to the end of the run, and in 15 blocks of the
1,000 after a label change. Two sweeps never went above 1e-2 after the
init pass or a label change, so the engine is converged within the first
block (64 ms) in both cases, as release 1.3 is; at the tighter level of
5e-3 it is converged from block 7 (0.45 s) after the init pass and at once
after a label change. The default budget is 2 sweeps, 3,968 steps a block.

The standard runs at full length at 2 sweeps, against the bounds:

=======  ========  ================  ==============  ==================
Run      Blocks    ``|V^T V - I|``   Distance        Bound (V, dist.)
=======  ========  ================  ==============  ==================
main     100,000   7.4e-4            1.70e-3         1.28e-3, 1.95e-3
idle     100,000   7.6e-4            1.81e-3         1.22e-3, 2.25e-3
label    10,000    5.8e-4            1.31e-3         1.04e-3, 1.8e-3
small    20,000    4.6e-4            6.0e-4          7.1e-4, 8.7e-4
=======  ========  ================  ==============  ==================

A budget of 0 gives release 1.3's drift lines exactly (main and small runs
at 500 steps a block over 2,000 blocks, and the label run at 52,000 steps).

3 The held class
================

The aim was that every filter above 1% of the largest keeps its diagonal
within 0.909 to 1.1 for at least ten times as many blocks as release 1.3
at the chip's rate, that is 35,660 blocks. Three attempts were made.

1. The budget itself. The first leave, judged at every block, is at block
   3,749, 3,746 and 4,671 at budgets of 1, 2 and 4, against 3,566 in
   release 1.3.
2. The early rest that the requirements allow, after a sweep that writes
   nothing (variant ``early_rest``): 3,186. A sweep that writes nothing
   leaves ``A`` and ``V`` unchanged, so the next one would write nothing
   either, and the early rest only moves where the next sweep starts.
3. The cause, and the fixes it points to. A per-step account of the held
   class's error (``+step_parts``) over the 500 blocks before the leave, at
   band 2, filter 15 (a diagonal near the 1% floor), split its change into
   the class matrix's rounding, ``V``'s rounding and the error that the
   rotation carries within the pair. Rotations just above the threshold
   carried -0.117, 7.7 times their random-walk size: when the true
   composite off-diagonal is small, the held class's own error pushes the
   pair over the threshold, and the rotation moves that error into the
   weak diagonal. The class matrix's own rounding on the diagonal gave
   -7e-3. Fixes, each at 2 sweeps over 10,000 blocks: unbiased rounding of
   the class matrices (``a_half_even``), 2,405; a soft threshold
   (``soft_threshold``), 2,803, with ten times the writing steps; a
   threshold of 1024, 3,761 (above the 512 of review case D1). Exact ``V``
   delays the leave to 5,262, and twelve more fraction bits for the class
   matrices keep the ratio in range over 10,000 blocks, but the 32-bit
   entries cannot hold them with the range that the update needs.

The aim is missed, and the best figure of a chip that keeps its arithmetic
stands: 3,746 blocks at the default budget, 4,671 at 4 sweeps, 1.05 and
1.31 times release 1.3. A class must be updated at least every 3,700
blocks, about 4 minutes, at the chip's rate. The variants are in
``model/drift_variants.patch`` (``make drift-variant``).

The held-class run at the default budget (``+run=label +budget=2
+blocks=2000000 +every=10``), judging the ratio every 10 blocks, gave the
rows below. Its distance passes the 9.1e-2 of case O1 by 500,000 blocks,
so review case O5's distance aim is missed as well.

=========  ==========  ===============  ====================
Blocks     Time        Distance         Ratio
=========  ==========  ===============  ====================
10,000     11 min      5.14e-3          0.950 to 1.009
50,000     53 min      1.77e-2          0.972 to 1.020
100,000    1.8 h       3.20e-2          0.832 to 1.026
200,000    3.6 h       3.28e-2          0.673 to 1.193
500,000    8.9 h       1.03e-1          0.715 to 1.134
=========  ==========  ===============  ====================

A first run stopped at 200,000 blocks; the rows above up to that block were
given again by a second run from the start, which reached 500,000 blocks
before this record was written (about 7 ms a block on one core).

4 Bench
=======

Every check of release 1.3's bench stays. The changed lines and their
reasons are listed below by subject.

* Capability version 4, STATUS bit 4 and 31:24 and the BUDGET register in
  the register test (reset value, five write patterns, bits 31:8 reading
  0, a burst), and 0x05 taken off the list of unknown addresses.
* Each STATUS check also requires the rest bit and the rest count at 0,
  which holds because no earlier run is long enough to rest.
* The model receives each job's budget, and restarts with the ring's
  BUDGET after a core reset and with the default after ``rst_n``.
* The sustained run gives ``FIGURE rotation_cycles`` only when STATUS,
  read just after each end of its window, shows no rest and the same rest
  count; a copy with a sweep of 64 steps failed it with
  ``the engine rested in the measurement window``.
* ``+test=a+b`` runs tests in turn, each with its own ``rst_n``; four short
  runs became ``registers+overflow`` and ``correction+skips`` to stay
  within twelve runs, each with its length and result.
* New runs ``rest`` (rest and wake at a budget of 1, a sample reset, a
  job, a core reset and stress mode during a rest, ``rst_n``, 255 written
  down to 2 with a job aimed at an odd step count, and a budget written
  inside a job) and ``budget`` (a budget of 0 against the model, a write
  in mid-block, jobs aimed at the last budgeted step and at an odd count).

Both new runs fail on release 1.3's RTL (``no rest after job 1 after 4000
us: STEPS 4034, JOB_STEPS 656, a rest expected at 2640``), and on the
sequencer without the fix of review case B1 (``no rest after job 2, the
first with a budget of 1 after 4000 us: STEPS 4930, JOB_STEPS 2947, a rest
expected at 4931``). In Verilator the twelve runs took 116 s together; the
longest, ``rest``, took 27.5 s against the limit of 40 s. ``make
rest-probe`` ran the rest and budget runs with a probe inside the design
that checks every cycle of every rest (no macro enable, no angle start, no
count change): 4 and 2 rests, 52,686 and 31,294 cycles at rest, no failure.
On a copy whose rest does not wait for the plan it failed with ``macro
enables 110 in a rest``, where the bench itself passed.

The throughput figure at other lane counts, from bench builds of the RTL
with ``LANES`` changed:

=====  ===================  =============
Lanes  ``rotation_cycles``  x lanes
=====  ===================  =============
3      227                  681
4      217                  868
5      219                  1,095
6      201                  1,206
=====  ===================  =============

The goal of 1,024 holds at 3 and 4 lanes and is missed at 5 and 6 (review
case D3). The chip is built with 3 lanes.

The sign-off command's function checks (lock, design, bench, coverage,
mutants), run on the release RTL with the bench before its last two review
cases, passed. The mutants took 25 minutes, since every mutant runs the
whole bench, so they run in ``make signoff`` and no longer in continuous
integration. Survivors: 6, 24, 27, 90, 98 and 105. Mutant 6
(``paused`` in the sequencer never reset) is new to the draw and is
equivalent: the sequencer's control gate is open while ``rst_n`` is low,
the pause request is low in reset, and the core reset leaves reset only
after two core clock edges, so ``paused`` clears in reset as it would
have been reset. The others are those of release 1.3 (run 09).

5 Equivalence with release 1.3
==============================

``make equivalence-budget`` compares the RTL built with a reset budget of
0 against release 1.3's RTL. The equivalence tool holds only top inputs
at constants and refuses a constant on an internal register, and the ring
can write BUDGET, so no comparison can keep the budget at 0. The register
by register job stopped with 80 registers that had no partner, which are
exactly the new ones: BUDGET and its place in the configuration and status
bundles, the snapshot's budget, the rest count and its edge flag, the job's
budget, and the allowance, its limit flag and ``spent``. The job from reset
failed, and first differed at ``ring_dout`` in a ring read of address 0x00,
the capability. Its search of the registers that differ ran out of time with
353 found and 158 listed; each listed register differs only with the
allowance spent, which a budget of 0 never reaches. The registers not
listed are not judged, so the tool does not decide whether a budget of 0
leaves every register of release 1.3 unchanged. The review (section 6)
compared the sequencer at a budget of 0 with release 1.3's cycle by cycle
in simulation instead. ``make equivalence-budget-case`` rejected a copy
still at version 3 and one that loads the allowance from the core's
snapshot.

6 Review
========

The change and the specification were given with the requirements to a
review with no part in them. It found three faults, listed as cases B1 to
B3 in the design review, section 5. B1: an allowance that ended on an even
step whose partner was never issued left the engine without a rest for the
block, one step short; the fix launches that step alone. A unit bench of
the sequencer showed the fault (``no rest after the allowance of one
sweep (STEPS 1984, JOB_STEPS 1)``) and, after the fix, rests at exactly
``JOB_STEPS + 1984`` in every block; at a budget of 0 the fixed sequencer
still matched release 1.3's in every output over two runs of about 0.7
million cycles. B2 was a gap in the documents and B3 a two-bit register
that took the clock during a rest.

The cases worked through and found sound were a budget written in
mid-sweep and in mid-block, a job arriving during a rest, a label change
and stress mode during a rest, a reset of each domain during a rest (the
ring has no reset of its own, and stress mode ends only with a core
reset), the init pass and its snapshot refresh, and budgets of 0 and 255.

7 Not run
=========

* The held-class run at the default budget was not run to 2,000,000
  blocks; it reached 500,000 blocks before this record was written.
* The bench's rest runs were not run in the four-state simulator apart
  from the budget run, nor at gate level; the rest count's saturation at
  255 is not tested.
