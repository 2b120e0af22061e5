.. ===========================================================================
.. top_repair3_eco.rst : whole signoff runs of the second and third repair
..                       rounds' databases
.. ===========================================================================

=========================================================================
Run record: the second and third repair rounds and their whole runs
=========================================================================

1. Run
======

This record continues ``top_repair_eco.rst`` on the same machine and
build, with ``signoff 1.6d``. Its first input is the database that the
second repair round of commit c6b6eac made (``repair_eco.tcl`` with tag
``rep``, the second threshold round, final report and GDS), which
``build/`` held at commit 6d477b0. Sections 6 to 8 read the third round's
database, whose threshold round, report and GDS were made at commit
4af7eaf.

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

6. The third round to its end
=============================

The rest of the round's rule ran by hand on the routed database of
section 4.4, in the rule's order and with its settings: the third
threshold-swap round (``flow/common/timing_eco.tcl`` on
``6_1_rep3_routed.spef``, about 2 min), the final report and GDS
(``do-6_report do-gds``, about 5 min) and ``gds_cells.py`` (208 cells
drawn twice set right, as in the second round); ``6_1_repair3_eco.done``
was then touched, so that ``make`` takes the round as built.

6.1 The threshold round kept no setup swap
------------------------------------------

Its first run read -4.40 ps setup at SS on 7 endpoints (the ingress
registers ``u_ingress/write_data[226]`` to ``[230]``, behind the hold
buffers of the repair rounds, ``u_egress.hop1_valid[3]`` and one queue
register) and +1.61 ps hold at FF, and swapped nothing. The ECO session
had read -2.11 ps at SS on the same extraction (section 4.4), in the
session that had just extracted it; the cause of the 2.3 ps difference was
not traced. The threshold round reads the written database and the SPEF
alone, as ``signoff`` does.

A probe session on the same database (not committed) tried each cell of
the worst path (``s_axis_tdata[228]`` to ``u_ingress/write_data[228]``)
one faster threshold up: each swap raised the total negative slack from
-16.65 ps to about -12.3 ps and left the worst hold where it was, while
that endpoint's own hold at FF read +21.3 ps. The swaps were refused by
the script itself: it read the total negative slack with
``sta::total_negative_slack_cmd``, which returns seconds, compared it
against a step of 1e-3 and took a more negative total for better, so no
setup swap could ever be kept. Every setup round of the earlier top
rounds had logged 0 swaps (5, 4 and 7 endpoints in the route-mode,
second and third rounds); their hold rounds, which compare ps, were not
affected. Commit 4af7eaf reads the totals in ps through
``total_negative_slack`` and keeps a swap when the total rises toward
zero.

The round then ran again on the same input (``6_1_fill.odb`` as the
detailed route wrote it) and swapped 7 cells, five ``BUFx2`` hold buffers
from RVT to LVT and two ``BUFx3`` placement buffers from LVT to SLVT:
setup +0.36 ps at SS, hold +1.61 ps at FF in its session
(``top_repair3_eco/timing_eco_3.txt``). The final report and the GDS
were made again after it.

6.2 The router's two markers
----------------------------

Both markers that the detailed route left (``6_1_rep3_drc.rpt``) are
line-end spacing on M3 between a signal wire and the M3 pad of a VSS via
stack from the M2 rail to an M7 strap: ``net11041`` ends 14 nm above the
pad at (38.35 to 38.87, 206.80 to 206.84) um under the M7 strap at x =
38.34 um, and ``net10980`` at (265.15 to 265.67, 204.64 to 204.68) um
under the strap at x = 265.14 um (read from the database with an
OpenROAD Python session, not committed). Each such stack puts a 0.52 um
pad on M3 and M4 across the signal tracks at every rail under each M7
strap; the router left both after 15 iterations, as the second round had
left 22 of the same kind. Routing these two nets again alone would need a
detailed route on the whole top (35 min an iteration at 12 threads, and
every such route that kept the other wires has stopped with DRT-1231
unless all scan nets were routed again); it was not tried in this pass.

7. Whole signoff run on the third round's database
==================================================

``signoff run signoff/mastic_dpr.toml -j8 --record`` read the third
round's database, final netlist and GDS after its abstracts had been
written (console output ``top_repair3_eco/mastic_dpr_signoff_rep3.txt``;
1 h 37 min at 8 jobs beside the own checks of section 8). Its verdict was
SIGNOFF FAIL with 22 checks passed, and the one failed item was
``pending/*`` of the slack check: "nothing fails under the pending row
mastic_dpr:slack: remove the row". Every setup, hold, output, pulse-width
and period item passed in both modes at every corner. The row was removed
from ``signoff/pending``; ``signoff run --only slack`` after that read
the slack check again (section 7.1). Every other check is as the pending
rows now give it:

============ ======== ========================================================
Check        Verdict  Figures
============ ======== ========================================================
lock, size,  pass     every item
structure,
design,
crossings,
placement,
grid, bench,
parasitics,
corners,
coverage,
macros,
gatesim,
power,
exceptions,
clocks,
constrained,
sdc,
mutants,
lvs, goals
drc          pass     its items pass on the 608 windows that the deck ran (of
                      3,040); 418,429 markers lie in the 17 rules that stock
                      blocks break too and are not judged
slack        pass     setup +0.36 ps at SS (``s_axis_tdata[231]`` to
             (stale   ``u_ingress/write_data[231]``), +197.2 ps at TT, +304.0
             row)     ps at FF; hold +32.6 ps at SS, +18.5 ps at TT, +1.6 ps
                      at FF (``u_distribution/rec_data[82]`` to
                      ``u_part1/rec_data[18]``); output setup and hold,
                      pulse width and period pass
electrical   open     slew over 0.32 ns on 20 pins at FF in both modes, none
                      at SS or TT; no capacitance miss (section 7.2)
routing      open     2 M3 metal-spacing faults, ``VSS`` against ``net10980``
                      at (265.293, 204.684) um and ``net11041`` at (38.601,
                      206.844) um (section 6.2); opens, shorts and
                      ``inside`` pass
ir           open     3.16% on VDD, 2.76% on VSS against 1.8%, at the load
                      point of ``u_part2``, as on the earlier databases
equiv, rtl   open     the 32 partition ``scan_in`` pins (``tool:`` rows)
levels       open     the partition's own run is OPEN (size, rtl)
============ ======== ========================================================

Power over the scatter window was 220.88 mW (200.1 mW of macros); mutants
left the survivors 28 and 95 argued in ``first_pass.rst``. The run wrote
its figures to ``runs/signoff.csv`` (setup +0.000356 ns, hold +0.001607
ns, 6,372.8 um2 of top cells, 499,667 um of wire).
``scripts/ir_maps.py`` on this run and the partition's whole run read
3.950% on VDD and 3.453% on VSS at 1.25 times the scatter window's
power, 4.62% and 4.08% with the partition's share, against 3%: the same
as on the earlier databases (maps in ``top_repair3_eco/ir_maps/``).

.. image:: top_repair3_eco/ir_maps/mastic_dpr_VDD.png
   :width: 700
   :alt: the top's VDD drop at 1.25 times peak power on the third round's database

7.1 The slack check without the stale row
-----------------------------------------

With the row removed, ``signoff run signoff/mastic_dpr.toml --only slack
-j4`` (its own ``--out``) read the same database again: slack PASS, 36 of
36 items, setup +0.000356 ns and hold +0.001607 ns, SIGNOFF PARTIAL as a
run of one check must be (``top_repair3_eco/mastic_dpr_signoff_slack_rep3.txt``).
A second whole run with that list (``signoff run signoff/mastic_dpr.toml
-j8 --record``, at commit 8d1162e, 1 h 32 min beside a CI run in a clean
clone; console output ``top_repair3_eco/mastic_dpr_signoff_rep3_open.txt``)
read the same database: SIGNOFF OPEN, 23 checks passed, slack among
them; electrical, routing, ir, equiv, rtl and levels open with the same
figures as the first run, and the same 17 recorded figures.

7.2 Slew at FF
--------------

All 20 pins over the slew limit are loads of one net,
``g_lane[2].u_queue/net8524`` (66 loads, 73 to 81 fF at FF, 17.6 fF of
wire), worst ``g_lane[2].u_queue/_4696_/B1`` at 0.340 ns. Its driver
``place8533`` is the ``BUFx10`` that the round's resize passes took to
``BUFx16f`` (section 4.1); it is fed at 0.21 ns by an ``INVx8`` that
drives 59 loads. In a probe session on the database (not committed),
the driver's three thresholds read 0.338 ns (SLVT), 0.340 ns (LVT) and
0.342 ns (RVT) at that pin, so no swap mends it; the net and its feeding
net must be split by buffers, which means new cells and routing again.
The second round's 31 slew pins at SS and 4 capacitance pins are gone.

8. Own checks on the third round's database
===========================================

The views (``build/views/mastic_dpr``: netlist, SPEF, GDS, LEF and the
three timing views, each corner in a session of its own, about 1.5 min
each at 4 threads) were written from the third round's database first;
the clock-to-output arc of ``m_axis_tlast`` reads 1,006.2 ps (slow),
753.8 ps (typical) and 604.9 ps (fast) at the smallest load. The own
checks then ran one after the other beside the ``signoff`` run (last
lines in ``top_repair3_eco/own_checks_rep3.txt``):

=================================== ========= ==========================================
Script                              Verdict   Figures
=================================== ========= ==========================================
``scripts/flat_timing.sh``          FAIL      func SS setup -26.6 ps (1 endpoint); FF
                                              hold -10.0 ps (5 endpoints, -18.5 ps in
                                              all); shift SS setup +564.9 ps
``scripts/slvt_share.py``           PASS      33.9% partition, 16.2% top, 32.5% in all
``scripts/utilization.py``          FAIL      partition 48.3% (target 53%), top 54.0%
``scripts/power_sources.py``        PASS      the configurations' feed points are up to
                                              date
``scripts/four_state.sh``           PASS      no control output unknown after reset,
                                              both levels
``scripts/latency.sh``              PASS      19 cycles from a centre-row bank read to
                                              egress; drain start 31
``scripts/scan_shift.sh``           PASS      the partition's 8 chains (1,079 to 1,080
                                              cells) and the top's 8 (5,424 to 5,430,
                                              through the four partitions), 1,394 s
=================================== ========= ==========================================

Flat timing (``top_repair3_eco/flat_timing_rep3.txt``) reads the
setup path of the earlier slack row, ``u_part0/marker_done`` to
``u_core_control.markers_q``, 26.6 ps short at SS, where the top's
``signoff`` run, which times each partition through its slow view,
finds every path met (+0.36 ps at worst, on another path). On the second
round's database the two readings' worst setup paths had differed by 15.4
ps (-165.9 against -150.5 ps). Its hold misses at FF lie on the
partitions' input registers, as before: ``u_part1/rec_data_q[18]``
-10.0 ps (the path that the ``signoff`` run reads at +1.6 ps),
``u_part0/rec_data_q[18]`` -4.6 ps, ``u_part1/halo_from_w_valid_q``
-3.6 ps and two within 0.3 ps.

A session on the database through the partition's slow view (not a
committed script; both readings in ``top_repair3_eco/view_vs_flat.txt``)
reads the setup path at +9.3 ps, 35.9 ps better than flat. From the
output of the partition's clock driver ``clk_u_part0_driver`` (673.3 ps
there, 669.8 ps flat) to the output of the top's first buffer
``place10510`` it reads 730.1 ps: 4.0 ps of wire, the view's arc of
655.8 ps from ``clk`` to ``marker_done`` into a lumped 28.3 fF, and 70.3
ps to ``place10510/Y``. Flat, the same stretch takes 767.4 ps: 605.6 ps
to the output of the partition's output buffer ``output635`` (a
``BUFx2``), then 161.8 ps across the top net to ``place10510/Y``. The
difference thus lies where a weak partition output buffer drives a long
top net, which the view sees as a lumped load at its pin; a stronger
output buffer in the partition, or a top buffer at the pin, is expected
to shrink it (not tried). The hold difference on ``u_part1/rec_data_q[18]`` was not traced.
The clock arrival table is unchanged: ``clk_ctl``'s registers sit 3.7 ps
(SS) and 6.5 ps (FF) before ``clk``'s top registers on average (R14:
within 30 ps).

9. Open after this record
=========================

- The top's ``signoff`` run is OPEN on the rows listed in
  ``signoff/pending``: slew at FF on one net (20 pins), 2 M3 router
  faults, the drop, the two ``tool:`` rows and the partition's level.
  Setup and hold are met at every corner in both modes.
- Flat timing of both levels: setup -26.6 ps at SS on a partition output
  path and hold -10.0 ps at FF on partition input registers (section 8);
  the partition's timing views read these paths 35.9 ps and 11.6 ps
  better than its flat netlist; the setup difference lies on the top net
  behind the partition's ``BUFx2`` output buffer (section 8).
- The top's drop, and the west row pieces beside ``g_buffer[2]``, which
  need a new placement (``top_repair_eco.rst`` 3).
- DRT-1231 on scan pins of untouched registers in every detailed route
  that keeps the other wires; its cause inside the router is not known.
- ``make signoff`` now builds the third round's database (its rule runs
  the second round first), but has not been run from a clean checkout to
  its end; the third round's threshold round, report and GDS ran by hand
  in the rule's order (section 6).
