.. ===========================================================================
.. 07_release_1_2.rst   release 1.2, clock gating of idle registers
.. ===========================================================================

===================================================
Run 07: release 1.2, clock gating of idle registers
===================================================

1 Purpose
=========

Run 06 found that 52% of the sustained power of release 1.1 is clock, and
that 6.95 mW of the registers' clock pin power goes on edges that change
nothing, most of it in the classifier, the register ring and the rotation
sequencer. Unused macro reads cost nothing and dropped multiplier operands
about 0.05 mW, so release 1.2 aims at the clock alone. Run 07 is ``make
signoff`` from a clean checkout of commit fa07e1d, with the locked limits
and the locked testbench in place, followed by ``signoff run
signoff/jackdaw.toml --release`` on the same layout and ``make power`` on
its final layout.

2 The change
============

Sixteen clock gates, each the kit's gate with a test enable behind the
``clock_gate`` wrapper, take 1,433 flip-flops off the free-running core
clock (specification, section 14.2). Each gate opens exactly in the cycles
in which its registers load, so every register keeps release 1.1's next
state, and no register is held while its old value would change. The macro
wrappers already select a macro only on an access and hold its address and
data, so they were left as they are.

``make equivalence-rtl`` synthesizes the RTL of release 1.1 (commit
33cfcf0) and of release 1.2 without inferred gates and proves them equal
with the registers paired one to one and every clock gate taken as the load
enable of its registers. The proof passed for every register, with the 11
macros compared at their pins. Its case, a classifier gate that misses the
end of the diagonal stream, was not proved equal, and the tool named the
classifier's ``chosen`` registers as differing. The tool's own verdict
lines are kept with the tools' notes (*Tools*, section 8).

The proof holds ``test_mode`` low, so shift mode is covered by the scan
shift check and sign-off's own equivalence check alone. The locked bench
passed unchanged on the new RTL and netlists (bench, gatesim).

Two layout scripts changed with it. The incremental global route after
repair left one gcell edge a track over its adjusted capacity at the mouth
of the channel between two covariance macros, and a full route of every
net now clears such an overflow. The scan enable, constant in both modes,
gives its buffer tree no slew in the flow's timing, so the repairs sized
its buffers down unseen; with sixteen more gates on the enable, sign-off
found seven pins of the tree at 2.96 ns against the slow corner's limit of
2.51 ns. The ECO stage now gives the tree's upper two levels back the
buffer that they were built with. The drop check also had to take the
slightly negative power of the antenna diodes that the new global route
inserts as none.

3 Sign-off
==========

The clean checkout passed every check with the lock in place, the locked
testbench included, and every project check passed. The release bars then
passed on the same layout::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        18 of 18 items passed, 738 s
    PASS  gatesim      24 of 24 items passed, 3716 s
    PASS  mutants      2 of 2 items passed, 4142 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS jackdaw: 30 passed; not applicable: frozen, rebuilt, levels, faults

``runs/signoff.csv`` holds the figures of a ``--record`` run in the work
folder on the layout before the ECO stage restored the scan enable tree,
and the record check found this run's figures within 2% of them (setup
+0.440 against +0.439 ns, hold +0.096 ns in both).

4 Power
=======

``make power``, with sign-off's typical SPEF of this layout and the drop
check's activity, gives the power of each part in the table below, against
run 06's figures for release 1.1 by the same measurement.

==============================  ===========  ===========  ===========  ===========
Part (mW)                       Sustained    Sustained    Virus 1.1    Virus 1.2
                                1.1          1.2
==============================  ===========  ===========  ===========  ===========
Clock tree ahead of the gates   6.117        3.506        6.117        3.506
Clock gates                     0.174        0.201        0.224        0.249
Clock tree behind the gates     1.422        1.463        3.118        3.071
Register clock pins             7.543        4.089        9.520        6.078
Register data                   2.304        2.359        9.696        9.938
Other logic                     5.471        5.450        18.639       18.412
Macros                          6.406        6.412        105.183      105.187
Total                           29.437       23.479       152.497      146.441
==============================  ===========  ===========  ===========  ===========

The sustained power falls by 5.96 mW, 20.2%, against the target of 15%,
and the energy of a block (64 ms at 2 kSa/s) falls from 1.88 mJ to 1.50
mJ. The drop check's own figure, on the flow's extraction, went from 29.64
to 23.65 mW. The saving is clock: the tree ahead of the gates lost 2.61 mW
and the registers' clock pins 3.45 mW, while data, logic and macros are
unchanged. By unit, the sequencer fell from 1.92 to 0.09 mW, the classifier
from 2.26 to 1.02 mW and the register ring from 1.94 to 0.47 mW.

The virus power falls by 6.06 mW (4.0%), and sign-off's own power report
reads 152.9 mW against 162.4 mW. The virus keeps the lanes and the macros
busy but leaves the rotation sequencer, the job's stream outputs, the
classifier and the ring's snapshot idle, so their clock no longer runs in
it. The bench is locked in this release, so the virus stays as it is, and
this stands as an open item of the virus.

5 Targets of release 1.0
========================

Every target of release 1.0 holds on this layout, as given in the table
below against run 05.

===================================  =========================  =========================
Figure                               Run 05 (release 1.1)       Run 07 (release 1.2)
===================================  =========================  =========================
func setup, slow / typ / fast (ns)   +1.257 / +3.883 / +3.943   +0.440 / +3.532 / +3.736
func hold, slow / typ / fast (ns)    +0.220 / +0.150 / +0.098   +0.265 / +0.164 / +0.096
shift setup slow, hold fast (ns)     +3.260, +0.098             +3.281, +0.096
drop, 1.25 x virus, VDD / VSS (mV)   16.47 / 14.62              15.55 / 14.66
drop, 1.25 x sustained (mV)          4.64 / 3.58                3.75 / 3.28
current density, worst ratio         0.640                      0.555
insertion from the pad, slow (ns)    2.272                      2.290
skew, slow / fast (ns)               0.539 / 0.297              0.390 / 0.234
flip-flop spread, slow (ns)          0.364                      0.262
rotation cycles x lanes              555                        555
logic cells, registers               46,985, 8,766              46,685, 8,766
clock gates                          75                         91
scan chains                          8 of 1,088 to 1,089        8 of 1,088 to 1,089
coverage, lines / branches           99.47% / 99.31%            99.48% / 98.62%
mutants, all / control               90% / 80%                  90% / 85%
===================================  =========================  =========================

The setup margin at the slow corner is spent as the specification allows.
The worst path runs from the Goertzel bank's multiplier into its low
product register, which now sits behind the product gate, whose subtree
gives its capture clock about 0.23 ns earlier than the launch. The new
gates also shortened the gated branches, so the flip-flops' spread came
within the plan's share. The insertion delay from the port is 3.402 ns, a
margin of 0.098 ns.

6 Not checked, and open
=======================

* Branch coverage fell from 99.31% to 98.62%, because the load conditions
  kept behind the gates have false branches that cannot be reached while
  the gate is closed.
* Mutant 98 (``rot_seq.sv``, ``angle_done && !discard`` stuck at 1) is new
  code and survives, since it only rewrites queue entries that are already
  invalid. The bench is locked, so no test was added. Survivors 4, 24, 27,
  90 and 104 are those of release 1.1 under new numbers.
* The equivalence proof holds ``test_mode`` low. The candidates that would
  hold registers whose value still changes (the lanes on the idle band of
  a pair, duplicate eigenvector reads, the free-running pipeline registers
  of the classifier, projection and Goertzel bank) were not taken.
* The virus leaves the sequencer, the job's outputs, the classifier and the
  ring's snapshot idle (section 4).
* Power rests on the kit's typical SRAM Liberty and is an estimate.
