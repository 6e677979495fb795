.. ===========================================================================
.. index.rst   table of the runs that decided something
.. ===========================================================================

====
Runs
====

Each run that decided something has a record in this folder. The table below
gives the stage that each run reached and its main figures. Setup WNS, TNS
and hold are in ns at the slow corner in ``func`` (hold also at fast), from
the last timing of the run. Overflow counts global-route overflow, DRC the
KLayout deck's markers, and area the cell and macro area in
um\ :sup:`2`.

======  ============================  ==============  ======  =======  ==============  ========  ======  =========
Run     Record                        Stage reached   WNS     TNS      Hold slow/fast  Overflow  DRC     Area
======  ============================  ==============  ======  =======  ==============  ========  ======  =========
01      trial synthesis and LANES     synthesis       n/a     n/a      n/a             n/a       n/a     n/a
02      first placement               placement       -36.59  -186.1   n/a             ~4,500    n/a     n/a
03 A    first full pass, sign-off A   sign-off        +1.237  0.000    +0.198/+0.083   0         11,597  2,545,592
03 B    first full pass, sign-off B   sign-off        +1.240  0.000    +0.200/+0.084   0         4       2,545,592
03 C    first full pass, sign-off C   SIGNOFF PASS    +1.240  0.000    +0.200/+0.084   0         0       2,545,592
03 D    first full pass, sign-off D   SIGNOFF PASS    +1.240  0.000    +0.200/+0.084   0         0       2,545,592
04 A    closure with correction, A    layout          +1.056  0.000    +0.196/+0.100   0         n/a     2,611,525
04 B    closure with correction, B    SIGNOFF FAIL    +1.257  0.000    +0.220/+0.098   0         0       2,611,525
04 C    closure with correction, C    SIGNOFF PASS    +1.257  0.000    +0.220/+0.098   0         0       2,611,525
05      release 1.1                   SIGNOFF PASS    +1.257  0.000    +0.220/+0.098   0         0       2,611,525
06      power of release 1.1          measurement     n/a     n/a      n/a             n/a       n/a     n/a
07      release 1.2                   SIGNOFF PASS    +0.440  0.000    +0.265/+0.096   0         0       2,609,339
08      cause of the class drift      model           n/a     n/a      n/a             n/a       n/a     n/a
09      release 1.3, functional ECO   SIGNOFF PASS    +0.440  0.000    +0.267/+0.096   0         0       2,610,084
10      release 1.3 at chip's rate    measurement     n/a     n/a      n/a             n/a       n/a     n/a
11      step budget, tests, review    model, bench    n/a     n/a      n/a             n/a       n/a     n/a
12      release 1.4                   SIGNOFF FAIL    +1.247  0.000    +0.264/+0.092   0         5       2,619,024
13      release 1.4, signed off       SIGNOFF PASS    +1.184  0.000    +0.274/+0.095   0         0       2,619,683
14      bench time, rest power        bench, power    n/a     n/a      n/a             n/a       n/a     n/a
15      release 1.5, root gates       SIGNOFF PASS    +1.292  0.000    +0.271/+0.089   0         0       2,640,830
16      release 1.5, with hand-off    SIGNOFF PASS    +1.291  0.000    +0.276/+0.091   0         0       2,640,556
17      release 1.6, first layout     SIGNOFF FAIL    +1.253  0.000    +0.244/+0.091   0         0       2,651,099
18      release 1.6, signed off       SIGNOFF PASS    +1.253  0.000    +0.244/+0.091   0         0       2,651,132
19      release 1.7, pads' TopVia2   SIGNOFF PASS    +1.253  0.000    +0.244/+0.091   0         0       2,651,132
======  ============================  ==============  ======  =======  ==============  ========  ======  =========

Run 02's failing paths all ended on scan data pins that functional mode does
not use; its functional worst slack was +0.627 ns (record 02). Run 02's
overflow comes from a trial global route. The DRC count of run 03 A includes
11,580 markers of the kit's extra rules, which runs 03 B and C leave out.

Run 04 A is the work folder's layout, timed by the flow after its ECO
stage. Runs 04 B and C are ``make signoff`` from clean checkouts of commits
b8a3b97 and e43fdf4, which built the same layout. Run 04 B failed only the
record of sign-off figures and the floorplan check's utilization on the
final layout (record 04, section 5).

Run 05 is ``make signoff`` from a clean checkout of commit 33cfcf0, which
built the layout of run 04 C again with the current density check and the
corrected drop check feed.
Run 06 measured release 1.1's power on the layout of run 05. Run 07 is
``make signoff`` from a clean checkout of commit fa07e1d, the clock-gated
RTL of release 1.2: 23.48 mW sustained against 29.44 mW. Run 08 is the
reference model's search for the cause of the drift of a class that is not
updated, and of a fix. Run 09 is ``make signoff`` from a clean checkout of
commit c9c9bd8, which rebuilds release 1.2's layout and signs off both it
and the functional ECO of release 1.3 on it; its row gives the ECO's
sign-off figures.
Run 10 measures release 1.3 at the chip's rate: the drift of a class that
is not updated at 52,000 steps a block, and the sustained power of a block
of 64 ms at 2 kSa/s, summed from windows. Run 11 chooses the step budget
in the reference model and records the bench, the equivalence run and the
review of the change. Run 12 is ``make signoff`` from a clean checkout of
commit 300399d, release 1.4, built in full from the merged sources; it
failed the DRC's Metal5 density in five windows and one clock buffer's
fanout, both fixed after it. Run 13 is ``make signoff`` from a clean
checkout of commit b14ae57, which holds both fixes: SIGNOFF PASS, every
project check passed, and ``signoff run --release`` passed on the same
layout, so release 1.4 is signed off.
Run 14 changes no design: it shortens the bench from 151 to 85 s in a
back-to-back timing, puts the mutants back into CI, catches mutants 24 and
27 in test mode, and breaks the power of a rest down on run 13's layout.
Run 15 puts root clock gates at the roots of the branches that a rest
leaves idle, proves the RTL against release 1.4's, and lays it out at the
first attempt: a rest falls from 5.218 to 1.136 mW and the block at the
chip's rate from 6.44 to 2.314 mW. ``make signoff`` from a clean checkout
of commit ea5ec44 gave SIGNOFF PASS with every project check passed, and
``signoff run --release`` passed on the same layout; ``make handoff``
failed on a clock buffer left without a load, which commit a005824 removes.
Run 16 is ``make signoff`` from a clean checkout of that commit: SIGNOFF
PASS, every project check passed, ``signoff run --release`` passed on the
same layout and ``make handoff`` built every view, so release 1.5 is signed
off.
Run 17 is ``make signoff`` from a clean checkout of commit be97b25, release
1.6, which keeps the ring's status copy through a core soft reset and keeps
the kit's fill out of the keep-out: it failed the record of sign-off
figures and the clock check's port delay by 0.005 ns, and every other check
passed. Run 18 is ``make signoff`` from a clean checkout of commit 8c00541,
whose ECO stage enlarges two long-wire tree buffers and whose record holds
the new layout's figures: SIGNOFF PASS, every project check passed,
``signoff run --release`` passed on the same layout and ``make handoff``
built every view, so release 1.6 is signed off.
Run 19 is ``make signoff`` from a clean checkout of commit 59d0a75, release
1.7, whose power grid stage leaves out the via arrays that it drew inside
the core supply pads and bond pads over their own TopVia2 cuts: SIGNOFF
PASS, ``signoff run --release`` passed on the same layout and ``make
handoff`` built every view; of the project checks, the new pad ring check
passed and the budget-0 proof failed, as it does here from release 1.6's
sources too. The DRC column counts the sign-off command's markers, which
leave the pad cells out: the pad ring check found 13,004 TopVia2 markers
in release 1.6's GDS.

The records are titled by their run: run 01, trial synthesis and
``LANES``; run 02, first placement of the chip; run 03, first full pass to a
sealed GDS; run 04, closure with the orthogonality correction of ``V``; run
05, release 1.1; run 06, where the power of release 1.1 goes; run 07,
release 1.2; run 08, cause of the drift of a class that is not updated;
run 09, release 1.3, functional ECO of the angle threshold; run 10,
release 1.3 measured at the chip's rate; run 11, the step budget, its
tests and its review; run 12, release 1.4, the engine rests by block; run
13, release 1.4, signed off; run 14, the bench within the simulator's
time, the mutants in CI and where the power of a rest goes; run 15,
release 1.5, gates near the roots of the core clock; run 16, release 1.5
signed off with its hand-off; run 17, release 1.6, status copy and
keep-out fill; run 18, release 1.6 signed off with its hand-off; run 19,
release 1.7, the pads' TopVia2, signed off. The table
of timing at each step of release 1.6's layout is *Timing at each step*,
generated by ``make step-timing``. The tables of the power of a rest,
release 1.6's beside release 1.4's, are *Power of a rest*, generated by
``make power-rest``.

The pictures in ``images/`` are generated and committed with the records:
``make final-images`` writes the picture of the final GDS, ``make
density-map`` the placement density of the repaired placement, and ``make
ir-drop`` the drop maps.
