.. ===========================================================================
.. 01_lanes.rst   trial synthesis at each lane count
.. ===========================================================================

==================================
Run 01: trial synthesis and LANES
==================================

1 Purpose
=========

The lane count sets the size of the rotation engine, and the plan asks for
the legal value (3 to 6) whose cell count comes nearest the estimate of
31,000 cells. Each value was synthesized at the slow corner with every
module kept apart, from the RTL of commit 9814211.

2 Result
========

The table gives the logic cells (buffers and ties aside, as sign-off's
``logic_cells`` counts them), the flip-flops and the buffers and ties of the
whole chip at each lane count.

=====  ===========  ==========  ============  ==============
LANES  Logic cells  Flip-flops  Buffer + tie  Of which ``rot``
=====  ===========  ==========  ============  ==============
3      43,582       8,255       2,404         24,405
4      49,324       8,521       2,891         30,068
5      52,402       8,787       2,616         33,152
6      56,395       9,053       3,050         37,101
=====  ===========  ==========  ============  ==============

No legal value reaches 31,000, so the nearest, ``LANES = 3``, was kept. The
units above their plan estimates at ``LANES = 3`` are listed below.

=========  ========  ===========  ===============================================
Unit       Estimate  Synthesized  Cause
=========  ========  ===========  ===============================================
``rot``    15,000    24,405       each lane holds two 17 x 17 multipliers (about
                                  3,850 cells), and the operand and result
                                  holds of the lanes take about 6,300
``prj``    3,000     7,675        x and y of a band are 2,048 flops, and the V
                                  stream of two entries a cycle needs four
                                  multiply-accumulates
``cls``    3,000     3,965        selection of y from the 1,024-bit buses
``ring``   2,500     2,914        held configuration and status bundles
=========  ========  ===========  ===============================================

3 Throughput at LANES = 3
=========================

The sustained run of the testbench measured ``FIGURE rotation_cycles 190``
and ``FIGURE lanes 3`` (commit 26ee0fd), so the mean cost per rotation times
the lane count is 570 against the bar of 1024. A debug build at
``LANES = 6`` gave 116 cycles per rotation (696).

4 Not checked
=============

The counts come from the count run, which keeps module borders. The flat
netlist that the layout reads differs from it by a few percent.
