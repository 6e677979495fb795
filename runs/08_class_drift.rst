.. ===========================================================================
.. 08_class_drift.rst   cause of the drift of a class not updated
.. ===========================================================================

==========================================================
Run 08: cause of the drift of a class that is not updated
==========================================================

1 Purpose
=========

Release 1.2 lists a weakness of the function (specification, section 6.8,
review case O5): with the label held at 0, the class matrix of class 1 moves
away from ``V^T C V`` in proportion to the number of blocks or faster. The
diagonal of a weaker filter leaves 0.909 to 1.1 after 10,000 to 20,000
blocks, and the distance reaches case O1's flip level of 9.1% after about
220,000 blocks. Run 08 finds the cause in the reference model before any
RTL is changed, tries fixes in the model, and picks the one that release
1.3 carries.

Every figure below comes from the drift program's label run (``+run=label``:
label held at 0 after 1,000 warm-up blocks, 500 steps a block). The
experiments are the variants of ``model/drift_variants.patch``, which
``make drift-variant DRIFT_ARGS='...'`` applies to a copy of the release
model and runs. The variant build without arguments gives release 1.2's
figures exactly (the same rows at 2,000 blocks as the release model), and
each variant gave the same rows at 2,000 blocks as the scratch build that
first ran it. The distance is the largest element of ``|A - V^T C V|`` of
class 1 over the largest diagonal element of ``V^T C V``, worst band, and
the ratio is the range of class 1's diagonal over that of ``V^T C V`` for
every filter above 1% of the largest.

2 The two suspected causes
==========================

Two candidates were named before the run, both cases of the class matrices
taking a correction that ``V`` did not make. Each was measured by a variant
that removes it.

* The rounding of ``V`` adds about 32/12 LSB\ :sup:`2` to each column's
  squared norm, and the correction ``N`` that removes it is applied to both
  class matrices. The variant ``v_only_correction`` applies ``N`` to ``V``
  alone. It is far worse: 9.1e-2 after 1,000 blocks and 0.82 after 20,000,
  with the diagonal ratio falling to 0.18. The rotations of the angle unit
  shrink ``V`` by the CORDIC's gain, which ``N`` restores, so ``A`` must
  take ``N`` to keep ``V``'s scale. The first candidate is not the cause.
  The variants ``unit_rotation_a`` and ``unit_rotation_both`` give ``A``
  only the rotation's own norm correction, and ``V`` that or the full one.
  Both are worse too (5.6e-2 and 6.0e-2 at 50,000 blocks).
* A small correction is only partly expressed in ``V``. The variants
  ``a_untouched_alone`` (correction-only steps leave ``A`` alone) and
  ``a_follows_v_alone`` (they give ``A`` the change that ``V`` actually
  made, fitted by least squares in the plane of the pair) left the figures
  as they were: 1.5e-2 at 20,000 blocks against 1.6e-2. Giving ``A`` the
  change that ``V`` made in every writing step (``a_follows_v``) removes a
  third of it, 1.6e-2 at 100,000 blocks against 5.5e-2, but the growth
  goes on (2.9e-2 at 200,000 blocks, ratio 0.905 to 1.152).

3 Cause
=======

The variant ``exact_v`` keeps ``V`` in real numbers, unrounded. Class 1
drifts as before: 5.7e-2 at 100,000 blocks against 5.5e-2, ratio 0.853 to
2.728. With the class matrices also kept exact, by 12 fraction bits below
the integer (``exact_v`` with ``+a_fraction=12``), the distance stays at
4.0e-4 through 50,000 blocks. The slope therefore comes from the rounding
of the class matrices' own entries, not from that of ``V``. With ``A``
given 12 fraction bits and ``V`` rounded as designed (``+a_fraction=12``),
the ratio stays within 0.982 to 1.089 at 200,000 blocks (0.649 to 2.154 in
release 1.2), and the distance, 3.5e-2, is then that of ``V``'s rounding.

The mechanism is the size of the entries. At the drift program's signal
levels the class 1 diagonal is about 1e5 for the largest filter and 3e3
for the smallest above 1%, so an entry is an integer of a few thousand. A
rotation by the smallest double angle that release 1.2 applies (64 units
of 2^-16 rad, 4.9e-4 rad) changes such an entry by less than half a unit,
and the rounding throws the change away in the same way at every visit. A
per-step account of class 1's diagonal (``+rounding_sums``) shows it: over
20,000 blocks the rounding of ``A`` summed to 3.4e-2 of one filter's
diagonal, eight times the root of its sum of squares (4.1e-3), so it is a
bias. The rounding of ``V`` summed to 7.2e-2 against a root of squares of
8.3e-2, a random walk. These small rotations also make up most of the
writing steps: 60 a block from block 10,000 to 50,000.

4 Fixes tried
=============

Three kinds of fix were run in the model. The table below gives the label
run of each at 100,000 and 200,000 blocks, beside release 1.2.

==============================  ==============  ==============  ==============  ==============  ======
Fix                             Distance 100k   Ratio 100k      Distance 200k   Ratio 200k      Writes
==============================  ==============  ==============  ==============  ==============  ======
release 1.2 (threshold 64)      5.5e-2          0.857 to 1.742  7.7e-2          0.649 to 2.154  60
``A`` follows ``V``'s change    1.6e-2          0.986 to 1.338  2.9e-2          0.905 to 1.152  n/a
``A`` with 12 fraction bits     2.5e-2          0.991 to 1.034  3.5e-2          0.982 to 1.089  404
threshold 512                   7.8e-3          0.943 to 1.007  1.4e-2          0.941 to 1.020  37
threshold 1024                  1.2e-2          0.990 to 1.118  1.2e-2          0.988 to 1.122  29
threshold 2048                  9.6e-3          0.985 to 1.029  1.0e-2          0.947 to 1.007  19
threshold 4096                  1.2e-2          0.994 to 1.027  1.5e-2          0.968 to 1.096  11
==============================  ==============  ==============  ==============  ==============  ======

The writes are the writing steps a block from block 10,000 to 50,000. Two more variants made
the rounding random instead of biased, with a pseudo-random offset in
place of the half: on ``V`` (``dither_v``) it gave 7.8e-3 at 10,000 blocks
and on ``A`` (``dither_a``) 1.5e-2, both worse than release 1.2's 5.8e-3,
since the offset doubles the rounding's variance and more small angles
then pass the threshold.

Giving ``A`` the change that ``V`` made needs the products of the old and
new columns and a 2 x 2 inverse in every step, and fraction bits for ``A``
would cost its range: the class matrices hold up to 2^30 in 32 bits at a
full-scale input, so 12 fraction bits would saturate them at 1/4096 of full
scale. Neither fits an ECO or the specification's range. A larger angle
threshold removes the rotations whose changes the rounding loses, and it
is one constant of the angle unit. The threshold of 2048 gave the lowest
distance at 200,000 blocks and was the first choice. The review of the
change then showed that a pair below 2048 can stay 0.0156 rad off the
class matrices' common eigenvectors and turn the sign of ``d`` (design
review, case D1), so release 1.3 takes 512, where the same case keeps its
sign and a rotation at the threshold moves an entry of 1,000 by about four
units.

5 The chosen fix over 2,000,000 blocks
======================================

The variant run ``make drift-variant DRIFT_ARGS='+run=label
+blocks=2000000 +every=1000 +angle_minimum=512'`` gives the same rows as
the patched model of release 1.3, whose drift program differs only in the
small-angle run; the two gave the same rows at 10,000 blocks. It ran for
about two hours on one core. Its rows are given
beside release 1.2's in the specification, section 6.8::

    drift: label block 2000000: V^T V - I max 4.428e-04, pair dev max 7, A - V^T C V over max diagonal class 0 4.221e-04 class 1 8.631e-02, class 1 diagonal ratio 0.892742 to 1.219935
    drift: label largest from block 100 on: A - V^T C V class 0 1.063e-03 class 1 1.163e-01
    drift: label class 1 diagonal ratio A / V^T C V over the run -0.224553 to 2.264826

The aims were a distance below 9.1e-2 through 2,000,000 blocks and every
diagonal ratio within 0.909 to 1.1 for 1,350,000 blocks. The threshold of
512 keeps the distance at a tenth to a thirtieth of release 1.2's (4.1e-2
at 1,000,000 blocks against 0.56, 8.6e-2 at 2,000,000 against 2.6), but it
peaked at 0.116 between 1,000,000 and 2,000,000 blocks, and the ratio
first left 0.909 to 1.1 between 200,000 and 500,000 blocks. Both aims are
missed. Three kinds of fix were tried: ``A`` following the change of
``V``, more fraction bits for ``A``, and a larger threshold. The best that
fits the chip is the threshold of 512, and what limits it is the rounding
that remains, of ``V`` in every writing step and of ``A`` in the rotations
above the threshold.

6 Not run
=========

Only the chosen threshold was run for 2,000,000 blocks. The other fixes
were stopped at 50,000 to 200,000 blocks, each after it had shown its
trend, so their figures beyond that are not known. The drift program's
first crossing of the aims is known only to the rows it prints (1, 2 and 5
times each power of ten). The fixes were compared at the drift program's
rate of 500 steps a block, not at the chip's rate of about 52,000.
