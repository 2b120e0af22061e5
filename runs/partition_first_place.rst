.. ===========================================================================
.. partition_first_place.rst : first placement of dpr_partition
.. ===========================================================================

=====================================
Run record: first partition placement
=====================================

1. Run
======

``dpr_partition`` was synthesized from the RTL with ``MERGE_UNITS`` at 2 and
taken through floorplan, bank placement, grid, scan replacement, stitching and
detailed placement with the settings in ``flow/dpr_partition/config.mk``. A
second run differed only in ``ABC_AREA`` (0, the ABC speed script, in place
of 1, whose script maps for delay). Both ran with four threads each, side by
side.

2. Size and outline
===================

The first synthesis gave far more logic than the plan's estimate of 30,000
cells and about 4,100 um2. The counts by unit below are from the placed
database with ``ABC_AREA`` at 1, repair buffers included.

================================ ======== =========================================
Unit                             Cells    Note
================================ ======== =========================================
Warp lane (``u_lane``)           64,372   its divider alone is 12,712 at synthesis
Regularizer (``u_regularizer``)  28,011   its divider is 7,287 at synthesis
Merge unit 0                     19,342   the fuse is 13,493 at synthesis
Merge unit 1                     18,625   the fuse is 12,908 at synthesis
Banks, each                      485      input and read registers, clock gate
Update FIFO                      362
Partition level and port buffers 7,370    configuration, boundary flops, BIST
Total                            140,018  8,615 scan flops
================================ ======== =========================================

Synthesis reported 131,418 cells and 17,977 um2, of which 2,752 um2 are the
four banks. The outline was sized from these figures for 53% at the end of
the flow. After scan replacement (8,634 flops at 0.073 um2 each) the standard
cells take about 16,000 um2. Allowing 12% for the clock tree, hold buffers
and timing repair, and adding the banks at their LEF outline (2,809 um2),
gives about 20,800 um2, so the core is 41,225 um2 (203.04 um square) and the
die 205.20 um square with a 1.08 um margin for pins.

Note that the partition is 4.7 times the planned cell count and more than
twice the 60,000 cells of the partition's limit, and the top's outline grows
with it.

3. Results
==========

The two synthesis scripts compare as follows at placement.

====================== ================ ================
Figure                 ``ABC_AREA`` = 1 ``ABC_AREA`` = 0
====================== ================ ================
Cells after placement  140,018          121,607
SLVT share             34.9%            21.4%
Utilization            47.3%            43.5%
WNS at SS              -340.5 ps        -455.4 ps
TNS at SS              -138.3 ns        -143.0 ns
Worst hold (FF)        -5.2 ps          -4.9 ps
Overflowed tiles       1.86%            1.90%
====================== ================ ================

``ABC_AREA`` = 1 was kept, because it is 115 ps faster. Its SLVT share is
already at the 35% limit before the clock tree and timing repair, so the
limit will be missed unless repair is held to RVT and LVT or the logic is
made shallower.

The worst path runs from a merge unit's update register through the fuse's
multiplier into its product register, about 40 cells deep:

.. code-block:: text

   Startpoint: g_unit[0].u_merge/update[0][94]$_DFF_P_
   Endpoint: g_unit[0].u_merge/u_fuse/product_high_q[12]$_DFF_P_
                                  1217.11   data arrival time
                                  -340.53   slack (VIOLATED)

Of the TNS, 88 ns comes from ``scan_en``, which the flow constraints time at
the core clock with a 471 ps input delay into all 8,615 scan enables. Without
it, TNS is -50.2 ns over 231 endpoints: 213 in the two merge units, 13 in the
warp lane, 4 in the regularizer and 1 in a bank.

At the floorplan, with no wires, the same path already missed by 111 ps. The
flow cannot close it by sizing: the fuse product needs another register
stage or a narrower multiply. The hold misses are the bank data inputs at
the fast corner (``wd_in`` against 50 ps of macro hold), which the hold
repair after the clock tree is meant to fix in the soft-blocked strips in
front of the bank pins.

Scan replacement swapped every DFFHQNx1 for SDFHx1. Eight chains of 1,076
and 1,077 flops were stitched, all on ``clk``, and ``scripts/check_floorplan.py``
passed every check on the placed database.

The picture ``dpr_partition_place.png`` shows the placed partition. The
logic gathers toward the north edge, where every pin is, and leaves the
space between the southern banks sparse.

4. Earlier failure
==================

Before the RTL existed the hooks were run on a stand-in netlist with the
partition's ports. Detailed placement then stopped on every endcap beside a
bank:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (624).
    PHY_EDGE_ROW_0_2_Left_314
   [ERROR DPL-0033] detailed placement checks failed.

The hold-buffer strips in front of the bank pins had been partial blockages
at 50% density, and the placer's check treats any such blockage over an
endcap as outside the rows. The strips became soft blockages, which keep the
global placer out and still admit repair buffers, and placement then passed.

5. Not checked
==============

No run has reached clock tree synthesis or routing, so hold after repair,
routed congestion and the final utilization are open. The timing views for
the top were written from this placed database (``ABSTRACT_SOURCE`` =
``3_place``), one corner per session, so the top's figures that use them are
estimates.
