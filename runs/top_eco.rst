.. ===========================================================================
.. top_eco.rst : ECO of the routed top and its second signoff run
.. ===========================================================================

=============================================================
Run record: ECO of the routed top, and its second signoff run
=============================================================

1. Run
======

This run continues ``first_pass.rst`` on the same machine and build: the
partition's final database and views of that record, and the top's routed
database (``6_1_fill.odb``) of that record. Nothing was placed or routed
again. The ECO stages and the sign-off run were made at commit 7f19479,
with the final report's own drop analysis off as the Makefile now sets it
(``TOP_REPORT_VARS``); the flow, RTL and constraints that built the
databases are those of ``first_pass.rst``. The own scripts ran on the
same database.

2. What the first pass's failures came from
===========================================

Each failure of the top's first ``signoff`` run was traced before any
change was made:

- **Unreadable netlist, 115 nets without parasitics.** ``cts_repair.tcl``
  named 115 clock nets after the buffers that drive them. The Verilog
  writer then gives a wire and a cell one name, and the SPEF reader finds
  the instance first (``STA-1652``), so those nets, the whole clock trunk
  and both port register branches among them, had no wire delay in any
  check.
- **Port register skew.** With those nets extracted, the port registers
  are not early but late: the west (ingress) registers 102.0 ps after the
  registers' mean at SS and 78.7 ps at FF, the east (egress) 53.1 and 38.4
  ps, against 47.2 ps. The first run's -101.4 ps came from the missing
  wire delay. The branches' delay stages had been counted at the clock
  tree on the placement's estimates (-11.7 ps and -6.6 ps at SS then).
- **Hold.** On the extracted layout the worst hold paths are the scan
  hops into the west port registers (``u_ingress/write_data[*]/SI``),
  -156.0 ps at SS and -110.1 ps at FF, for the same reason.
- **V6 spacing (59,333 markers).** pdngen's stacks from the rails to M7
  end in a row of eight V6 cuts 34 nm apart (``via6_7_544_54_1_8_66_66``,
  31,491 places); the deck wants 45 nm.
- **Partition drawn unlike its library, M4 markers near x = 770 um.** The
  flow's GDS merge reads the partition's GDS into the layout that already
  holds the top's cells, and KLayout adds the shapes of like-named cells
  together. 207 cells (standard cells and vias) were drawn twice, which
  changes no geometry, and ``VIA_VIA45_1_2_58_58``, which the top's and the
  partition's router each generated with different M4 shapes, got the
  union of both, inside the partition too.
- **Ingress macros cut off.** Their M5 straps run parallel to M7 and never
  join it (``first_pass.rst``); ``pdn.tcl`` already adds M6 straps for new
  builds.

3. ECO stages
=============

3.1 Route mode, stopped
-----------------------

``flow/mastic_dpr/route_eco.tcl`` was first run in its route mode: names,
grid laid again from ``pdn.tcl`` (220 new M6 shapes over the ingress
macros, 46 signal nets cut by them), port branches rebalanced by taking
delay stages off (west 7 to 3, east 8 to 6), slew, setup and hold repair
(1,662 hold buffers; SS setup +3.4 ps and hold +20.7 ps, FF hold +1.0 ps
on the repaired netlist before routing), and 6,626 nets routed again. Its
detailed routing was stopped twice in its first pass:

=========================== ================ ================
Trial                       10% of pass 0    20% of pass 0
=========================== ================ ================
V6 by a -cut_pitch on the   47,356           445,562
stack's connect
V6 mended alone             47,291           445,311
(``pdn_vias.tcl``)
=========================== ================ ================

The first trial's grid, with the cut pitch on the whole stack, had changed
the vias and metal of all 31,491 stacks (V2 to V6); ``pdn_vias.tcl`` now
mends the V6 arrays alone, and a census of the grid laid again then
differs from the old one only by the ingress straps (44 M6 wires, 132
V5 and 44 V6 arrays). The second trial diverged the same way, so the
grid is not the cause; the cause was not traced, and a whole new detailed
route (3 h 47 min in ``first_pass.rst``) did not fit this session.

3.2 Swap mode
-------------

The stage that ran to its end is the swap mode, which changes no wire and
no cell position:

``route_eco.tcl`` (``ROUTE_ECO_MODE=swap``, 8 threads), from the log
``build/flow/mastic_dpr/logs/6_1_route_eco.log``:

- 115 nets renamed ``NAME_net``;
- ``pdn_vias.tcl`` set the V6 row of ``via6_7_544_54_1_8_66_66`` (31,491
  stacks) to six cuts 46 nm apart, with its metal outline unchanged; the
  via keeps its old name;
- extraction by OpenRCX with the flow's rules, read once per corner;
- port branches: 32 of the west branch's cells and 18 of the east's
  swapped to faster thresholds, one at a time while the worst offset over
  the corners fell.

=============== ========== ============ ============== ==============
Port registers  Registers  Cells swapped Offset SS (ps) Offset FF (ps)
=============== ========== ============ ============== ==============
west, before    259        --           +102.0         +78.7
west, after     259        32           -30.2          +28.0
east, before    131        --           +53.1          +38.4
east, after     131        18           -16.1          +16.2
=============== ========== ============ ============== ==============

Offsets are the group's mean clock arrival less all 8,888 registers'
mean, read in the stage (a register's own spread is about +-7 ps around
its group's mean at SS). Slack on the flow SDC (func with ``scan_en``
free), slow and fast corners loaded:

=================== =========== =========== =========== ===========
Point               SS setup    SS hold     FF setup    FF hold
=================== =========== =========== =========== ===========
before the stage    -39.52 ps   -156.00 ps  +241.68 ps  -110.07 ps
after the branches  -39.55 ps   -90.97 ps   +265.31 ps  -79.43 ps
after timing_eco    -39.55 ps   -90.97 ps   +265.31 ps  -79.43 ps
=================== =========== =========== =========== ===========

``timing_eco.tcl`` then found one hold swap (``input691``, BUFx2 L to R)
and no setup swap; the worst setup path runs from ``u_part0`` to
``u_egress.hop1_valid[0]``, and the worst hold path at SS from the halo
register ``g_halo[2].u_eastward.data[0][53]`` into a data input of
``u_part3``. Neither can be mended by threshold swaps; hold buffers need routing,
which the route mode could not finish. (Note added later:
``timing_eco.tcl`` could keep no setup swap at all until commit 4af7eaf,
through a unit and sign fault in its acceptance test,
``top_repair3_eco.rst`` 6.1, so "no setup swap" here is no finding about
the setup path.) The final report ran with the
flow's own drop analysis off (``TOP_REPORT_VARS``): it stops on the
ingress macros' cut-off supply (PSM-0069), which signoff's grid check
reports. ``gds_cells.py`` then set 207 doubly drawn cells right and split
the top's own ``VIA_VIA45_1_2_58_58`` off.

4. Sign-off
===========

``signoff run signoff/mastic_dpr.toml -j 10 --record`` ran on the swap
mode's database, reported and streamed by the flow and passed through
``gds_cells.py``. Console output: ``top_eco/mastic_dpr_signoff.txt``.

.. code-block:: text

   SIGNOFF FAIL mastic_dpr (not signed off): 12 passed; failed: gatesim,
   crossings, power, parasitics; open: equiv, rtl, structure, macros, grid,
   routing, ir, drc, lvs, slack, clocks, electrical, levels; not
   applicable: frozen, antenna, rebuilt, faults, record

The four "failed" checks passed every item of their own and fail only
because their pending rows (written for the first run) had nothing left
to hold; the rows are removed. Power over the scatter window is 220.7 mW:
200.1 mW of macros (each partition at the 47.0 mW of its own run, and
the ingress register files) and 20.5 mW of top logic (5.9 mW of it clock).
The run's figures are in ``runs/signoff.csv``.

Against the first run (``first_pass.rst``), every check now reads the
netlist and SPEF: ``crossings``, ``power``, ``gatesim`` (25 items: every
bench run on both netlists from three random starts and from all ones,
memory BIST included) and ``parasitics`` pass, ``placement``, ``sdc``,
``constrained``, ``exceptions``, ``corners`` and ``mutants`` pass as
before, and the port register skew items of ``clocks`` pass.

============== ============================================================
Check          State on this database
============== ============================================================
structure      22 unread register-port inputs (address bits [1:0],
               ``s_axil_wdata[31:16]``, ``s_axil_wstrb[3:2]``), unread by
               the interface specification (1.4, 2.1); listed under
               ``[[allow]]`` after this run
rtl, equiv     only the 32 partition ``scan_in`` pins differ, which the
               chains are stitched through after placement;
               ``[[inserted]]`` takes only the top's ports (a trial with
               ``u_part*/scan_in*`` stopped: "matches no port of the final
               netlist"), so the rows read ``tool:``
slack          setup -39.6 ps at SS (7 endpoints, ``u_part0/pix_valid`` to
               ``u_egress.hop1_valid[0]``); hold -91.0 ps at SS (455
               endpoints), -81.7 ps at TT (861), -79.4 ps at FF (1,088,
               42.3 ns in all)
electrical     slew over 0.32 ns on 35 pins at SS, 2 at TT, 22 at FF
clocks         slew 76.7 ps at TT on ``u_core_reset_sync.u_stage1/CLK``
               (at most 60); port skew passes at every corner
grid, macros,  the ingress macros' VDD and VSS cut off; ir therefore not
ir             computed (not in one piece)
lvs            traced now that the partition cell matches its library:
               VDD and VSS open at the ingress macros, and 8 M2 shapes of
               the database at register pins not found in the GDS
routing        38,095 router faults (4.1): minimum area on M2 to M5 and
               corner spacing on M2 to M6, with the first run's 4 M3
               spacing faults to VSS (now 9)
drc            no V6 spacing marker and no M4 marker left (59,333 and
               33,419 in the first run), and the partition cell now
               drawn as in its library; 33,879 markers in 4 rules that
               follow the lost patches (31,664 V1 enclosure by M2, 1,975
               M3 and 231 M2 corner spacing, 9 V1 corner spacing) and the
               8 M2 shapes missing from the GDS
levels         the partition's own run is OPEN (size, rtl)
============== ============================================================

4.1 The router's patches
------------------------

The routing check's note reads "no wire has a patch: extract_parasitics
drops them, so write the database and the DEF before it". The swap mode
had extracted the layout in its session and then written the database,
so every patch of the detailed router was gone: 29,843 M2, 1,872 M3,
1,491 M4 and 1,377 M5 minimum-area faults and 3,473 corner-spacing faults,
where the first run's database had 4 router faults. ``route_eco.tcl`` now
writes no database in swap mode; it writes its edits (115 renames, and the
final masters of the 49 swapped cells) to ``6_1_eco_edits.tcl``, and ``eco_apply.tcl`` replays
them with ``pdn_vias.tcl`` on the database as routed, in a session without
extraction. In route mode the database is written before the extraction.
That corrected database was built at the end of this session from the
first pass's routed database by the committed stages (``route_eco.tcl``
in swap mode, ``eco_apply.tcl``, ``timing_eco.tcl`` with one swap again,
the final report, the GDS and ``gds_cells.py``). Its DEF carries 64,214
patches in its nets, where the DEF that the routing check exported from
the first swap-mode database carried none; its timing figures in the ECO
stages equal those above. No whole ``signoff`` run has read it.
``signoff run signoff/mastic_dpr.toml --only lvs,slack,clocks,electrical``
then read it (SIGNOFF PARTIAL, console output in
``top_eco/mastic_dpr_rebuilt_partial.txt``): slack, clocks and electrical
give the figures of section 4 unchanged, and lvs now finds every wire,
via and pin of the database in the GDS (the 8 missing M2 shapes were
patches), leaving only the ingress macros' VDD and VSS open. Routing and
DRC were not run on it.

5. Own checks
=============

The own scripts ran on the swap mode's database and netlist (the wiring
faults of 4.1 do not change a netlist; flat timing reads the SPEF that
the final report extracted). Logs were read in full.

=================================== ========= ===========================================
Script                              Verdict   Figures
=================================== ========= ===========================================
``scripts/flat_timing.sh``          FAIL      func SS setup -45.7 ps (TNS -0.26 ns), hold
                                              -112.7 ps; func FF hold -87.4 ps; shift
                                              SS and FF hold the same; 0 unconstrained
                                              endpoints, 0 unannotated nets (605 in the
                                              first pass); ``clk_ctl`` mean -3.3 ps (SS)
                                              and -6.1 ps (FF) from ``clk``'s
``scripts/scan_shift.sh``           PASS      8 partition chains (1,079 to 1,080) and 8
                                              top chains (5,424 to 5,430, through
                                              ``u_part0`` to ``u_part3``) shift, 1,622 s
``scripts/four_state.sh``           PASS      no control output unknown in the 320
                                              cycles after release, top netlist
``scripts/latency.sh``              PASS      19 cycles from a centre-row bank read to
                                              egress (at most 20)
``scripts/slvt_share.py``           PASS      33.9% partition, 17.0% top, 32.7% total
``scripts/utilization.py``          FAIL      partition 48.3% (target 53%), top 53.9%
                                              (target 54%)
``scripts/power_sources.py``        PASS      64 VDD and 64 VSS bumps at 50 um; the
                                              signoff configurations up to date
``scripts/ir_maps.py``              not run   it maps the drop of signoff's ir check,
                                              which computed none (grid cut off)
=================================== ========= ===========================================

The top's timing views (``do-generate_abstract``) were started and
stopped when the patches were found, so ``build/views/mastic_dpr`` holds
the netlist, SPEF and GDS of this database and no LEF or Liberty view.

6. Picture
==========

.. image:: mastic_dpr_eco.png
   :width: 700
   :alt: the top's final GDS: four partitions along the south edge, the strip with the crossbar above them, the ingress macros at its west end

``mastic_dpr_eco.png`` was drawn by ``flow/common/gds_image.py`` from the
GDS of section 4 (M2 to M7). The four partitions, each with its two
columns of banks, lie along the south edge; the top's strip above them
carries the crossbar's wiring on M6 (the red band) and the four ingress
register files at its west end.
