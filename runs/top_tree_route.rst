.. ===========================================================================
.. top_tree_route.rst : top clock tree on the routed partition views
.. ===========================================================================

=====================================================
Run record: top clock tree on routed partition views
=====================================================

1. Run
======

The top of the third placement was synthesized again with the gated ``irq``
and placed (WNS +2.65 ps at SS after the placement repair), then taken into
the clock tree with the views of the routed partition, written one corner
per session. These views carry the partition's own insertion delay, 390.8 ps
at SS from its clock pin to its registers, which the views of the placed
partition did not. The runs used ``build/flow/mastic_dpr_final`` with eight
threads.

2. First tree: partition pins on the nearest tree nets
======================================================

``cts_repair.tcl`` hung each partition clock pin on the tree net within
100 um whose arrival came nearest its target (the top's mean register
arrival less the view insertion). No tree net near the partitions is early
enough, so every pin was late:

.. code-block:: text

   [INFO FLW-0953] u_part0/clk: ... view insertion 390.8 ps, pin at 946.4 ps, target 490.6 ps
   [INFO FLW-0953] u_part2/clk: ... view insertion 390.8 ps, pin at 716.7 ps, target 490.6 ps

The partitions' registers were then clocked 230 to 460 ps after the top's,
and setup repair stalled at -192 ps on 1,809 endpoints, mostly paths from
the partitions' outputs (``u_core_control.bist_fail_q``). The run was
stopped.

3. Second tree: a feed from the port for each partition
=======================================================

Each partition pin now gets its own chain of ``BUFx12`` repeaters from the
``clk`` port, every 60 um along the strip and down to the pin, and ``BUFx4``
delay stages beside the pin until it is within 15 ps of its target. Three of
the four pins met their targets:

.. code-block:: text

   [INFO FLW-0960] u_part3/clk: 3 repeaters and 3 delay stages from clk, pin at 487.1 ps
   [INFO FLW-0960] u_part2/clk: 2 repeaters and 5 delay stages from clk, pin at 487.8 ps
   [INFO FLW-0960] u_part1/clk: 4 repeaters and 1 delay stages from clk, pin at 499.6 ps
   [INFO FLW-0960] u_part0/clk: 7 repeaters and 0 delay stages from clk, pin at 636.4 ps

``u_part0``, at the far west end, is 146 ps late even with no delay stage,
because seven repeaters at 60 um are too slow. Setup repair then reached
-43.9 ps, but hold repair stopped after 9,215 buffers with the ingress
data registers still 43.9 ps short, and the stage failed:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 9215 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The top's own tree is deep: its mean register arrival is 889 to 956 ps at SS
and 500 to 525 ps at FF, and ``clk_ctl`` needs a root delay of 19 to 21
stages to come within 30 ps of ``clk`` (16 to 28 ps after it at every
corner). The cause of the ingress hold misses was not diagnosed.

4. Third tree: setup repair only
================================

To reach a routed database and a GDS in this pass, the tree stage was run
again with ``CTS_SETUP_ONLY=1``, ``TNS_END_PERCENT=5`` and
``SKIP_INCREMENTAL_REPAIR=1``, which leave hold unrepaired. Its results are
in section 5 and in ``runs/README.rst``. It is a run for the layout checks,
not a candidate for timing sign-off.

5. Results
==========

The third tree ended with setup at -25.4 ps and hold at -203 ps (left
unrepaired). Global routing then used 4.1% of the M2 to M7 resources with no
overflow, and the flow's estimate after it read -92.6 ps of setup (TNS
-5.8 ns) and -207 ps of hold. Detailed routing was stopped in its first pass,
with 14,862 violations after that pass, because it could not end before this
landing. No top GDS and no top ``signoff`` run exist.

6. Open
=======

- The westmost partition's feed needs faster repeaters (``BUFx24`` or a
  wider spacing on M7) so that its pin meets the target.
- The top tree's insertion (about 0.9 ns at SS) should be cut, which would
  also shorten the ``clk_ctl`` root delay and the partition feeds.
- The ingress hold misses after the tree need a diagnosis before the next
  full run.
