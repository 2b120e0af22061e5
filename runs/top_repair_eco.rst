.. ===========================================================================
.. top_repair_eco.rst : whole signoff run of the route-mode top and its
..                      repair round on the routed extraction
.. ===========================================================================

=========================================================================
Run record: the top's whole signoff run and its repair round
=========================================================================

1. Run
======

This record continues ``top_route_eco.rst`` on the same machine and
build. Its input is the top database that the route mode of commit
51fcc64 routed again (``top_route_eco.rst`` 5 and 6), with the partition
and its views of ``first_pass.rst``; signoff was ``signoff 1.6d``.

2. Whole signoff run on the route-mode database
===============================================

``signoff run signoff/mastic_dpr.toml -j8 --record`` read the route-mode
database, its final netlist and its GDS (SIGNOFF FAIL, 1 h 56 min;
console output ``top_repair_eco/mastic_dpr_signoff.txt``). It is the
top's first whole run on a database that keeps the router's patches:

============ ======== ========================================================
Check        Verdict  Figures
============ ======== ========================================================
lock, size,  pass     every item
design,
crossings,
bench,
coverage,
placement,
grid,
parasitics,
corners,
power,
macros,
gatesim,
exceptions,
clocks,
constrained,
sdc,
mutants,
lvs, goals
structure    fail     its items pass; the pending row written for the 22
                      unread register-port inputs holds nothing now that they
                      are listed under ``[[allow]]`` (row removed)
drc          fail     its items pass on the 608 windows that the deck ran (of
                      the die's 3,040); 418,212 markers lie in 17 rules that
                      stock blocks break too and are not judged; the pending
                      row written for the database that had lost its patches
                      holds nothing (row removed)
slack        open     setup -367.5 ps at SS, 5 endpoints (0.70 ns in all);
                      hold met at SS and TT, -1.6 ps at FF on 8 endpoints
electrical   open     slew over 0.32 ns on 34 pins at SS, 5 at TT, 21 at FF;
                      capacitance over 23.04 fF on 3 pins (``wire17498/Y``
                      36.5 fF)
routing      open     5 M3 spacing faults to VSS, as the routing run of
                      ``top_route_eco.rst`` 6 found
ir           open     3.16% on VDD, 2.76% on VSS against 1.8% (section 3)
equiv, rtl   open     the 32 partition ``scan_in`` pins that ``[[inserted]]``
                      cannot name (``tool:`` rows)
levels       open     the partition's own run is OPEN (size, rtl)
============ ======== ========================================================

Power over the scatter window was 220.84 mW; mutants left survivors 28
and 95, the two argued in ``first_pass.rst``. The run wrote its figures to
``runs/signoff.csv`` (setup -0.3675 ns, hold -0.001553 ns, 6,354.6 um2 of
top cells, 498,942 um of wire).

``scripts/ir_maps.py`` needs the run's ``report.json``; it then ran on this run and the partition's
whole run of ``first_pass.rst`` (``scripts/ir_maps.py --signoff
mastic_dpr=... --signoff dpr_partition=build/signoff/dpr_partition``;
maps and their captions in ``top_repair_eco/ir_maps/``). At 1.25 times
the scatter window's power the top reads 3.950% on VDD and 3.453% on VSS
at the partitions' load points, and with the partition's own 0.674% and
0.629% the block reaches 4.62% and 4.08% against its 3%.

.. image:: top_repair_eco/ir_maps/mastic_dpr_VDD.png
   :width: 700
   :alt: the top's VDD drop at 1.25 times peak power; hottest along the west edge beside the ingress macros and above the partitions' row

3. Where the top's drop comes from
==================================

The ``ir`` check of the run in section 2 wrote the voltage at every
supply pin (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``) and the
current in every grid resistor (``ir/NET.current.csv``). Reading them
(not a check of the project's; the figures below are counts over those
files):

- Each partition instance has one load point in the voltage file, at its
  centre: ``u_part2`` at (498.192, 98.637) um reads 0.677882 V (3.16%),
  ``u_part3`` 3.12%, ``u_part0`` 3.04%, ``u_part1`` 2.39%. In the current
  file the partition's M6 pin straps, which span its whole width, carry
  about 1 mA each towards that centre line (for example 0.98 to 1.18 mA
  on the segments from x = 493.074 to 498.192 um, one per strap). The
  solver thus draws the whole partition (47.0 mW in the partition's own
  run) from the middle of its pin straps, and the drop along the straps
  from the top's landings to that line is in the top's figure. In the
  partition the same current is spread over its rows, and its own run,
  with its sources at the landings, reads 0.54%.
- The top's own cells (every supply pin outside the partitions, about 508,000
  rows in each file) read at most 2.84% on VDD and 2.75% on VSS. 169 of
  them on VDD and 67 on VSS are over 1.8%, all within x < 50 um and
  250 < y < 300 um: the row ends between the west edge of the die and
  the ingress macro ``g_buffer[2].u_regfile/u_macro`` (worst at (18.85,
  297.81) um, a filler beside ``g_buffer[2].u_regfile/u_gate.g_x2.u_icg``).
  Those row pieces are fed only along their M1 and M2 rails. Around the
  partitions the top's cells average 0.59% and peak at 1.57%
  (``clk_trunk_feed_3``).

The top's figure is therefore set by the point at which the solver loads
each partition, and, among the top's own cells, by the row pieces west of
``g_buffer[2]``. Neither has been changed: the first is how the check
loads a hardened block, the second needs a placement blockage or a strap
in that corner, which means placing and routing the top again.

4. Repair round on the routed extraction
========================================

``route_eco.tcl`` (route mode) repaired on the SPEF of the wiring before
it routed again, in which its new nets have no parasitics; that left an
``HB1xp67`` on a long net and the -367.5 ps setup miss
(``top_route_eco.rst`` 6). ``flow/mastic_dpr/repair_eco.tcl`` repairs
again on the routed database's own extraction (``6_1_eco_routed.spef``):
``repair_design``, then ``repair_timing -setup`` by sizing and threshold
swaps only, then ``repair_timing -hold`` with a 5 ps margin; unchanged
cells are locked during detailed placement; only the touched nets lose
their wires; the router's patches on every other wire are kept.

4.1 First try
-------------

``repair_eco.tcl`` at 6 threads, from the route-mode database after its
first threshold-swap round (SS setup -367.50 ps, FF hold -6.70 ps on the
routed extraction, all corners loaded in one session):

- ``repair_design``: 30 slew misses, 5 cells resized, 10 buffers; SS
  setup -59.80 ps;
- ``repair_timing -setup`` (sizing and threshold swaps): 4 cells resized,
  1 pin swap; SS setup +0.33 ps;
- ``repair_timing -hold -hold_margin 5``: 230 endpoints within the margin
  at FF, 10 hold buffers, FF hold still -6.70 ps (RSZ-0064);
- 41,665 unchanged cells locked; 49 nets touched, 29 of them routed
  before, and their wires destroyed; database written before detailed
  routing (``6_1_rep_pre_drt.odb``).

``wire17498`` became ``BUFx2_ASAP7_75t_R`` and ``wire17499``
``BUFx2_ASAP7_75t_SL``. ``repair_design``'s 10 new buffers are again
``HB1xp67`` cells on nets that have no parasitics in this session; the
routed extraction will show whether they hold.

Detailed routing kept every other wire. Its first pass reached 60% with
832 violations in 28 min and stopped with DRT-1231 on
``g_lane[2].u_queue/g_entry[18].value[38]$_DFF_P_/SE``, a scan-enable pin
on ``net10886`` (31 pins), which the ECO had not touched. The trial of
``top_route_eco.rst`` 4 had stopped on the scan-enable pin of another
queue register (``net10973``, 58 pins). The pin access report listed no
standard-cell pin without an access point (``#stdCellPinNoAp = 0``), and
neither register's cell had been swapped, so the cause inside the router
is not known.

4.2 Second try: every scan-enable net routed again
--------------------------------------------------

``REPAIR_ECO_REROUTE_PINS=SE`` makes the stage destroy the wires of every
net on a register's ``SE`` pin before detailed routing (233 nets), and
``flow/mastic_dpr/repair_eco.sh`` adds the pin of any further DRT-1231
stop and starts again from ``6_1_rep_pre_drt.odb``. The second try
started from that database at 6 threads.

============ ============ ============
Pass         Violations   Time
============ ============ ============
0            3,524        about 1 h
1            1,439        1 h 7 min
2            1,043 at 80% (running)
============ ============ ============

At this record's commit the detailed route was still in its third pass,
at 6 threads; no DRT-1231 stop had come, so the scan-enable nets were
the pins' common cause in both stops. The first pass took about as long
as a whole reroute's at 14 threads: the router goes over every tile of
the top in its first pass, whatever the number of touched nets, and 233
scan-enable nets span the whole top. The database that the stage writes,
its extraction, the second threshold-swap round, the final report and the
GDS follow in ``make signoff`` (``Makefile``, target of
``6_1_repair_eco.done``); the figures of this record's section 2 remain
those of the route-mode database until a run of the repaired one is
recorded here.
