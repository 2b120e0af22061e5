.. ===========================================================================
.. mended_route.rst : the top of the mended RTL and grid routed and mended
.. ===========================================================================

=================================================================
Run record: the top of the mended RTL and grid, routed and mended
=================================================================

This record follows ``mended_rebuild.rst``: the same build folder, the
top's sized global route (``5_1_grt.odb``) and the partition's routed and
mended database, with ``signoff 1.6d``.

1. Detailed route and finish
============================

Detailed routing ran with the flow's ``do-5_2_route`` at 14 threads (the
earlier, stopped attempt ran at eight): 1 h 26 min, 41.7 GB at its peak,
no violation after its last iteration
(``mended_route/top_detailed_route.txt``).

=========== ============ =================
Iteration   Violations   Wire length (um)
=========== ============ =================
0           13,672       502,146
1           1,471        500,917
2           1,014        500,774
3           77           500,793
4 to 7      27, 27, 6, 1 500,791 to 500,798
8           0            500,793
=========== ============ =================

Fill cells, the flow's finish stage (``do-5_3_fillcell do-5_route
do-5_route.sdc do-finish``) and its GDS (``do-gds``) followed. The final
report, with the flow's own drop analysis, took 21 min 38 s. Its figures,
on the flow SDC with both corners loaded
(``mended_route/top_finish_report.txt``):

=================================== ========================================
Figure                              Final report before any ECO
=================================== ========================================
Worst setup                         -65.73 ps (TNS -0.22 ns), slow corner
Worst hold                          -108.29 ps (TNS -42.7 ns)
Pins over the 320 ps slew limit     75, the worst 400.95 ps
Capacitance                         no pin over its limit
Flow's own worst drop (VDD)         13.4 mV, 2.13% (its own source model,
                                    not the bump sources that signoff reads)
=================================== ========================================

2. What the extraction changed
==============================

``mended_route/final_probe.tcl`` read ``6_final.odb`` with the final SPEF
for each corner and the flow SDC, and wrote the violating endpoints of each
corner to text files; the counts below were read from those files (the
probe's own count line used a pattern that matched no line in that run and
was mended afterwards, not run again).

================================== ============== ==============
Hold violators                     SS             FF
================================== ============== ==============
Register file data inputs          235            256
Register file address and enables  61             64
Ingress port registers, D and SI   238            379
Other registers, D and SI          72             87
Partition inputs and others        60             267
All (worst)                        666 (-108.3)   1,053 (-83.2)
================================== ============== ==============

The seven setup misses at SS all end at ``u_egress.hop1_valid`` and start
at a partition's ``pix_valid``, through three placement buffers, the last a
``BUFx2`` driving 31 fF at 206 ps slew.

``mended_route/branch_final.tcl`` compares the clock arrival along the long
branches on the global route's estimate (``5_1_grt.odb``) with the final
SPEF (``mended_route/branch_arrivals.txt``). From the estimate to the
extraction the register tree became much faster than the hand-built
branches:

=========================================== =============== ===============
Clock pin                                   SS: estimate to FF: estimate to
                                            extraction      extraction
=========================================== =============== ===============
A register file register (``read_addr_q``)  1,056.9 to      648.2 to
                                            838.5 (-218.4)  511.0 (-137.2)
Register file clock pin (``rclk``)          952.9 to        575.1 to
                                            890.6 (-62.3)   540.0 (-35.1)
West port register (``write_data[158]``)    1,034.3 to      634.5 to
                                            960.2 (-74.1)   592.0 (-42.5)
Registers' mean (signoff's)                 998.8 to 865.8  600.5 to 513.6
=========================================== =============== ===============

The trunk ahead of the branches moved by the same 38 ps (SS) and 24 ps
(FF) for all of them. Of the register's 218 ps at SS, 141 ps lie in the
register tree below ``clkbuf_regs_0_clk`` and 77 ps ahead of that buffer;
the branches moved 24 to 36 ps beyond the trunk at SS. Why
the global route's estimate is so much slower than extraction on the
register tree was not traced. So the register files' clock pins and both
port columns came out late against the registers that feed them, which
gives the hold misses above; and the egress registers on the register tree
came out early against the partitions that feed them, which gives the
setup misses.

3. Branch ECO
=============

``flow/mastic_dpr/route_eco.tcl`` in swap mode gained step 3c: with
``ROUTE_ECO_MACRO_LEAD`` set, the register files' branch (delay stages,
entry, repeaters, then the clock gates) goes to faster thresholds, one cell
at a time, while the worst distance of the register files' clock pins from
that lead before the top registers' mean falls. The first run stopped at a
bracket error in the new step, after the two port sides; the second ran to
its end (``logs/6_1_route_eco.log``, 17 minutes), and
``eco_apply.tcl`` replayed its 65 swaps on the routed database.

.. code-block:: text

   route_eco: before slow setup   -65.73 ps  hold  -108.29 ps
   route_eco: before fast setup   316.15 ps  hold   -83.19 ps
   route_eco: west port registers: 3, offsets slow 99.4, fast 86.5 ps
   route_eco: west port registers: 32 branch cells swapped, offsets slow -34.5, fast 33.9 ps
   route_eco: east port registers: 131, offsets slow 55.1, fast 40.7 ps
   route_eco: east port registers: 18 branch cells swapped, offsets slow -17.6, fast 17.2 ps
   route_eco: register file clock pins: 8, offsets slow 38.3, fast 39.5 ps, aim -50.0 ps
   route_eco: register file clock pins: 16 branch cells swapped, offsets slow -90.0, fast -10.1 ps
   route_eco: branches slow setup   -65.78 ps  hold   -53.56 ps
   route_eco: branches fast setup   280.11 ps  hold   -66.01 ps

A faster threshold shortens a buffer more at SS than at FF, so the swaps
cannot bring both corners to the aim: they stop where the two corners lie
on either side of it. The west side found only 3 of its 260 port registers:
``edge_groups`` follows a port through at most eight cells, and the global
route's hold repair had put longer buffer chains on most stream inputs. The
west offsets above are those three registers'.

4. Repair round
===============

``flow/mastic_dpr/repair_eco.sh`` ran the round ``mend`` at 14 threads on
the branch stage's extraction (``6_1_eco.spef``), with the options of the
fourth round of the earlier layout: sizing for slew and capacitance
(``REPAIR_ECO_ELECTRICAL=resize``), sizing and threshold swaps for setup,
hold buffers with a 5 ps margin, and the scan-enable and scan-in nets of
registers within 20 um of a changed cell routed again. In its session:

.. code-block:: text

   repair_eco: resize pass 1, 75 pins over a slew or capacitance limit
   repair_eco: resize pass 7, 32 pins over a slew or capacitance limit
   repair_eco: no stronger cell for place10560 (BUFx24_ASAP7_75t_SL)
   repair_eco: setup    slow setup     5.75 ps  hold   -53.56 ps
   Inserted 831 hold buffers.
   repair_eco: hold     slow setup     3.31 ps  hold    17.09 ps
   repair_eco: hold     fast setup   284.12 ps  hold     5.00 ps
   repair_eco: 1934 cells added, moved, resized or removed; 3498 nets touched
   repair_eco: 8171 more nets' wires destroyed on register pins {SE SI}

Sizing alone leaves 32 pins over the slew limit on the extraction that
the round reads, taken before its own routing. ``place10560``, at the
strongest buffer, drives 95 AND-gate inputs spread over 40 um of the west
edge (x = 5 to 8 um, y = 285 to 324 um); a net that size needs a split, a
new cell, which this option set does not add. On the routed extraction
``signoff`` finds none of these pins over, and three others (section 6).

The round's first detailed route stopped 6 minutes into its third
iteration (1,764 violations after the second) with ``DRT-1231`` on
``g_lane[2].u_queue/g_entry[25].value[0]$_DFF_P_/D``, a pin of a net that
the round had not touched. ``repair_eco.sh`` then started the route again
from the round's written database with that net's wires destroyed too, as
it is made to.

The second route ran to its tenth iteration (1 h 45 min; the seventh, a
"stubborn tiles" iteration, reached 44.9 GB) and left one violation: an M3
metal spacing between ``VSS`` and ``net10880`` at (297.900, 211.109) um.
The round's extraction of the routed database read:

.. code-block:: text

   repair_eco: routed   slow setup    -1.06 ps  hold    17.37 ps
   repair_eco: routed   fast setup   285.00 ps  hold    -3.87 ps

5. Threshold swaps, report and GDS
==================================

``flow/common/timing_eco.tcl`` on the round's extraction made two swaps
and could make no more: seven hold endpoints stay inside 0 ps at FF, the
worst a partition input, ``g_halo[2].u_westward.data[0][35]`` to
``u_part2``, at -1.31 ps.

.. code-block:: text

   timing_eco: before slow setup    -1.06 ps  hold     8.66 ps
   timing_eco: before fast setup   280.99 ps  hold    -3.87 ps
   timing_eco: setup round 1, 1 endpoints below 0.0 ps, 1 swaps
   timing_eco: hold round 1, 8 endpoints inside 0 ps, 1 swaps
   timing_eco: hold round 2, 7 endpoints inside 0 ps, 0 swaps
   timing_eco: after  slow setup     3.73 ps  hold     8.66 ps
   timing_eco: after  fast setup   280.99 ps  hold    -1.31 ps
   timing_eco: MISS setup 3.73 ps, hold -1.31 ps after 2 swaps

The final report and the GDS followed (``do-6_report do-gds`` without the
flow's drop analysis), and ``gds_cells.py`` drew the partition in the GDS.

6. Whole signoff run and own checks
===================================

``signoff run signoff/mastic_dpr.toml -j 10 --record`` ran on the
database that ``make eco-mastic_dpr`` wrote (console output
``mended_route/mastic_dpr_signoff.txt``), with the partition's views and
its own run of ``mended_rebuild.rst`` 3, and read:

.. code-block:: text

   SIGNOFF OPEN mastic_dpr (not signed off): 22 passed; open: equiv, rtl,
   routing, ir, slack, electrical, levels; not applicable: frozen, antenna,
   rebuilt, faults, record

============ ======== ========================================================
Check        Verdict  Figures
============ ======== ========================================================
slack        open     setup +3.73 ps at SS, +207.2 ps at TT, +311.3 ps at
                      FF; hold +10.3 ps at SS, +6.7 ps at TT, -1.31 ps at FF
                      on 7 of 18,994 endpoints (the partition input from
                      ``g_halo[2].u_westward.data[0][35]``), the same in
                      shift mode
electrical   open     3 pins over the 320 ps slew limit at SS in both
                      modes: ``place8832/Y`` 378.3 ps, ``place8829/Y`` 322.5
                      ps, ``place8569/Y`` 322.1 ps
routing      open     the one M3 spacing fault, ``VSS`` against
                      ``net10880`` at (297.909, 211.116) um
ir           open     2.81% on VDD (19.7 mV at ``u_part3``'s centre) and
                      2.75% on VSS (19.3 mV at ``u_part2``'s centre)
                      against 1.8%
equiv, rtl   open     the ``tool:`` rows: the 32 partition ``scan_in`` pins,
                      the same message as before
levels       open     the partition's own run is OPEN (size, rtl)
drc          pass     its items pass on the 608 windows that the deck ran (of
                      3,040); 418,832 markers lie in the 17 rules that stock
                      blocks break too and are not judged
clocks       pass     port register skew 43.9 ps at SS against 47.2 ps (the
                      worst ``u_ingress/write_data[136]``), 36.7 ps at FF
power        pass     221.1 mW, each partition counted at its own run's
                      47.0 mW
lock, size,  pass     every item; gatesim 24 of 24 items, bench 16 of 16,
design,               lvs 7 of 7
structure,
crossings,
bench,
coverage,
placement,
parasitics,
corners,
grid,
gatesim,
exceptions,
constrained,
sdc, macros,
mutants,
lvs, goals
============ ======== ========================================================

In shift mode ``scan_en`` is timed: its worst paths end at the
partitions' ``scan_en`` pins, setup +5,452.1 ps at SS (``u_part0``) and
hold +27.1 ps at FF (``u_part2``), read from the run's timing tables
(``timing/shift/CORNER/sta.tsv``).

The drop moved from 3.16% to 2.81% on VDD and stayed at 2.75% on VSS
(2.76% on the earlier layout). Both worst points are a partition's
centre, the one point at which the check loads each partition, so the
partition's whole current runs along its own M6 pin straps to it; the new
M9 pairs under every pad do not reach that.

``scripts/ir_maps.py`` on the run's drop maps, scaled to 1.25 times the
peak: 3.52% on VDD and 3.44% on VSS at the top, with the partition's
0.67% and 0.63%, 4.19% and 4.07% in all against 3% (4.62% on the earlier
layout).

The own checks on the same databases:

====================================== ========================================
Check                                  Result
====================================== ========================================
``scripts/scan_shift.sh``              pass: 8 chains of the partition (1,079
                                       to 1,080) and 8 of the top (5,424 to
                                       5,430 bits, through the partitions)
``scripts/four_state.sh``              pass, both levels
``scripts/latency.sh``                 pass: bank read to egress 19 cycles at
                                       the centre (at most 20), 27 for the
                                       first read, drain start 31
``scripts/flat_timing.sh``             fail: setup -2.0 ps at SS
                                       (``g_lane[3].u_queue/head_payload[40]``),
                                       hold -12.8 ps at FF (TNS -941.9 ps),
                                       the same in shift mode; every listed
                                       hold miss ends inside a partition
                                       (``u_distribution/rec_data[6]`` to
                                       ``u_part0/rec_data_q[6]`` the worst)
``scripts/slvt_share.py``              pass: 16.1% at the top, 32.5% in total
``scripts/utilization.py --check``     fail on the partition only (48.3%
                                       against 53%); the top 54.0%
``scripts/power_sources.py --check``   pass: 640 VDD and 640 VSS points, up
                                       to date in both configurations
====================================== ========================================

The flat timing reads the partitions' netlists and SPEF in place of their
views: the boundary hold that the views give as met, or 1.31 ps short,
reads up to 12.8 ps short there (``mended_route/top_flat_timing.txt``,
``top_flat_hold_path.txt``). The simulations' lines are in
``mended_route/top_own_simulations.txt``.
