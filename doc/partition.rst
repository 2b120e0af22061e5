.. ===========================================================================
.. partition.rst : boundary of dpr_partition inside mastic_dpr
.. ===========================================================================

===========================
Partition boundary
===========================

``dpr_partition`` is hardened once and placed four times as ``u_part0`` to
``u_part3``, west to east. Partition i owns tile columns 32i to 32i + 31. The
partition has no parameter override at the top, no index input and no
knowledge of its position: the top ties the halo inputs of the two outer
partitions to 0.

1. Timing rules
===============

Every data and handshake port of the partition is registered inside the
partition, on the input side by an input flop and on the output side by an
output flop. ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` are
exempt. ``rst_n`` of the partition is the top's synchronized core reset,
already distributed through registers, and is used as a synchronous reset.

The partition's cycle counts below are measured from pin to pin, input flop
and output flop included.

=============== =============================================================
Constant        Meaning
=============== =============================================================
L_WARP          23 cycles from ``rec_*`` at the pins to the lane's
                ``upd_out_*`` at the pins, the same for every record
UPD_IN_CREDITS  8 entries of the update input FIFO; the top starts with
                this many credits after reset
L_PART          27 cycles from ``drain_start`` at the pin to the first
                ``pix_valid`` at the pin
HALO_TOP        exactly 2 top flops between ``halo_*`` output pins of one
                partition and ``halo_from_*`` pins of its neighbour
BANK_READ       3 cycles from a bank request to its registered read data
=============== =============================================================

2. Ports
========

The ports are listed by interface.

======================= ===== ===== ==========================================
Port                    Dir   Width Description
======================= ===== ===== ==========================================
``clk``                 in    1     Core clock
``rst_n``               in    1     Synchronous reset, active low
``scan_en``             in    1     Scan shift enable
``scan_in``             in    8     Scan chain inputs
``scan_out``            out   8     Scan chain outputs, 0 until stitched
``cfg_we``              in    1     Configuration word write
``cfg_addr``            in    4     Configuration word address, 0 to 9
``cfg_data``            in    32    Configuration word
``rec_valid``           in    1     One record for the warp lane
``rec_last``            in    1     The record belongs to the tile's last beat
``rec_data``            in    64    Record, as on the ingress slot
``upd_out_valid``       out   1     Warped update valid
``upd_out_last``        out   1     End marker of this lane, L_WARP cycles
                                    after the record with ``rec_last``,
                                    beside its update (``upd_out_valid`` 0
                                    when it makes none)
``upd_out_data``        out   45    [44:43] owning partition, [42:38] local
                                    column, [37:32] row, [31:0] pixel word
``upd_in_valid``        in    1     Update from the crossbar
``upd_in_last``         in    1     End marker, sent alone with
                                    ``upd_in_valid`` at 0, after every
                                    update of the tile bound for this
                                    partition
``upd_in_data``         in    43    [42:38] local column, [37:32] row,
                                    [31:0] pixel word
``upd_in_credit``       out   1     One entry of the update FIFO freed
``marker_done``         out   1     Marker retired and no write pending;
                                    falls when ``drain_start`` is seen
``drain_start``         in    1     Start of drain, one cycle, same cycle in
                                    all four partitions
``pix_valid``           out   1     Regularized pixel valid
``pix_data``            out   32    Regularized pixel word
``halo_w_valid``        out   1     Column 0 pixel for the west neighbour
``halo_w_data``         out   32
``halo_e_valid``        out   1     Column 31 pixel for the east neighbour
``halo_e_data``         out   32
``halo_from_w_valid``   in    1     West neighbour's column 31 pixel
``halo_from_w_data``    in    32
``halo_from_e_valid``   in    1     East neighbour's column 0 pixel
``halo_from_e_data``    in    32
``bist_req``            in    1     BIST command level
``bist_done``           out   1     BIST finished, level while ``bist_req``
``bist_fail``           out   4     Failing banks, valid with ``bist_done``
``idle``                out   1     Clear pass done and no scatter, drain or
                                    BIST in progress
======================= ===== ===== ==========================================

3. Configuration words
======================

The top writes the ten configuration words below when a set is taken, before
the tile's first record. The partition keeps them until the next set.

======= =====================================================================
Address Word
======= =====================================================================
0       R01 [31:16], R00 [15:0]
1       R10 [31:16], R02 [15:0]
2       R12 [31:16], R11 [15:0]
3       R21 [31:16], R20 [15:0]
4       TX [31:16], R22 [15:0]
5       TZ [31:16], TY [15:0]
6       FOCAL_INV [31:16], FOCAL [15:0]
7       CY [27:16], CX [11:0]
8       ORIGIN_Y [27:16], ORIGIN_X [11:0]
9       MIN_NEIGHBORS [19:16], CONSIST [15:0]
======= =====================================================================

4. Protocols
============

Records. The top sends every beat of a tile to all four lanes in one cycle,
``rec_valid`` at 1 in all four, including slots with state 0. The warp lane
never stalls. The top holds enough room in the lane's update queue for every
record in flight, so it needs no credit from the partition.

Updates. The crossbar sends at most one update per cycle and only while it
holds a credit. Each entry that the partition frees returns one
``upd_in_credit`` pulse. The end marker consumes a credit.

Drain. The top raises ``drain_start`` when all four ``marker_done`` are 1.
``pix_valid`` is then 1 for 2,048 consecutive cycles starting L_PART cycles
later, in raster order of the quarter (row 0 columns 0 to 31, then row 1 and
so on).

Halo. Each partition reads rows 0 and 1 of its columns 0 and 31 as the drain
starts, and during row y it reads its column 31 word of row y + 2 at column 2
and its column 0 word at column 29. Counted from ``drain_start`` at the pin,
as L_PART is, ``halo_e_valid`` and ``halo_w_valid`` are 1 for rows 0 and 1 at
cycles 7 and 8. For row y + 2 (y = 0 to 61) ``halo_e_valid`` is 1 at cycle
17 + 32y and ``halo_w_valid`` at cycle 44 + 32y. Every row is sent with the
valid bit at 1, and an invalid pixel is sent as word 0. The link must take
exactly HALO_TOP flops plus the two boundary flops, and the partition takes
each word HALO_TOP cycles after the neighbour's matching send, at cycles 9,
10 and 19 + 32y on ``halo_from_w_*`` and 9, 10 and 46 + 32y on
``halo_from_e_*``. The receiver stores 0 when the valid bit is 0, so the
tied-off inputs of the outer partitions read as invalid pixels.

BIST. When ``bist_req`` rises while ``idle`` is 1, the partition runs March
C- on its four banks and then raises ``bist_done`` with ``bist_fail``. When
``bist_req`` falls, before or after ``bist_done``, the partition runs its
clear pass and then raises ``idle``.

Reset. After ``rst_n`` is released the partition runs its 256-cycle clear
pass and then raises ``idle``.
