.. ===========================================================================
.. top_route_eco.rst : route mode of the top's ECO stage
.. ===========================================================================

=====================================================
Run record: route mode of the top's ECO stage
=====================================================

1. Run
======

This record continues ``top_eco.rst`` on the same machine and build. Its
input is the top database that ``top_eco.rst`` 4.1 rebuilt by the
committed stages (first pass's routed top, ``route_eco.tcl`` in swap
mode, ``eco_apply.tcl``, ``timing_eco.tcl``), with the swap mode's
extraction ``6_1_eco.spef`` of the same wiring. The partition and its
views are those of ``first_pass.rst``. The stages ran at the commits
named in each section; signoff was ``signoff 1.6d``.

2. The rebuilt database's routing check
=======================================

``signoff run signoff/mastic_dpr.toml --only routing -j 4`` (SIGNOFF
PARTIAL, 57 min; console output ``top_eco/mastic_dpr_rebuilt_routing.txt``)
read the rebuilt database: 5 of 6 items pass, and the router's faults are
down from 38,095 on the database that had lost its patches to 4 M3
spacing faults to VSS (at x = 411.3, 378.9 and 6.2 um and one more), the
count of the first pass's own run. This confirms that ``eco_apply.tcl``
keeps the patches. The DRC check was started on it and stopped, to leave
the cores to the route mode below; it has not been run on that database.

3. Why the route mode diverged
==============================

The two stopped trials of ``top_eco.rst`` 3.1 extracted the routed
database in the ECO session (step 3 of ``route_eco.tcl``) before routing.
Extraction drops the router's patches from every wire (``top_eco.rst``
4.1), so the detailed router, which loads the whole database, started
with tens of thousands of minimum-area and corner-spacing faults on nets
that the ECO had not touched: 47,000 at 10% of its first pass, where the
first pass's own detailed route read 242. Since commit 4fd535c the route
mode reads the swap mode's SPEF (``ROUTE_ECO_SPEF``) and extracts only
after it has written the database.

4. First trial with the patches kept (commit 4fd535c)
=====================================================

``route_eco.tcl`` in route mode, 10 threads (summary lines of its
console output: ``top_route_eco/route_trial1.txt``):

- grid laid again from ``pdn.tcl``: 220 M6 supply shapes over the ingress
  macros, 46 signal nets cut by them; ``pdn_vias.tcl`` found the V6
  arrays already mended (the via definition keeps its name);
- before: SS setup -39.55 ps, hold -90.97 ps; FF setup +262.4 ps, hold
  -79.43 ps (the figures of ``top_eco.rst``);
- port branches: no delay stage taken off or added (each trial step made
  the worst offset larger);
- ``repair_design``: 36 slew misses, 8 cells resized, 3 buffers;
  ``repair_timing -setup``: 14 cells resized, SS setup +3.40 ps;
  ``repair_timing -hold -hold_margin 10``: 1,729 hold buffers, SS hold
  +20.62 ps and FF hold +1.02 ps (within the margin at FF not everywhere,
  RSZ-0064);
- 5,948 cells added, moved or resized, 6,710 nets' wires destroyed.

Detailed routing:

====================== ============ ============
Pass                   Violations   Time
====================== ============ ============
0 (10% of it)          307          2 min 24 s
0                      6,612        42 min 36 s
1                      1,013        47 min 48 s
2                      stopped      45 s
====================== ============ ============

The first pass's own route read 14,464 and 1,715 after the same passes.
The third pass stopped with ``DRT-1231``: the scan-enable pin of
``g_lane[0].u_queue/g_entry[15].value[8]`` had no access point. That net
was not touched by the ECO; the router computes access points afresh
only for the pins of nets that it routes from the start. Nothing was
written (the database is written after detailed routing).

5. Whole reroute on the guides (commit 51fcc64)
===============================================

``route_eco.tcl`` now destroys every signal net's wires after the
incremental global route (``ROUTE_ECO_REROUTE=all``), so that every pin
gets its access points, writes the database before detailed routing
(``6_1_eco_pre_drt.odb``), and gives a register clock pin whose slew is
over 60 ps at the slow corner a clock buffer of its own (one pin:
``u_core_reset_sync.u_stage1/CLK``, 89.6 ps at SS and 76.7 ps at TT, 77 um
from its leaf buffer; the next worst pin reads 42.9 ps at SS). Detailed
routing runs iterations 0 to 7 at 14 threads; the first pass's
"stubborn tiles" iteration had taken 46 GB at 8 threads, and this run's
last iteration is one too (below).

The run (summary lines: ``top_route_eco/route_all.txt``) started from
the same database with the same repairs (SS setup +3.40 ps, SS hold
+20.62 ps, FF hold +1.02 ps before routing, on the old wiring's
extraction; 5,949 cells added, moved or resized; 6,711 touched nets and
33,784 more nets unrouted) and wrote ``6_1_eco_pre_drt.odb``.

====================== ============ ============ ==========
Iteration              Violations   Time         Peak memory
====================== ============ ============ ==========
0                      14,721       36 min 42 s  24.4 GB
1                      1,832        43 min 30 s  27.1 GB
2                      1,116        23 min 25 s
3                      144          19 min 24 s
4                      49           7 min 6 s
5 (guides tiles)       19           2 min 45 s
6 (guides tiles)       19           34 s
7 (stubborn tiles)     11           28 min 50 s  45.6 GB
====================== ============ ============ ==========

Detailed routing took 2 h 42 min at 14 threads and left 11 violations
(5 M3 metal spacing, 6 rechecks on M2 and M3). The database was written
(``6_1_fill.odb``) and extracted (``6_1_eco_routed.spef``). The session
then stopped with a Tcl error after its last step: the script file had
been edited (comments only) while it ran, and the interpreter read the
shifted text past its end; every step had run.

6. Result
=========

On the extracted routing the session read:

=================== =========== =========== =========== ===========
Point               SS setup    SS hold     FF setup    FF hold
=================== =========== =========== =========== ===========
before routing      +3.40 ps    +20.62 ps   +265.31 ps  +1.02 ps
routed              -367.50 ps  +33.07 ps   +234.20 ps  -5.91 ps
after timing_eco    -367.50 ps  +33.07 ps   +234.20 ps  -4.29 ps
=================== =========== =========== =========== ===========

``timing_eco.tcl`` made 120 hold swaps and no setup swap (excerpt:
``top_route_eco/timing_eco.txt``; it could keep no setup swap at all until
commit 4af7eaf, ``top_repair3_eco.rst`` 6.1). The worst setup path runs from
``u_part3/bist_fail[2]`` to ``u_core_control.bist_fail_q[14]``, the pin
whose slew the electrical row already named: ``repair_design`` had put
an ``HB1xp67`` cell (``wire17498``) on that long net, and on the routed
wire it takes 379.7 ps and leaves a 149 ps setup time at the register.
The repairs ran on the swap mode's SPEF, in which the new nets carry no
parasitics, so the weak cell looked sufficient. The cause is in the
stage, not in the router: the route mode needs a second repair on the
routed extraction (resizing that cell and any like it), with its own
routing of the touched nets, before the database can pass.

The final report, the GDS and ``gds_cells.py`` then ran on it (208 doubly
drawn cells set right, the top's ``VIA_VIA45_1_2_58_58`` split off).
A whole ``signoff`` run has not read it. ``signoff run
signoff/mastic_dpr.toml --only slack,clocks,electrical,grid,macros,ir,lvs
-j 10`` did (SIGNOFF FAIL, since four pending rows written for the
earlier database had nothing left to hold; console output:
``top_route_eco/mastic_dpr_partial.txt``):

============ ==============================================================
Check        Route-mode database
============ ==============================================================
grid         passes: the ingress macros' M6 straps join the grid (its
             pending row, written for the earlier database, is removed)
macros       passes (row removed)
clocks       passes: ``u_core_reset_sync.u_stage1/CLK`` is under 60 ps at
             TT behind its own buffer (row removed)
lvs          passes: VDD and VSS reach the ingress macros (row removed)
slack        setup -367.5 ps at SS, 5 endpoints (0.70 ns in all; the
             second is ``u_core_control.markers_q`` at -320.6 ps); hold
             met at SS and TT, -1.6 ps at FF on 8 endpoints (6.6 ps in
             all, ``s_axis_tdata[255]`` into ``u_ingress/write_data``)
electrical   slew over 0.32 ns on 34 pins at SS, 5 at TT, 21 at FF (worst
             ``bist_fail_q[14]`` D, 0.87 ns at SS); capacitance over
             23.04 fF on 3 pins (``wire17498/Y`` 36.5 fF, ``wire17499/Y``
             30.1 fF)
ir           computed now that the grid is in one piece: 3.16% on VDD
             (22.1 mV) and 2.76% on VSS (19.3 mV), both at ``u_part2``
             near (498.2, 98.5) um, against the top's 1.8%; not yet traced
============ ==============================================================

``signoff run signoff/mastic_dpr.toml --only routing -j 14`` (SIGNOFF
PARTIAL, 52 min; console output ``top_route_eco/mastic_dpr_routing.txt``)
then found 5 of 6 items passing and 5 M3 spacing faults to VSS, of the
same kind as the first pass's 4. DRC has not been run on this database.

Against the swap-mode database (``top_eco.rst``), hold went from -91.0
ps at SS and -79.4 ps at FF (1,088 endpoints) to met at SS and TT and
-1.6 ps at FF; the ingress supply, the macros, lvs and the clock pin's
slew are mended. Setup and slew now fail on the two registers behind the
weak repair buffers, which the route mode's next repair (on the routed
extraction) has to resize.

.. image:: mastic_dpr_route_eco.png
   :width: 700
   :alt: the routed top after the route-mode ECO, drawn from its GDS

``mastic_dpr_route_eco.png`` was drawn by ``flow/common/gds_image.py``
from that GDS (M2 to M7).

7. Own checks
=============

The own scripts ran on the route-mode database's final netlist, SPEF and
GDS (copied to ``build/views/mastic_dpr``); logs were read to their
verdict lines.

=================================== ========= ===========================================
Script                              Verdict   Figures
=================================== ========= ===========================================
``scripts/flat_timing.sh``          FAIL      func SS setup -374.5 ps (TNS -18.9 ns),
                                              hold -30.1 ps at ``m_axis_tlast``
                                              (output budget); FF hold -7.6 ps; shift
                                              the same for hold; 0 unconstrained, 0
                                              unannotated
``scripts/scan_shift.sh``           PASS      every chain of both levels shifts, 1,573 s
``scripts/four_state.sh``           PASS      no control output unknown in 320 cycles
``scripts/latency.sh``              PASS      19 cycles from a centre-row bank read
``scripts/slvt_share.py``           PASS      32.6% in total (partition 33.9%)
``scripts/utilization.py``          FAIL      partition 48.3% (target 53%), top 54.0%
``scripts/power_sources.py``        PASS      configurations up to date
``scripts/ir_maps.py``              not run   it maps a whole signoff run's ir output
=================================== ========= ===========================================

8. Tool rows tried again
========================

``[[inserted]]`` with ``ports = ["scan_in*", "scan_out*",
"u_part*/scan_in*"]`` was tried again with ``signoff 1.6d`` (``--only
rtl,equiv`` on a copy of the configuration; console output
``top_eco/mastic_dpr_inserted_retry.txt``): both checks still stop with
"u_part*/scan_in* matches no port of the final netlist", so the ``rtl``
and ``equiv`` rows of the top stay ``tool:`` rows.
