.. ===========================================================================
.. partition_third_place.rst : partition on its smaller outline
.. ===========================================================================

======================================
Run record: partition, smaller outline
======================================

1. Run
======

This run is the partition placement that CI makes, from a clean checkout
with ``make place-dpr_partition`` on eight threads, after three changes: the
die reduced to 194.40 um square, ``scan_en`` given ten core cycles of setup in
the flow SDC, and a ``global_connect`` after detailed placement. The RTL is
that of the second run. CI's placed-database, floorplan and early checks
passed on its result.

2. Results
==========

The figures compare the second and third runs at detailed placement, slow
corner, ideal clocks.

================================ ============== ==============
Figure                           Second run     This run
================================ ============== ==============
Die                              205.20 um      194.40 um
Utilization                      42.0%          46.5%
Instances                        123,286        121,671
WNS                              -98.9 ps       -93.3 ps
TNS                              -131.0 ns      -2.28 ns
Failing setup endpoints          3,991          119
Worst hold (FF)                  -5.1 ps        -4.9 ps
================================ ============== ==============

The ``scan_en`` paths no longer fail, which removed almost all of the TNS.
The worst path is now the merge unit's gain, from a bank's read register
through the half select, the log2 code of the old variance, the clamp and the
gain table:

.. code-block:: text

   Startpoint: g_bank[0].u_bank/rdata[6]$_DFFE_PP_
   Endpoint: g_unit[0].u_merge/u_fuse/gain_q[2]$_DFF_P_
                                -93.29   slack (VIOLATED)

The path is almost all logic, mostly RVT cells, with only 30 ps of wire. The
flow makes no timing repair at placement, so the repair after the clock tree
has not yet been tried on it. It is 9.9% of the period, outside the 5% aim.

3. Not checked
==============

Clock tree, routing and the timing repair that follows the tree were not
run. The smaller outline moved the worst functional path from -61.7 ps to
-93.3 ps, and whether that is the outline or placement noise has not been
separated.
