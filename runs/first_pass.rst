.. ===========================================================================
.. first_pass.rst : both levels to GDS and through signoff
.. ===========================================================================

===============================================================
Run record: first whole pass, both levels to GDS and signoff
===============================================================

1. Run
======

This run continues ``top_scan_groups.rst`` on the same machine and build:
the partition built from commit 148d4ec with the flow of 1a93779, and the
top's global route of that record (chains by clock gate, tree and global
route on partition views of the tree stage with clock wires on M5). Nothing
was built again before detailed routing. The partition's views in
``build/flow/dpr_partition/results`` are those of its routed database,
written one corner a session; the top was routed, filled and reported on
them (``PARTITION_RESULTS`` at its default).

The sign-off runs were made from commit 74d7598 plus the changes of the
commit that brings this record (the top's timing ECO reading the flow SDC,
which changes no input of either run).

2. Partition sign-off
=====================

``signoff run signoff/dpr_partition.toml -j 4`` ran to its end on the
partition's final database (85 minutes). Its console output is kept in
``first_pass/dpr_partition_signoff.txt``.

.. code-block:: text

   SIGNOFF OPEN dpr_partition (not signed off): 26 passed; open: size, rtl;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures equal those of ``runs/signoff.csv`` (the record check passed
18 of 18 items): setup +18.1 ps at SS, hold +2.56 ps at FF, IR drop 0.54%
(3.77 mV), power 47.0 mW in the scatter window with 16.0 mW of macro
charge, no DRC violation in the 80 windows that the deck ran on, no router
violation, utilization 48.3%, lines 99.9% and branches 99.7%, mutants
100% of all and 95% of control (survivor 97, argued equivalent in commit
c264d42). ``size`` (111,257 logic cells against 90,000) and ``rtl``
(1,169 of 8,347 registers unproved) are open in ``signoff/pending`` as
before.

3. Top detailed routing and finish
==================================

Detailed routing of the top ran at eight threads from the global route of
``top_scan_groups.rst`` for 3 h 47 min and stopped after its eight passes
(``DETAILED_ROUTE_END_ITERATION = 8``) with 14 violations: 4 M3 spacing
faults to VSS and 10 recheck markers, at the west port column (x = 5 to
6.3 um) and above the partitions (x = 361 to 411 um, y = 205 to 227 um).

=========== ========== =========
Pass        Violations Minutes
=========== ========== =========
0           14,464     54
1           1,715      56
2           1,258      about 25
3           about 200  16
4           40         7
5 to 7      31, 30, 30 4 to 6
8           14         47
=========== ========== =========

The eighth pass grew to a peak of 47.3 GB of the machine's 48 GB; a swap
file was added during the run so that it was not stopped. The next build
should route the top at fewer threads or with a smaller last pass.

The flow's final report stopped at its power-grid check (PSM-0069): the
four ingress macros' VDD and VSS were not connected. The ingress grid in
``flow/mastic_dpr/pdn.tcl`` put M5 straps over the macros and joined them to
M7, but M5 and M7 both run north-south and never cross. The report was then
run with the flow's own IR step left out (``PWR_NETS_VOLTAGES`` and
``GND_NETS_VOLTAGES`` empty), so that a database, netlist, SPEF and GDS were
written for ``signoff`` to judge; the cut-off grid stands in the ``grid``
and ``macros`` rows below. ``pdn.tcl`` now adds horizontal M6 straps over
the macros with M5-M6 and M6-M7 connections. That change was tried on a
floorplan of the top only (``check_power_grid``, a session command, not
committed): the macros' supply pins were reported cut off before it and
not after it. It has not been taken through placement or routing.

4. Top timing ECO
=================

The ECO of ``flow/common/timing_eco.tcl`` ran on a copy of the finished
database, beside the sign-off run, with the flow SDC (func constraints with
``scan_en`` free, so that the shift hops are timed for hold in the same
session) and up to 24 hold rounds:

.. code-block:: text

   timing_eco: before slow setup    43.45 ps  hold   -31.84 ps
   timing_eco: before fast setup   268.82 ps  hold   -79.43 ps
   timing_eco: hold round 1, 43 endpoints inside 0 ps, 3 swaps
   timing_eco: hold round 2, 42 endpoints inside 0 ps, 0 swaps
   timing_eco: after  fast setup   268.82 ps  hold   -79.43 ps

Threshold swaps cannot mend these: the worst paths already run through the
slowest threshold, or through the clock tree, which the ECO leaves alone.
The sign-off run below was made on the database before the ECO, whose three
swaps changed no reported figure.

5. Top sign-off
===============

``signoff run signoff/mastic_dpr.toml -j 10 --record`` ran on the
finished top to its end (about 2 h 12 min, drc the longest at 7,924 s); its
console output is in ``first_pass/mastic_dpr_signoff.txt``. It wrote the
top's figures to ``runs/signoff.csv`` for the first time.

.. code-block:: text

   SIGNOFF FAIL mastic_dpr (not signed off): 12 passed; failed: gatesim, equiv,
   rtl, structure, crossings, macros, grid, routing, power, ir, drc, lvs,
   parasitics, slack, clocks, electrical; open: levels

By check:

- Pass: lock, size, design, bench (16 of 16), placement, coverage, corners,
  exceptions, constrained, sdc, mutants (survivors 28 and 95, argued
  equivalent in commit c264d42).
- Setup is met at every corner in both modes (worst func SS path +570.5 ps
  in the signoff report; the flow's own figure after routing +43.45 ps).
- Fail: ``slack`` (hold -31.8 ps SS, -63.8 ps TT, -79.4 ps FF, 38 endpoints
  at FF, worst ``u_distribution/rec_data[44]`` into the SI of
  ``g_buffer[0].u_regfile/read_data[8]``), ``electrical`` (slew on 35 pins
  at SS), ``parasitics`` (115 clock nets without parasitics), ``grid`` and
  ``macros`` (ingress macros' supply cut off), ``clocks`` (port register
  skew 101.4 ps at SS against at most 47.2 ps, one clock slew), ``lvs``
  (the partition cell in the top's GDS differs from its library) and
  ``routing`` (4 M3 spacing faults).
- Error: ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``,
  ``ir`` and one ``gatesim`` item could not read the final netlist, in
  which 115 clock nets that ``flow/mastic_dpr/cts_repair.tcl`` made carry
  the names of their driving buffers (``clk_ctl_delay_0``,
  ``clk_trunk_root``). ``cts_repair.tcl`` now adds ``_net`` to those
  names; that change has not been run. The missing parasitics are very
  likely the same naming fault, not traced further.
- ``drc`` fails 6 of 8 items (deck on 608 of 3,040 windows): the partition
  cell differs from its library as in ``lvs``, 59,333 V6 spacing markers in
  the grid's via arrays (the deck advises a wider ``-cut_pitch`` on
  ``add_pdn_connect``), and M4 bend, spacing and width markers near
  x = 769 to 775 um, y = 181 to 195 um, which stock blocks do not have;
  not traced.
- ``levels`` is open because the partition's run is OPEN (size, rtl).

Each miss stands in ``signoff/pending`` with its figure.

6. Own checks on the final databases
====================================

Run one by one on both levels' final netlists and databases:

================================ ======= ==========================================
Script                           Result  Figure or cause
================================ ======= ==========================================
``slvt_share.py``                pass    32.7% in total (partition 33.9%, top 17.0%)
``power_sources.py --check``     pass    64 VDD and 64 VSS bumps; tomls up to date
``utilization.py --check``       fail    partition 48.3% against 53%; top 53.9%
``flat_timing.sh``               fail    hold -31.8 ps SS, -79.4 ps FF in both
                                         modes; 605 loaded nets without parasitics
``scan_shift.sh``                fail    Verilator cannot read the top netlist
                                         (the net and cell names above)
``four_state.sh``                fail    the partition level ran; Icarus cannot
                                         read the top netlist
``latency.sh``                   fail    Icarus cannot read the top netlist
``ir_maps.py``                   not run waits for the top's ``ir`` check
================================ ======= ==========================================

7. Picture
==========

.. image:: mastic_dpr_route.png
   :width: 600
   :alt: top after finish, drawn from its database with fill cells: the north strip filled, the partitions drawn by their power straps only

``mastic_dpr_route.png`` was drawn by ``flow/common/layout_image.py`` from
``6_final.odb``. The partition's LEF was not picked up by the picture
script, so the partitions show only as the top's straps over them, and the
filled north strip hides its cells; ``mastic_dpr_scan_groups.png`` shows
the same placement at global route.
