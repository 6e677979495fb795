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
======  ============================  ==============  ======  =======  ==============  ========  ======  =========

Run 02's failing paths all ended on scan data pins that functional mode does
not use; its functional worst slack was +0.627 ns (record 02). Run 02's
overflow comes from a trial global route. The DRC count of run 03 A includes
11,580 markers of the kit's extra rules, which runs 03 B and C leave out.

The records are titled by their run: run 01, trial synthesis and
``LANES``; run 02, first placement of the chip; run 03, first full pass to a
sealed GDS.

The pictures in ``images/`` are generated and committed with the records:
``make final-images`` writes the picture of the final GDS, ``make
density-map`` the placement density of the repaired placement, and ``make
ir-drop`` the drop maps.
