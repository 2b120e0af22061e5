.. ===========================================================================
.. spec.rst : implementation specification of Mastic-DPR
.. ===========================================================================

==========================================
Mastic-DPR implementation specification
==========================================

Mastic-DPR is the inverse-depth map propagation and regularization unit of
an AR-headset SLAM processor. When tracking promotes a keyframe, it moves the
old semi-dense depth map into the new keyframe one 128 x 64 pixel tile at a
time. Each source record is warped by the keyframe pose, carried by a
crossbar to the partition that owns its target pixel, merged by
read-modify-write into banked SRAM and finally drained through a 3 x 3
regularizer as a fixed-rate stream of four pixels per cycle.

The block is built in ASAP7 as two levels. ``dpr_partition`` is hardened once
and placed four times as ``u_part0`` to ``u_part3``, west to east. The top,
``mastic_dpr``, holds the shared logic and the ingress buffer. The ports,
registers and arithmetic are given in the interface specification, and the
partition's boundary in the partition boundary document.

1. Targets
==========

The targets below come from the block owner's specification. The locked
limits in ``signoff/`` hold the same figures for each level.

================================== ==========================================
Target                             Value
================================== ==========================================
Core clock                         1.06 GHz (0.943 ns) at SS, 0.63 V, 100 C
Setup and hold uncertainty         28 ps and 8 ps
Control clock                      530 MHz, synchronous with the core clock
Scan shift clock                   100 MHz
Timing                             met in ``func`` and ``shift``, SS and FF,
                                   5% OCV
Static IR drop                     3% per rail at 1.25 times peak power
Port budgets                       400 ps west, 450 ps east, 950 ps north
SLVT share                         at most 35% of cells
Scatter rate                       at least 3,900 records per kilocycle
Drain                              2,048 cycles per tile, no stall
Bank read to egress                at most 20 cycles
Memory BIST                        all 20 macros, on the final netlist
Size                               about 30,000 cells per partition and
                                   14,000 at the top
================================== ==========================================

2. Clocks and modes
===================

``clk`` drives the whole datapath. ``clk_ctl`` is made from ``clk`` outside
the block and enters on its own port with its rising edges aligned to every
second ``clk`` edge, so that the register port has its clock at the boundary.
The two clocks are timed together in every SDC. Their pin offset of at most
30 ps is carried as inter-clock uncertainty. Only levels cross between them:
single events are held as sticky levels until the receiver acknowledges them,
and commands are levels answered by a done level.

The block has two modes.

========= ==================================================================
Mode      Description
========= ==================================================================
``func``  ``scan_en`` held at 0, ``clk`` at 0.943 ns, ``clk_ctl`` at 1.886 ns
``shift`` both clock ports at the 10 ns test clock, ``scan_en`` free
========= ==================================================================

Capture uses ``func`` timing. In ``shift`` sign-off times ``scan_en`` from its
port, with the scan ports' budget from the mean clock arrival (3 ns at the
top, 5 ns at a partition), to every scan flop's scan-enable pin and every
clock gate's test enable. This is done at the SS and FF corners at both levels and covers the
changes between shift and capture. The clock gates are open in shift because
``scan_en`` is 1 while shifting. The flow's own SDC leaves ``scan_en`` free as
well, with a multicycle path from it (setup 10 cycles, hold 9 at the
functional clock), since it changes only under the 10 ns test clock.

3. Resets
=========

Each reset input passes a two-flop synchronizer of plain kit flops that takes
both assertion and release on a clock edge. The synchronizer flops are left
out of the scan chains. The synchronized core reset first clears the ready
and valid flops of every core port and then reaches the datapath through a
short registered pipeline, so that no port accepts a transfer while the logic
behind it is in reset. The two stream ports lie 790 um apart, more than one
register can reach within their output budgets (the top's global route in
``runs/top_trunk.rst`` missed setup by 72 ps at ``m_axis_tlast``), so
``rst_n`` has three synchronizers: one beside each stream port for its gate
and one for the core pipeline. Inside, the reset is synchronous, since no
ASAP7 scan flop has an asynchronous reset.

The minimum reset lengths follow from this chain. A core reset needs 2
synchronizer cycles, the distribution pipeline into the partitions and their
clear of every lane stage, and two ``clk_ctl`` cycles for the register block
to see it and clear ARM. A control reset needs its 2-cycle synchronizer and
the acknowledge levels that the core returns. The interface specification
sets 16 ``clk`` cycles for ``rst_n`` and 8 ``clk_ctl`` cycles for
``ctl_rst_n``, which cover both with margin. Every clock must run while a
reset is asserted.

4. Data flow
============

The units are listed in the order in which a record passes them.

======================= ========= ============================================
Unit                    Level     Function
======================= ========= ============================================
Ingress register        top       registers the 256-bit beat at the west edge
Ingress buffer          top       128 beats in four ``fakeregfile_128x64``,
                                  ``tlast`` beside them
Record distribution     top       pops one beat when every lane has room;
                                  slot i feeds the warp lane of partition i
Warp lane               partition reprojects the record, scales its variance,
                                  drops points out of range
Update queues           top       one per lane; every update of a beat enters
                                  them in the same cycle
Crossbar                top       4 x 4, oldest first per destination, a
                                  head waits for every other lane whose
                                  head, update or empty, is of an earlier
                                  beat
Merge units             partition ``MERGE_UNITS`` pipelines, bank b owned by
                                  unit b mod ``MERGE_UNITS``
Banks                   partition four ``fakeram_256x64`` interleaved by
                                  pixel parity
Regularizer             partition raster drain, 3 x 3 smoothing, clears each
                                  word after its last read
Halo exchange           top       two flops on each link between neighbours
Egress                  top       three equal hops to the east edge
Registers               top       AXI4-Lite on ``clk_ctl``, armed set
Memory BIST             both      March C- on all 20 macros
======================= ========= ============================================

4.1 Throughput
--------------

Each merge unit reads on even cycles and writes on odd ones, so it takes one
update every two cycles. Its loop from the old pixel, read or forwarded, to
the fused pixel closes in those two cycles. With two units a partition merges
one update per cycle when its successive updates alternate column parity,
and the four partitions together merge four records per cycle. The crossbar
keeps updates to one pixel in stream order by granting each destination the
oldest head bound for it. A lane's head waits while any other lane is at an
earlier beat, whether that lane's head holds an update, an empty entry (a
state-0 or dropped record) or nothing yet, because that lane's next entry can
update the same pixel.

The scatter window of a 2,048-beat tile is 2,048 cycles of popping plus the
pipeline depth from ingress to the last merge write. The goal of 3,900
records per kilocycle leaves 52 cycles for that depth:

.. math::

   \frac{8192 \times 1000}{2048 + D} \ge 3900 \;\Rightarrow\; D \le 52

4.2 Latency
-----------

A regularized pixel must leave the east edge within 20 cycles of its bank
read, in lock-step in all partitions. The budget is split as follows.

========================================== ========
Segment                                    Cycles
========================================== ========
Read ahead of the window's need            2
Bank read to registered read data          1
Window assembly and weights                1
Regularizer arithmetic and divide          10
Partition output flop                      1
Top egress pipeline and east output flop   3
Total                                      18
========================================== ========

5. Floorplan
============

Utilization counts every placed instance but fill and decap (standard cells
after scan, tree and repair, taps, macros and, at the top, the partitions at
their outline) over the core area.

5.1 Partition
-------------

The four banks stand in two columns of two along the west and east edges,
mirrored (``MY`` on the west, ``R0`` on the east) so that their pins face the
logic between them. The warp lane sits near the north edge beside the record
and update pins, and the merge units and regularizer between the bank
columns. All signal pins are on the north edge. Signals route on M2 to M5.
The grid has M1 and M2 rails and M5 and M6 straps, and M6 carries the
partition's power pins.

The banks of a column stand 2.16 um (eight rows) apart, because abutted
banks left the lowest read-data pin of the upper bank too close to the lower
bank's obstruction on M4.

The banks take 4 x 16.72 x 42.0 = 2,809 um2. At the planned 30,000 cells of
about 0.137 um2 each after scan and repair, the cells take about 4,100 um2.
At 53% utilization the core would be (2,809 + 4,100) / 0.53, about
13,000 um2. The synthesized partition has 111,257 logic cells, and the
routed partition has 14,922 um2 of cells, so the die is now 194.40 um square
(48.3% utilized). The core for 53% is 33,457 um2, about 183 um square, and the
outline is fixed from that figure at RTL freeze.

5.2 Top
-------

The partitions sit in a row along the south of the core with 5 um channels
under hard placement blockages. Top logic and its macros run along a north
strip about 100 um tall: the ingress register and buffer at the west end
beside the ingress pins, then distribution, update queues, crossbar and halo
registers above the partitions that they serve, the register block below the
control pins in the middle of the north edge, and the egress pipeline in
three hops of about 150 um to the output flops at the east end. The ingress
macros stand upright with their pins on one side edge on M4. Signals route on
M2 to M7. With the partitions at 194.40 um the row is 792.60 um wide, and
54% with the top's placed cells sets the core at 792.936 x 371.52 um, which
leaves a strip about 172 um tall. The stream port registers are placed in a
column on each edge of the strip, beside their pins.

Each partition's clock pin is fed from the ``clk`` port by a chain of its
own, with delay stages beside the pin, so that the partition's registers,
which lie its view's insertion delay below the pin, are clocked with the
top's registers. ``clk_ctl`` has a chain of delay stages at its root that
brings its mean register arrival within 30 ps of ``clk``'s at every corner.

6. Power
========

The peak workload is scatter at full rate with every lane, merge unit and
bank active. Each active ``fakeram_256x64`` is charged 4 mW and each
``fakeregfile_128x64`` 3 mW, 76 mW for the macros in all. These charges are
the macros' whole power, so the flow and sign-off read run-time copies of the
macros' Liberty without power tables. Power is taken over the scatter window
of the workload run at both levels.

Static drop must stay within 3% at 1.25 times that power. Drop scales with
current, so the limit at the workload's own power is 3% / 1.25 = 2.4%. The
levels' drops add, so the 2.4% is shared as 1.8% for the top (bumps to the
partition pins) and 0.6% for a partition (its pins to its cells). The top grid
has M1 and M2 rails in the strip, M7 straps at 20 um pitch at most that land
on the partitions' M6, and dense M8 and M9 straps fed by one 50 um bump array
with VDD and VSS on alternate sites, each bump modelled as feed points on the
M9 straps under a 16 um pad. The M9 pairs repeat five times per bump pitch
(10 um), placed so that every pad covers two whole straps of its own net. The partition's IR run feeds it where the top's
M7 lands on its M6. Every macro has a macro grid that reaches its M4 supply
pins.

7. Test
=======

Full scan covers every flop but the reset synchronizers. The flow swaps
flops for ``SDFH`` scan flops after the floorplan and stitches eight chains
per level by location after global placement. At the top the flops that
share a clock net, those behind one clock gate, follow one another in a
chain, so that few shift hops cross between the gates' subtrees. Each top
chain runs through the top's own segment and then through ``u_part0`` to
``u_part3``.
Every bank, ingress macro and warp lane has its own clock gate behind
``dpr_clock_gate``, with its test enable on ``scan_en`` and an enable that
also takes the reset, the clear pass and BIST. In the partition the reset
reaches the gates through the clear pass, which the first reset edge starts,
so the gates are open from the second edge of a reset on. A gate is clocked
near the root of the tree, and the ``rst_n`` port's budget assumes a register
clocked at the mean arrival, which the gate's enable pin is not. Memory BIST runs March C- on
all 20 macros and is started and read through the registers.

8. Verification
===============

One self-checking testbench on ``mastic_dpr`` tests both levels, with the
partition tested where it stands. A bit-exact reference model, written from
the interface specification as a plain sequential description, defines the
arithmetic and the update order. Both macros are simulated with the
project's own models on their LEF pins. The workload run scatters a full
2,048-beat tile in which each partition receives one update a cycle with
alternating merge units, then drains it, and prints the scatter rate, the
drain length and the scatter window for the power check.
