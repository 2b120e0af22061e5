.. ===========================================================================
.. top_second_place.rst : top placed on the smaller partition
.. ===========================================================================

=====================================
Run record: second top placement
=====================================

1. Run
======

The top was synthesized and placed again with the registered pop decision,
the ``scan_en`` multicycle in its flow SDC, and the views of the partition as
CI places it (194.40 um square), written from that placed database one corner
per session. The top's outline was left at 840.132 x 393.12 um.

2. Results
==========

The figures compare the two top placements at detailed placement, slow
corner for setup and fast corner for hold, ideal clocks.

================================ ============== ==============
Figure                           First run      This run
================================ ============== ==============
Utilization                      54.0%          48.7%
WNS                              -425.6 ps      -243.2 ps
Worst register to register       -394.8 ps      -93.3 ps
TNS                              -1,325 ns      -11.0 ns
Failing setup endpoints          --             243
Worst hold (FF)                  -28.2 ps       -8,084 ps
================================ ============== ==============

The instance count of 47,920 includes tap and end cells, which the first
run's count of 31,999 left out. The ingress and distribution loop no longer
appears among the failing paths. The worst register-to-register path is now inside an update queue:

.. code-block:: text

   Startpoint: g_lane[3].u_queue/head_valid$_SDFFE_PN0P_
   Endpoint: g_lane[3].u_queue/head_payload[42]$_DFFE_PP_
                                -93.26   slack (VIOLATED)

The worst setup path overall is an egress output flop to ``m_axis_tdata[8]``
(-243 ps), which means that the east-edge output flops were not placed next
to their pins.

3. Failure
==========

The hold figure is a constraint fault, not a design one. ``scan_en`` is
launched by ``clk`` and also captured by the register block's ``clk_ctl``
flops. The flow SDC's multicycle of 10 for setup counted in capture cycles
(``clk_ctl``) and the hold multicycle of 9 in launch cycles (``clk``), so the
hold check moved to 8.5 ns:

.. code-block:: text

   Startpoint: scan_en   Endpoint: u_registers/r11[12]$_SDFFE_PN0P_/SE
                               -8083.96   slack (VIOLATED)

Both multicycles now count in capture cycles (``-end``), which puts the hold
check back on the launch edge for either clock. The top has not been placed
again since.

4. Not checked
==============

The top's outline was not resized to the smaller partition, so utilization
is below the 54% target and ``scripts/check_floorplan.py`` was not run on this
database. No clock tree or routing was run.
