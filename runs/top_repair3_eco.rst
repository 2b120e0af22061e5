.. ===========================================================================
.. top_repair3_eco.rst : whole signoff run of the second repair round's
..                       database and the third repair round
.. ===========================================================================

=========================================================================
Run record: the second repair round's whole run and the third round
=========================================================================

1. Run
======

This record continues ``top_repair_eco.rst`` on the same machine and
build, with ``signoff 1.6d``. Its first input is the database that the
second repair round of commit c6b6eac made (``repair_eco.tcl`` with tag
``rep``, the second threshold round, final report and GDS), which
``build/`` held at commit 6d477b0.

2. Whole signoff run on the second round's database
===================================================

``signoff run signoff/mastic_dpr.toml -j6 --record`` read that database,
its final netlist and GDS (console output
``top_repair3_eco/mastic_dpr_signoff_rep.txt``): SIGNOFF OPEN, 22
checks passed, 2 h 22 min at 6 jobs beside the third round's routing. It
is the second round's database's first whole run:

============ ======== ========================================================
Check        Verdict  Figures
============ ======== ========================================================
lock, size,  pass     every item
structure,
design,
crossings,
placement,
grid, bench,
coverage,
parasitics,
corners,
power,
macros,
gatesim,
exceptions,
constrained,
clocks, sdc,
lvs,
mutants,
goals
drc          pass     its items pass on the 608 windows that the deck ran (of
                      the die's 3,040); 418,298 markers lie in the 17 rules
                      that stock blocks break too and are not judged
slack        open     setup -150.5 ps at SS on 4 endpoints (0.40 ns in all,
                      ``u_part3/marker_done`` to
                      ``u_core_control.markers_q``); hold met at SS and TT,
                      -1.3 ps at FF on 7 endpoints (``s_axis_tdata[255]``
                      into ``u_ingress/write_data[255]``)
electrical   open     slew over 0.32 ns on 31 pins at SS, 9 at TT, 23 at
                      FF (``load_slew19230/A`` 0.91 ns at SS); capacitance
                      over 23.04 fF on 4 pins (``wire19231/Y`` 46.3 fF)
routing      open     23 M3 faults, as the router left them: 22 metal
                      spacing (``VSS`` against 18 signal nets, such as
                      ``net10868`` at (476.073, 200.904) um) and one
                      end-of-line keep-out (``net10980`` at (265.666,
                      204.684) um); opens, shorts and ``inside`` pass
ir           open     3.16% on VDD, 2.76% on VSS against 1.8%, at the load
                      point of ``u_part2``, as on the route-mode database
equiv, rtl   open     the 32 partition ``scan_in`` pins (``tool:`` rows);
                      ``signoff`` is still 1.6d, and the message is the same
levels       open     the partition's own run is OPEN (size, rtl)
============ ======== ========================================================

Power over the scatter window was 220.84 mW, as before; mutants left the
survivors 28 and 95 argued in ``first_pass.rst``. The run wrote its
figures to ``runs/signoff.csv`` (setup -0.15046 ns, hold -0.001315 ns,
6,356.3 um2 of top cells, 498,895 um of wire). ``scripts/ir_maps.py`` on
this run and the partition's read the same as on the route-mode
database: at 1.25 times the scatter window's power, 3.950% on VDD and
3.453% on VSS at the partitions' load points, 4.62% and 4.08% with the
partition's own share, against 3% (these maps were not committed; their
figures equal those of ``top_repair_eco/ir_maps/``).

3. Flat timing's port budgets
=============================

``scripts/flat_timing.sh`` had read hold -27.3 ps at SS on
``m_axis_tlast`` (``top_repair_eco.rst`` 5). Its worst hold path there
compared the egress register's launch (797.5 ps of clock latency) with a
capture reference of 921.8 ps, the clock pin of
``u_part3/u_lane/q_high_square_d1[17]``. The top's SDC sets its port
budgets against the register nearest the mean clock arrival
(``at_mean_arrival`` of signoff's ``sdc.tcl``); on the top's layout each
partition is a hardened block, and the mean is that of the top's own
8,451 registers (878.7 ps at SS). Read flat, the partitions' 34,556
registers (mean 1,016.6 ps) are counted too, and the reference moves into
a partition: the flat session then timed the ports against another
interface than the top's.

``scripts/flat_timing.tcl`` now leaves the partition instances' registers
out of that mean while the SDC is read (the clock-arrival table still
counts them), prints the reference pins (``REFERENCE`` lines), and fails
a session where a reference lies inside a partition or none is reported.
On the second round's views, func at SS alone (a development run, which
never passes) read:

=================== ============ ============ ============
Run                 setup WNS    setup TNS    hold WNS
=================== ============ ============ ============
before the change   -165.9 ps    -19,542.7 ps -27.3 ps
after the change    -165.9 ps    -674.2 ps    +10.3 ps
=================== ============ ============ ============

with the references ``g_lane[1].u_queue/g_entry[18].value[37]$_DFF_P_/CLK``
for ``clk`` and ``u_registers/r00[10]$_SDFFE_PN0P_/CLK`` for ``clk_ctl``,
both top registers. The script's self-test (``--self-test``: an SDC line
that names no port) still fails its session, as it must.

The whole script then ran on the second round's views (FLAT TIMING FAIL,
about 40 min; summary ``top_repair3_eco/flat_timing.txt``):

====== ====== ========= ========== ========= =========
Mode   Corner Setup WNS Setup TNS  Hold WNS  Hold TNS
====== ====== ========= ========== ========= =========
func   SS     -165.9 ps -674.2 ps  +10.3 ps  0
func   FF     +278.5 ps 0          -6.2 ps   -20.5 ps
shift  SS     +564.9 ps 0          +10.3 ps  0
shift  FF     +689.6 ps 0          -6.2 ps   -20.5 ps
====== ====== ========= ========== ========= =========

No endpoint is unconstrained and no loaded net lacks parasitics. Setup
misses on the slack row's path (``u_part3/marker_done`` to
``u_core_control.markers_q``). The worst hold at FF lies on top
registers into the partitions' input registers
(``u_distribution/rec_data[18]`` to ``u_part0/rec_data_q[18]``, -6.2 ps;
``u_part1/halo_from_w_valid_q`` -4.5 ps) and on
``u_ingress/write_data[250]`` to ``[255]`` (down to -1.0 ps), 13
endpoints in all. The top's ``signoff`` run times the partitions through
their views and reads its worst hold at FF as -1.3 ps, on
``u_ingress/write_data[255]``; the flat reading of the partition inputs
is some 5 ps worse, as ``signoff help closing`` (asap7) says to expect.
The clock arrival table is unchanged: ``clk_ctl``'s registers sit 2.7 ps
(SS) and 5.8 ps (FF) before ``clk``'s top registers on average (R14:
within 30 ps).

4. Third repair round
=====================

The second round's slew repair had put ``HB1xp67`` buffers on new nets
that had no parasitics in its session. Reading its log again showed why
that cell at all: ``repair_eco.tcl`` loads no dont-use list (the flow sets
``DONT_USE_CELLS``, which bars ``*xp*`` cells, only in its own stage
scripts), so the resizer took the weakest buffer it had.

The third round (``REPAIR_ECO_TAG=rep3``) reads the second round's
extraction ``6_1_rep_routed.spef``, in which every net is extracted as
routed, and changes three things:

- ``REPAIR_ECO_DONT_USE=1`` sets the flow's dont-use list;
- ``REPAIR_ECO_ELECTRICAL=resize``: slew and capacitance misses are
  mended by sizing the driving cell up, one drive step a pass, on nets
  that keep their parasitics; no cell is added for them;
- ``repair_timing -setup`` runs without buffer removal and with a 5 ps
  margin.

4.1 Repairs
-----------

From the ECO session's log (``top_repair3_eco/repair3_repairs.txt``):

=============================== =========== =========== ===========
Step                            SS setup    FF hold     Changes
=============================== =========== =========== ===========
read (second round's SPEF)      -150.46 ps  -6.18 ps
resize, pass 1 (48 pins over)                           26 cells
resize, pass 2 (9 pins over)                            1 cell
resize, pass 3                                          0 pins over
after the resizing              -138.69 ps  -9.49 ps
``repair_timing -setup``        +8.74 ps    -9.49 ps    7 resized (1 up,
                                                        6 threshold), 1
                                                        pin swap
``repair_timing -hold``         +8.74 ps    +5.12 ps    219 ``BUFx2``
(margin 5 ps)                                           hold buffers
=============================== =========== =========== ===========

The resized cells were five of the second round's ``HB1xp67`` buffers
(``wire19231``, ``wire19233``, ``wire19235``, ``wire19236`` and
``wire19237``, to ``BUFx2``), 14 ``BUFx2`` placement buffers (to
``BUFx3``), six inverters in ``u_distribution`` and one ``BUFx10`` in
``g_lane[2].u_queue`` (to ``BUFx16f`` in two passes). With
the ``HB`` cells barred, the hold repair needed 219 ``BUFx2`` where the
second round had used 10 ``HB1xp67``. 41,662 unchanged cells were locked
during detailed placement, which moved the 250 new and resized cells by
at most 9.2 um; 497 nets were touched. OpenROAD had already removed the wires of those nets (the
stage's own count of wires to destroy read 0; the written database has
wires on 41,970 of its 42,557 nets).

4.2 First try: DRT-1231 again
-----------------------------

The first try routed only the touched nets (``REPAIR_ECO_REROUTE_PINS``
empty), at 8 threads beside the whole run of section 2. Iteration 0 took
42 min (1,470 violations); 14 min into iteration 1 (about 30%), the
router stopped with DRT-1231 on
``g_buffer[0].u_regfile/write_data_q[10]$_DFF_P_/SE``, the scan-enable
pin of a register that the round had not touched, as in both earlier
rounds' first tries. ``repair_eco.sh`` started again with that pin's net
routed from the start; that start was stopped by hand in its first
minutes, and the round was started again from ``6_1_rep3_pre_drt.odb``
(``REPAIR_ECO_RESUME=1``) with every scan-enable net routed again, as in
the second round, and 10 threads.

4.3 Second start: DRT-1231 on a scan-in pin
-------------------------------------------

With the 233 scan-enable nets routed again, iteration 0 took 37 min
(6,128 violations) and iteration 1 37 min (1,066); 12 min into iteration
2 the router stopped with DRT-1231 on
``g_lane[0].u_queue/g_entry[9].value[29]$_DFF_P_/SI``, the scan-in pin
of another untouched queue register (log excerpt
``top_repair3_eco/drt_stops.txt``). Every DRT-1231 stop seen on this top (five, in the route stage's trial
of ``top_route_eco.rst`` 4 and in the second and third rounds) was on a
scan pin (``SE`` or ``SI``) of an ``SDFHx1`` register that the ECO had
not touched, in a detailed route that kept the other wires. The cause inside the router is not known.

4.4 Third start: scan-enable and scan-in nets routed again
----------------------------------------------------------

The round was started a third time from ``6_1_rep3_pre_drt.odb`` with
``REPAIR_ECO_REROUTE_PINS="SE SI"`` (9,097 nets lose their wires) at 12
threads; this is the rule that ``make eco3-mastic_dpr`` runs.
No DRT-1231 came. Iteration 0 took 35 min (10,797 violations, more than
the second start's 6,128, with 9,097 nets routed from their guides),
iterations 1 to 3 took 35, 16 and 14 min (1,272, 1,002 and 85), and the
first "stubborn tiles" iteration 28 min, in which the router peaked at
39.3 GB; detailed routing ended after its 15 iterations in 2 h 19 min
with 2 M3 metal-spacing violations (the second round had left 23). The
stage then filled, wrote ``6_1_fill.odb`` and extracted it to
``6_1_rep3_routed.spef``; on that extraction, all corners in the ECO
session, it read:

=================== =========== =========== =========== ===========
Point               SS setup    SS hold     FF setup    FF hold
=================== =========== =========== =========== ===========
read (second        -150.46 ps  +31.89 ps   +272.19 ps  -6.18 ps
round's SPEF)
after the repairs   +8.74 ps    +31.89 ps   +272.19 ps  +5.12 ps
routed              -2.11 ps    +32.55 ps   +272.39 ps  +1.61 ps
=================== =========== =========== =========== ===========

These are the ECO session's figures, not signoff's. The rest of the
rule (the third threshold-swap round, the final report, the GDS) and any
``signoff`` run on this database did not fit in this pass: ``build/``
now holds the third round's ``6_1_fill.odb`` and extraction beside the
second round's ``6_final`` files, which all figures of sections 2, 3 and
5 come from.

Since the round has not run to its end, ``make signoff`` still builds the
second round's database (its rule has its final report and GDS again), and
the third round stays a target of its own until it has.

5. The top's hand-off views
===========================

The top's LEF and timing views had last been written from an earlier
database, and its typical view had read the partition's slow view
(``ADDITIONAL_LIBS`` holds it). ``make abstract-mastic_dpr`` now gives the
typical session the partition's typical view. The three sessions ran, one
corner each, on the second round's ``6_final.odb`` and ``6_final.spef``
(about a minute each at 3 threads), and their files were copied to
``build/views/mastic_dpr/``. The clock-to-output arc of ``m_axis_tlast``
reads 1,005.7 ps (slow), 753.5 ps (typical) and 604.7 ps (fast) at the
smallest load, so the fast view does not carry the slow corner's delays.
The views are written from the flow SDC, which sets a driving cell on the
inputs (``BUFx4``), so their input arcs include that cell's delay; a user
who drives the inputs otherwise must allow for that.

6. Open after this record
=========================

- Setup -150.5 ps at SS, hold -1.3 ps at FF, slew on 31 pins and
  capacitance on 4 on the database that ``make signoff`` builds. The
  third round's routed database reads -2.11 ps and +1.61 ps in its ECO
  session; its threshold round, final report, GDS and ``signoff`` run
  are still to come.
- 23 M3 router faults on the second round's database, 2 on the third's.
- The top's drop (section 2), and the west row pieces beside
  ``g_buffer[2]``, which need a new placement.
- Flat hold -6.2 ps at FF on the partitions' input registers (section 3).
- DRT-1231 on scan pins of untouched registers in every detailed route
  that keeps the other wires; its cause inside the router is not known.
