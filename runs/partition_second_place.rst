.. ===========================================================================
.. partition_second_place.rst : partition placed with the new merge fuse
.. ===========================================================================

=======================================
Run record: partition with the new fuse
=======================================

1. Cause
========

The first placement (``partition_first_place.rst``) failed setup by 340 ps
in the merge unit's fuse, through the reciprocal table and the gain multiply
that sat between the old pixel and the gain. The loop from old pixel to fused
pixel must close in two cycles, so a register stage could not be added. The
merge arithmetic of the interface specification (section 4.2) was changed to
take the gain from a 128-entry table indexed by the difference of the two
variances' log2 codes. Only the two gain products remain in the loop. The
model and the testbench were changed with it, and all twelve bench runs pass.

2. Run
======

The run used the same floorplan (205.20 um square) and flow settings as the
first, with four threads. The fuse fell from about 13,000 to 5,000 cells per
merge unit.

3. Results
==========

The figures compare the two runs at detailed placement, slow corner, ideal
clocks.

================================ ============== ==============
Figure                           First run      This run
================================ ============== ==============
Cells at synthesis               131,418        116,110
Standard cell area               16,000 um2     14,506 um2
Utilization                      47.3%          42.0%
WNS                              -340.5 ps      -98.9 ps
WNS without ``scan_en`` paths    -340.5 ps      -61.7 ps
TNS                              -138.3 ns      -131.0 ns
Failing setup endpoints          231 (no scan)  3,991
Worst hold (FF)                  -5.2 ps        -5.1 ps
================================ ============== ==============

The worst path is now ``scan_en`` into the scan enable of a divider register
in the warp lane:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_lane/u_divider/out_tag[25]$_DFF_P_
                                -98.86   slack (VIOLATED)

Almost all of the TNS comes from ``scan_en``, which the flow's SDC timed at
the 0.943 ns clock, with half the period as input delay, into the enable of
every one of 8,600 scan flops. ``scan_en`` only changes between shift and
capture under the 10 ns test clock. The flow SDCs of both levels now give its
setup ten core cycles and keep its hold check, and the sign-off shift mode
still times those paths at 10 ns.

The worst functional path runs from a bank's read register through the
forwarding select and the log code into the fuse's gain register:

.. code-block:: text

   Startpoint: g_bank[2].u_bank/rdata[38]$_DFFE_PP_
   Endpoint: g_unit[0].u_merge/u_fuse/gain_q[1]$_DFF_P_
                                -61.65   slack (VIOLATED)

4. Outline
==========

At 42% the partition was below its utilization band, because the fuse was
smaller. The die was reduced to 194.40 um square (core 192.24 um) for the
next run, which the CI flow makes.

5. Not checked
==============

Clock trees, routing and hold at the fast corner after the tree were not run.
The functional WNS of -61.7 ps is 6.5% of the period, just outside the 5%
aim for this stage.
