.. ===========================================================================
.. top_clock_tree.rst : clock tree of the top on the placed partition
.. ===========================================================================

=======================================
Run record: top clock tree
=======================================

1. Run
======

The third top placement was taken through clock tree synthesis and global
routing with the views of the placed partition. The level's hooks
``cts_setup.tcl`` and ``cts_repair.tcl`` extend the common ones: the common
clock wire model is set, the macro clock pins are held out of the tree, and
after the tree the constraints are read again with ``::clock_tree_built`` set
and the common repair runs. Five tree builds led to the structure below.

2. Structure
============

``clk`` runs from its pin through three feed buffers to the middle of the
strip, splits into two halves and then into four taps, one over each
partition, each branch as long as its twin. The tree builder builds a tree
under each tap from the registers of that quarter. The table lists the
other clock sinks and how they are served.

=============================== ===============================================
Sink                            Connection
=============================== ===============================================
Quarter registers and gates     tree under the quarter's tap
Partition clock pins            own BUFx4, fed from the tree net whose arrival
                                meets the registers' mean less the view's
                                insertion delay
Ingress macro clock gates       tree net at which the macro clock pin sees the
                                edge 50 ps (its hold time) before the mean
Port register columns           quarter tree; a branch of their own only when
                                the tree leaves them more than 47 ps (5% of the
                                period) from the mean
``clk_ctl`` tree                root delay of BUFx8 stages, sized at both
                                corners
=============================== ===============================================

3. Failures and fixes
=====================

The first build left the partition clock pins to a BUFx24 each, and hold
repair ran out of buffers:

.. code-block:: text

   [INFO FLW-0953] u_part0/clk: BUFx24_ASAP7_75t_R from clk, view insertion 0.0 ps, pin at 2410.4 ps, target 717.1 ps
   [INFO RSZ-0032] Inserted 9228 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The placed partition's view was written with an ideal clock net, so its clock
pin carries every sink of the partition, 2,491 fF at the slow corner, and no
buffer drives that in under 1.7 ns. The flow now reads run-time copies of the
Liberty views (``partition_views.tcl``) in which a clock pin without a tree
takes the 1.121 fF of the BUFx12 root buffer that the partition's own tree
puts there. A view of a built tree is copied unchanged.

One H-tree over the whole strip then gave a mean ``clk`` arrival of 718 ps at
the slow corner, but the edge columns came out 80 to 290 ps (west) and 70 to
160 ps (east) after the mean. The tree builder's sink region was 583 x 128
units, and its outer tips fell short of both ends, so a west leaf was fed
through 340 um of wire and three repeaters:

.. code-block:: text

   744.98 ^ clkbuf_5_22_0_clk_regs/Y (BUFx8_ASAP7_75t_R)
   852.72 ^ wire11369/Y (BUFx12f_ASAP7_75t_SL)
  1098.08 ^ clkbuf_leaf_228_clk_regs/Y (BUFx12_ASAP7_75t_R)
  1100.98 ^ u_ingress/write_data[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

Hold repair stopped again at the buffer limit (6,078 endpoints, -182 ps at
the register file inputs). Smaller macro clusters and larger sink clusters
did not move the edge leaves. A branch of repeaters per column, with its own
local tree, brought the columns to the mean, but a second
``clock_tree_synthesis`` in the same session stops in characterization
(CTS-0065), and a branch of 15 to 22 delay stages tracks the tree badly at the
fast corner. The trunk of section 2 replaced both: each quarter's tree covers
a region of about 198 x 172 um, the four quarters' means lie within 10.4 ps of
each other without delay stages, and both columns stay on their quarter's
tree.

4. Results
==========

The clock arrivals below were measured on ``4_cts.odb`` with one corner
loaded per session (``clock_report.tcl``), with the flow's clock wire model.
The port column figures are against the mean of all registers' late
arrivals.

=================================== ============== ==============
Figure                              Slow           Fast
=================================== ============== ==============
``clk`` mean arrival                1,031.0 ps     575.9 ps
``clk_ctl`` mean arrival            1,006.5 ps     558.2 ps
``clk`` less ``clk_ctl``            24.5 ps        17.8 ps
``clk_ctl`` root delay              24 stages      24 stages
West port registers, mean           +34.3 ps       +21.4 ps
East port registers, mean           +5.2 ps        +8.9 ps
=================================== ============== ==============

The ``clk_ctl`` offset holds to 30 ps at both corners only with the flow's M5
clock wire model. With the platform's clock wire model (51 ohm/um) the same
database reads 69.7 ps at the slow corner and 69.6 ps at the fast one. The
offset must be measured again on extracted parasitics.

The table gives slack after the tree and its repair, slow corner for setup
and fast corner for hold, and after global routing from the flow's own
report.

================================ ============== ==============
Figure                           After the tree Global route
================================ ============== ==============
WNS                              -64.2 ps       -23.0 ps
TNS                              -1.13 ns       -0.08 ns
Failing setup endpoints          117            11
Worst hold                       -103.7 ps      +14.6 ps
Failing hold endpoints           537            0
Hold buffers                     804            2,011 more
Overflow                         --             0
Cells, taps included             56,992         59,045
Utilization                      54.0%          54.1%
================================ ============== ==============

The worst hold after the tree was at the ingress registers
(``s_axis_tdata`` to ``write_data``), whose column was then 39 ps after the
mean. The worst setup path ended at ``u_part3/bist_req``.

5. Not checked
==============

The mean ``clk`` insertion is long, about 1.03 ns at the slow corner. The
tree builder splits each tap into a tree for the clock gates and one for the
registers and balances them with eight delay buffers (about 260 ps) at the
register tree's root, all of it off the common path of a gated and an ungated
register. The ``clk_ctl`` root delay is 24 stages as a result. Global routing
left 37 slew violations. No detailed routing was run on these views, because
the routed partition's views arrived and replaced them.
