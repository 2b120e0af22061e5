.. ===========================================================================
.. top_scan_groups.rst : hold buffers of the top traced; chains by clock gate
.. ===========================================================================

===================================================================
Run record: the top's hold buffers traced, chains by clock gate
===================================================================

1. Run
======

The machine was replaced again, so both levels were built from the
repository (commit 148d4ec, then 1a93779 for the top's placement and
later stages). The partition ran the whole flow at eight threads
(``make eco-dpr_partition``, then ``make abstract-dpr_partition``). The top
was synthesized and placed at four and then six threads on views of the
placed partition, and its clock tree was built at four threads on views of
the partition's clock-tree stage, while the partition was still routing.

==================== ============================================
Partition stage      Time (this run)
==================== ============================================
Synthesis            3 minutes
Global placement     27 minutes
Detailed placement   9 minutes, with the setup repair
Clock tree           33 minutes
Global route         76 minutes
Detailed route       79 minutes, peak 34 GB
==================== ============================================

The partition's flow figures equal those of ``partition_rebuild.rst`` at
every stage read so far: tree setup -0.13 ps and hold +14.74 ps, global
route with no overflow (20.74% of the resources), detailed route with no
violation.

2. Where the top's hold buffers came from
=========================================

``top_route.rst`` left 20,106 hold buffers in the top, with the cause not
traced. The top was placed again as it stood (placed setup +0.67 ps) and
given its tree with setup repair only (``CTS_SETUP_ONLY=1``), and the
hold endpoints within the flow's 15 ps margin were listed and grouped by
start and end (a survey script read with the flow's wire estimates, clock
wires on M5, and the flow SDC, not committed). At FF:

.. code-block:: text

   5,888 hold endpoints within 15 ps
   3,665  SDFHx1/SI  g_entry[*].value -> g_entry[*].value      worst -36.1 ps
     256  SDFHx1/D   u_ingress/write_data -> u_regfile/write_data_q
     155  SDFHx1/D   g_entry[*].value -> head_payload
     124  SDFHx1/SI  g_entry[*].value -> head_payload
     ...

Almost two thirds were shift hops between entries of the update queues.
Each queue entry sits behind a clock gate of its own (``g_entry[k].u_gate``),
and the chains, stitched by location, ran from one entry's flops to its
neighbour's. Under each gate the builder puts two levels of buffers, and
it balances the gates against each other only roughly: one such hop
showed 93 ps between its launch and capture clocks at FF.

The stitching now keeps the flops that share a clock net together within
each stripe (``SCAN_GROUP_BY_CLOCK_NET``, set for the top only; the
partition's chains are unchanged). A shift hop then lies under one gate,
and only the hops from one group to the next cross between subtrees. The
top was placed again with it (placed setup +14.45 ps) and given the same
tree. At the tree:

=================================== ============ ============
Hold endpoints within 15 ps         SS           FF
=================================== ============ ============
Chains by location                  2,320        5,888
Chains by clock net                 887          1,668
Entry-to-entry shift hops, FF       3,665        149
=================================== ============ ============

These counts include the partition inputs, which the survey read from the
tree-stage views of the partition (section 3), so they are only
comparable with each other.

The builder's ``-balance_levels`` option was tried on the same placement
in a run of its own and built the same tree, buffer for buffer; it is not
used.

What is left is mostly at the ports and the ingress macros. The input
budgets are taken against the register nearest the mean arrival, here a
queue register, and the ingress registers sit on their own branch of the
trunk. The two share only the first 270 ps of a 960 ps insertion, and the
5% early and late derates of the constraints on the rest cost about
100 ps of hold, though their mean arrivals agree within 5 ps:

.. code-block:: text

   launch: reference g_lane[3].u_queue/g_entry[5].value[32]/CLK  903.9 (early)
           s_axis_tdata[255] -> input604 -> u_ingress/write_data[255]/D   926.6
   capture: clk_port_west_root -> clk_port_west_leaf_15 -> CLK   1028.8 (late)
            hold slack at SS                                       -119.5 ps

The insertion is that long because the top's registers are aligned with
the partitions' flops, which sit about 390 ps below the partition pins at
the end of a 560 ps trunk.

3. Partition views for the top's tree
=====================================

The top's tree was built before the partition was routed, on views of the
partition's clock-tree stage. ORFS writes those with the platform's clock
wire estimate, and they read 500.5 ps (SS) and 311.2 ps (FF) of insertion,
against 390.8 ps and 224.0 ps in the routed views of the same partition in
``top_route.rst``. The top's tree was therefore aligned to the routed
figures, named to ``cts_repair.tcl`` by ``PARTITION_INSERTION``, and the
partition timing views for the repair at global route were written from
the tree-stage database with clock wires on M5 (402 to 484 ps at SS, 227
to 278 ps at FF; a session script, not committed). Those still read about
50 ps (SS) and 29 ps (FF) more insertion than the routed views, so the
top's global-route repair saw the partition inputs' hold as that much
harder than it is. The routed views of this build, written after the
top's tree, read 353.2 to 428.5 ps at SS and 200.4 to 247.6 ps at FF, the
named 390.8 ps and 224.0 ps at the mean. ``make signoff`` builds the top
on the routed views and does not take this path.

4. Top clock tree and global route
==================================

The tree was built by the hooks of ``top_trunk.rst`` on the placement with
chains by clock net, with setup repair only, and global routing repaired
setup and hold on the M5-wire partition views. Arrivals are the flow's,
with placement parasitics.

=================================== ============== ==============
Figure                              SS             FF
=================================== ============== ==============
Registers' mean arrival             969.4 ps       577.2 ps
Partition flops against the mean    -13.6 ps       -4.0 ps
West port column against the mean   -11.7 ps       -6.3 ps
East port column against the mean   -6.6 ps        -9.5 ps
Macro clock pins against the mean   -29.3 to -54.4 -5.8 to -37.7
``clk`` minus ``clk_ctl``           -4.0 ps        -0.9 ps
=================================== ============== ==============

=================================== ============== ===============
Figure                              This run       ``top_route``
=================================== ============== ===============
Setup after the tree's repair       +0.43 ps       -44.92 ps
Hold endpoints at global route      1,676          --
Hold buffers, tree and global route 6,379          20,106
Cells after global route            39,940         54,013
Global-route overflow               0 (3.83%)      0 (4.30%)
Setup before and after repair       -110.9 ps,     -228.9 ps,
                                    -35.16 ps      -38.59 ps
Worst hold after repair (FF)        -80.94 ps      +15.0 ps
=================================== ============== ===============

The setup miss that is left is ``u_ingress/empty``, from
``u_core_control.set_held``. Hold repair ran for 74 minutes and stopped
(RSZ-0064) with 6.0 ns of negative hold slack left. Its worst path is a
shift hop from ``u_distribution/rec_data[44]`` to
``g_buffer[0].u_regfile/read_data[8]``, whose clocks reach the two flops
at 574 ps and 762 ps at FF: the read data registers by the ingress macros
hang on a leaf that the builder's tree reaches through two repeaters of
its own (``wire11080``, ``wire11081``). At the tree the ingress buffer's
registers reached up to 1,080 ps at SS against the registers' mean of
969 ps. The register tree's far leaves are the next thing to mend, in the
tree rather than by hold buffers.

The survey script was run once more on the global-routed database, with
the routed partition's views (written at the end of this build) and
placement parasitics, against no margin. It found 2 hold misses at SS
(worst -15.3 ps) and 262 at FF (worst -68.7 ps). Of the 60 largest groups
that it prints, 56 are single ingress data ports into the west column
(-11 to -13.5 ps), and the others are 29 egress shift hops
(``m_axis_tdata`` to ``hop2_data``, worst -36.2 ps), two shift hops into
and out of ``u_distribution/rec_data`` (-68.7 and -68.4 ps), the second
stage of the ingress reset synchronizer into ``u_ingress/tready_seen_q``
(-40.1 ps) and one lockup latch into a queue entry (-16.8 ps). No
partition input appears among them.

.. image:: mastic_dpr_scan_groups.png
   :width: 600
   :alt: top after global route: the four partitions in a row along the south edge, the top's logic above the middle two, the ingress macros and port column at the west edge

The picture (``flow/common/layout_image.py`` on ``5_1_grt.odb``) shows the
top's logic gathered above the middle of the partition row, and the
ingress macros and the west port column at the west edge.

5. Detailed routing and sign-off runs
=====================================

Detailed routing of the top started from the global route at ten threads
on the tree-stage partition views. Its first pass took 44 minutes and left
14,464 violations (16,255 after the first pass in ``top_route.rst``), at a
peak of 18 GB; the second pass was at 10% when the session landed and the
run was stopped. The top has no routed database, GDS or ``signoff`` run.

A whole ``signoff`` run of the partition on this build
(``signoff run signoff/dpr_partition.toml -j 4``) had not ended at the
landing either. The checks that had ended passed, but for ``size``, which
is open as before: lock, design, placement, structure, grid, equiv, lvs,
crossings, macros, electrical, parasitics, slack, corners, coverage and
bench (rebuilt, frozen and antenna N/A). Its other checks, the ``rtl``
check and the record check among them, did not report, so the partition
figures in the README remain those of the earlier run of the same build
(``runs/signoff.csv``).

6. Not done
===========

- The register tree's far leaves (the ingress buffer's registers) and the
  ingress port budget's hold under the derates, which the next tree must
  address.
- Detailed routing, GDS, the timing ECO and ``signoff`` of the top, and the
  own checks on both levels' final databases.
