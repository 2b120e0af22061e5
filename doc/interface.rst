.. ===========================================================================
.. interface.rst : ports, registers, formats and arithmetic of Mastic-DPR
.. ===========================================================================

=====================================
Mastic-DPR interface specification
=====================================

Mastic-DPR moves a semi-dense inverse-depth map into a new keyframe, one
128 x 64 pixel tile at a time. Source records enter on a 256-bit AXI4-Stream,
are warped by the keyframe pose, merged into the tile held in banked SRAM and
then drained through a 3 x 3 regularizer as a 128-bit stream of four pixels
per cycle. This document gives everything that is seen at the ports and
registers, with the arithmetic, the order of events and the effect of each
reset, so that the block can be verified from it alone.

1. Ports
========

1.1 Clocks, resets and test
---------------------------

The block has two functional clocks and two active-low resets. The table
lists them with the scan ports.

============== ===== ===== =====================================================
Port           Dir   Width Description
============== ===== ===== =====================================================
``clk``        in    1     Core clock, 1.06 GHz (0.943 ns)
``clk_ctl``    in    1     Control clock, 530 MHz, edge-aligned with ``clk``
``rst_n``      in    1     Core reset, asynchronous input, active low
``ctl_rst_n``  in    1     Control reset, asynchronous input, active low
``scan_en``    in    1     Scan shift enable, 0 in functional operation
``scan_in``    in    8     Scan chain inputs, one per chain
``scan_out``   out   8     Scan chain outputs
``irq``        out   1     Interrupt, level, on ``clk_ctl``
============== ===== ===== =====================================================

``clk_ctl`` is made from ``clk`` outside the block. Its rising edges coincide
with every second rising edge of ``clk`` at the pins (section 6.3 gives the
allowed offset).

1.2 Ingress stream
------------------

The ingress port is an AXI4-Stream slave on ``clk``. A beat transfers on a
rising edge of ``clk`` at which ``s_axis_tvalid`` and ``s_axis_tready`` are
both 1.

==================== ===== ===== ==============================================
Port                 Dir   Width Description
==================== ===== ===== ==============================================
``s_axis_tvalid``    in    1     Beat valid
``s_axis_tready``    out   1     Beat accepted at this edge if valid
``s_axis_tdata``     in    256   Four records, slot i in bits [64i+63:64i]
``s_axis_tlast``     in    1     Last beat of a tile
==================== ===== ===== ==============================================

A tile is the sequence of beats up to and including the beat with
``s_axis_tlast`` set. A tile may have any number of beats from 1 up. Slot i
of every beat is processed by the warp lane of partition i.

1.3 Egress stream
-----------------

The egress port is an AXI4-Stream master on ``clk`` without ``tready``. It
cannot be stalled.

==================== ===== ===== ==============================================
Port                 Dir   Width Description
==================== ===== ===== ==============================================
``m_axis_tvalid``    out   1     Beat valid
``m_axis_tdata``     out   128   Four pixel words, see section 5.4
``m_axis_tlast``     out   1     Last beat of the tile
==================== ===== ===== ==============================================

Every tile leaves as exactly 2,048 beats on 2,048 consecutive cycles with
``m_axis_tvalid`` at 1, and ``m_axis_tlast`` is 1 on the last of them only.
Between tiles ``m_axis_tvalid`` is 0. A core reset ends the stream at once
without ``m_axis_tlast`` (section 6).

1.4 Register port
-----------------

The register port is an AXI4-Lite slave on ``clk_ctl`` with 32-bit data and
an 8-bit byte address.

==================== ===== ===== ==============================================
Port                 Dir   Width Description
==================== ===== ===== ==============================================
``s_axil_awvalid``   in    1     Write address valid
``s_axil_awready``   out   1     Write address ready
``s_axil_awaddr``    in    8     Write byte address
``s_axil_wvalid``    in    1     Write data valid
``s_axil_wready``    out   1     Write data ready
``s_axil_wdata``     in    32    Write data
``s_axil_wstrb``     in    4     Byte enables, honoured
``s_axil_bvalid``    out   1     Write response valid
``s_axil_bready``    in    1     Write response ready
``s_axil_bresp``     out   2     Always OKAY (0)
``s_axil_arvalid``   in    1     Read address valid
``s_axil_arready``   out   1     Read address ready
``s_axil_araddr``    in    8     Read byte address
``s_axil_rvalid``    out   1     Read data valid
``s_axil_rready``    in    1     Read data ready
``s_axil_rdata``     out   32    Read data
``s_axil_rresp``     out   2     Always OKAY (0)
==================== ===== ===== ==============================================

Address bits [1:0] are ignored. The slave takes one write and one read at a
time. A write and a read may be outstanding together, and the order in which
they reach the registers is free. An address that names no register reads 0
and ignores writes.

2. Registers
============

2.1 Register map
----------------

The registers below are on ``clk_ctl`` and are reset by ``ctl_rst_n``. The
pose, intrinsics, origin and thresholds form the configuration set, which a
tile takes as a whole (section 2.3).

====== ================ ==== ============ =======================================
Offset Name             Acc  Reset        Fields
====== ================ ==== ============ =======================================
0x00   CTRL             RW   0x0000_0000  [0] ARM, [1] BIST_REQ, [8] TILE_IE,
                                          [9] BIST_IE
0x04   STATUS           RO/  0x0000_0000  [0] ARMED, [1] SET_HELD, [2] BUSY,
                        W1C               [3] BIST_RUN, [4] BIST_PASS,
                                          [5] BIST_FAIL, [6] BIST_REFUSED,
                                          [8] TILE_IRQ (W1C), [9] BIST_IRQ (W1C),
                                          [16] CORE_READY
0x08   TILE_COUNT       RO   0            [31:0] completed tiles, wraps
0x0C   BIST_MAP         RO   0            [15:0] failing banks, bit 4p+b for
                                          bank b of partition p; [19:16]
                                          failing ingress macros
0x10   R00              RW   0x4000       [15:0] rotation, signed Q2.14
0x14   R01              RW   0            [15:0]
0x18   R02              RW   0            [15:0]
0x1C   R10              RW   0            [15:0]
0x20   R11              RW   0x4000       [15:0]
0x24   R12              RW   0            [15:0]
0x28   R20              RW   0            [15:0]
0x2C   R21              RW   0            [15:0]
0x30   R22              RW   0x4000       [15:0]
0x34   TX               RW   0            [15:0] translation, signed Q4.12 m
0x38   TY               RW   0            [15:0]
0x3C   TZ               RW   0            [15:0]
0x40   FOCAL            RW   0x2000       [15:0] focal length, Q12.4 pixels
0x44   FOCAL_INV        RW   0x8000       [15:0] 2^24 / focal length in pixels
0x48   CX               RW   64           [11:0] principal point column
0x4C   CY               RW   32           [11:0] principal point row
0x50   ORIGIN_X         RW   0            [11:0] tile column 0 in the new image
0x54   ORIGIN_Y         RW   0            [11:0] tile row 0 in the new image
0x58   CONSIST          RW   256          [15:0] neighbour agreement, inverse
                                          depth LSBs
0x5C   MIN_NEIGHBORS    RW   2            [3:0] consistent neighbours needed
====== ================ ==== ============ =======================================

Unlisted bits read 0 and ignore writes. The reset value of STATUS applies to
its stored bits. ARMED, SET_HELD, BUSY, BIST_RUN and CORE_READY always show
the present state of the block. FOCAL, FOCAL_INV, CX, CY, ORIGIN_X and
ORIGIN_Y are unsigned. Software writes FOCAL_INV as
round(2^24 / f) for a focal length of f pixels; the block uses both values as
written and never checks one against the other.

2.2 Control and status fields
-----------------------------

The control and status fields behave as follows.

============== ===============================================================
Field          Behaviour
============== ===============================================================
ARM            Written 1 by software to offer the configuration set. Cleared
               by hardware when the set is taken, and by a core reset. Writing
               0 has no effect.
BIST_REQ       Written 1 by software to request memory BIST. Cleared by
               hardware when BIST has ended, has been aborted or was refused.
               Writing 0 has no effect.
TILE_IE        Enables TILE_IRQ onto ``irq``
BIST_IE        Enables BIST_IRQ onto ``irq``
ARMED          Copy of ARM
SET_HELD       A taken set waits for, or is used by, the current tile
BUSY           A tile is in scatter or in drain
BIST_RUN       BIST or its clear pass is in progress
BIST_PASS      The last BIST ended with every macro passing
BIST_FAIL      The last BIST ended with at least one macro failing
BIST_REFUSED   The last BIST request was refused because the block was busy
TILE_IRQ       Set when a tile completes (TILE_COUNT increments)
BIST_IRQ       Set when BIST ends, is refused or is aborted by a core reset
CORE_READY     The core is out of reset and its clear pass has finished.
               BIST and its clear pass leave it at 1.
============== ===============================================================

``irq`` = (TILE_IRQ and TILE_IE) or (BIST_IRQ and BIST_IE). Writing 1 to
TILE_IRQ or BIST_IRQ clears it. A set that coincides with the clear wins.

Every end of a BIST request rewrites BIST_PASS, BIST_FAIL, BIST_REFUSED and
BIST_MAP. A refused or aborted request leaves BIST_PASS, BIST_FAIL and
BIST_MAP at 0. A hardware clear of ARM or BIST_REQ wins over a software write
of 1 in the same cycle, so software must read ARM as 0 before it arms the
next set, and BIST_REQ as 0 before it requests BIST again.

2.3 Taking a configuration set
------------------------------

Software writes the set and then writes ARM. While ARM is 1, writes to the
set registers (0x10 to 0x5C) are ignored and answered OKAY, so the set that
is taken is exactly the one that was armed.

The core takes the set when ARM is 1, no set is held, no BIST runs and the
previous tile has drained completely. Taking copies the whole set into the
four partitions, sets SET_HELD and clears ARM. The first beat of a tile
leaves the ingress buffer only when a set is held, and the held set is
released when that tile's last egress beat has left. Beats of the next tile
wait in the buffer until a new set is armed and taken. Software may arm the
next set while a tile is still in scatter or drain.

A core reset releases the held set and clears ARM, so after a core reset
software must arm a set again before the next tile can start. ARM reads 0
while CORE_READY is 0, and a write of ARM in that time has no effect.

3. Data formats
===============

3.1 Source record
-----------------

Each 64-bit slot of an ingress beat holds one record.

======= ======= =================================================================
Bits    Name    Description
======= ======= =================================================================
[11:0]  u       Source column in the old keyframe, unsigned
[15:12]         Reserved, ignored
[27:16] v       Source row in the old keyframe, unsigned
[31:28]         Reserved, ignored
[47:32] rho     Inverse depth, unsigned, LSB 2^-12 per metre
[61:48] var     Variance of rho, unsigned, LSB 64 rho LSB squared
[63:62] state   0 empty slot, 1 to 3 observation count
======= ======= =================================================================

A record with state 0 produces no update. It still carries the end marker
when it is in a beat with ``s_axis_tlast`` set.

3.2 Pixel word
--------------

The tile holds one 32-bit word per pixel, and the egress carries the same
format.

======= ======= =================================================================
Bits    Name    Description
======= ======= =================================================================
[31:16] rho     Inverse depth, as in the record
[15:2]  var     Variance, as in the record
[1:0]   count   0 invalid, 1 to 3 observation count
======= ======= =================================================================

An invalid pixel is the all-zero word. At the start of every tile all 8,192
pixels are invalid.

4. Arithmetic
=============

All values are integers. ``a >> n`` is a logical and ``a >>> n`` an
arithmetic shift right (a floor division by 2^n), ``a << n`` a shift left.
Products and sums are formed at full width with no loss. ``msb(a)`` is the
index of the highest 1 bit of a positive a. ``min``, ``max`` and ``floor``
have their usual meaning.

4.1 Warp
--------

Each record with state s > 0 is warped with the set that the tile took. The
steps below are exact.

1. ``du = u - CX`` and ``dv = v - CY``, signed.
2. ``xn = (du * FOCAL_INV) >>> 8`` and ``yn = (dv * FOCAL_INV) >>> 8``.
3. For each row i of the rotation, with ``(Ri0, Ri1, Ri2)`` and ``Ti`` the
   registers as signed values:
   ``Pi = ((Ri0 * xn + Ri1 * yn) >>> 14) + (Ri2 << 2) + ((Ti * rho) >>> 8)``.
   ``X = P0``, ``Y = P1``, ``Z = P2``.
4. The record is dropped if ``Z < 4096``. This removes points behind the
   camera and limits the depth ratio to 16.
5. ``q = floor(2^32 / Z)``.
6. ``rho2 = (rho * q) >> 16``. The record is dropped if ``rho2 > 65535``.
7. ``xp = (X * q) >>> 16`` and ``yp = (Y * q) >>> 16``.
8. ``col = ((FOCAL * xp + 2^19) >>> 20) + CX`` and
   ``row = ((FOCAL * yp + 2^19) >>> 20) + CY``, signed and unbounded.
9. ``tx = col - ORIGIN_X`` and ``ty = row - ORIGIN_Y``. The record is dropped
   unless ``0 <= tx < 128`` and ``0 <= ty < 64``.
10. ``q2 = min((q * q) >> 16, 2^24 - 1)``,
    ``q4 = min((q2 * q2) >> 16, 2^30 - 1)`` and
    ``var2 = max(1, min((var * q4) >> 16, 16383))``.

The update targets tile pixel (tx, ty) with the word
``{rho2[15:0], var2[13:0], s[1:0]}``.

4.2 Merge
---------

Updates to one pixel are applied in stream order: by beat, then by slot. Let
the pixel hold ``(rho_o, var_o, c_o)`` and the update carry
``(rho_n, var_n, c_n)``.

- If ``c_o = 0``, the pixel becomes the update.
- Otherwise ``d = rho_n - rho_o`` (signed) and ``S = var_o + var_n``. The two
  agree when ``d * d <= S << 8``, that is when they lie within two standard
  deviations of their summed variance.
- When they agree, the fused pixel is formed in gain form. The gain
  ``k = var_o / (var_o + var_n)`` is read from a table indexed by the
  difference of the two variances' log2 codes, so that no multiply or
  reciprocal lies between the old pixel and the gain:

  - ``L(v) = 8 * msb(v) + ((v << 3) >> msb(v)) - 8`` for ``v >= 1``, a
    log2 code in eighths of an octave
  - ``delta = min(63, max(-64, L(var_o) - L(var_n)))``
  - ``k = K[delta + 64]`` with
    ``K[i] = floor(1024 / (1 + 2^((64 - i) / 8)) + 0.5)`` for i = 0 to 127
    (K[0] = 4, K[64] = 512, K[127] = 1020)
  - ``rho_f = rho_o + ((k * d) >>> 10)``
  - ``var_f = max(1, (k * var_n) >> 10)``
  - ``c_f = min(3, c_o + c_n)``

- When they disagree, the nearer depth stays: the pixel becomes the update
  if ``rho_n > rho_o`` and is left unchanged otherwise.

Every variance that the block writes is at least 1, so both log2 codes are
defined. A variance of 0 in a record is raised to 1 by the warp.

4.3 Regularizer
---------------

Once the tile's scatter has ended, every pixel (x, y) of the tile is
regularized from the merged tile. Pixels outside the tile read as invalid.
The output word for (x, y) is formed as follows, with c the centre and n each
of its eight neighbours.

- If c is invalid, the output is 0.
- A neighbour n is consistent when it is valid and
  ``|rho_n - rho_c| <= CONSIST``. If fewer than MIN_NEIGHBORS neighbours are
  consistent, the output is 0. MIN_NEIGHBORS above 8 drops every pixel.
- Each pixel p that takes part (the centre and every consistent neighbour)
  has the weight ``w_p = W[m_p] >> e_p``, where ``v = max(1, var_p)``,
  ``e_p = msb(v)``, ``m_p = (v << 2) >> e_p`` (4 to 7) and
  ``W[4..7] = 65536, 52428, 43690, 37449`` (``floor(2^18 / m)``).
- ``rho_out = floor(sum(w_p * rho_p) / sum(w_p))``.
- The output word is ``{rho_out, var_c, count_c}``.

The regularizer reads only merged values, never its own outputs.

5. Operation
============

5.1 Ingress and buffer
----------------------

The ingress buffer holds 128 beats with their ``s_axis_tlast``. The block
accepts beats whenever the buffer has room, including during the drain of
the previous tile and before a set is armed. ``s_axis_tready`` is 0 while the
core is in reset, during the clear pass that follows a core reset or BIST,
and while BIST runs. ``s_axis_tready`` is 1 in a cycle only if the buffer
held at most 125 beats in the previous cycle, not counting the beat in the
input register. Every beat that is accepted is processed, unless a core reset
aborts it.

5.2 Scatter
-----------

A tile's scatter starts when its first beat leaves the buffer (section 2.3)
and ends when every update of the tile has been written into the tile. Beats
leave the buffer in order, one per cycle at most, and all four slots of a
beat enter the four warp lanes together. The order in which updates to
different pixels are applied is free. Updates to one pixel are applied in
stream order (section 4.2).

With two merge units per partition the block sustains four records per cycle
when each partition receives one update per cycle and the column parity of
its successive updates alternates. Other traffic runs more slowly. A coherent
raster stream, which sends a whole beat to one partition, scatters one record
per cycle, and a 2,048-beat tile of it scatters within 8,244 cycles (8,192
plus the 52-cycle pipeline depth).

5.3 Drain
---------

When the tile's scatter has ended, the drain starts in all four partitions in
the same cycle. The first egress beat follows the end of scatter by the drain
start latency L_DRAIN given in section 5.5. The drain runs for 2,048 cycles
without a stall. The next tile's scatter cannot start before its drain has
ended and a new set has been taken.

5.4 Egress order
----------------

Egress beat k of a tile (k = 0 to 2047) carries local column ``c = k mod 32``
of tile row ``y = k div 32`` from each partition. Bits [32i+31:32i] hold the
regularized word of tile pixel (32i + c, y).

5.5 Latencies
-------------

The latencies below are fixed by the design and hold for every tile.

========================================= ========== ============================
Quantity                                  Cycles     Notes
========================================= ========== ============================
L_DRAIN: end of scatter to first egress   see 7.1    cycles of ``clk``
beat
Centre-row read of the word holding a     at most 20 in lock-step in all four
pixel to the egress beat of that pixel               partitions
========================================= ========== ============================

The end of scatter is the cycle after the one in which all four
``marker_done`` outputs of the partitions are 1, which is the first cycle in
which the top's own register of them shows every end marker retired with no
write pending. The same word is also read earlier for the halo and as a
neighbouring row, up to 27 cycles before the beat, and those reads are not
bound by the 20-cycle figure.

6. Resets
=========

6.1 Core reset
--------------

``rst_n`` is synchronized to ``clk`` for assertion and release, so every
output changes only on a rising edge of ``clk``. The reset takes effect at
the second rising edge of ``clk`` at which the input is low. From that edge
``s_axis_tready`` and ``m_axis_tvalid`` are 0, and they stay 0 until the
reset has been released and the clear pass has ended. Each stream port has
a synchronizer of its own, so where ``rst_n`` changes within a clock edge's
setup and hold window the two ports can gate one cycle apart. Both are
gated at least one cycle before the core logic enters reset.

A core reset alone has the following effects.

- The tile in scatter or drain is aborted, and every beat already accepted
  for later tiles is discarded. The egress stream stops without
  ``m_axis_tlast``.
- The held set is released and ARM is cleared (section 2.3).
- BIST, if running, is aborted and BIST_IRQ is set.
- After release, a clear pass of 256 cycles writes every bank word to 0.
  CORE_READY is 0 until it has ended.
- The registers keep their values, and TILE_COUNT keeps the number of tiles
  whose last beat was presented at the egress port.

After a core reset the source and the receiver must restart at a tile
boundary, and software must arm a set.

6.2 Control reset
-----------------

``ctl_rst_n`` is synchronized to ``clk_ctl`` in the same way. A control reset
alone restores every register to its reset value, ends any register access
without a response, drops ``irq`` and aborts a running BIST, which is then
followed by the clear pass. A tile in scatter or drain completes with the set
that it took, and the core does not count it in TILE_COUNT, which restarts
from 0.

6.3 Reset lengths and clock offset
----------------------------------

The minimum reset lengths below clear every synchronizer, reset pipeline,
partition boundary register and handshake between the clocks.

============== =========================================
Reset          Minimum length
============== =========================================
``rst_n``      16 cycles of ``clk``
``ctl_rst_n``  8 cycles of ``clk_ctl``
============== =========================================

Both resets may be asserted together, in any order, and released in any
order. The first access after release may come in the cycle after the
release: a beat is accepted once CORE_READY is 1, and a register access in
the first ``clk_ctl`` cycle after ``ctl_rst_n`` rises completes normally.

The rising edges of ``clk_ctl`` must lie within 30 ps of the matching rising
edges of ``clk`` at the pins.

7. Memory BIST
==============

Writing BIST_REQ while the block is idle (CORE_READY at 1, no tile in scatter
or drain, no set held and the ingress buffer empty) starts a March C- test of
all 20 macros: the 16 banks and the four ingress buffer macros.
``s_axis_tready`` is 0 from the request until BIST and the clear pass that
follows it have ended. A refused request also holds ``s_axis_tready`` at 0 for
up to five cycles while it is checked. A request while the block is not idle
is refused: BIST_REQ clears and BIST_REFUSED and BIST_IRQ set. When BIST ends,
BIST_PASS or BIST_FAIL sets, BIST_MAP shows each failing macro, and BIST_IRQ
sets.

7.1 Figures fixed by the RTL
----------------------------

=========== =======
Quantity    Value
=========== =======
L_DRAIN     31
=========== =======
