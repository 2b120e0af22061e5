.. ===========================================================================
.. partition_tree_route.rst : partition through the clock tree and routing
.. ===========================================================================

==============================================
Run record: partition, clock tree and routing
==============================================

1. Run
======

The partition was built from synthesis with ``make`` on eight threads, with
three changes against the third placement: a setup repair after detailed
placement (``flow/common/place_repair.tcl``), the project's clock-tree hooks
(clock wires modelled on M5, the constraints read again on the built tree,
then setup and hold repair), and the RTL change to the clock gate enables
described in section 3.

2. Results
==========

The figures are the flow's own, at the slow corner for setup and the fast
corner for hold, with placement parasitics up to the tree and global-route
parasitics after it.

================================ ============== ============== ==============
Figure                           Placed         Clock tree     Global route
================================ ============== ============== ==============
Instances                        122,546        124,291        127,992
Cell area                        14,430 um2     14,747 um2     --
Utilization (flow's figure)      47%            48%            48%
WNS before the stage's repair    -109.6 ps      -392.4 ps      -56.3 ps
WNS after repair                 -0.02 ps       -0.98 ps       -12.0 ps
TNS after repair                 -0.02 ps       -3.77 ps       -61.8 ps
Worst hold (FF) after repair     --             +6.0 ps        +14.8 ps
Hold buffers added               --             241            215
Global-route overflow            --             --             0
================================ ============== ============== ==============

Synthesis gave 115,936 cells. The placement repair resized 116 cells (98 of
them to a faster threshold) and needed under a minute. The tree has 968
buffers in three trees (the register tree, the warp lane's gated tree and
the root). Its insertion at SS reaches 490 ps at the registers. The banks'
clock pins are reached at 218 ps, because each bank's gate sits above a
single macro pin, and the repair after the tree met the paths into and out
of the banks with that offset. Global routing used 20.7% of the M2 to M5
resources with no overflow.

3. Failure and fix
==================

The first tree was built on the placed database of the third placement. Its
repair stopped at -146 ps on the warp lane's clock gate:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_lane_gate.g_x1.u_icg
             (rising clock gating-check end-point clocked by clk)
                         471.0  931.9 v input external delay
                               1246.4   data arrival time
                 11.7 1079.2 ^ u_lane_gate.g_x1.u_icg/CLK (ICGx1_ASAP7_75t_R)
                               -290.4   slack (VIOLATED)

The port's budget of 471 ps assumes a register clocked at the tree's mean
arrival (461 ps), but a gate with 3,350 registers under it is clocked near
the root (136 ps). The banks' gates missed by 129 ps on the same port. Both
gates took ``rst_n`` only to open during a reset, which the clear pass
already does from the first reset edge on, so ``rst_n`` was removed from
their enables. The bench passed all twelve runs, and coverage and mutants
passed on the partition's configuration, after the change. The run was
stopped, and the partition was built again from synthesis.

4. Routing and sign-off
=======================

Detailed routing of this run left two M4 spacing faults where the lowest
read-data pin of each upper bank met the obstruction of the bank below it,
since the banks of a column were abutted. The banks now stand 2.16 um apart,
and the partition was placed, given its tree and routed again from the same
netlist, with no routing fault. The table gives both routed runs as the
``signoff`` command measured them.

================================ ============== ==============
Figure                           Banks abutted  Banks apart
================================ ============== ==============
Setup WNS, func, SS              +6.7 ps        +18.1 ps
Hold WNS, func, FF               +5.2 ps        -0.97 ps
Router violations                2              0
DRC markers judged               0              0
Static IR drop                   0.53%          0.54%
Power in the scatter window      47.1 mW        47.0 mW
Clock latency at SS              426 ps         428 ps
Register clock skew              53 ps          62 ps
================================ ============== ==============

The second run's one hold miss is on ``upd_in_data[40]``, an input port into
its boundary register, in both modes.

5. Areas for the outline
========================

The second routed run gives these areas, from which the outline is fixed for
the specified 53%.

================================ ==============
Item                             Area
================================ ==============
Standard cells                   14,922 um2
Banks                            2,809 um2
Core                             36,956 um2
Utilization                      48.3%
Core for 53%                     33,457 um2 (182.9 um square)
================================ ==============

6. Not checked

The SLVT share of the routed partition has not been measured, because
``scripts/slvt_share.py`` needs the top's final netlist as well. The
``signoff`` run's gate simulation passed every bench run on this
partition's netlists only after the testbench changes of commit 3635b4a and
the gated ``irq``; before them it failed from random and all-ones starts.
