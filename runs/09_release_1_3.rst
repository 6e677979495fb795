.. ===========================================================================
.. 09_release_1_3.rst   release 1.3, functional ECO of the angle threshold
.. ===========================================================================

===========================================================
Run 09: release 1.3, functional ECO of the angle threshold
===========================================================

1 Purpose
=========

Release 1.3 carries the fix that run 08 chose for the drift of a class that
is not updated: the angle unit skips a step whose double angle is below 512
units of 2^-16 rad instead of 64, and the capability register reads version
3. The change is made as an ECO on release 1.2's final routed database.
Release 1.2's RTL, bench and scripts stay as they are, so ``make`` rebuilds
its database, and the change is the patch ``eco/class_drift.patch`` that
make applies to a copy in the build folder. Run 09 is ``make signoff`` from
a clean checkout, which signs off release 1.2's layout with
``signoff/jackdaw.toml`` and the ECO's layout with
``signoff/jackdaw_eco.toml``, followed by ``signoff run
signoff/jackdaw_eco.toml --release`` on the ECO's layout.

2 The patch and its review
==========================

The patch changes one constant of ``rot_cordic.sv`` and the version field of
``ring_regs.sv``. The reference model takes the same threshold, and the
drift program's small-angle run gets a leak that puts its angles above the
new threshold and fails when it applies no rotation. The bench compares
the chip's ROTATIONS count with the model's at every job, so it fails on
release 1.2's RTL once the model skips a step that release 1.2 rotates:
the ``correction`` run has 13 such steps and checks that it has some. On
release 1.2's RTL the patched bench failed its ``correction``,
``sustained`` and ``skips`` runs, and on the patched RTL it passed all
twelve.

The change was first made at a threshold of 2048, which gave the lowest
drift at 200,000 blocks (run 08). A review of the change and the
specification against the requirements, by a reviewer with no part in it,
worked concrete cases through it and found six faults (design review,
section 4). The first is high: a pair below 2048 can keep its columns 0.0156
rad off the class matrices' common eigenvectors, which turned the sign of
``d`` in case O1's setting and swapped two filters' feature slots. The
threshold was lowered to 512, where the same case keeps its sign. ``make
eco-threshold`` runs that case on the patched model at four lags on both
sides of the threshold, and ``make eco-threshold-case`` shows it failing at
2048::

    threshold: lag -0.01554 rad: 0 writing steps, d(0) 2432414, last filter chosen 1

Mutant 98 (``rot_seq.sv``, ``angle_done && !discard`` stuck at 1 in the
queue's entry write) survives release 1.2's bench and cannot be killed by a
test, because it changes no output. With the stuck term the entry registers
also load in a cycle that only shifts the queue. If the second entry was
valid, the extra load writes the second entry, which the shift leaves
invalid. If it was not, it writes the first entry, which the shift also
leaves invalid. A discard clears both valid bits in the same cycle. Every
later completion of an angle writes all three fields of the entry that it
makes valid, so the value written by the mutant is never read.

3 Equivalence of the RTL
========================

``make eco-equivalence`` synthesizes release 1.2's RTL and the patched RTL
with the clock gates of their RTL alone and compares them register by
register, with every clock gate taken as the load enable of its registers
and ``test_mode`` held low. The equivalence tool lists only the points that
differ under the first witness it finds, so the comparison is repeated for
each changed file alone, against release 1.2's RTL. In run 09::

    full comparison: NOT-EQUIVALENT, registers that differ: 57
    rtl/rot_cordic.sv alone: NOT-EQUIVALENT, registers that differ: 57
    rtl/ring_regs.sv alone: NOT-EQUIVALENT, registers that differ: 1
    differs alone but not on the full comparison's list: u_core.u_ring.u_frame.read_shift[24]
    registers that differ, union of the files: 58
    eco-equivalence: the registers that differ are those of eco/changed_registers.txt

The 58 registers are the patch's intended ones, listed in
``eco/changed_registers.txt``. In the angle unit they are ``count[3:0]``,
``state[2]``, ``done`` and ``skip``, whose next state takes the new skip
decision, and ``mode_rotate``, ``x[19:0]``, ``y[19:0]`` and ``z[8:0]``,
which load through the iteration clock gate whose enable the skip decision
holds. In the ring it is ``read_shift[24]``, which loads bit 24 of the
capability word. The split into files is complete only where the changes
of different files never meet in one register, which holds here, since the
two files share no register.

4 The ECO
=========

The ECO is ``make eco-src eco-synth eco-layout eco-gds`` on release 1.2's
final database, each stage saving ODB and DEF and a report of its changes
against release 1.2's final DEF. Synthesis of the patched RTL restructures
the whole netlist, so the cone step (``make eco-cones``) first matches the
two synthesized netlists by structure, then by random simulation, and
proves the rest pin by pin with SAT. It found 9 changed pins: the data pins
of ``read_shift[24]``, ``count[3:0]``, ``state[2]``, ``done`` and
``skip``, and the enable of the angle unit's iteration clock gate, behind
which 50 registers change their next state. These are the 58 registers of
the equivalence list. From the patched netlist it takes 121 cells of those
pins' fan-in cones, with 53 nets of the layout as their inputs, and
expects 45 gates of the old cones to die. The table below gives each
stage.

============  =====================================================================
Stage         Result
============  =====================================================================
import        121 cells added, 9 pins rewired, 45 cells swept as expected
place         only the new cells move, 13.2 um at most, every other cell locked
route         130 nets routed again, 121 new nets, no overflow, no router marker,
              no antenna violation, no wiring fault
repair        on extracted wires: 8 hold ends and 5 fanout pins mended with 15
              buffers and 1 resized cell, no cell moved
fill          filler cells again, no supply pin open
GDS           the release's own merge, seal ring and fill
============  =====================================================================

Before its repair the new read path of ``read_shift[24]`` missed hold in
both modes, and the repair took it back above the margin. The stage's own
timing on extracted wires matches release 1.2's at its ECO stage within a
picosecond, since the
changed cones are short. Against release 1.2's final layout the ECO's
final layout has the changes given in the table below, with the ``[frozen]``
figures of the sign-off run and the bounds that were set from the cone
report before the ECO's first layout.

=================  ===========  ======  =================================================
Figure             Run 09       Bound   Bound from
=================  ===========  ======  =================================================
cells added        136          242     121 cone cells, and as many for repair cells
cells removed      45           45      the 45 gates expected dead
cells moved        0            0       every start cell locked
cells resized      1            none
nets rerouted      366          1,454   the 606 pins of the added and removed cells and
                                        121 repair cells, twice over
=================  ===========  ======  =================================================

The sign-off configuration keeps the ports, pins, pin order, outline and
placement of release 1.2's final layout and names the 45 dead gates as its
exceptions. Ports and pins are unchanged, and every other start cell
stands where it stood.

5 Sign-off and project checks
=============================

``make signoff`` from a clean checkout of commit c9c9bd8 ran for 3 hours
and 1 minute and ended with exit 0. It rebuilt release 1.2's layout, whose
final DEF has release 1.2's SHA-256 (2e20b4daafb6), which the ECO part
checks before it starts. Both sign-off runs ended in ``SIGNOFF PASS`` with
the locked limits, RTL and testbench in place::

    SIGNOFF PASS jackdaw: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jackdaw_eco: 31 passed; not applicable: rebuilt, levels, faults

``signoff run signoff/jackdaw_eco.toml --release`` on the same ECO layout
passed too (81 minutes). The ECO's ``record`` check compared its figures
with rows recorded from the same ECO layout, built from a clean checkout
of commit cd745da, and ``jackdaw``'s rows were recorded again from release
1.2's layout. The table below sets the ECO's figures against release 1.2's
layout from the same run. Timing is sign-off's, on extracted parasitics
with 5% OCV; the drop, current density and clock figures are the project's
checks, at the slow corner where one figure stands.

==================================  ======================  ======================
Figure                              Release 1.2 layout      ECO layout
==================================  ======================  ======================
func setup slow / typ / fast (ns)   +0.440/+3.532/+3.736    +0.440/+3.532/+3.736
func hold slow / typ / fast (ns)    +0.265/+0.164/+0.096    +0.267/+0.164/+0.096
shift setup slow, hold fast (ns)    +3.281, +0.096          +3.281, +0.096
drop, 1.25 x virus (mV)             15.55, 14.66            15.55, 14.66
drop, 1.25 x sustained (mV)         3.75, 3.28              3.62, 3.15
current density, worst ratio        0.555                   0.555
clock from the pad, slow / fast     2.290, 1.143 ns         2.290, 1.143 ns
skew slow / fast                    0.390, 0.234 ns         0.390, 0.234 ns
virus power, sign-off               152.95 mW               152.95 mW
rotation cycles x lanes             185 x 3 = 555           227 x 3 = 681
logic cells                         46,685                  46,636
coverage, lines / branches          99.48% / 98.62%         99.48% / 98.62%
mutants, all / control              90% / 85%               90% / 85%
DRC markers, LVS                    0, clean                0, clean
==================================  ======================  ======================

The sustained drop falls because the patched bench's sustained run writes
fewer steps. The ECO's project checks all passed on its layout with the
patched RTL and bench: four-state outputs after reset on the RTL and the
netlist, scan shift through 8 chains of 1,088 to 1,089 flip-flops, the
virus length of 8,759 cycles, the floorplan targets and the clock tree at
both corners. ``make eco-equivalence`` and ``make eco-threshold`` passed in
the same run. The drop maps of the ECO's layout are
``images/ir_eco_virus_vdd.png`` and its three neighbours, and *Timing at
each step* gains the ECO's repair and sign-off rows. ``make handoff`` built
and read back every view from the ECO's layout of the record build. The
mutants that survive are those of release 1.2 (4, 24, 27, 90, 98 and 104).

6 Drift of the patched model
============================

``make eco-model`` ran the patched model's four drift runs, and the
variant build of run 08 the long run with the label held (``+angle_minimum=512``,
which gives the patched model's rows). The table below sets them against
release 1.2's figures, and the aim is 1.5 times release 1.2's figure. The
distance of ``A`` is that of the
labelled class, worst over both classes in the alternating and idle runs,
from block 100 on.

==============================  =============  =============  =============  =============
Run                             ``|V^T V-I|``  ``|V^T V-I|``  ``A``          ``A``
                                release 1.2    release 1.3    release 1.2    release 1.3
==============================  =============  =============  =============  =============
alternating, 100,000 blocks     6.9e-4         8.5e-4         1.6e-3         1.3e-3
label held, 10,000 blocks       6.1e-4         6.9e-4         1.3e-3         1.2e-3
small angles, 20,000 blocks     4.6e-4         4.7e-4         6.9e-4         5.8e-4
idle channel, 100,000 blocks    6.6e-4         8.1e-4         1.5e-3         1.5e-3
==============================  =============  =============  =============  =============

Every figure stays within 1.5 times release 1.2's. The small-angle run
applied 26,785 writing steps with double angles up to 1,509, and it fails
with its leak set to zero.

The class that is not updated, over the long run, is given in the table
below against the aims.

==================================  ==========================  ========================  ==========================
Figure                              Aim                         Release 1.2               Release 1.3
==================================  ==========================  ========================  ==========================
distance at 2,000,000 blocks        below 9.1e-2 throughout     2.6                       8.6e-2, peak 0.116
diagonal within 0.909 to 1.1        1,350,000 blocks            10,000 to 20,000 blocks   200,000 to 500,000 blocks
distance at 100,000 blocks          none                        5.5e-2                    7.8e-3
writing steps a block               none                        198, then 437             28
==================================  ==========================  ========================  ==========================

Both aims are missed, and the best figure stands (run 08, section 5).

7 Not checked, and open
=======================

* The drift of a class that is not updated misses both aims (section 6),
  and review case O5 stays open.
* The equivalence list rests on one comparison for each changed file, since
  the tool lists the points that differ under its first witness only.
* The rotation-cycle figure at 4 to 6 lanes was not measured with the new
  threshold (review case D3).
* The chip-rate drift runs (52,000 steps a block) were 10,000 blocks long.
* ``make power`` was not run on the ECO's layout.
* Mutant 98 cannot be killed by a test (section 2).
* The layout picture of the README was not drawn again from the ECO's GDS;
  it is release 1.2's, which differs by 136 small cells.
