.. ===========================================================================
.. 14_bench_time_rest_power.rst   bench time, mutants in CI, rest power
.. ===========================================================================

==============================================================
Run 14: bench time, mutants in CI, and the power of a rest
==============================================================

1 Purpose
=========

Release 1.4 (commit b14ae57, run 13) is signed off, and its RTL,
constraints, flow and layout stay as they are here. Its bench took 116 to
151 s for its twelve runs, against the sign-off command's aim of 40 s, and
the mutants, which rerun the bench for each of about a hundred mutants,
had been taken out of ``make ci`` because they took about 25 minutes. At
the chip's rate the engine rests 91.7% of a block at 5.22 mW, which is
4.79 mW of the block's 6.44 mW, and nothing said where that power goes.
This run shortens the bench, puts the mutants back into CI, gives the two
test-mode survivors a test at the pins, and breaks the power of a rest
down on release 1.4's layout.

2 The bench
===========

A profile of the sustained run (a separate Verilator build with function
profiling, outside the project) put the bench's own code, hosts, monitors
and reference model at about 1% of the run time. The rest was the design
and the simulator's scheduling. Two habits of the bench made the
scheduling expensive:

* A delay taken from a variable (``#(clk_period - high)``, ``#(t -
  $realtime)``, the watchdog's delay) lets the simulator expect delays of
  zero, and it then evaluates much of the design twice in each time step.
  With every delay constant the bench ran 1.7 times faster.
* Each of the fourteen test processes waited on its own expression for its
  turn, and the simulator services every waiting queue in each evaluation
  pass, about 12% of the time.

After both fixes the runs proceed at the speed of a bare bench that only
drives clocks, reset and frames. The changes to ``tb/`` are listed below
with their reasons.

==============================================  ========================================================
Change                                          Reason
==============================================  ========================================================
core clock at its nominal period from constant  speed; the edges fall at the same times as before
delays
``wait_span``: other spans (sample clock at     speed; the longest step comes last, so that a wait
other periods, clock phases, ``wait_time``,     ends as one delay did (with the longest step first,
reset pulses, watchdog) made of constant steps  ``rst_n`` rose exactly on a ring clock edge in the
                                                four-state simulator and lost its race)
core cycle count in an ``always`` block         one process resume a cycle; ``release_before_step``
                                                now lets go one core cycle later, and every aimed job
                                                still lands on its step
one event for the turn of each test, and        fewer waiting queues; logs unchanged
``@(posedge tap_sync[1])`` for the TAP's
synchronizer
ring and TAP hosts wait on their clock for a    fewer waiting queues; the ring's wait runs only after a
busy host                                       failure, and the TAP's operations are serialized
sustained run: 3 blocks instead of 4,           block 4 added only a fourth decision; the rotation
watchdog 2.6 ms                                 window (job 2 to block 3) and the power window
                                                (decisions 1 to 3) are unchanged
correction run: 5 blocks instead of 7,          all eight correction-only steps are applied by job 5
watchdog 4.2 ms                                 in release 1.4's log, and jobs 6 and 7 wrote nothing
budget run: one job aimed at the last           both aimed jobs checked the same event, a job in the
budgeted step instead of two, watchdog 12 ms    last budgeted step; the reload in full is still checked
together run: a decision word in test mode      mutants 24 and 27 (section 4)
==============================================  ========================================================

The sustained run still prints ``FIGURE rotation_cycles 227`` at three
lanes, and its decisions 1 to 3, which bound the power window of ``make
power``, come at the same times with the same words (787,063, 1,442,463
and 2,098,863 ns). The virus run is unchanged, with its stress window from
16,364 to 69,563 ns. The schedule of classes keeps four entries, because
with three the third block took other samples.

The sign-off command's bench check (``--only lock,design,bench``, four
jobs) timed the runs of the old and the new bench back to back on a quiet
machine. The table gives each run's wall time and its simulated time in
ms.

==================  ==========  ==========  ===============  ===============
Run                 Before (s)  After (s)   Before (ms sim)  After (ms sim)
==================  ==========  ==========  ===============  ===============
rest                37.7        21.5        13.66            13.66
budget              31.2        18.6        11.82            9.82
correction+skips    24.4        10.5        9.44             8.13
handshake           12.8        7.7         4.70             4.70
sustained           9.4         3.5         2.75             2.10
tones               7.3         4.8         2.76             2.76
config              6.5         3.1         2.35             2.35
stress              6.2         3.7         2.32             2.32
registers+overflow  5.8         3.7         2.25             2.25
resets              5.7         5.3         3.12             3.12
together            4.2         2.9         1.69             1.68
virus               0.2         0.1         0.08             0.08
all                 151         85          57.0             52.6
==================  ==========  ==========  ===============  ===============

The same bench varies by about 20% from run to run on this machine: the
old bench took 125 s at the start of this run, and the new one 75 to 98 s
in six sign-off runs. The bench stays above the aim of 40 s. The
simulator now runs the design at about 1.1 s a simulated millisecond
alone, and 1.4 to 1.8 s with four runs side by side, so 40 s would hold
about 25 ms of simulated time, where the runs need 52.6 ms. The rest and
budget runs alone hold nine budgets of 1,984 steps, each for a check of
its own: in the rest run, the write inside a job that waits for the next
job (review case B2), the core reset in a rest, and stress mode entered
from a rest with the rest after it; in the budget run, a budget of 0, the
job aimed at an odd step (review case B1), the job aimed at the last
budgeted step and the reload. A block of 128 frames takes 655 us at the
sample port's 80 ns a byte. The remaining length is therefore in what the
runs check, and reaching 40 s would mean dropping scenarios, which this
run does not do.

3 Coverage, mutants and release 1.3
===================================

The coverage check reached 99.48% of the lines and 98.64% of the branches
(release 1.4: 99.48% and 98.53%). Against release 1.4's list of points not
reached, nothing was lost and one branch was gained, the score pins'
multiplexer in test mode (``rtl/jackdaw.sv``, line 256).

The mutants check drew the same mutants as run 13 and caught 29 of 30 of
the whole draw (run 13: 27) and 17 of 20 in control logic (run 13: 17).
The survivors are 6, 90, 98 and 105; 24 and 27, which survived in run 13,
are now caught by the together run. The check took 997 s with four jobs
and 664 s with eight (run 13: 5,150 s inside make signoff).

The gate-level check passed 24 of 24 items, every run on the synthesized
and the final netlist from three random starts and from all ones, in 960 s
with eight jobs (run 13: 4,365 s). In the four-state simulator the rest
probe (``make rest-probe``) passed on the rest and budget runs with 4 and 2
rests and 52,686 and 31,294 cycles at rest, as in run 11, and its case
still fails on the copy whose rest does not wait for the plan. The virus
length check gave 8,759 core cycles with the stress window from 16,364 to
69,563 ns, and the check of the control outputs after reset passed.

Both runs added in release 1.4 still fail on release 1.3's RTL (the
sources of commit d3cc15a, the last change of ``rtl/`` before the budget),
built with the new bench::

    rest:   BENCH FAIL 7837763.0 ns: no rest after job 1 after 6800 us: STEPS 6523, JOB_STEPS 807, a rest expected at 4775 (STATUS 00000008)
    budget: BENCH FAIL 7125563.0 ns: no rest after job 2, the first with a budget of 1 after 4000 us: STEPS 6346, JOB_STEPS 2947, a rest expected at 4931 (STATUS 00000008)

4 Mutants 24 and 27 in test mode
================================

Mutant 24 inverts the test reset of the decision handshake's port end, so
in test mode that end is held in reset while ``rst_n`` is high. Mutant 27
holds the test input of the sample clock's multiplexer at 0, so in test
mode the sample clock tree, and with it the port end, gets no clock. The
``test_mode`` pin reaches both from the chip's pins, so the together run
now ends with a step in test mode:

1. The stream stops once the last frame of block 2 is under way, so
   ``smp_frame`` stays low. In the netlist a high ``smp_frame`` in test
   mode shifts the scan chains.
2. 2 us after the block ends, while its job still runs, ``test_mode``
   rises at an instant where the core, sample and ring clocks are all low,
   so that no clock multiplexer passes a short pulse.
3. The decision word must leave in test mode within 30,000 core cycles,
   with ``dec_valid`` high for exactly one core cycle and ``dec_irq`` and
   ``dec_decision`` known. ``test_mode`` then falls the same way.
4. The word goes to the scoreboard with its score read once ``test_mode``
   is low, because ``dec_score`` carries the scan outputs in test mode in
   the netlist, and is compared with the reference model as any other.

In the RTL and in every gate-level run the word leaves 2,895 core cycles
after ``test_mode`` rises. Both mutants, each run alone, end the run with::

    BENCH FAIL 1898313.1 ns: no decision word in 30000 clk cycles of test mode: the port end of the handshake must run on clk and leave reset with rst_n

5 Mutants in CI
===============

``make ci`` runs the function checks with the mutants again (``--only
lock,design,bench,coverage,mutants``). With four jobs the mutants check
alone took 997 to 1,068 s, which with the layout steps of CI would pass
its aim of 20 minutes, so CI gives the function checks eight jobs. Bench,
coverage and mutants then took 666 s together beside other runs, and 569 s
in CI (section 8). ``make bench`` keeps four jobs, as the bench check's
times above do.

6 Where the power of a rest goes
================================

``make power-rest`` powers the ``rest``, ``work_write`` and ``frame_rest``
windows of run 13's power at the chip's rate again on release 1.4's final
layout (the build of run 13, final DEF a40b0dca2842), at the typical corner
on sign-off's typical extraction, and sorts every instance's power by part,
unit, clock branch and register. The command was::

    make power-rest RATE_DIR=REL/power_rate RATE_LAYOUT=REL/pnr/final.odb \
      RATE_SPEF=REL/signoff/jackdaw/parasitics/typ_1p20V_25C.spef

where ``REL`` is run 13's build folder. Three windows took 81 s, and a
repeat with ``make -B`` gave identical tables. The parts sum to the
router's core total of each window within 0.001 uW, and the totals equal
run 13's window powers (5.218, 21.916 and 7.176 mW). All tables are in
*Power of a rest*, generated by the same command. ``make power-rest-case``
rejects a window that the dump does not cover, tables whose parts miss the
core total, and a synchronizer taken out of the kept groups::

    rest_breakdown: the dump covers steps 0 to 100000, not the window 200000 to 300000: FAIL
    rest_breakdown: case parts sum to 0.0600 mW, not the core total 0.0700 mW: FAIL
    rest_breakdown: u_core.u_smp_rx.u_fifo.g_sync[0].u_write_copy.u_stage1 takes smp_clk and is in no kept group: FAIL

6.1 By part
-----------

In a rest 5.154 mW of the 5.218 mW (98.8%) is clock: the tree, the gates
and the registers' clock pins. The table gives the power by part in mW.

=========================================  =====  ==========  ==========
Part                                       rest   work_write  frame_rest
=========================================  =====  ==========  ==========
clock tree from the pad to the first gate  3.055  3.055       3.054
clock gates, their own clock pins          0.149  0.196       0.150
clock tree behind the gates                0.007  1.456       0.060
clock pins of free-running registers       1.934  1.938       1.937
clock pins of gated registers              0.009  1.855       0.076
register data                              0.010  2.543       0.322
other logic                                0.037  5.562       0.576
macros, clock pins                         0.000  4.334       0.852
macros, other pins                         0.000  0.959       0.130
macros, leakage                            0.004  0.004       0.004
leakage of the rest                        0.013  0.013       0.013
core total                                 5.218  21.916      7.176
=========================================  =====  ==========  ==========

The tree ahead of the gates includes the sample, ring and TAP clock trees
(0.228 mW in a rest), so the core clock's own tree ahead of its gates draws
2.827 mW. The free-running clock pins include 0.239 mW on those three
clocks, which leaves 1.695 mW on the core clock. The clock gates stand
at the ends of the tree, in front of their registers, so the tree above
them runs through every rest.

6.2 By unit and by branch
-------------------------

The largest units in a rest are the Goertzel bank (1.029 mW), the
classifier (0.886), the projection (0.801), the class memory wrappers
(0.541) and the ring (0.510). The engine's lanes, angle unit, Gram unit,
sequencer and plan take no clock edge at their registers and draw 0.435
mW together, 0.366 mW of it their share of the tree.

Each clock tree cell is given to the zone that holds every sink it
reaches. A cell whose sinks lie in more than one zone is trunk when it
stands in the spine, and belongs to the branch where it stands otherwise.
Zones come from the macro boxes: the west zone lies west of the west
column, the spine between the columns, and channels A, B and C are the gaps
between the macros of a column, from the south. The table gives the clock
power of each branch in mW (tree, gates and clock pins).

==============  ==========  =========  =====  ==========  ==========
Branch          Tree cells  Registers  rest   work_write  frame_rest
==============  ==========  =========  =====  ==========  ==========
trunk           35          0          0.533  0.538       0.533
west zone       218         1,406      1.160  1.163       2.138
spine           568         3,042      0.839  3.521       0.839
channel A west  64          286        0.084  0.710       0.084
channel B west  148         786        0.700  0.906       0.700
channel C west  172         995        0.686  2.329       0.688
channel A east  64          284        0.117  0.741       0.117
channel B east  113         532        0.304  0.532       0.304
channel C east  109         509        0.263  1.927       0.263
ring clock      103         607        0.228  0.228       0.227
sample clock    72          359        0.200  0.200       0.199
TAP clock       19          55         0.039  0.039       0.039
all             1,685       8,861      5.155  12.834      6.131
==============  ==========  =========  =====  ==========  ==========

6.3 Registers and macros clocked in a rest
------------------------------------------

Of 8,861 registers and lockup latches, 1,823 take a clock edge in the rest
window: 857 on the core clock, 607 on the ring clock and 359 on the sample
clock. Only 24 of them change: the ring's status crossing, which runs
without pause, and the sample port's input bytes. The table gives the
registers clocked in a rest by unit, with their clock pin power in mW.

===============  =========  ==========
Unit             Registers  Clock pins
===============  =========  ==========
Goertzel bank    214        0.522
classifier       157        0.384
projection       148        0.366
ring             813        0.237
receiver         358        0.150
job              43         0.105
class memories   24         0.059
covariance       16         0.039
decision port    28         0.036
vector memories  7          0.015
clocks, resets   12         0.012
core, other      2          0.005
rotation, other  1          0.000
===============  =========  ==========

The largest groups that take the clock and hold are the Goertzel bank's
state macro read and write words (``read_data``, ``mem_din``, 48 bits
each) and its high partial product (33 bits), the classifier's diagonal
difference and log power operands (``difference``, ``power``,
``magnitude_i/q``, ``bits_i/q``, 129 bits), the projection's partial
products and ``V`` stream inputs (``yi_byte0/1``, ``yq_byte0/1``,
``v_hi_in``, ``v_lo_in``, 136 bits), the job controller's counters and
valid bits (43), the ring's decision word and event counters (36), and
each macro wrapper's enable and read flags (30). On the ring clock the
copies of status (167 bits), configuration (164) and weights (128) take
every edge, and on the sample clock the FIFO storage (288 bits), which is
written only on a push.

Each of the 11 macros sees all 4,096 core clock edges of the window (8,192
transitions) with its enable, write, read, address and data pins still.
The kit's typical Liberty gives no clock pin power with the enable low, so
a macro costs its leakage (0.15 to 0.40 uW) and the leaf buffer that clocks
it alone (5 to 10 uW).

6.4 Logic that keeps the clock
------------------------------

A register must take its clock through a rest when a signal of another
clock or a pad reaches it with no earlier edge of its own clock to
announce it (a synchronizer stage), or when it must act in the cycle after
such a register or a block end changes. The rotation engine answers its
pause request through its own control gate, which the request opens, so
none of its registers is kept. The table gives the kept groups.

=======================  ========================  =========  =====  ===========
Group                    Clocks                    Registers  Cells  Power (mW)
=======================  ========================  =========  =====  ===========
sample FIFO, read side   clk                       30         118    0.074
register ring crossings  clk, ring_clk             17         55     0.014
decision port handshake  clk, smp_clk              7          20     0.008
start of a job           clk                       18         106    0.044
TAP, stress request      clk, tck                  55         254    0.017
reset synchronizers      all four                  14         33     0.013
all                                                141        586    0.170
=======================  ========================  =========  =====  ===========

The groups were set by reading the RTL. On the netlist, every
free-running register of the core clock whose data input a register of
another clock or a pad reaches through logic alone was listed: 10 first
stages of synchronizers, all of them in a kept group. That the other kept
registers are needed is not proven.

6.5 Power spent on nothing
--------------------------

A sink is idle in the window when it is a register outside the kept groups
whose output never changes, or a macro whose enable stays low. The places
below hold disjoint parts of the rest's power. Each removable figure is an
estimate: the place's power less the clock pin power of the gates that the
change adds, at 1.50 uW each (the mean of the 98 gates that stay closed
through the window). A share of the block is the removable power times the
rest's share of a block (0.9175) over the block's 6.440 mW.

==========================================================  ======  =====================================  =====  =========  =======  =========
Place                                                       Figure  Change at its cause                    Gates  Removable  Of rest  Of block
==========================================================  ======  =====================================  =====  =========  =======  =========
core clock tree and gates above idle sinks alone            2.038   a gate at the top of each idle         80     1.918      36.7%    27.3%
                                                                    subtree
clock pins of free-running core registers that hold         1.545   each register group gated              104    1.389      26.6%    19.8%
core clock tree above idle and working sinks together       0.780   the 64 working sinks on a branch of    0      0.780      14.9%    11.1%
                                                                    their own
sample and ring clock registers that hold, with their tree  0.337   each register group gated              35     0.284      5.4%     4.0%
==========================================================  ======  =====================================  =====  =========  =======  =========

1. The core clock tree and gates above idle sinks alone draw 2.038 mW
   (1.892 mW of buffers and wires, 0.145 mW of the closed gates' clock
   pins). A gate at the top of each of the 80 idle subtrees would remove
   2.038 - 80 x 0.0015 = 1.918 mW, 1.918 / 5.218 = 36.7% of the rest. The
   largest subtrees are in the trunk (0.492 mW of tree and gates) and in
   channel B west (0.464) and east (0.446). The 11 macro clock leaves are
   part of this place: a macro clock held still alone would save 0.070 -
   11 x 0.0015 = 0.054 mW, 1.0% of the rest.
2. The clock pins of free-running core registers that hold draw 1.545 mW
   in 627 registers of 104 RTL groups: Goertzel bank 0.501, classifier
   0.384, projection 0.366, job 0.105, ring counters 0.089, class memory
   wrappers 0.059, decision word 0.025, vector memory wrappers 0.015.
   Gating each group by its load condition would remove 1.545 - 104 x
   0.0015 = 1.389 mW, 26.6% of the rest. Most of these registers sit in
   idle subtrees, where the gate of the first place would stop them too.
3. The core clock tree above idle and working sinks together draws 0.945
   mW, of which 0.780 mW falls to idle sinks when each cell's power is
   shared by the sinks below it. The 64 core clock sinks that work in a
   rest, all in kept groups, are spread over the spine (31), the west zone
   (28) and both channels C (5), so no branch can be closed near its root.
   With them on a branch of their own, a gate near the root of each other
   branch could remove up to 0.780 mW, 14.9% of the rest. This is the
   least firm of the three, since it rests on that sharing.

The four places together could remove 4.371 mW of the rest's 5.218, which
would leave about 0.85 mW in a rest and 6.440 - 4.371 x 0.9175 = 2.43 mW
for a block at the chip's rate. This is an upper estimate: every added
gate needs an enable that opens in time for a frame, a job start or a ring
write, which is not designed, and the tree builder would rebuild the tree
around the new gates.

6.6 Not measured
----------------

* ``tck`` is still in every dump, but the router clocks the TAP tree and
  its 55 registers at the constraint's 100 ns period, 0.039 mW in each
  window. The tables keep this, as run 13 does; without it a rest draws
  5.179 mW.
* One window of each kind was measured (the rest window is 4,096 core
  cycles, 35.6 us). The windows are chosen away from ring writes, and a
  register that holds in this window may move at the start or end of a
  rest.
* The macro activity is tabulated for the rest window only, and the idle
  analysis is made for the rest window only.
* Typical corner only, on the kit's typical SRAM Liberty, so the macro
  figures are estimates.

7 Sign-off figures
==================

``signoff run --only
lock,design,bench,gatesim,size,placement,routing,power,slack,constrained,exceptions,goals
--record`` ran with the new bench on run 13's final layout (final DEF
a40b0dca2842) and rewrote ``runs/signoff.csv``. Every check passed, and all
18 figures came out as in run 13, so the file is unchanged: the sustained
run still gives ``rotation_cycles`` 227 and the virus run, whose window
gives the sign-off power, still runs from 16,364 to 69,563 ns (152.37 mW).

8 CI
====

``.ci/run`` on a fresh clone of commit faa338a, with an empty build folder
and an empty ``HOME``, passed 14 of 14 steps in 715 s. The function checks
took 569 s (the bench's runs 91 s in all, the mutants check 566 s, with the
same four survivors), the early sign-off run 67 s, and every other step
under half a minute::

    function            569 s  PASS
    power-rest-case       3 s  PASS
    equivalence          23 s  PASS
    early                67 s  PASS
    14 passed, 0 failed

9 What is open
==============

* The bench stays above the aim of 40 s (section 2).
* Mutants 6, 90, 98 and 105 survive, as argued in runs 09 and 11.
* The breakdown of the rest rests on one window of each kind and on the
  kit's typical SRAM Liberty. The removable figures are estimates: no
  enable for the new gates is designed, and the tree builder would rebuild
  the tree around them.
* The four-state gate-level runs of the sustained and virus workloads in
  the drop and power checks were not rerun with the new bench, because the
  windows they read are unchanged.
