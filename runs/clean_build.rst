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
views only when its database changes.

This record covers two builds from an empty build folder with the flow's
files of that commit (no file that the build reads has changed since), at
the pinned thread counts:

- Build A, on one machine over two sessions, started with ``make
  PARTITION_VIEWS=abstract-dpr_partition finish-mastic_dpr``. It reached
  the top's round "mend". Its build folder was lost with that machine, so
  its rounds' results are not known.
- Build B, on a new machine of the same kind in one session, started with
  ``make PARTITION_VIEWS=abstract-dpr_partition views-dpr_partition``,
  then the partition's sign-off run (``make
  PARTITION_VIEWS=abstract-dpr_partition signoff-dpr_partition``) beside
  the top's stages through global routing, then ``make
  PARTITION_VIEWS=abstract-dpr_partition eco-mastic_dpr``. Its stages ran
  2 to 2.5 times faster than build A's.

Both builds came out alike figure for figure wherever both reached: the
build from an empty folder repeats on this kind of machine.

1. The marker test
==================

``make test-markers`` runs ``flow/mastic_dpr/markers_test.tcl`` on the
placed partition. It finds a register pin under a ``VSS`` stack pad on M3,
writes a spacing marker there and checks that the register is moved along
its row, on a site, over no other cell and within 20 um, until its pin
stands one M3 pitch clear of the pad. It also checks that a short marker
moves nothing, that a second pass moves nothing, and that the reader
stops on a line it cannot parse and on a missing report. On build A's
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

Each build made the partition first (``finish-dpr_partition``, the hold
ECO and the routed views). Build A's stage times, from the flow's logs:
synthesis 2 min 38 s, global placement 18 min, timing-driven resize 5 min,
detailed placement 6 min, clock tree 29 min, global route 65 min, detailed
route 1 h 27 min at a peak of 34.2 GB, final report 11 min; each view about
1 min 30 s, one corner a session; its global route ran beside a CI run in
a clone of the repository. Build B's, with nothing beside them: synthesis
1 min 51 s, global placement 11 min, resize 2 min, detailed placement
3 min 30 s, clock tree 15 min 30 s, global route 33 min, detailed route
40 min at a peak of 33.1 GB, final report 7 min; 2 h 10 min from the
start to the written views.

Both came out as the partition of ``partition_rebuild.rst`` and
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

Build B then ran the partition's sign-off run (``make
PARTITION_VIEWS=abstract-dpr_partition signoff-dpr_partition``, that is
``signoff run signoff/dpr_partition.toml -j 4``), in 42 minutes beside
the top's placement, tree and global route. Its verdict lines are in
``clean_build/dpr_partition_signoff.txt``:

.. code-block:: text

   SIGNOFF OPEN dpr_partition (not signed off): 26 passed; open: size, rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The two open checks are the rows of ``signoff/pending`` (1.1126e+05
cells against 90,000; 1,169 of 8,347 registers not matched or proved
against the RTL). Setup is +18.1 ps at SS, hold +2.56 ps at FF, the drop
0.54% on ``VDD`` and 0.50% on ``VSS`` (at most 0.6%), power 47.0 mW, and
the record check passes 18 of 18 items against ``signoff.csv``: the
figures of ``mended_rebuild.rst``.

3. Top
======

Build A's command then built the top on the routed partition's views,
through global routing. That session ended during the top's detailed
route; the build folder was kept, and in the next session, on a new
checkout of the same files, the file dates of the checkout were set back
to before the build (the saved stages' inputs had not changed in
content), so that ``make PARTITION_VIEWS=abstract-dpr_partition
eco-mastic_dpr`` went on from the saved global route. It ran the
partition's GDS merge again and then the top's detailed route from its
start. Build B ran ``make PARTITION_VIEWS=abstract-dpr_partition
cts-mastic_dpr`` and the flow's global route, then ``make
PARTITION_VIEWS=abstract-dpr_partition eco-mastic_dpr``, which also
merged the partition's GDS again before the top's detailed route.
Build A's stage times: synthesis 1 min, floorplan 1 min, global placement
23 min, resize 2 min, detailed placement 3 min, clock tree 10 min, global
route 25 min, detailed route 4 h 6 min at 14 threads (45.2 GB at its peak
in the seventh, "stubborn tiles" iteration: 46.3 GB for the whole
process, against 48 GB on the machine), fill 45 s and the final report
with the flow's own drop analysis 22 min 40 s. Build B's: synthesis
1 min, floorplan 2 min, global placement 11 min, resize 1 min, detailed
placement 1 min, clock tree 6 min, global route 14 min (the last two
beside the partition's sign-off run).

The top did not come out as the one recorded in ``mended_rebuild.rst`` and
``mended_route.rst``, although only ``flow/mastic_dpr/grt_balance.tcl``,
which runs after the tree, changed among its inputs since then. The clock
tree differs already: the registers' mean arrival at SS is 969.4 ps (957.7
recorded), the partitions' trunk got one delay stage (none recorded), and
the east port registers, 30.3 ps from the mean on the tree, stayed on it,
where the recorded build gave them a branch of eight stages. The cause has
not been traced. The figures below are both builds' (build B's logs and
metrics give the same counts and slacks to the last digit):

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

Detailed routing (14 threads; the same counts and wire lengths in both
builds):

=========== ============ ============ ============ =================
Iteration   Violations   Time, A      Time, B      Wire length (um)
=========== ============ ============ ============ =================
0           14,105       37 min       14 min 40 s  498,579
1           1,658        58 min       18 min 58 s  497,329
2           1,046        28 min       10 min 17 s  497,154
3           91           20 min       6 min 4 s    497,209
4, 5, 6     54, 52, 52   41 min       17 min 54 s  497,215 to 497,214
7           8            56 min       21 min 21 s  497,209
8           3            7 s          4 s          497,209
Whole stage              4 h 6 min    1 h 31 min   peak 46.3 GB in both
=========== ============ ============ ============ =================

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

Build B's final report (15 min with the flow's drop analysis) reads the
same figures to the last digit. These are the misses that the repair
rounds exist for; the recorded build read -65.73 ps, -108.29 ps and 75
slew pins at the same point.

The branch stage (``6_1_route_eco`` in swap mode and ``6_1_eco_apply``)
then ran on the finished database, in about 14 minutes in build A and
9 minutes in build B, with the same lines in both logs
(``logs/6_1_route_eco.log``):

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
registers. The east port registers, on the register tree in these builds,
read 68.2 ps early at SS and were not changed.

Build A's round "mend" started and its build folder was lost before
its end. Build B's round "mend" (``logs/6_1_mend_eco_1.log``) started at
19:45 on the branch stage's database and had, by this record, done its
repairs and started its detailed route:

.. code-block:: text

   [INFO FLW-0960] repair_eco: before   slow setup   -99.48 ps  hold   -60.18 ps
   [INFO FLW-0971] repair_eco: resize pass 1, 34 pins over a slew or capacitance limit
   [INFO FLW-0971] repair_eco: resize pass 2, 6 pins over a slew or capacitance limit
   [INFO FLW-0971] repair_eco: resize pass 3, 6 pins over a slew or capacitance limit
   [WARNING FLW-0973] repair_eco: no stronger cell for g_lane[1].u_queue/_4132_ (INVx13_ASAP7_75t_SL)
   [INFO RSZ-0051] Resized 24 instances: 7 up, 0 up match, 0 down, 17 VT
   [INFO RSZ-0032] Inserted 711 hold buffers.
   [INFO FLW-0960] repair_eco: placed   slow setup     6.38 ps  hold    18.69 ps
   [INFO FLW-0960] repair_eco: placed   fast setup   277.69 ps  hold     5.00 ps
   [INFO FLW-0964] repair_eco: 2014 cells added, moved, resized or removed; 3481 nets touched
   [INFO FLW-0969] repair_eco: 8110 more nets' wires destroyed on register pins {SE SI}

The slacks are the round's own estimate on the branch stage's extraction
before routing, not routed figures. Six pins stay over a slew or
capacitance limit after the resize passes, and the driver named in the
warning is already the strongest inverter of its kind, so sizing alone
does not mend that net; which six pins they are, and whether the later
rounds or the route leave them over the limit, was not read. The round's
detailed route was running when this record was committed, and the
session's end stops it; its result is not known here.

4. Not run
==========

Not run on either build, and so not known:

- the end of the top's round "mend" and the rounds "close", "tidy" and
  "clear", which take their edits from the markers of the round before
  them and have not yet run in that form on any top layout: whether
  ``make eco-mastic_dpr`` runs to its end from this layout, and with what
  figures, is open;
- the top's ``signoff`` run, the own checks and ``scripts/ir_maps.py``:
  ``make signoff`` has not run to its end from an empty build folder.

Build B's folder is kept under ``/var/cache`` on its machine, outside the
checkout, so that ``make PARTITION_VIEWS=abstract-dpr_partition
eco-mastic_dpr`` and then ``make signoff`` can go on from the last saved
stage if the folder is there when work resumes; a lost folder means
starting again from empty, about 5 hours on build B's machine to the
branch stage.
