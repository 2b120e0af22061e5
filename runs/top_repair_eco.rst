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
queue register (``net10973``, 58 pins). The router's other threads went
on after the message, and the session was stopped by hand 15 minutes
later; ``repair_eco.sh`` then took the pin and started again, and was
stopped too, to start the second try below. The pin access report listed no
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
2            1,198        35 min
3            75           26 min
4 (guides)   29           2 min
5 (guides)   23           1 min
============ ============ ============

Detailed routing took 3 h 16 min at 6 threads and no DRT-1231 stop
came, so the scan-enable nets were the common cause of both stops. The
first pass took about as long as a whole reroute's at 14 threads: the
router goes over every tile of the top in it, and the 233 scan-enable nets
span the whole top. It left 23 violations on M3 (22 metal spacing, most of
them between VSS and scan-enable nets, and one end-of-line keep-out),
against the route-mode database's 11.

On the new extraction (``6_1_rep_routed.spef``) the session read:

=================== =========== =========== =========== ===========
Point               SS setup    SS hold     FF setup    FF hold
=================== =========== =========== =========== ===========
before (routed      -367.50 ps  +33.07 ps   +234.20 ps  -6.70 ps
extraction)
after the repairs   +0.33 ps    +33.07 ps   +272.24 ps  -6.70 ps
(same extraction)
routed              -150.46 ps  +31.89 ps   +272.19 ps  -6.18 ps
after the second    -150.46 ps  +31.89 ps   +275.12 ps  -3.77 ps
threshold round
=================== =========== =========== =========== ===========

The second threshold-swap round (``timing_eco.tcl`` on
``6_1_rep_routed.spef``; log excerpt ``top_repair_eco/timing_eco_2.txt``)
found no swap that helps (it could keep no setup swap at all until commit
4af7eaf, ``top_repair3_eco.rst`` 6.1). The worst path is now ``u_part3/marker_done``
to ``u_core_control.markers_q``: ``wire17499``, resized to
``BUFx2_ASAP7_75t_SL``, takes 80.6 ps where the ``HB1xp67`` took most of
the old miss, but the next stage, ``wire19237``, is one of the 10
``HB1xp67`` buffers that this round's ``repair_design`` put on new nets
without parasitics, and takes 192.6 ps. The cause of section 4's first
paragraph thus came back one level down: a repair that buffers long nets
on an extracted database has to give the new nets parasitics (an estimate
from the global route, or a second pass on the new extraction) before
``repair_timing`` trusts them, or avoid new buffers. Neither was run in
this pass; a third round costs another detailed route of about 3 h at
6 threads.

5. The repaired database's checks
=================================

The second threshold round, the final report and the GDS (with
``gds_cells.py``) then ran on it, and ``signoff run
signoff/mastic_dpr.toml --only slack,electrical,clocks,lvs,grid,macros
-j8`` read it (SIGNOFF PARTIAL, 23 min; console output
``top_repair_eco/mastic_dpr_partial.txt``; the pending rows were still
those of the route-mode database):

============ ==============================================================
Check        Repaired database
============ ==============================================================
grid, macros pass
clocks, lvs  pass
slack        setup -150.5 ps at SS on 4 endpoints (0.40 ns in all), worst
             ``u_part3/marker_done`` to ``u_core_control.markers_q``; hold
             met at SS and TT, -1.3 ps at FF on 7 endpoints (4.9 ps in
             all, ``s_axis_tdata[255]`` into ``u_ingress/write_data``)
electrical   slew over 0.32 ns on 31 pins at SS, 9 at TT, 23 at FF (worst
             ``load_slew19230/A``, 0.91 ns at SS); capacitance over 23.04
             fF on 4 pins (``wire19231/Y`` 46.3 fF, ``wire19233/Y`` 45.5
             fF), all on the ``HB1xp67`` buffers of this round's
             ``repair_design``
============ ==============================================================

Routing, DRC, IR and the rest of a whole run have not read the repaired
database. Against the route-mode database's whole run, setup is 217 ps
better and hold 0.3 ps better, and slew and capacitance are worse. The
pending rows now give the repaired database's figures, since it is the
one that ``make signoff`` builds and that ``build/`` holds.

.. image:: mastic_dpr_repair_eco.png
   :width: 700
   :alt: the routed top after the repair round, drawn from its GDS

``mastic_dpr_repair_eco.png`` was drawn by ``flow/common/gds_image.py``
from that GDS (M2 to M7).

The own scripts ran on its final netlist, SPEF and GDS (copied to
``build/views/mastic_dpr``), logs read to their verdict lines:

=================================== ========= ===========================================
Script                              Verdict   Figures
=================================== ========= ===========================================
``scripts/four_state.sh``           PASS      no control output unknown in 320 cycles
``scripts/latency.sh``              PASS      19 cycles from a centre-row bank read
``scripts/slvt_share.py``           PASS      16.3% at the top, 32.6% in total
``scripts/utilization.py``          FAIL      partition 48.3% (target 53%), top 54.0%
``scripts/power_sources.py``        PASS      configurations up to date
``scripts/flat_timing.sh``          FAIL      func SS setup -165.9 ps (TNS -19.5 ns),
                                              hold -27.3 ps at the ``m_axis_tlast``
                                              output budget; FF hold -7.6 ps; shift
                                              the same for hold; 0 unconstrained, 0
                                              unannotated
``scripts/scan_shift.sh``           PASS      every chain of both levels shifts (top
                                              chains 5,424 to 5,430 long), 1,938 s
=================================== ========= ===========================================
