.. ===========================================================================
.. close_route.rst : the top's repair rounds "close" and "tidy" and their signoff runs
.. ===========================================================================

===================================================================================
Run record: the top's repair rounds "close" and "tidy" and their whole signoff runs
===================================================================================

This record follows ``mended_route.rst``: the same build folder, the
mended database that ``make eco-mastic_dpr`` had written there (its whole
``signoff`` run in ``mended_route.rst`` 6), the partition's routed and
mended database and views of ``mended_rebuild.rst``, and ``signoff 1.6d``.
The round ran with the files of commit 1900815 (then in the working
tree), through the make target
``build/flow/mastic_dpr/results/6_1_close_eco.done`` with the mend stage's
result taken as made (``make -o``).

1. What the round aims at
=========================

The mended layout left, in its whole run: hold -1.31 ps at FF on seven
endpoints, three pins over the slew limit at SS, one M3 spacing marker;
and in the own flat timing, hold -12.8 ps at FF on paths into the
partitions and setup -2.0 ps at SS on a top path
(``g_lane[3].u_queue/head_payload[40]``) that the top's own timing read at
+3.7 ps.

``close_route/boundary_probe.tcl`` read the mended ``6_final.odb`` with its
final SPEF and the flow SDC (``close_route/boundary_probe.txt``). Of the
916 partition input pins, 294 had less than 15 ps of hold slack at FF.
The worst flat miss, ``u_part0/rec_data[6]``, reads +1.83 ps with the
partition's view and -12.8 ps flat. The flat path derates the partition's
own clock path (about 240 ps at FF from its ``clk`` pin) late by the SDC's
5% as part of the capture clock, while the view's hold time at the pin
carries it as one number. Raising the partition's hold checks by a
derate (``set_timing_derate -early -cell_check`` on ``dpr_partition``;
``-late`` changed no hold slack) gave:

======================== ========================== ==========================
Derate on the partition  ``u_part0/rec_data[6]``    Inputs below 0 ps / 15 ps
======================== ========================== ==========================
none                     +1.83 ps                   1 / 294
-early 1.05              -6.00 ps                   100 / 350
-early 1.10              -13.84 ps                  297 / 371
======================== ========================== ==========================

At 1.10 the pin reads close to the flat figure. 340 inputs then lie below
5 ps, and the worst setup slack of any of them is +469 ps at SS. The
round therefore repairs hold with that margin in its own session only
(``flow/mastic_dpr/close_margins.tcl``); the sign-off SDC and the views
are unchanged.

2. Repair round "close"
=======================

``flow/mastic_dpr/repair_eco.sh`` ran the round at 14 threads on the
mended database's final SPEF (``6_final.spef``), with the options of the
mend round and: ``close_margins.tcl`` as its edits, setup sized to a
10 ps margin (``-setup_margin 10``, sizing and threshold swaps only), and
``net10880`` (the wire at the mended layout's M3 marker) routed again.
In its session (``close_route/close_round_log.txt``):

.. code-block:: text

   repair_eco: before   fast setup   285.00 ps  hold    -1.31 ps
   repair_eco: edits    fast setup   285.00 ps  hold   -16.70 ps
   repair_eco: resize pass 1, 3 pins over a slew or capacitance limit
   repair_eco: setup    slow setup    10.44 ps  hold     9.15 ps
   Found 453 endpoints with hold violations.
   Inserted 44 hold buffers.
   repair_eco: hold     fast setup   285.00 ps  hold     5.01 ps
   repair_eco: 610 cells added, moved, resized or removed; 1217 nets touched
   repair_eco: 7443 more nets' wires destroyed on register pins {SE SI}

The three slew pins' drivers (``place8832``, ``place8829``, ``place8569``)
went from ``BUFx2`` to ``BUFx3``, and setup repair resized nine cells (eight
threshold swaps). The hold repair reported 44 insertions (RSZ-0032); the
database gained 599 ``BUFx2_ASAP7_75t_R`` cells, counted by comparing the
components of the two final DEFs, so that count is of insertion points,
not cells. No cell was removed and no unchanged cell moved.

Detailed routing ran 10 iterations in 1 h 26 min at 14 threads, 47.1 GB at
its peak in the sixth ("stubborn tiles") iteration; nothing else of size
ran beside it:

=========== ============ =============
Iteration   Violations   Time
=========== ============ =============
0           9,855        23 min
1           1,247        22 min
2           971          11 min
3           70           9 min
4, 5        30, 30       3 min
6           2            17 min
7 to 10     2            1 min
=========== ============ =============

The two markers left are M3 metal spacing between ``VSS`` and a
scan-enable net: ``net10880`` at (297.900, 211.109) um, the mended layout's
marker again although the net was routed from the start, and ``net10915``
at (38.556, 222.989) um. The round's extraction read setup +13.57 ps at SS
and hold -0.12 ps at FF.

``flow/common/timing_eco.tcl`` found the one endpoint inside 0 ps, the
register file input ``g_buffer[2].u_regfile/u_macro/wdata_in[11]`` at
-0.12 ps, and no cell left to slow on it (0 swaps). The final report and
the GDS followed (``do-6_report do-gds`` without the flow's drop analysis,
then ``gds_cells.py``). The round took 1 h 40 min from its start to the
GDS.

3. Whole signoff run
====================

``signoff run signoff/mastic_dpr.toml -j 10 --record`` ran on the round's
database (console output ``close_route/mastic_dpr_signoff.txt``, 1 h 5
min), with the partition's views and its own run of
``mended_rebuild.rst`` 3:

.. code-block:: text

   SIGNOFF OPEN mastic_dpr (not signed off): 22 passed; open: equiv, rtl,
   routing, ir, slack, electrical, levels; not applicable: frozen, antenna,
   rebuilt, faults, record

============ ======== ========================================================
Check        Verdict  Figures
============ ======== ========================================================
slack        open     setup +13.57 ps at SS, +210.3 ps at TT, +311.3 ps at
                      FF; hold +10.1 ps at SS, +6.8 ps at TT, -0.116 ps at
                      FF on 1 of 18,994 endpoints
                      (``g_buffer[2].u_regfile/write_data_q[11]`` to the
                      register file's ``wdata_in[11]``), the same in shift
                      mode
electrical   open     2 pins over the 320 ps slew limit at SS in both
                      modes, both on one net: ``hold20711/A`` at 339.0 ps
                      and its driver's output ``place8557/Y`` at 327.7 ps;
                      none of the three pins of the mended layout
routing      open     the two M3 spacing markers of section 2
ir           open     2.81% on VDD (19.7 mV at ``u_part3``'s centre) and
                      2.75% on VSS (19.3 mV at ``u_part2``'s centre)
                      against 1.8%, as on the mended layout
equiv, rtl   open     the ``tool:`` rows: the 32 partition ``scan_in`` pins,
                      the same message, tried again on this layout
levels       open     the partition's own run is OPEN (size, rtl)
drc          pass     its items pass on the 608 windows that the deck ran (of
                      3,040); 418,959 markers lie in the 17 rules that stock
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

In shift mode ``scan_en`` is timed: its worst paths end at the partitions'
``scan_en`` pins, setup +5,450.9 ps at SS (``u_part0``) and hold +27.0 ps
at FF (``u_part2``), read from the run's timing tables
(``timing/shift/CORNER/sta.tsv``). The run wrote its figures to
``runs/signoff.csv`` (``--record``).

``close_route/fault_probe.tcl`` read the round's database around the two
markers (``close_route/fault_probe.txt``). Each lies at the M3 pad of a
``VSS`` via stack from the M2 rail to an M7 strap (x 297.538 to 298.082 um
and 38.338 to 38.882 um), the class that ``eco5_edits.tcl`` mended on the
layout routed before commit 0cfe492. In the row below each rail stands a
register, flipped (``FS``) so that its ``SE`` pin (a strip from 0.211 to
1.229 um of its width) runs just under the rail, and under the stack's
column: ``g_lane[0].u_queue/g_entry[19].value[32]``
at x = 297.378 um on ``net10880``, and
``g_buffer[2].u_regfile/read_data[20]`` at x = 37.476 um on ``net10915``.
Routing the net again does not help while the pin stays there.

4. Own checks
=============

On the same databases (``close_route/top_own_checks.txt``,
``close_route/top_flat_timing.txt``):

====================================== ========================================
Check                                  Result
====================================== ========================================
``scripts/flat_timing.sh``             fail: hold -0.1 ps at FF on one
                                       endpoint, the register file input of
                                       section 3, in both modes; setup +5.5
                                       ps at SS; every partition input met
                                       (the worst
                                       ``u_part1/halo_from_w_data_q[11]``
                                       at +0.4 ps)
``scripts/scan_shift.sh``              pass: 8 chains of the partition (1,079
                                       to 1,080) and 8 of the top (5,424 to
                                       5,430 bits, through the partitions)
``scripts/four_state.sh``              pass, both levels
``scripts/latency.sh``                 pass: bank read to egress 19 cycles at
                                       the centre (at most 20), 27 for the
                                       first read, drain start 31
``scripts/slvt_share.py``              pass: 15.8% at the top, 32.5% in total
``scripts/utilization.py --check``     fail on the partition only (48.3%
                                       against 53%); the top 54.0%
``scripts/power_sources.py --check``   pass: 640 VDD and 640 VSS points, up
                                       to date in both configurations
``scripts/ir_maps.py``                 4.19% on VDD and 4.07% on VSS in all
                                       at 1.25 x peak, against 3%
====================================== ========================================

The flat timing's boundary hold moved from -12.8 ps to +0.4 ps at its
worst: the margin of section 1 did what it was set for. Its setup moved
from -2.0 ps to +5.5 ps with the round's 10 ps sizing margin.

5. Round "tidy"
===============

``flow/mastic_dpr/tidy_edits.tcl`` moves the two registers of section 3
east until their ``SE`` strip clears the stack's column (to x = 38.988 and
300.186 um), sizes ``place8557`` up one step (``BUFx2`` to ``BUFx3``; both
slew pins lie on its net), keeps ``close_margins.tcl``, and lets the
repairs mend the register file input. The round was started four times:

- The first start, at 6 threads beside the whole run, sized ``place8557``
  up twice, since both pins name one net. It was stopped, and the script
  takes each driver once since.
- The second stopped at the end of the incremental global route with
  ``GRT-0116`` (congestion left), which the close round's route had not
  met. Where the overflow lies was not read. ``repair_eco.tcl`` gained
  ``REPAIR_ECO_GRT_ARGS``, and the tidy stage passes ``-allow_congestion``
  and a congestion report file, so that detailed routing meets the
  overflow; no report file was found afterwards.
- The third warned ``GRT-0115`` and went on: 33 cells changed (30 new
  ``BUFx2_ASAP7_75t_R`` cells from 23 hold insertions for 34 endpoints,
  the resized driver, the two moved registers), 72 nets touched, and 2,457
  scan nets of registers within 10 um routed again. It was stopped in its
  detailed route's first iteration, to run at 14 threads with nothing
  large beside it (``TIDY_ECO_CORES``).
- The fourth started from the third's written database
  (``REPAIR_ECO_RESUME=1``, the same cells and nets) and ran to its end.

Its detailed route took 56 min 45 s at 14 threads (peak 29.1 GB):

=========== ============ =============
Iteration   Violations   Time
=========== ============ =============
0           3,978        20 min
1           687          18 min
2           561          6 min
3           21           6 min
4, 5        11, 1        5 min
6 to 10     1            1 min
=========== ============ =============

The two markers of section 3 are gone. One is left, of the same class:
``VSS`` against ``net10844`` at (314.136, 213.809) um, at the M3 pad of the
``VSS`` stack at x = 313.738 to 314.282 um, above the ``SE`` strip of the
flipped register ``g_lane[1].u_queue/g_entry[7].value[9]`` at x = 313.578
um (``close_route/tidy_fault_probe.txt``), one of the scan nets that the
round routed again. The round's extraction read setup +10.48 ps at SS and
hold +0.31 ps at FF; the threshold swaps then found nothing to do (setup
+13.37 ps, hold +0.31 ps). The round took 1 h 5 min from the fourth
start to the GDS.

6. Whole signoff run after the round "tidy"
===========================================

``signoff run signoff/mastic_dpr.toml -j 9 --record`` ran on the tidy
round's database (console output ``close_route/tidy_signoff.txt``, 55
min), with the partition's views and its own run of
``mended_rebuild.rst`` 3. A first start of it was stopped after four
minutes: its slack and electrical checks failed only because the pending
rows ``mastic_dpr:slack`` and ``mastic_dpr:electrical`` had nothing left to
hold ("remove the row"); the rows were removed and the run started again.

.. code-block:: text

   SIGNOFF OPEN mastic_dpr (not signed off): 24 passed; open: equiv, rtl,
   routing, ir, levels; not applicable: frozen, antenna, rebuilt, faults

============ ======== ========================================================
Check        Verdict  Figures
============ ======== ========================================================
slack        pass     setup +13.59 ps at SS, +209.0 ps at TT, +310.9 ps at
                      FF; hold +10.1 ps at SS, +6.7 ps at TT, +0.31 ps at
                      FF (the register file input of section 3), the same
                      in shift mode
electrical   pass     no pin over a limit; the worst slew 318.8 ps at SS
                      (``u_distribution/_2090_/A2``), the worst
                      capacitance 12.8 fF at FF
routing      open     the one M3 spacing marker of section 5
ir           open     2.81% on VDD and 2.75% on VSS against 1.8%, at the
                      same points as before
equiv, rtl   open     the ``tool:`` rows: the same message, tried again
levels       open     the partition's own run is OPEN (size, rtl)
drc          pass     its items pass on the 608 windows that the deck ran (of
                      3,040); 418,945 markers lie in the 17 rules that stock
                      blocks break too and are not judged
clocks       pass     port register skew 44.2 ps at SS against 47.2 ps (the
                      worst ``u_ingress/write_data[136]``), 36.5 ps at FF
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

In shift mode ``scan_en`` is timed: setup +5,446.9 ps at SS (``u_part0``)
and hold +27.0 ps at FF (``u_part2``), read from the run's timing tables.
The run wrote its figures to ``runs/signoff.csv`` (``--record``), in place
of those of section 3.

The own checks on the same databases (``close_route/tidy_own_checks.txt``,
``close_route/tidy_flat_timing.txt``):

====================================== ========================================
Check                                  Result
====================================== ========================================
``scripts/flat_timing.sh``             pass: setup +5.6 ps at SS, hold 0.0 ps
                                       at FF (``u_part1/halo_from_w_data_q[11]``,
                                       met by less than 0.05 ps; the register
                                       file input +0.3 ps), the same in shift
                                       mode
``scripts/scan_shift.sh``              pass: 8 + 8 chains (the top's 5,424 to
                                       5,430 bits)
``scripts/four_state.sh``              pass, both levels
``scripts/latency.sh``                 pass: 19 cycles at the centre, 27 for
                                       the first read, drain start 31
``scripts/slvt_share.py``              pass: 15.8% at the top, 32.5% in total
``scripts/utilization.py --check``     fail on the partition only (48.3%
                                       against 53%); the top 54.0%
``scripts/power_sources.py --check``   pass
``scripts/ir_maps.py``                 4.19% on VDD and 4.07% on VSS in all
                                       at 1.25 x peak, against 3%
====================================== ========================================

7. Pictures
===========

``mastic_dpr_close_route.png`` and ``mastic_dpr_tidy_route.png`` were drawn
by ``flow/common/gds_image.py`` from the final GDS of the round "close" and
of the round "tidy".
