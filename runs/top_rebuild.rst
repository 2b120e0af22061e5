.. ===========================================================================
.. top_rebuild.rst : top on the new reset synchronizers, routed views
.. ===========================================================================

==========================================================
Run record: top with a reset synchronizer at each port
==========================================================

1. Run
======

The top was synthesized and placed from commit d5fec1e (a reset
synchronizer beside each stream port) on views of the placed partition,
four threads, and then taken through the clock tree and global routing on
the routed partition's views with the hooks of ``top_trunk.rst``, eight
threads. Detailed routing was running when this record was written; the
run did not reach a GDS or a ``signoff`` run before the landing.

A first tree on views written from the partition's clock-tree database
(``ABSTRACT_SOURCE = 4_cts``) read the partition's insertion as 500.5 ps at
SS and 311.2 ps at FF, against 390.8 ps and 224.0 ps from the routed views,
because those views are timed with placement parasitics and the platform's
clock wire resistance. It was stopped, since a trunk balanced to them would
have clocked the partitions about 110 ps early.

2. Placement of the synchronizers
=================================

The edge register script found each port synchronizer's second stage from
its port and placed it in the port column. The first stages sit beside the
``rst_n`` pin at the top edge:

.. code-block:: text

   u_ingress_reset_sync.u_stage1    347.1 337.5     u_stage2    3.8 337.5
   u_egress_reset_sync.u_stage1     372.2 372.1     u_stage2  790.6 372.1

The wire between the two stages (about 420 um) shortens the second stage's
resolution time by its delay. This is a known weakness of this placement
and is listed as open.

3. Results
==========

Arrivals are the flow's after the tree. Slack is at SS for setup and FF for
hold, with placement parasitics at the tree and global-route parasitics
after it.

=================================== ============== ==============
Figure                              Clock tree     Global route
=================================== ============== ==============
Partition pins against the mean     -15.3 / -4.0   --
(SS / FF, ps)
``clk`` minus ``clk_ctl`` (SS/FF)   +17.3 / -6.4   --
Macro clock pins against the mean   -56 to -81     --
at SS (ps)
Instances                           45,952         61,841
Utilization (flow's figure)         53.8%          54.2%
WNS before the stage's repair       --             -169.3 ps
WNS after repair                    -1.91 ps       -9.57 ps
Worst hold after repair             -67.2 ps       +15.0 ps
Hold buffers added                  324            3,685
Global-route overflow               --             0 (4.26% used)
=================================== ============== ==============

The stream port paths that missed by 71.8 ps in ``top_trunk.rst`` no longer
appear among the violating endpoints. The worst setup endpoint after the
global-route repair is ``u_ingress/empty``. At the tree the hold repair
stopped (RSZ-0064) on scan-in pins of the egress hops, ``u_egress.hop2_data``,
at -67 ps; the global-route repair then met hold everywhere with 3,685
buffers.

4. Not done
===========

* Detailed routing, fill, GDS and the top's ``signoff`` run.
* The own checks that read the top's final netlist: flat timing, scan shift
  through the final netlists, four-state, latency, SLVT share, utilization
  and IR maps.
