.. ===========================================================================
.. README.rst : implementation runs of Mastic-DPR
.. ===========================================================================

====================
Implementation runs
====================

Each level is built by OpenROAD-flow-scripts from its own configuration in
``flow/``, with eight threads or as two runs of four side by side, into
``build/flow/<level>/``. The table below
lists every run that decided something, in order. Slack is at the slow corner
(SS, 0.63 V, 100 C) against the 0.943 ns core clock. Placed rows use
estimated placement parasitics and ideal clocks, tree rows the flow's
estimate after the tree, and routed rows the ``signoff`` run on extracted
parasitics. Overflow is the share of routing tiles over capacity, from the
placer's estimate on placed rows and from global routing on routed rows. Figures that rest on the banks' typical-only views are
estimates.

======================== ============== ======== ========= ====== ======== ===== ====== =======
Run                      Stage reached  WNS (ps) TNS (ns)  Hold   Overflow DRC   Util   Cells
                                                           (ps)                  (%)
======================== ============== ======== ========= ====== ======== ===== ====== =======
partition_abc_delay      placed         -340.5   -138.3    -5.2   1.86%    --    47.3   140,018
partition_abc_speed      placed         -455.4   -143.0    -4.9   1.90%    --    43.5   121,607
partition_new_fuse       placed         -98.9    -131.0    -5.1   --       --    42.0   123,286
partition_small_outline  placed         -93.3    -2.28     -4.9   --       --    46.5   121,671
top_grid_m5              grid, failed   --       --        --     --       --    --     --
top_channel_rows         placed, failed --       --        --     --       --    --     --
top_channel_blockage     placed, check  -425.6   -1,325    -28.2  0.71%    --    54.0   31,999
top_first_place          placed         -425.6   -1,325    -28.2  0.71%    --    54.0   31,999
top_second_place         placed         -243.2   -11.0     -8,084 --       --    48.7   47,920
partition_tree_first     tree, stopped  -146     --        --     --       --    --     --
partition_route_abutted  routed, GDS    +6.7     0         +5.2   0        2     48.3   124,219
partition_route          routed, GDS    +18.1    0         -0.97  0        0     48.3   124,028
top_third_place          placed         +0.3     0         -5.2   --       --    53.7   44,375
top_tree_placed_views    global route   -23.0    -0.08     +14.6  0        --    54.1   59,045
top_tree_tap_feed        tree, stopped  -192     -41.3     --     --       --    --     --
top_tree_port_feed       tree, failed   -43.9    --        -43.9  --       --    --     --
top_tree_balance         tree, hold     -76.1    -1.44     -245.7 --       --    --     56,759
                         open
top_tree_setup_only      detail route,  -92.6    -5.8      -207   0        --    --     46,067
                         stopped
top_trunk                global route,  -71.8    --        -27    0        --    --     --
                         stopped
partition_rebuild        routed, GDS,   +18.1    0         +2.56  0        0     48.3   127,797
                         hold ECO
top_rebuild              global route   -9.57    -0.01     +15.0  0        --    54.2   61,841
top_route                detail route,  -38.6    --        +15.0  0        23    54     54,013
                         stopped                                           (DRT)
partition_rebuild_2      routed, GDS,   +18.3    0         +2.75  0        0     48.3   127,797
                         ECO (flow's
                         figures)
top_scan_groups          global route   -35.2    --        -80.9  0        --    54     39,940
top_first_pass           routed, GDS,   met      0         -79.4  0        4     53.9   39,940
                         signoff                                           (M3)
top_eco_route_mode       ECO, detail    --       --        --     --       --    --     --
                         route stopped
top_eco                  ECO (swap),    -39.6    -0.15     -91.0  0        38095 53.9   39,940
                         GDS, signoff
top_eco_rebuilt          ECO (swap,     -39.6    --        -91.0  0        4     53.9   39,940
                         replayed),                                        (M3)
                         partial
top_route_eco_kept       ECO (route),   +3.4     --        +1.0   --       1,013 --     --
                         stopped                                           (DRT)
top_route_eco_all        ECO (route),   -367.5   -0.70     -1.6   --       5     54.0   --
                         whole reroute,                                    (M3)
                         whole signoff
top_repair_eco           ECO (repair),  -150.5   -0.40     -1.3   --       23    54.0   --
                         kept wires,                                       (M3)
                         whole signoff
top_repair3_eco          ECO (repair),  +0.4     0         +1.6   --       2     54.0   --
                         scan nets                                         (M3)
                         routed again,
                         whole signoff
top_repair4_eco          ECO (edits,    +2.5     0         +2.4   --       1     54.0   41,929
                         repair), whole                                    (M3)
                         signoff
top_repair5_eco          ECO (one       --       --        --     --       --    --     --
                         register
                         moved), not
                         finished
partition_rebuild_3      routed, GDS,   +18.1    0         +2.56  0        0     48.3   124,028
                         ECO, whole
                         signoff
top_mended               global route   -97.0    -1.66     +15.0  0        --    54     --
top_mended_sized         global route   +0.01    0         +15.0  0        --    54     --
partition_clean          routed, GDS,   +18.3    0         +2.75  0        0     48.3   127,797
                         ECO (flow's
                         figures)
top_clean                routed, final  -99.4    -0.27     -117.8 0        3     53.9   52,829
                         report (flow's                                    (M3)
                         figures)
partition_clean_signoff  routed, GDS,   +18.1    0         +2.56  0        0     48.3   --
                         ECO, whole
                         signoff
                         (build B)
======================== ============== ======== ========= ====== ======== ===== ====== =======

Records:

- ``partition_first_place.rst`` covers both partition runs, the outline and
  the choice of ABC script.
- ``partition_second_place.rst`` covers the partition with the new merge
  fuse, the ``scan_en`` constraint and the smaller outline.
- ``partition_third_place.rst`` covers the partition on its 194.40 um
  outline, as CI places it.
- ``top_first_place.rst`` covers the top's two failed runs and its first
  placement.
- ``top_second_place.rst`` covers the top on the smaller partition, with the
  registered pop decision, and a fault in the flow SDC's scan_en multicycle.

- ``partition_tree_route.rst`` covers the partition's clock tree, the
  clock gate enables that the first tree showed, and its routing. The
  routed rows give the ``signoff`` run's figures at SS (setup) and FF
  (hold); ``partition_route_abutted`` had its banks abutted in each column.
- ``top_third_place.rst`` covers the top on its resized outline with the
  stream port registers at the edges.
- ``top_clock_tree.rst`` covers the top's clock structure (trunk, taps,
  macro pins, ``clk_ctl`` root delay) built on the placed partition's views,
  through global routing.
- ``top_tree_balance.rst`` covers the attempts to balance the top's gated
  branches on the routed partition's views, none of which met hold.
- ``top_tree_route.rst`` covers the top's clock trees on the routed
  partition views, and the setup-only run taken on to routing.
- ``top_trunk.rst`` covers the balanced partition trunk with the register
  tree on its centre, and the port reset miss that it left.
- ``partition_rebuild.rst`` covers the partition built again from the
  repository on a new machine, and its hold ECO by threshold swaps.
- ``top_rebuild.rst`` covers the top with a reset synchronizer at each
  stream port, through global routing on the routed partition views.
- ``top_route.rst`` covers the partition built once more, the port reset
  synchronizers' first stages placed beside their second stages, and the
  top's clock tree and global route on the routed partition's views, and
  its detailed routing, stopped at 23 violations.
- ``top_scan_groups.rst`` covers the partition built once more
  (``partition_rebuild_2``), the trace of the top's hold buffers to shift
  hops between clock-gated queue entries, chains grouped by clock gate, and
  the top's tree and global route on partition views of the tree stage.

- ``first_pass.rst`` covers the partition's whole ``signoff`` run, the
  top's detailed routing, finish, timing ECO and ``signoff`` run,
  and the own checks on both levels' final databases.

- ``top_eco.rst`` covers the causes of the first top run's failures, the
  top's ECO stage (its route mode stopped in detailed routing, its swap
  mode run), the GDS cell fix, and the top's second ``signoff`` run and
  own checks. Its hold column is the worst corner's (SS).

- ``top_route_eco.rst`` covers the rebuilt ECO database's routing check
  (``top_eco_rebuilt``; its slack and hold are the partial run's of
  ``top_eco.rst`` 4.1), the cause of the route mode's divergence, its trial
  with the router's patches kept, stopped by DRT-1231 in the third pass of
  detailed routing, and the whole reroute that followed. The route rows'
  slack and hold of ``top_route_eco_kept`` are the ECO session's figures
  before detailed routing (SS setup, FF hold), not signoff figures; those
  of ``top_route_eco_all`` come from partial ``signoff`` runs on its
  database (slack at SS for setup, FF for hold, and the routing check),
  which the whole run of ``top_repair_eco.rst`` 2 confirms.

- ``top_repair_eco.rst`` covers the top's first whole ``signoff`` run on a
  database that keeps the router's patches (the route-mode database), the
  trace of the top's drop and its maps at 1.25 times peak, and the repair
  round on the routed extraction (``top_repair_eco``).
- ``top_repair3_eco.rst`` covers the repair round's whole ``signoff`` run
  (the ``top_repair_eco`` row's figures: slack at SS for setup, FF for
  hold, the routing check's count), the flat timing script's port-budget
  reference, the third repair round, whose detailed route stopped twice
  with DRT-1231 and ran to its end at the third start, the fault in the
  threshold rounds' setup swaps, and the third round's whole ``signoff``
  run and own checks (the ``top_repair3_eco`` row: slack at SS for setup,
  FF for hold, the routing check's count).
- ``top_repair4_eco.rst`` covers the fourth repair round (explicit edits
  for the third round's slew net, flat setup and flat hold misses), its
  whole ``signoff`` runs and own checks (the ``top_repair4_eco`` row:
  slack at SS for setup, FF for hold, the routing check's count), the
  fifth round begun for the last M3 fault (``top_repair5_eco``), what a
  rebuild by make would give, the ``tool:`` rows tried again, and where
  the view and the flat netlist part on the worst flat hold path.

- ``mended_rebuild.rst`` covers both levels built again on a new machine
  after the crossbar and tile count were mended, the shift mode was made to
  time ``scan_en`` and the M9 straps were moved: the partition's whole
  ``signoff`` run (``partition_rebuild_3``) and the top through global
  routing (``top_mended``, and ``top_mended_sized`` with the port columns'
  delay stages sized on a trial route), and the trace of the west port
  column's late clock at global route.

- ``mended_route.rst`` covers that top's detailed route, finish and ECO
  stages (``make eco-mastic_dpr``: branch swaps, the repair round
  ``mend``, threshold swaps), what the extraction changed against the
  global route's estimate, and the top's whole ``signoff`` run and own
  checks on it.
- ``close_route.rst`` covers the second and third repair rounds on that
  database (``close``: a hold margin at the partitions' inputs from a
  probe of flat against view timing; ``tidy``: two registers moved out
  from under ``VSS`` via stacks), the whole ``signoff`` run and own checks
  after each.
- ``clear_route.rst`` covers the stage ``clear`` on the tidy round's
  database (the ``VSS`` via stack beside the last M3 marker taken away),
  the class of that marker, and the whole ``signoff`` run (the router
  check clean, ``rtl`` and ``equiv`` proved with the partitions' ``scan_in``
  pins held) and own checks after it.

- ``clean_build.rst`` covers two builds of both levels from an empty
  build folder with the repair rounds that take their edits from the
  layout, alike figure for figure as far as both ran: the marker test,
  the partition (``partition_clean``, the same figures as
  ``partition_rebuild_2``) and its whole ``signoff`` run, SIGNOFF OPEN
  with only ``size`` and ``rtl`` open (``partition_clean_signoff``), and
  the top through detailed routing, its final report before any repair
  (``top_clean``, on the flow's own parasitics and both corners in one
  session, not a ``signoff`` run) and the branch stage.

``signoff.csv`` holds both levels' main figures as ``signoff run
--record`` wrote them (the top's from ``close_route.rst`` 6, which the run
of ``clear_route.rst`` 3 wrote again unchanged), for the
sign-off command's record check.

Pictures of placed levels are kept beside the records as PNG files, with
``dpr_partition_route.png`` from the routed partition and
``mastic_dpr_repair4_eco.png`` drawn by ``flow/common/gds_image.py`` from the
top's final GDS of the fourth repair round (M2 to M7; the four partitions
along the south edge, the ingress macros at the west end of the strip);
``mastic_dpr_repair3_eco.png`` is the third round's;
``mastic_dpr_eco.png`` and the other ``mastic_dpr_*_eco.png`` come from
the earlier ECO stages' GDS.
``mastic_dpr_mended_place.png`` is the placed top on the mended RTL and
grid, drawn by ``flow/common/layout_image.py``, and
``mastic_dpr_mended_route.png`` the same top after its ECO stages, drawn by
``flow/common/gds_image.py`` from its final GDS (``mended_route.rst``);
``mastic_dpr_close_route.png`` and ``mastic_dpr_tidy_route.png`` are the
same top after the rounds ``close`` and ``tidy`` (``close_route.rst``), and
``mastic_dpr_clear_route.png`` after the stage ``clear``
(``clear_route.rst``).
``mastic_dpr_clean_route.png`` is the top built from an empty build
folder (build A; build B's route has the same counts and markers), routed, before any repair round, drawn by
``flow/common/gds_image.py`` from its final GDS (``clean_build.rst``).
