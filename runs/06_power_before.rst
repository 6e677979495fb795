.. ===========================================================================
.. 06_power_before.rst   power of release 1.1 by part and unit
.. ===========================================================================

===============================================
Run 06: where the power of release 1.1 goes
===============================================

1 Purpose
=========

This run measures the power of release 1.1 before any change of the RTL, so
that the change that follows can aim at the power that does no work. It
reads the final netlist and layout of release 1.1 at the typical corner
(1.20 V, 25 C) with sign-off's extracted parasitics, over the two windows
of the drop check: the sustained run's two block periods (decision 1 to
decision 3, 787,063 to 2,099,363 ns, 150,925 core cycles) and the stress
phase of the virus run (16,364 to 69,563 ns, 6,118 core cycles).

2 Method
========

The gate-level run of the final netlist repeats the RTL run's window to the
cycle and dumps every net of the netlist over it, as for the drop check.
``scripts/power_breakdown.tcl`` reads the dump into the router's timing
engine and takes the power of every instance. Each instance falls into one
part, as follows:

* the clock tree ahead of the gates holds the buffers and multiplexers met
  on the way from each clock pad to the clock gates, the ungated registers
  and the macros, with the power of the nets that they drive;
* the clock tree behind the gates holds the buffers behind a clock gate;
* the register clock pins part is the internal power of each register with
  all its other pins held still at their own duty, which leaves its clock
  pin alone;
* the register data part is the rest of each register's power, including
  its output net;
* other logic is every other standard cell, and the macros are the eleven
  SRAMs.

Synthesis keeps the unit path in the names of registers, clock gates and
macros only.
Other logic takes the unit of the nearest named cell that it drives. A
clock gate and the tree behind it take the unit of most of their
registers, and each cell of the tree ahead of the gates is shared out among
the units by the clock pins that it reaches. The pads draw on their own
supply and are left out of the totals, as in the drop check.

``scripts/power_reads.sv`` is bound beside the bench in an RTL run of the
same window. It counts the accesses of every macro and, for each read of a
class or eigenvector macro, the fields of the read register that a lane,
the angle unit, the Gram unit or the job's output streams take before the
next read overwrites it. It also counts the operand bits that change into
each lane's multiplier in a cycle after which the first stage register
does not take the product.

The tables come from the recipes behind the commands below, run on the
same layout and dumps, the SPEF being sign-off's typical one::

    make power POWER_SPEF=build/signoff/jackdaw/parasitics/typ_1p20V_25C.spef
    make power

Their main lines are below::

    power_breakdown: sustained parasitics from SPEF typ_1p20V_25C.spef
    power_breakdown: sustained clock tree of 1611 cells, 75 gates, 8777 registers and 11 macro pins
    power_breakdown: sustained activity from 787063 to 2099363 ns on 99.99 % of pins
    power_breakdown: sustained core total 29.436 mW, pads 0.026 mW apart
    power_breakdown: virus core total 152.496 mW, pads 0.053 mW apart
    POWER_READS cycles 150925 from 787063.0 to 2099363.0 ns

3 Power by part
===============

The table below gives the power of each part over both windows. The last
total uses the flow's own extraction in place of sign-off's SPEF. With it
the sustained figure equals the drop check's, which reads the same dump.

==============================  ==============  =========  ==========  =========
Part                            Sustained (mW)  Share (%)  Virus (mW)  Share (%)
==============================  ==============  =========  ==========  =========
Clock tree ahead of the gates   6.117           20.8       6.117       4.0
Clock gates                     0.174           0.6        0.224       0.1
Clock tree behind the gates     1.422           4.8        3.118       2.0
Register clock pins             7.543           25.6       9.520       6.2
Register data                   2.304           7.8        9.696       6.4
Other logic                     5.471           18.6       18.639      12.2
Macros                          6.406           21.8       105.183     69.0
Total                           29.437          100.0      152.497     100.0
Total, flow extraction          29.643                     152.933
Pads, own supply                0.026                      0.053
==============================  ==============  =========  ==========  =========

In the sustained run 52% of the power is clock: the tree, the gates and
the registers' clock pins. The data that those edges move costs 2.3 mW.
Release 1.0's sign-off report gave 162.4 mW for the virus, with the same
105.2 mW in the macros. The 9.9 mW between the two lies outside the macros
and was not explained.

4 Power by unit
===============

The table below gives the power of each unit in mW. The clock tree column
holds the unit's share of the tree ahead of the gates, its gates and the
tree behind them. The class matrix and eigenvector memories are the macros
of the rotation engine with their side registers.

=====================  ==========  ==========  =====  =====  ======  =========  =======
Unit                   Clock tree  Clock pins  Data   Logic  Macros  Sustained  Virus
=====================  ==========  ==========  =====  =====  ======  =========  =======
Lanes (3)              0.867       0.956       0.887  2.696  0.000   5.406      15.951
Angle unit             0.074       0.082       0.037  0.097  0.000   0.290      0.098
Gram unit              0.386       0.416       0.181  0.437  0.000   1.420      0.303
Sequencer              0.865       1.038       0.010  0.005  0.000   1.919      1.952
Step plan              0.055       0.057       0.009  0.012  0.000   0.134      0.112
Job control            0.378       0.377       0.013  0.040  0.000   0.809      0.789
Class matrix memories  0.836       0.255       0.440  1.082  1.850   4.462      98.969
Eigenvector memories   0.249       0.187       0.208  0.235  3.545   4.424      24.323
Rotation engine, rest  0.189       0.187       0.066  0.191  0.000   0.632      0.510
Receiver               0.143       0.152       0.015  0.022  0.000   0.332      0.334
Goertzel bank          0.819       0.872       0.299  0.568  1.011   3.569      3.415
Covariance update      0.114       0.118       0.001  0.000  0.000   0.232      0.231
Projection             0.594       0.626       0.130  0.065  0.000   1.417      1.104
Classifier             1.092       1.157       0.006  0.003  0.000   2.258      2.275
Register ring          0.927       0.995       0.003  0.017  0.000   1.942      1.935
TAP                    0.025       0.011       0.000  0.000  0.000   0.036      0.037
Decision port          0.079       0.036       0.001  0.000  0.000   0.116      0.115
Core, rest             0.004       0.005       0.000  0.000  0.000   0.009      0.009
Clocks and resets      0.015       0.013       0.000  0.000  0.000   0.028      0.028
Total                                                                29.435     152.496
=====================  ==========  ==========  =====  =====  ======  =========  =======

5 Registers and clock gates
===========================

The table below gives, for the registers of each unit, the mean share of
their clock's cycles in which a register receives an edge and in which it
changes. The last column of the sustained run is the clock pin power of
edges that change nothing, counted register by register.

=====================  =========  ===========  ===========  ===============  =================  =================
Unit                   Registers  Clocked (%)  Changed (%)  Idle edges (mW)  Virus clocked (%)  Virus changed (%)
=====================  =========  ===========  ===========  ===============  =================  =================
Lanes (3)              798        48.75        13.09        0.700            99.99              65.03
Angle unit             329        10.10        1.16         0.073            5.78               0.00
Gram unit              367        45.99        5.32         0.368            14.44              0.00
Sequencer              421        100.00       0.10         1.037            100.00             0.24
Step plan              23         100.00       6.13         0.054            100.00             0.00
Job control            153        100.00       0.43         0.376            100.00             0.00
Class matrix memories  1136       9.13         2.44         0.187            54.93              51.41
Eigenvector memories   288        26.43        6.97         0.138            55.55              50.69
Rotation engine, rest  546        13.85        0.95         0.174            6.23               0.00
Receiver               358        100.00       4.09         0.147            100.00             4.07
Goertzel bank          354        100.00       10.67        0.778            100.00             8.70
Covariance update      236        20.34        0.00         0.118            20.34              0.00
Projection             2270       11.12        0.74         0.585            9.78               0.00
Classifier             469        100.00       0.02         1.156            100.00             0.00
Register ring          932        100.00       0.20         0.995            99.94              0.37
TAP                    53         100.00       0.00         0.011            100.00             0.00
Decision port          28         100.00       0.01         0.036            100.00             0.00
Core, rest             2          100.00       0.00         0.005            100.00             0.00
Clocks and resets      14         100.00       0.00         0.013            99.99              0.00
=====================  =========  ===========  ===========  ===============  =================  =================

Edges that change no register cost 6.95 mW of the 7.54 mW in the clock
pins. The virus leaves the angle unit, the Gram unit, the step plan, the
job control, the covariance update, the projection and the classifier
without a single change.

The table below gives the share of the clock's cycles in which each clock
gate passes an edge. Gates of one RTL instance in several copies are given
as a range. The twelve gates that synthesis added hold the Gram unit's
coefficient register. The power column adds the gates and the tree behind
them over the sustained window.

==========================================  =====  =========  ==============  =========  ==================
Gate                                        Gates  Registers  Sustained (%)   Virus (%)  Gate and tree (mW)
==========================================  =====  =========  ==============  =========  ==================
``clockgate$_1`` to ``clockgate$_12``       12     68         0.60            0.00       0.002
``u_cov.u_gate_latch``                      1      188        0.00            0.00       0.002
``u_prj.u_gate_high``                       1      512        2.80            0.00       0.027
``u_prj.u_gate_low``                        1      512        2.80            0.00       0.027
``u_prj.u_gate_y``                          1      1024       0.17            0.00       0.005
``u_rot.g_group[*].u_gate_hold``            4      512        8.12            0.00       0.086
``u_rot.g_lane[*].u_lane.u_gate_a``         3      96         16.74 to 19.46  99.99      0.040
``u_rot.g_lane[*].u_lane.u_gate_b``         3      96         16.74 to 17.08  99.99      0.037
``u_rot.g_lane[*].u_lane.u_gate_s1``        3      327        33.48 to 70.59  99.99      0.377
``u_rot.g_lane[*].u_lane.u_gate_s2``        3      153        33.48 to 70.59  99.99      0.177
``u_rot.g_lane[*].u_lane.u_gate_set``       3      120        33.48 to 70.59  99.99      0.156
``u_rot.u_cordic.u_gate_iter``              1      61         15.95           0.00       0.020
``u_rot.u_cordic.u_gate_prep``              1      150        1.81            0.00       0.006
``u_rot.u_cordic.u_gate_sum``               1      99         1.81            0.00       0.005
``u_rot.u_cov[*].u_mem.u_gate_addr``        8      88         12.83 to 13.68  99.99      0.049
``u_rot.u_cov[*].u_mem.u_gate_data``        8      512        8.82 to 9.44    99.99      0.115
``u_rot.u_cov[*].u_mem.u_gate_read``        8      512        4.01 to 4.24    0.00       0.060
``u_rot.u_gram.g_field[*].u_gate_hold``     2      32         9.67            0.00       0.011
``u_rot.u_gram.u_gate_coef``                1      1          2.42            0.00       0.003
``u_rot.u_gram.u_gate_mul``                 1      37         62.85           0.00       0.044
``u_rot.u_gram.u_gate_prod``                1      37         62.85           0.00       0.050
``u_rot.u_gram.u_gate_sum``                 1      111        58.62           0.00       0.114
``u_rot.u_gram.u_gate_term``                1      28         2.42            0.00       0.003
``u_rot.u_vec[*].u_mem.u_gate_addr``        2      26         45.52 to 45.53  99.99      0.044
``u_rot.u_vec[*].u_mem.u_gate_data``        2      128        11.74           99.99      0.037
``u_rot.u_vec[*].u_mem.u_gate_read``        2      128        33.79           0.00       0.099
==========================================  =====  =========  ==============  =========  ==================

The figure of every copy is in ``build/power/sustained_gates.csv``. The
covariance update's gate passes an edge in under 0.005% of the cycles.

6 Macros
========

The table below gives the accesses of each macro a core cycle over the
sustained window, the share of its reads that a consumer takes any field
of, the share of the fields read that are taken, and its power.

=====================  =============  ==============  ==============  ===============  ==============  ==========
Macro                  Reads a cycle  Writes a cycle  Reads used (%)  Fields used (%)  Sustained (mW)  Virus (mW)
=====================  =============  ==============  ==============  ===============  ==============  ==========
``u_rot.u_cov[0]``     0.0424         0.0944          100.00          90.1             0.255           10.421
``u_rot.u_cov[1]``     0.0424         0.0944          100.00          90.1             0.235           10.421
``u_rot.u_cov[2]``     0.0408         0.0901          100.00          90.0             0.225           10.421
``u_rot.u_cov[3]``     0.0408         0.0901          100.00          90.0             0.212           10.421
``u_rot.u_cov[4]``     0.0420         0.0931          100.00          89.9             0.243           10.421
``u_rot.u_cov[5]``     0.0420         0.0931          100.00          89.9             0.233           10.421
``u_rot.u_cov[6]``     0.0401         0.0882          100.00          89.8             0.227           10.421
``u_rot.u_cov[7]``     0.0401         0.0882          100.00          89.8             0.219           10.421
``u_rot.u_vec[0]``     0.3379         0.1174          100.00          27.2             1.777           10.421
``u_rot.u_vec[1]``     0.3378         0.1174          100.00          26.7             1.769           10.421
``u_gtz.u_gtz_state``  0.2174         0.2174          not measured    not measured     1.011           0.977
=====================  =============  ==============  ==============  ===============  ==============  ==========

Of the 49,937 class reads and 101,989 eigenvector reads captured in the
window, one eigenvector read had no field taken. An eigenvector word holds one entry of each of the
four bands, and most reads take one of them. In the virus window the ten
large macros write in every cycle and read in none.

7 Power spent on nothing
========================

In the sustained run the three largest places where power does no work are
registers clocked in every cycle that almost never change. Each figure adds
the clock pin power of the edges that change nothing and the unit's share
of the tree ahead of the gates, scaled by the same share of edges. The
table below gives them with the next two.

======================  =========  ============  =====================  ==========
Place                   Registers  Changed (%)   Idle edges, pins (mW)  Total (mW)
======================  =========  ============  =====================  ==========
Classifier              469        0.02          1.156                  2.25
Register ring           932        0.20          0.995                  1.92
Sequencer               421        0.10          1.037                  1.90
Goertzel bank           354        10.67         0.778                  1.51
Projection              2270       0.74          0.585                  1.14
======================  =========  ============  =====================  ==========

The three together are 6.07 mW, 21% of the sustained power, and all of
their registers are clocked by the tree ahead of the gates. The other two
kinds of waste were measured and are small:

* Reads whose data is not used: none in the window (section 6), so 0 mW.
  The waste in the macros lies instead in the eigenvector reads, of which
  73% of the fields are dropped, at 1.77 mW a macro.
* Operands that change into a lane multiplier whose product the first
  stage does not take: 1.85% of all the lanes' operand bit changes (lane 2,
  11.0% of its own in 14,068 cycles, lanes 0 and 1 under 0.1%). On the
  lanes' logic power of 2.696 mW this is about 0.05 mW, an estimate that
  assumes the logic power follows the operand bit changes.

8 Not checked
=============

* The Goertzel state macro's reads were counted but not followed to their
  use, since its read register takes the macro output in every cycle.
* The clock tree ahead of the gates is shared out by clock pin count, not
  by the capacitance of each pin.
* Other logic follows the nearest named cell that it drives, so logic
  shared between units, such as the lanes' operand multiplexers, is given
  to one of them.
* Sign-off's own power report of this layout was not compared, since it was
  not yet written when these figures were taken.
* With the SPEF the router reports 32 nets without parasitics. They are the
  board side nets of the pads, whose power is left out.
* The figures rest on the kit's typical SRAM Liberty and are estimates.
