.. ===========================================================================
.. top_repair4_eco.rst : the top's fourth repair round, its whole signoff
..                       runs and own checks, and the fifth round
.. ===========================================================================

=========================================================================
Run record: the fourth repair round of the top
=========================================================================

1. Run
======

This record continues ``top_repair3_eco.rst`` on the same machine and
build, with ``signoff 1.6d``. Its input is the third repair round's
database (``6_1_fill.odb`` after the third threshold round, which
``6_final.odb`` equals) and that round's extraction
(``6_1_rep3_routed.spef``; the threshold swaps change no wire). The round
is ``make eco4-mastic_dpr`` (``build/flow/mastic_dpr/results/6_1_repair4_eco.done``),
written at commit 238b7d7 and run from it with 12 threads: 1 h 38 min in
all, of which detailed routing took 1 h 24 min. It was started with
``make -o build/flow/mastic_dpr/results/6_1_repair3_eco.done`` on that
target, so that make did not run the earlier rounds again because their
scripts had changed since (section 7).

2. The edits
============

``flow/mastic_dpr/eco4_edits.tcl`` answers three misses of the third
round that its repairs could not mend without new cells, or could not
see (``top_repair3_eco.rst`` 7 and 8):

- Slew at FF on the 66 loads of ``g_lane[2].u_queue/net8524``: the 33
  loads west of the median go to a new ``BUFx12f`` placed at their centre,
  driven by the net.
- Flat setup -26.6 ps at SS from ``u_part0/marker_done`` to
  ``u_core_control.markers_q``: the partition's ``BUFx2`` output buffer
  drove 48 um of top wire to the first top buffer, a load that the
  partition's view lumps into its clock-to-output. A ``BUFx6f`` (SLVT)
  now stands 2 um from the pin, and the two top buffers on the 265 um
  route to the ``AND5`` were sized from ``BUFx3`` and ``BUFx2`` to
  ``BUFx6f`` (SLVT).
- Flat hold at FF under 1 ps at eight partition input registers (worst
  -10.0 ps at ``u_part1/rec_data_q[18]``): one ``BUFx2`` (RVT) in front
  of each partition input pin on the top net, two for the worst; the
  flat setup slack at SS of every path through those pins was 507 ps or
  more (``flow/mastic_dpr/eco4_edits.tcl`` gives each).

The two nets with the third round's M3 faults, ``net11041`` and
``net10980``, were routed again too (``REPAIR_ECO_REROUTE_NETS``). The
round then ran the third round's repairs: no pin over a slew or
capacitance limit on the extraction (the new nets have none yet); setup
repair swapped two hold buffers to SLVT, which broke hold at FF (-16.5 ps),
and hold repair put in 6 buffers (hold +4.63 ps at FF, short of its 5 ps
margin).
21 cells were added, moved or resized and 35 nets touched. The
scan-enable and scan-in nets of registers within 20 um of a changed cell
were routed again as well (2,254 nets, ``REPAIR_ECO_REROUTE_WINDOW``), in
place of every scan net as in the third round, where keeping them had
stopped the router with DRT-1231; no DRT-1231 came.

3. Routing
==========

Detailed routing ran 10 iterations in 1 h 24 min at 12 threads (peak
24.8 GB): 3,178 violations after the first, then 583, 545, 22 and 1,
which the last five left. The one marker is the third round's on
``net11041``: M3 metal spacing against ``VSS`` at (38.592 to 38.610,
206.837 to 206.851) um, 14 nm from the M3 pad of the VSS via stack under
the M7 strap at x = 38.34 um. The scan-enable pins of
``u_distribution/rec_data[94]`` (just above the rail) and
``g_buffer[0].u_regfile/read_data[41]`` (just below it) both lie under that
stack. ``net10980`` routed clean. On the extraction of the routed
database the flow's timer read setup +2.52 ps at SS and hold +2.37 ps at
FF; the threshold round after it (``6_1_timing_eco_4``) found nothing to
swap. Its report and GDS followed. Excerpts:
``top_repair4_eco/repair4_log.txt``.

4. Whole signoff runs on the fourth round's database
====================================================

The abstracts were written first, one corner a session. The first whole
run (``signoff run signoff/mastic_dpr.toml -j10 --record``, console output
``top_repair4_eco/mastic_dpr_signoff_rep4_first.txt``) passed slack (36 of
36 items) and read electrical with nothing failing but its pending row
("nothing fails under the pending row mastic_dpr:electrical: remove the
row"); the ir check read as before. It was stopped after 50 min, while
its drc check ran, to make way for a run with that row removed, so it
has no verdict and wrote no figures.

The second whole run (``signoff run signoff/mastic_dpr.toml -j12
--record``, at commit 952f4d9 with the electrical row gone from
``signoff/pending``; console output
``top_repair4_eco/mastic_dpr_signoff_rep4.txt``, 1 h 28 min beside the
fifth round's routing) read SIGNOFF OPEN with 24 checks passed:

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
electrical   pass     13 of 13 items: no slew or capacitance miss at any
                      corner in either mode (20 pins at FF on the third
                      round)
slack        pass     setup +2.52 ps at SS, +196.4 ps at TT, +279.1 ps at
                      FF; hold +31.9 ps at SS, +19.0 ps at TT, +2.37 ps at
                      FF (the same in shift mode); output setup and hold,
                      pulse width and period pass
drc          pass     its items pass on the 608 windows that the deck ran (of
                      3,040); 418,435 markers lie in the 17 rules that stock
                      blocks break too and are not judged
routing      open     1 M3 metal-spacing fault, ``VSS`` against ``net11041``
                      at (38.601, 206.844) um (section 3); opens, shorts and
                      ``inside`` pass
ir           open     3.16% on VDD, 2.76% on VSS against 1.8%, at the load
                      point of ``u_part2``, as on the earlier databases
equiv, rtl   open     the 32 partition ``scan_in`` pins (``tool:`` rows)
levels       open     the partition's own run is OPEN (size, rtl)
============ ======== ========================================================

Power over the scatter window was 220.87 mW (200.14 mW of macros); the
mutants check passed with the survivors argued in ``first_pass.rst``.
The run wrote its figures to ``runs/signoff.csv`` (setup +0.002521 ns,
hold +0.002374 ns, 6,374.4 um2 of top cells, 499,702 um of wire, 41,929
placed cells). ``scripts/ir_maps.py`` on this run and the partition's
whole run read 3.950% on VDD and 3.453% on VSS at 1.25 times the scatter
window's power, 4.62% and 4.08% with the partition's share, against 3%,
as on the third round (maps and their captions in
``top_repair4_eco/ir_maps/``). The picture of the fourth round's GDS is
``mastic_dpr_repair4_eco.png``.

.. image:: mastic_dpr_repair4_eco.png
   :width: 700
   :alt: the top's final GDS of the fourth repair round, M2 to M7

5. Own checks on the fourth round
=================================

The own checks ran on the fourth round's views beside the first whole
run, each as ``make own-checks`` calls it (console output of each in
``top_repair4_eco/own_checks_rep4.txt``):

=========================== ======== ==============================================
Check                       Verdict  Figures
=========================== ======== ==============================================
``flat_timing.sh``          fail     setup -3.1 ps at SS in func mode (TNS -3.4
                                     ps, 2 endpoints), from -26.6 ps; hold met in
                                     both modes at both corners, +0.2 ps at FF
                                     (from -10.0 ps); no unconstrained endpoint,
                                     every loaded net annotated; ``clk_ctl``
                                     -2.9 ps at SS and -5.9 ps at FF against
                                     ``clk`` (top registers' means)
``slvt_share.py``           pass     32.5% SLVT in total
``utilization.py``          fail     partition 48.3% against 53% (top 54.0%), as
                                     before
``power_sources.py``        pass     every landing of every copy
``four_state.sh``           pass     no control output unknown after reset, both
                                     levels
``latency.sh``              pass     19 cycles bank read to egress at the tile's
                                     centre (at most 20), drain start 31
``scan_shift.sh``           pass     the top's 8 chains (5,424 to 5,430 bits,
                                     through the four partitions) and the
                                     partition's 8 (1,079 or 1,080 bits)
=========================== ======== ==============================================

The flat setup miss is the same path from another partition: the worst
is now ``u_part3/marker_done`` to ``u_core_control.markers_q``, through
the partition's ``BUFx2`` output buffer and four top buffers of
``BUFx3`` and ``BUFx2`` size on the long route to the ``AND5``
(``top_repair4_eco/flat_timing_rep4.txt``); the edit of section 2 was
made for ``u_part0`` only, where the third round's flat report had put
the worst path. The second endpoint, ``u_egress.hop1_valid[3]``, reads
-0.3 ps (+0.1 ps on the third round). The same edit on the other three
``marker_done`` pins, and a look at the egress path, are the next step;
they need another routed round.

6. The fifth round
==================

The fourth round's one marker lies beside the scan-enable pins of two
registers under a VSS via stack (section 3). ``flow/mastic_dpr/eco5_edits.tcl``
moves one of them, ``u_distribution/rec_data[94]``, into the first free
gap of its row at least 1 um east, which it finds among the placed cells
itself so that detailed placement leaves it there: from (37.692,
206.820) to (42.174, 206.820) um, its scan-enable pin clear of the
stack's column. The round is ``make eco5-mastic_dpr``
(``build/flow/mastic_dpr/results/6_1_repair5_eco.done``), written at
commit a24cbd3 (its comment mended at 952f4d9) and run from that rule's
settings by hand: its repair and routing stage with 6 threads at a
lowered priority beside the fourth round's whole runs and CI, then the
threshold round, report, GDS and partition cells in the rule's order. Hold
repair added 4 buffers (5 cells changed, 13 nets touched), and the scan
nets of registers within 10 um of a changed cell (420) were routed again.
Detailed routing ran 10 iterations in 2 h 27 min (peak 19.1 GB): 736
violations after the first, then 279, 272, 2 and 1, and none after the
eighth (``top_repair5_eco/repair5_log.txt``). On the routed extraction
the flow's timer read setup +2.23 ps at SS and hold +5.82 ps at FF; the
threshold round found nothing to swap.

``signoff`` judged the fifth round's database in two runs of some
checks, each with its own ``--out`` (console output in
``top_repair5_eco/``): ``--only routing,slack,electrical`` read slack
PASS (36 of 36 items; setup +2.23 ps at SS, hold +5.82 ps at FF),
electrical PASS (13 of 13) and routing FAIL on one item only, "nothing
fails under the pending row mastic_dpr:routing: remove the row": no
router marker, and opens, shorts and ``inside`` pass. ``--only lvs`` read
PASS (7 of 7). Both verdicts are partial by their nature. The round has
had no whole run (drc, ir, gatesim, power and the rest), so
``make signoff`` still builds the fourth round, whose pending rows stay as
they are, and the build was given the fourth round's database back
(``6_1_fill.odb`` and ``6_final.*``; the fifth round's were kept outside
the repository). A whole run on the fifth round, with the routing row
removed, is the next step; it takes about 1 h 30 min.

7. What make rebuilds
=====================

Each round's rule reads the files that the round before it wrote, and
names its scripts as inputs. Since the first three rounds were run,
``flow/common/timing_eco.tcl`` (the setup acceptance mended in commit
4af7eaf) and ``flow/mastic_dpr/repair_eco.tcl`` (this round's options)
have changed, so ``make signoff``, from a clean checkout or with this
build as it stands, runs every round again with the present scripts: the
first and second threshold rounds would then keep setup swaps that they
did not keep when the judged database was made, and every database after
them would differ from the ones recorded here. From a clean checkout the
top would also be placed and routed on the grid and clock-net names that
``pdn.tcl``, ``pdn_vias.tcl`` and ``cts_repair.tcl`` now give, which no
routed top has had (README, section 2). No such rebuild has been run.
From the top's synthesis it would take about 13 hours at the thread
counts that the rules pin (the flow to ``5_route.odb`` 6 h 25 min in its
last run, the route stage about 3 h, the repair rounds 4 to 5 h), longer
than one session.

8. The two tool rows tried again
================================

``signoff run signoff/mastic_dpr.toml --only rtl,equiv -j 3`` with
``signoff 1.6d`` on the third round's final netlist (console output
``top_repair4_eco/mastic_dpr_rtl_equiv_retry.txt``): both checks OPEN on
the same item as before, 32 of 1,500 partition inputs (the ``scan_in``
pins of ``u_part0`` to ``u_part3``) differing from the RTL and from the
synthesized netlist, every other point proved with ``scan_en`` = 0
(``rtl`` 149 s, ``equiv`` 119 s). The rows stay ``tool:``.

9. Where the view and the flat netlist part on the worst flat hold path
=======================================================================

The path ``u_distribution/rec_data[82]`` to ``u_part1/rec_data_q[18]``
at FF, func mode, on the third round's database, read two ways
(``top_repair4_eco/view_vs_flat_hold.txt``; the flat path is
transcribed there from the third round's report, which the fourth
round's own checks replaced):

- Through the partition's fast timing view (an OpenROAD session on
  ``6_final.odb`` and ``6_final.spef`` with ``constraints/mastic_dpr.func.sdc``,
  not a committed script): the data reaches the pin ``u_part1/rec_data[18]``
  at 554.9 ps, the clock reaches ``u_part1/clk`` at 417.9 ps, and the
  view's hold constraint on that pin is a scalar, 149.2 ps for a falling
  input (140.6 ps rising): slack +1.6 ps.
- Flat (``scripts/flat_timing.sh``, func FF): the data reaches the same
  pin at the same time; inside the partition it takes 77.8 ps more
  through five buffers to the register's D pin (632.7 ps), and the
  register's clock arrives at 657.0 ps, 239.1 ps behind the partition's
  clock pin: slack -10.0 ps. Read as a constraint at the pin, the flat
  netlist asks for 160.8 ps (239.1 ps of clock less 77.8 ps of data and
  the register's -0.5 ps hold time) where the view gives 149.2 ps: the
  11.6 ps by which the two slacks differ.

So the gap lies in the view's constraint, not on the top's side: the
top's arrivals at the pin agree in both. The view is written from the
partition's flow SDC, which sets no driving cell and no input
transition, and its constraint is one number: it cannot follow the
15.8 ps clock edge and the 19.5 ps data edge that the pins see at the top,
nor the partition tree's latency as timed from that clock edge. Whether
these account for all of the 11.6 ps was not shown; the partition was not
timed alone with the top's edges. The fourth round's delay buffers
(section 2) answer the flat misses themselves.
