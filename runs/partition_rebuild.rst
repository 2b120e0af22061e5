.. ===========================================================================
.. partition_rebuild.rst : partition rebuilt from the repository, hold ECO
.. ===========================================================================

=============================================================
Run record: partition rebuilt from the repository, hold ECO
=============================================================

1. Run
======

The machine that held the routed partition was replaced, so the partition
was built again from the committed files with ``make finish-dpr_partition``
(eight threads, partition RTL unchanged since commit 81f7ece), and the new
hold ECO stage was run on the result. The stages took 3.4 hours in all:
placement 21 minutes, clock tree 27, global route 54 (36 of them in the
timing repair), detailed route 79 at a peak of 34 GB, finish 11.

2. Results
==========

The flow's own figures are at SS for setup and FF for hold. The routed row
is the flow's final report, which reads one SPEF for both corners.

=============================== ============ ============ ============ ============
Figure                          Placed       Clock tree   Global route Routed
=============================== ============ ============ ============ ============
Instances                       122,216      123,935      127,797      127,797
Utilization (flow's figure)     46.6%        47.4%        48.3%        48.3%
WNS before the stage's repair   --           --           -67.3 ps     --
WNS after repair                +0.11 ps     -0.13 ps     +0.05 ps     +18.3 ps
Worst hold after repair         --           +14.7 ps     +15.0 ps     -1.92 ps
Hold buffers added              --           3,164        246          --
Overflow or DRC                 --           --           0            0
=============================== ============ ============ ============ ============

The clock tree view insertion came out at 390.8 ps (SS) and 224.0 ps (FF),
the same as the earlier routed run (``partition_tree_route.rst``). The one
hold miss of that run came back on the same path:

.. code-block:: text

   upd_in_data[40] -> hold24382 (BUFx2 RVT) -> input552 (BUFx2 LVT)
                   -> upd_in_data_q[40]/D              -1.92 slack (VIOLATED)

3. Hold ECO
===========

``flow/common/hold_eco.tcl`` (``make eco-dpr_partition``) reads the
finished database with the final SPEF for each corner and the functional
SDC, and swaps cells on paths within 6 ps of hold to the next slower
threshold. The cells keep their outline and pins, so the routing stands.

.. code-block:: text

   hold_eco: before fast setup   149.60 ps  hold    -0.77 ps
   hold_eco: round 1, 1 endpoints inside 6 ps, 1 swaps
   hold_eco: round 2, 1 endpoints inside 6 ps, 0 swaps
   hold_eco:   swap input552 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
   hold_eco: after  fast setup   149.60 ps  hold     2.75 ps

The second round found no slower cell left on the path (the hold buffer is
already RVT), so the path stays inside the 6 ps margin that the top's flat
timing may need. The views were written again, one corner a session.

4. Sign-off
===========

``signoff run signoff/dpr_partition.toml -j 5 --record`` on the patched
database:

=============== =========================================================
Figure          Value
=============== =========================================================
Setup, func     +18.1 ps at SS, +105.9 ps at TT, +147.5 ps at FF
Hold, func      +14.8 ps at SS, +8.1 ps at TT, +2.56 ps at FF
Setup, shift    +4,702 ps at SS
Hold, shift     +2.56 ps at FF
=============== =========================================================

The run ended SIGNOFF FAIL with 24 checks passed, ``size`` and ``rtl``
open, and ``slack`` failed only because ``signoff/pending`` still held the
hold row, which nothing failed under any more. The row was removed, and
``signoff run --only slack`` then passed 36 of 36 items. DRC passed (80 of
400 windows drawn), IR drop was 0.54%, power 47.0 mW, utilization 48.3%.
Mutants passed, with survivor 97 argued equivalent in commit c264d42.
