.. ===========================================================================
.. integration.rst : notes for chip integration of Mastic-DPR
.. ===========================================================================

==============================
Mastic-DPR integration notes
==============================

Mastic-DPR is delivered as a hardened top, ``mastic_dpr``, that contains four
copies of the hardened partition ``dpr_partition``. Chip integration sees only
the top's ports, its abstract, its timing views and its GDS.

1. Clocks
=========

``clk_ctl`` must be made from ``clk`` by a divide-by-two outside the block and
delivered on its own port. Its rising edges must lie within 30 ps of every
second rising edge of ``clk`` at the block's pins at every corner. The block's
SDC carries this offset as inter-clock uncertainty. A larger offset needs new
timing sign-off, because the paths between the two clocks are timed, not cut.

In scan shift both clock ports must carry the same 10 ns test clock.

2. Resets
=========

Both resets are asynchronous inputs, active low, and are synchronized inside
the block on each edge. The clock of a domain must run while its reset is
asserted. The minimum lengths are 16 ``clk`` cycles for ``rst_n`` and 8
``clk_ctl`` cycles for ``ctl_rst_n``. Either reset may be applied alone.

After a core reset the keyframe DMA and the depth estimator must restart at a
tile boundary, and software must arm a configuration set again. ``TILE_COUNT``
tells software how many tiles were delivered before the reset.

3. Stream peers
===============

The egress stream has no ``tready``. The receiver must accept 2,048 beats on
consecutive cycles for every tile.

During scan shift the stream ports toggle with the chains' contents. The
keyframe DMA and the depth estimator must be held in reset while
``scan_en`` is 1.

4. Software sequence
====================

A tile is processed as follows.

1. Wait for STATUS.CORE_READY.
2. Write the pose, intrinsics, tile origin and thresholds.
3. Write CTRL.ARM.
4. Start the DMA for the tile. The block starts the tile once the set is
   taken, and ARM reads 0 from then on.
5. Write the next tile's set and arm it at any time after ARM reads 0.

Memory BIST is requested through CTRL.BIST_REQ only while the block is idle.
The result is in STATUS and BIST_MAP.

5. Physical
===========

All signal pins of the top lie on its edges: ingress on the west edge, egress
on the east edge, control, scan, clocks and resets on the north edge. Power
enters from bumps on a 50 um array over the whole block, VDD and VSS on
alternate sites, through the M8 and M9 straps. M8 and M9 carry no signals.
