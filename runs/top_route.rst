.. ===========================================================================
.. top_route.rst : top routed on the routed partition's views
.. ===========================================================================

=====================================================
Run record: top through detailed routing and finish
=====================================================

1. Run
======

Both levels were built again from the repository on a new machine. The
partition was taken through the whole flow and its hold ECO at eight
threads and came out the same as in ``partition_rebuild.rst`` (flow finish
setup +18.30 ps, hold -1.92 ps, one swap of ``input552`` from LVT to RVT,
then hold +2.75 ps at FF in the ECO's own timing). Its timing views were
written from the finished database one corner a session, from the flow SDC
without a driving cell. Their clock pin reads 353.2 to 428.5 ps at SS and
200.4 to 247.6 ps at FF, 390.8 ps and 224.0 ps at the mean.

The top was synthesized and placed at four threads on views of the placed
partition, then taken from the clock tree on at eight threads on the
routed partition's views (``do-cts``, ``do-grt``, then detailed route, fill,
finish and GDS). This differs from ``make signoff``, which synthesizes and
places the top on the routed partition's views, so a release run may not
repeat these figures exactly.

2. Port reset synchronizers
===========================

``top_rebuild.rst`` left the first stage of each stream port's reset
synchronizer beside the ``rst_n`` pin, about 420 um from its second stage.
The edge register script now puts the first stage on the next free site
beside the second.

.. code-block:: text

   u_ingress_reset_sync.u_stage1      4.91  338.04    u_stage2    4.43  338.04
   u_egress_reset_sync.u_stage1     789.48  372.06    u_stage2  791.91  372.06

Placed setup at SS was +0.67 ps (+3.00 ps before the change) at 54%.

3. Clock tree and global route
==============================

The trunk, port columns, macro branch and ``clk_ctl`` root delay were built
by the hooks of ``top_trunk.rst``. Arrivals are the flow's, with placement
parasitics.

=================================== ============== ==============
Figure                              SS             FF
=================================== ============== ==============
Registers' mean arrival             961.9 ps       578.2 ps
Partition pins                      554.0 to 557.2 335.9 to 338.5
Partition flops against the mean    -15.5 ps       -17.0 ps
West port column against the mean   -3.0 ps        -6.8 ps
East port column against the mean   +3.2 ps        -9.2 ps
Macro clock pins against the mean   -48.5 to -75.6 -17.3 to -53.5
``clk`` minus ``clk_ctl``           +17.7 ps       -5.1 ps
=================================== ============== ==============

The repair after the tree found 6,085 hold endpoints (worst -124.3 ps at
the ingress write data registers, then the egress scan hops) and inserted
14,956 hold buffers, against 324 in ``top_rebuild.rst``, where hold repair
stopped early (RSZ-0064). Setup was then -44.92 ps and hold +13.05 ps. The
cause of the larger buffer count has not been traced; the clock figures
above are within a few ps of the earlier run's.

Global routing had no overflow (4.30% of the resources used). Its repair
took setup from -228.9 ps to -38.59 ps, with one endpoint left
(``u_part3/bist_req``), and met hold (+15.0 ps) with 5,150 more buffers,
most of them at the ingress macros' inputs.

4. Detailed routing
===================

Detailed routing started from the global route at 20:53 of the run's clock
with 16,255 violations after the first pass and had come down to 23 after
the eighth, where the stubborn-tile passes stopped gaining. The first two
passes took 28 and 40 minutes, at a peak of 25 GB.

=========== ========== =========
Pass        Violations Minutes
=========== ========== =========
0           16,255     28
1           2,509      40
2           1,621      22
3           200        15
4           64         8
5 to 7      31, 23, 23 1 each
8           23         over 12
=========== ========== =========

The report written after the fifth pass holds 23 metal spacing faults, all
but two on M3, with three end-of-line keep-out faults and one short. They
lie in two places: the west port register column (x = 6.0 to 6.4 um,
y = 220 to 321 um), where the ingress registers and their hold buffers crowd
the pins at the edge, and just north of the partitions' top edge
(y = 201 to 230 um, x = 297 to 525 um). The 20,106 hold buffers, most of
them on those inputs, are the first suspect.

5. Not done
===========

The run was stopped in its eighth pass, about 25 minutes after its last
gain, since it was not converging and the landing was due. The top has no
routed database, no GDS and no ``signoff`` run on a layout. The timing ECO of ``flow/common/timing_eco.tcl``
was tried on the partition only, as a dry run. The next build should trace
the hold buffer count at the tree before routing again, and bound detailed
routing (``DETAILED_ROUTE_END_ITERATION``) so that a run that stalls still
reaches a GDS for sign-off to judge.
