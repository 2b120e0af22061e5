.. ===========================================================================
.. mended_rebuild.rst : both levels rebuilt on the mended RTL and grid
.. ===========================================================================

==========================================================
Run record: both levels rebuilt on the mended RTL and grid
==========================================================

1. Run
======

The machine that held the routed databases was replaced, so both levels
were built again from the repository, with ``signoff 1.6d``. The top's RTL
changed at commit 0cfe492 (crossbar order and the uncounted-tile flag), its
M9 grid at the same commit and its feed points at commit 64b751b. The
partition's RTL and flow are those of the earlier builds; only comments of
its flow SDC changed.

The partition was built with ``make eco-dpr_partition`` at eight threads:
2 h 35 min from synthesis to the hold ECO (placement 23 minutes, clock tree
and its repair 19, global route with its repair 37, detailed route 46,
finish, hold ECO and GDS about 20). Its views were written with ``make
views-dpr_partition``, one corner a session. The top was synthesized and
placed at eight threads on views of the placed partition
(``make place-mastic_dpr``), then taken through the clock tree and global
routing on the routed partition's views with the flow's ``do-cts`` and
``do-grt``, since the rewritten views make every earlier top stage look out
of date to the flow's own rules.

A top placement started while the partition's clock tree ran found the
partition's synthesis out of date (its flow SDC had been edited a minute
before) and began to synthesize the partition again in the same results
folder. It was stopped within a minute. It had rewritten
``1_1_yosys_canonicalize.rtlil`` from the same RTL and replaced the synthesis
log ``1_2_yosys.log`` with a partial one. The netlist ``1_2_yosys.v`` and
everything after it are from the first synthesis, and the dates of the two
rewritten inputs were set back so that the flow does not run the partition
again.

2. Function
===========

``signoff run signoff/mastic_dpr.toml --only lock,design,bench,coverage,mutants``
on commit 0cfe492 passed every check: bench 16 of 16, coverage, and mutants
29 of 30 (all) and 19 of 20 (control). The survivors are 28, a multiplier
sum bit that the arithmetic never sets, and 94, ``busy`` in the
regularizer's ``accept_start``, which is survivor 95 of the earlier draws
under a number shifted by one (argued equivalent in commit c264d42).

The two new bench cases fail on the RTL before commit 0cfe492 and pass on
it:

.. code-block:: text

   hazards:   BENCH FAIL: lane 1 behind lane 0, then slots 1 and 2: pixel (70, 2)
              leaves as 13910093, expected 13910097, the updates were merged
              out of stream order
   ctl_reset: register 0x08 TILE_COUNT of the next tile with the reset 6 cycles
              before the last beat reads 00000000, expected 00000001

3. Partition
============

The partition came out as in ``partition_rebuild.rst``, to the figure: the
same 3,164 and 246 hold buffers, 0 router violations after the last pass,
and the hold ECO's one swap of ``input552`` (setup +18.13 ps at SS, hold
+2.75 ps at FF in the ECO's own timing).

``signoff run signoff/dpr_partition.toml -j 6 --record`` on the patched
database ended SIGNOFF OPEN with 25 checks passed and ``size`` and ``rtl``
open, the two rows of ``signoff/pending``. Every figure but two equals the
earlier run's: setup +18.1 ps at SS, hold +2.56 ps at FF, drop 0.54%,
power 47.0 mW, utilization 48.3%, mutants 100% and 95%.

The shift mode now leaves ``scan_en`` free, so its paths are timed. The
run timed 44,012 endpoints against 35,372 before, and counted three
exceptions against four (the case analysis is gone). The 8,640 paths from
``scan_en`` end at the scan-enable pins of the scan flops and the clock
gates' test enables. Their worst slacks, read from the run's timing
tables (``timing/shift/CORNER/sta.tsv``), are below.

============ ============ ============
Corner       Setup (ps)   Hold (ps)
============ ============ ============
SS           +3,840.7     +36.4
FF           +4,297.4     +18.7
============ ============ ============

The worst shift setup path of the whole partition now starts at
``scan_en`` (+3,840.7 ps at SS against +4,702 ps before), and shift hold is
still set by ``upd_in_data[40]`` (+2.56 ps at FF).

4. Top
======

The top's synthesis took 39 seconds, global placement 18 minutes, the
clock tree with its repair 11 minutes and global routing with its repair
23 minutes.

The floorplan lays the new M9 pairs at 10 um pitch. ``scripts/power_sources.py``
read on it 64 VDD and 64 VSS bumps, each pad over two whole straps of its
own net, and wrote 640 feed points for each net (320 VDD and 640 VSS on the
old grid). The partition's landings did not change.

.. code-block:: text

   power_sources: 64 VDD and 64 VSS bumps at 50 um over 797.256 x 375.84 um, each pad over 2 straps of its net

The flow's figures are at SS for setup and FF for hold, with placement
parasitics up to the tree and global-route parasitics after it.

=================================== ============== ============== ==============
Figure                              Placed         Clock tree     Global route
=================================== ============== ============== ==============
Utilization (flow's figure)         54%            54%            54%
Worst setup after the stage         -27.5 ps       -3.84 ps       -97.0 ps
Setup TNS after the stage           -0.52 ns       -0.004 ns      -1.66 ns
Worst hold after repair             --             +14.4 ps       +15.0 ps
Hold buffers added                  --             6,610          1,918
Overflow                            --             --             0 (3.89% used)
=================================== ============== ============== ==============

The tree came out as on the earlier builds: registers' mean 957.7 ps at SS
and 570.9 ps at FF, partition pins 552 to 555 ps and 335 to 337 ps against
a view insertion of 390.8 ps and 224.0 ps, both port columns within 13.2 ps
of the mean.

The placed worst path runs from ``g_lane[0].u_queue/head_tag[2]`` through
the crossbar's eligibility and grant logic to ``pop_entry[0]`` and the
queue's head register. One ``AOI211x1`` in it drives 12.2 fF at 283 ps
slew. The tree's repair met it.

Global routing's repair ended at +0.60 ps setup and +15.0 ps hold on its
own parasitics. The report after the incremental route that follows reads
-97.0 ps (TNS -1.66 ns) and 14 pins over the 320 ps slew limit, the worst
the D pin of ``u_ingress/empty`` at 449 ps. The worst path is an input port
path, ``s_axis_tdata[230]`` to ``u_ingress/write_data[230]``, through 13
hold buffers. The worst register-to-register path misses by 5.83 ps
(``u_core_control.march_start`` to ``g_buffer[3].u_regfile/write_data_q[40]``).

A timing session of its own on ``5_1_grt.odb`` with global-route
parasitics (``mended_rebuild/grt_probe.tcl`` and ``grt_probe2.tcl``, run
through the flow's ``run`` target with ``RUN_SCRIPT``) listed the 40 worst setup endpoints at SS: all are ingress
write data registers fed straight from ``s_axis_tdata`` (bits 217 to 252
and 41 to 54), from -97.0 to -11.5 ps. Their hold paths at FF show the
cause. The input delay counts from the reference register at the mean,
whose clock arrives at 563.9 ps with the early derate. The port column's
clock arrives at 688.6 ps through the west branch with the late derate,
and no reconvergence credit applies to an input delay. Without the
derates the column is about 62 ps later than the reference, where the
tree's repair had left it 0.2 ps from the mean on placement parasitics.
Hold repair therefore built chains of about 130 ps (13 buffers) on the
stream inputs, which cost about 500 ps at SS.

.. code-block:: text

   fast, hold: clock network delay (propagated)   563.9  input external delay
               clk_port_west_leaf_14/Y             687.8
               u_ingress/write_data[230]/CLK       688.6
               slack                               +72.3 (MET) after 13 hold buffers

4.1 Port columns sized on a trial route
---------------------------------------

``flow/mastic_dpr/grt_balance.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) routes the
top once, measures each port column's mean clock arrival against the
registers' mean at both corners, routes again with four stages fewer, and
sets the stage count that the two points give (``FLW-0972``). A first
version routed the changed nets incrementally, and the stage's repair then
stopped on ``EST-0104`` (inconsistent parasitics state); the version kept
routes the whole top again for each trial. Global routing was run again
with it from the same tree database.

.. code-block:: text

   [INFO FLW-0972] west port column: 7 delay stages, offsets slow +15.3, fast +12.3 ps; now 6, offsets slow -15.1, fast -4.4 ps
   [INFO FLW-0972] east port column: 8 delay stages, offsets slow +18.0, fast +6.5 ps; now 7, offsets slow -23.1, fast -17.7 ps

The east column read +31.9 and +17.4 ps on the first version's trial route
and +18.0 and +6.5 ps on this one's: two routes of the same database differ
by as much as a stage (about 30 ps at SS), so the linear sizing took the
east column past the mean. The table compares the stage's results.

=================================== ================ ================
Figure                              Global route     Global route,
                                                     columns sized
=================================== ================ ================
Worst setup after the stage         -97.0 ps         +0.01 ps
Setup TNS after the stage           -1.66 ns         0
Worst hold after repair             +15.0 ps         +15.0 ps
Hold endpoints before repair        789              675
Hold buffers added                  1,918            1,011
Pins over the slew limit            14               18
Overflow                            0                0
=================================== ================ ================

The column probe (``mended_rebuild/column_probe.tcl``) on the two
finished databases reads the columns' offsets from the mean with
global-route parasitics:

=========== ================ ================
Column      Global route     Columns sized
=========== ================ ================
West, SS    +48.3 ps         +40.3 ps
West, FF    +38.4 ps         +38.8 ps
East, SS    +14.8 ps         -15.9 ps
East, FF    +5.1 ps          -11.4 ps
=========== ================ ================

The west column ends about 55 ps later than on the trial route at SS and
43 ps later at FF, so the stage's repairs and incremental routes (hold
buffers around the west column) move it, and the sizing hardly changes it
at the end. Why the repair then needed fewer hold buffers and met setup has
not been established. The database is fit for detailed routing (no
overflow, setup and hold met on the flow's parasitics); the 18 slew pins,
the worst the D pin of ``u_ingress/empty`` at 449 ps, are left to the later
repairs.

4.2 What moves the west column
------------------------------

A later session traced the branches on the sized database
(``5_1_grt.odb``, columns sized) with ``mended_rebuild/branch_probe.tcl``
(clock arrival at each branch buffer's input at SS, on placement and on
global-route parasitics) and ``mended_rebuild/branch_guides.tcl`` (the
buffers' positions and their nets' guides), both run through the flow's
``run`` target. Output: ``mended_rebuild/top_grt_branches.txt``.

Both branches leave the trunk's centre near x = 437 um and run west and
east along the row at y = 200.6 um through eight ``BUFx16f`` repeaters
about 60 um apart. The global route of the west branch's first two hops
(``clk_port_west_entry_net`` from x = 437 to 375 um, and
``clk_port_west_repeater_0_net`` from x = 375 to 314 um) leaves that row:
each net climbs 25 um north on M5, runs along y = 225.7 um on M4 and comes
back, about 50 um of wire more than the hop. The east branch's first hop
jogs 6 um. Per hop, at SS:

=============================== ============ ============ ============
Hop                             Placement    Global route Change
=============================== ============ ============ ============
West entry to repeater 0        45.6 ps      54.8 ps      +9.2 ps
West repeater 0 to 1            56.3 ps      72.8 ps      +16.5 ps
West repeater 1 to 2            56.0 ps      60.3 ps      +4.3 ps
East entry to repeater 0        44.3 ps      42.6 ps      -1.7 ps
East repeater 0 to 1            53.3 ps      48.4 ps      -4.9 ps
East repeater 1 to 2            53.0 ps      46.4 ps      -6.6 ps
Every later hop, both branches  --           --           -2.7 to -12.6 ps
=============================== ============ ============ ============

From placement to global-route parasitics the registers' mean moves
113.3 ps earlier (1,112.1 to 998.8 ps), the first leaf of the east column
89.6 ps and that of the west column 52.7 ps. So two things set the
column offsets at global route:

* The clock wires' estimate on placement parasitics (M5's resistance for
  every clock wire) is higher than the global route's, and the tree that
  feeds the registers' mean gains more from the difference than the long
  repeater branches, whose delay is mostly their buffers'. This moves both
  columns about 24 ps later against the mean (east -39.1 to -15.9 ps).
* The west branch's detour adds 30.0 ps over its first three hops, where
  the east branch's same hops gain 13.2 ps: 43 ps between them, against
  the 37 ps by which the west column's first leaf ends later than the
  east's.

The guides of the trial route that ``grt_balance.tcl`` sized the stages
on were not written, so whether the detour was already there is not known;
the trial read the west column at +15.3 ps with seven stages, about 55 ps
earlier than the final route with six. The detour lies where M4 along the
trunk's row is taken between x = 315 and 437 um. A route of the branch's
nets that the repairs cannot move (a routing layer range of M5 and up for
the branch nets, or the branch's buffers placed off that row) would remove
it; neither was tried, since detailed routing had started on this
database.

Excerpts of the partition's verdict lines, the top's tree, both global
route reports and the probes' output are in ``mended_rebuild/``, and the
placed top is pictured in ``mastic_dpr_mended_place.png``.

5. Not done
===========

* The top's detailed route, GDS and ``signoff`` run, and so its drop on
  the new grid, its shift-mode timing of ``scan_en`` and the own checks
  that read its final netlist. Detailed routing (``do-5_2_route``, eight
  threads) was started on the sized global route and stopped at the
  landing, 61 minutes in, halfway through its second pass: 13,672
  violations after the first pass (16,255 on the earlier layout,
  ``top_route.rst`` 4) and 7,872 at half of the second
  (``mended_rebuild/top_detailed_route_partial.txt``). It left no database.
* The west port column still ends about 40 ps after the registers' mean on
  global-route parasitics. Section 4.2 gives the cause that a later session
  traced (a 25 um detour of the west branch's first two hops, and the
  difference between the estimates of the main tree and of the repeater
  branches); it is not mended.
* ``make check-placed-mastic_dpr`` fails on the D pins of the four reset
  synchronizers' first stages, which the flow SDC leaves unconstrained
  (the sign-off SDCs bound them with ``set_max_delay``). That check was run
  on the top here for the first time; CI runs it on the partition only.
* The ``tool:`` rows of the top (``rtl``, ``equiv``) were not tried again:
  ``signoff run signoff/mastic_dpr.toml --only rtl`` stops at once, since it
  reads the top's ``6_final.odb``, which this build has not reached.
