.. ===========================================================================
.. top_first_place.rst : first placement of mastic_dpr
.. ===========================================================================

===============================
Run record: first top placement
===============================

1. Run
======

``mastic_dpr`` was synthesized with the partition read as its Liberty view
and placed with ``flow/mastic_dpr/config.mk``. The partition's abstract and
its slow and fast views were written from the partition's placed database,
one corner per session, so every figure below that crosses a partition edge
is an estimate.

2. Outline
==========

Synthesis gave 29,867 standard cells at the top (8,894 flops) and about
4,500 um2 of them. The partitions count at their outline (205.20 um square),
so the four of them take 168,400 um2 and set the width of the core to four
partitions and three 5 um channels (835.8 um). At 54%, with the four register
files (1,124 um2) and 12% growth of the top's own cells, the core is 324,964
um2 and 388.80 um tall, which leaves a strip of about 178 um above the row.
That strip is far emptier than the plan's 100 um strip, because the
utilization target now follows the partitions' size and not the top logic.

3. Failures and fixes
=====================

The first grid stopped in pdngen:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (199.2000, 2.1510) - (221.1120, 390.9690) on M5 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The partitions' abstracts block M1 to M6, so M5 straps of the top grid could
not cross them. The top grid lost its M5 straps and its rails now climb to M7
directly.

The next placement stopped in the detailed placer on 4,560 endcaps:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (4560).
    PHY_EDGE_ROW_0_2_Left_763
   [ERROR DPL-0033] detailed placement checks failed.

Rows 3 um wide were left in each channel, with endcaps under the channels'
hard blockages. The row halo beside macros was raised to 2.6 um, half the
channel, so that no row is left there, and the placement then passed.

The floorplan check then found the first channel uncovered. Placement snaps
each partition to the grid, so the channel from ``u_part0`` to ``u_part1``
was 5.04 um wide against a 5.00 um blockage. The blockages now span each
channel as placed.

4. Results
==========

The placement after the channel fix gave the figures below, with the same
timing as the run before it, and ``scripts/check_floorplan.py`` passed every
check on it. The picture ``mastic_dpr_place.png`` shows the placed top.

=============================== ===============
Figure                          Value
=============================== ===============
Cells after placement           31,999
SLVT share                      20.0%
Utilization                     54.0%
WNS at SS                       -425.6 ps
TNS at SS                       -1,325 ns
WNS at SS without ``scan_en``   -394.8 ps
TNS at SS without ``scan_en``   -12.4 ns
Worst hold (FF)                 -28.2 ps
Overflowed tiles                0.71%
Scan chains                     8, 8 lockup latches
=============================== ===============

Nearly all of the negative slack is ``scan_en``. The flow constraints time it
at the core clock with a 283 ps input delay, and it fans out to 8,900 scan
flops across the 840 um die through a chain of buffers. With ``scan_en``
left out, 129 endpoints fail, led by the ingress read pointer (-395 ps),
the first update queue (62 endpoints) and the top level (47).

Each chain starts with about 54 flops on ``clk_ctl``, crosses to ``clk``
through a DLLx1 lockup latch, runs through about 1,057 top flops and then
through ``u_part0`` to ``u_part3``.

The logic gathers in the strip just above ``u_part1`` and ``u_part2``,
where the queues, crossbar and halo registers meet the partition pins, and
the ingress register sits in front of the register files at the west end.
Most of the strip stays empty.

5. Not checked
==============

The partition views come from a placed database with ideal clocks, so the
partitions' insertion delay is not yet in the top's timing. Both views
carry the library name ``dpr_partition``, and the fast one is read with a
warning that the library already exists (STA-1140). Whether the fast corner
then uses the fast view has not been confirmed. Placement snapped ``u_part3``
so that its east edge lies 12 nm beyond the core, inside the die.

6. Diagnosis after the run
==========================

The worst functional path of the top is a loop between the ingress buffer and
record distribution. The read pointer formed the buffer's empty flag by a
subtraction and a compare, the flag entered the pop decision in the
distribution, and the pop came back across the strip into the read pointer
and the in-flight count. With the repair buffers on the long wires the loop
took about 1.27 ns:

.. code-block:: text

   Startpoint: u_ingress/read_ptr[2]$_SDFFE_PN0P_
   Endpoint: u_ingress/read_ptr[4]$_SDFFE_PN0P_
     0.00    u_ingress/read_ptr[2]$_SDFFE_PN0P_/CLK
   403.56    u_ingress/_2639_/Y (NOR3x1_ASAP7_75t_SL)
   726.40    u_distribution/_1699_/Y (AOI21x1_ASAP7_75t_R)
  1268.83    u_ingress/read_ptr[4]$_SDFFE_PN0P_/D

The empty flag and the lane credit flag are now registered, each formed from
the next-state pointers and counts, so that the pop decision starts from
flops and no compare lies in the loop. Both flags equal the old ones in every
cycle, and the twelve bench runs give the same figures. The top has not been
placed again since this change.
