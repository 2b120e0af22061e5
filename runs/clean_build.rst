.. ===========================================================================
.. clean_build.rst : both levels built again from an empty build folder
.. ===========================================================================

=====================================================
Run record: both levels from an empty build folder
=====================================================

``make signoff`` from an empty build folder stopped in the top's round
"tidy" with ``FLW-0999`` (``tidy_edits: pin hold20711/A not found``). The
rounds "close" and "tidy" named a net, two registers with target
coordinates and two slew pins of the one layout that they were first run
on, and a new route makes other cells and nets. Commit e9deec6 makes the
rounds take their edits from the layout and from the previous round's
marker report (``flow/mastic_dpr/markers.tcl``), restores each round's
input from the previous round's saved copy, and writes the partition's
views only when its database changes. This record covers the build from
an empty build folder with that commit's files on this machine, started
with ``make PARTITION_VIEWS=abstract-dpr_partition finish-mastic_dpr`` at
the pinned thread counts.

1. The marker test
==================

``make test-markers`` runs ``flow/mastic_dpr/markers_test.tcl`` on the
placed partition. It finds a register pin under a ``VSS`` stack pad on M3,
writes a spacing marker there and checks that the register is moved along
its row, on a site, over no other cell and within 20 um, until its pin
stands one M3 pitch clear of the pad. It also checks that a short marker
moves nothing, that a second pass moves nothing, and that the reader
stops on a line it cannot parse and on a missing report. On this build's
``3_place.odb`` every case passed (``bist_fail[0]`` moved 0.108 um west,
its ``QN`` pin 0.057 um clear of the pad); it passed in CI as well.

It was seen failing on bad inputs: on ``2_3_floorplan_tapcell.odb`` (no
``VSS`` net yet) and ``2_4_floorplan_pdn.odb`` (no placed register) it
exits 1, and on ``3_4_place_resized.odb``, not yet legalized, four of its
cases failed.

``clear_stacks.tcl``, whose reader moved to ``markers.tcl``, was run by
hand on a copy of the placed partition with a crafted report: it read both
markers and stopped with ``FLW-0984`` at the stack of the spacing marker,
since the partition's stacks end at M5 and the stage takes away only
stacks that climb to M7. It was not run on a top layout in this form.

2. Partition
============

``make PARTITION_VIEWS=abstract-dpr_partition finish-mastic_dpr`` built
the partition first (``finish-dpr_partition``, the hold ECO and the
routed views). Its stage times, from the flow's logs: synthesis 2 min
38 s, global placement 18 min, timing-driven resize 5 min, detailed
placement 6 min, clock tree 29 min, global route 65 min, detailed route
1 h 27 min at a peak of 34.2 GB, final report 11 min; each view about
1 min 30 s, one corner a session. The global route ran beside a CI run
in a clone of the repository.

It came out as the partition of ``partition_rebuild.rst`` and
``mended_rebuild.rst``, figure for figure:

=============================== ============ ============ ============ ============
Figure                          Placed       Clock tree   Global route Routed
=============================== ============ ============ ============ ============
Instances                       122,216      123,935      127,797      127,797
Utilization (flow's figure)     46.6%        47.4%        48.3%        48.3%
Hold buffers added              --           3,164        246          --
Worst setup, flow's report      --           --           --           +18.30 ps
Router violations               --           --           --           0
=============================== ============ ============ ============ ============

The hold ECO made the same one swap with the same result:

.. code-block:: text

   hold_eco: round 1, 1 endpoints inside 6 ps, 1 swaps
   hold_eco: round 2, 1 endpoints inside 6 ps, 0 swaps
   hold_eco:   swap input552 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
   ... upd_in_data_q[40]$_DFF_P_/D ...   2.75   slack (MET)

The partition's sign-off run (``signoff run signoff/dpr_partition.toml``)
has not been run on this build.

3. Top
======

The same command then built the top on the routed partition's views,
through global routing. The session ended during the top's detailed
route; the build folder was kept, and in the next session, on a new
checkout of the same files, the file dates of the checkout were set back
to before the build (the saved stages' inputs had not changed in
content), so that ``make PARTITION_VIEWS=abstract-dpr_partition
eco-mastic_dpr`` went on from the saved global route. It ran the
partition's GDS merge again and then the top's detailed route from its
start.
Its stage times: synthesis 1 min, floorplan 1 min, global placement
23 min, resize 2 min, detailed placement 3 min, clock tree 10 min, global
route 25 min, detailed route 4 h 6 min at 14 threads (45.2 GB at its peak
in the seventh, "stubborn tiles" iteration: 46.3 GB for the whole
process, against 48 GB on the machine), fill 45 s and the final report
with the flow's own drop analysis 22 min 40 s.

The top did not come out as the one recorded in ``mended_rebuild.rst`` and
``mended_route.rst``, although only ``flow/mastic_dpr/grt_balance.tcl``,
which runs after the tree, changed among its inputs since then. The clock
tree differs already: the registers' mean arrival at SS is 969.4 ps (957.7
recorded), the partitions' trunk got one delay stage (none recorded), and
the east port registers, 30.3 ps from the mean on the tree, stayed on it,
where the recorded build gave them a branch of eight stages. The cause has
not been traced. The figures below are this build's:

=================================== ============== ============== ==============
Figure                              Placed         Clock tree     Global route
=================================== ============== ============== ==============
Instances                           43,945         45,524         52,829
Utilization (flow's figure)         53.6%          53.7%          53.9%
Worst setup after the stage         -63.4 ps       +3.78 ps       +0.09 ps
Worst hold after the stage          -82.2 ps       +11.28 ps      +13.98 ps
Hold buffers added                  --             6,143          1,070
=================================== ============== ============== ==============

(recorded: 6,610 and 1,011 hold buffers). Global routing sized the west
port column from seven delay stages to six:

.. code-block:: text

   [INFO FLW-0972] west port column: 7 delay stages, offsets slow +21.9, fast +22.4 ps; now 6, offsets slow -3.6, fast +10.0 ps

Detailed routing:

=========== ============ ============ =================
Iteration   Violations   Time         Wire length (um)
=========== ============ ============ =================
0           14,105       37 min       498,579
1           1,658        58 min       497,329
2           1,046        28 min       497,154
3           91           20 min       497,209
4, 5, 6     54, 52, 52   41 min       497,215 to 497,214
7           8            56 min       497,209
8           3            7 s          497,209
=========== ============ ============ =================

The three markers left are M3 spacing between ``VSS`` and a signal net, at
(281.63, 218.13), (281.59, 206.79) and (265.28, 210.62) um: the class
that the rounds "tidy" and "clear" take their edits from. The flow's final
report before any repair, on the flow SDC with both corners loaded:

=================================== ========================================
Figure                              Final report before any repair
=================================== ========================================
Worst setup                         -99.44 ps (TNS -0.27 ns)
Worst hold                          -117.78 ps (TNS -51.9 ns)
Pins over the 320 ps slew limit     28, the worst 48.4 ps over
Capacitance                         no pin over its limit
Flow's own worst drop               3.73% (its own source model, not the
                                    bump sources that signoff reads)
=================================== ========================================

These are the misses that the repair rounds exist for; the recorded build
read -65.73 ps, -108.29 ps and 75 slew pins at the same point.

The branch stage (``6_1_route_eco`` in swap mode and ``6_1_eco_apply``)
then ran on the finished database and ended at 08:47, about 14 minutes
after the finish (from ``logs/6_1_route_eco.log``):

.. code-block:: text

   [INFO FLW-0973] route_eco: 3 signal nets named in the router's report
   [INFO FLW-0974] route_eco: before slow setup   -99.44 ps  hold  -117.78 ps
   [INFO FLW-0974] route_eco: before fast setup   277.73 ps  hold   -98.52 ps
   [INFO FLW-0979] route_eco: west port registers: 3, offsets slow 70.1, fast 66.2 ps
   [INFO FLW-0979] route_eco: west port registers: 17 branch cells swapped, offsets slow -29.3, fast 29.3 ps
   [INFO FLW-0979] route_eco: east port registers: 131, offsets slow -68.2, fast -26.6 ps
   [INFO FLW-0991] route_eco: register file clock pins: 8, offsets slow 63.7, fast 52.5 ps, aim -50.0 ps
   [INFO FLW-0991] route_eco: register file clock pins: 23 branch cells swapped, offsets slow -95.2, fast -5.2 ps
   [INFO FLW-0974] route_eco: branches slow setup   -99.48 ps  hold   -60.18 ps
   [INFO FLW-0974] route_eco: branches fast setup   284.06 ps  hold   -61.02 ps
   [INFO FLW-0984] route_eco: 0 renames and 35 swaps written to 6_1_eco_edits.tcl
   [INFO FLW-0988] eco_apply: edits of 6_1_eco_edits.tcl replayed

As on the recorded build, the stage found only 3 of the 260 west port
registers. The east port registers, on the register tree in this build,
read 68.2 ps early at SS and were not changed. The round "mend" started
at 08:48 and was running when this record was written; its result is not
known here.

4. Not run
==========

At the time of this record the build had run no further than the
section above says. Not run on this build, and so not known:

- the end of the top's round "mend" (running when this was written) and
  the rounds "close", "tidy" and "clear", which take their edits from
  the markers of the round before them and have not yet run in that form
  on any top layout: whether ``make eco-mastic_dpr`` runs to its end from
  this layout, and with what figures, is open;
- the partition's and the top's ``signoff`` runs, the own checks and
  ``scripts/ir_maps.py``: ``make signoff`` has not run to its end from an
  empty build folder.

The build folder is kept on this machine, so that ``make
PARTITION_VIEWS=abstract-dpr_partition eco-mastic_dpr`` and then ``make
signoff`` continue from the last saved stage.
