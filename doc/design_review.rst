.. ===========================================================================
.. design_review.rst : review findings against the plan and their cover
.. ===========================================================================

==========================
Design review findings
==========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second review added the cases S1 to S4.
Each row gives the failing case, its severity, the fix now in the design (or
the reason for none) and the testbench run or sign-off run that covers it.
Bench runs are named by their plusargs (``test=NAME``) in the testbench of
``mastic_dpr``. The status of each cover is kept in section 2.

1. Findings
===========

The table lists every finding in the order in which it was raised.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Two updates to one pixel reach one merge unit two cycles apart; a
       fuse pipelined over more than two stages stalls the scatter.
     - The merge loop closes in the two cycles between dependent issues,
       update-only terms are computed before the hazard check, and the
       fuse takes its gain from a table indexed by the difference of the
       variances' log2 codes, since a reciprocal table and multiply in the
       loop missed the two cycles by about 250 ps at SS.
     - ``test=hazards`` (same pixel and same word at minimum spacing,
       checked against the model with no ingress stall)
   * - R2
     - high
     - Slot i always feeds partition i and the unit is chosen by a pair
       bit, so one unit takes every update and the block scatters two
       records a cycle.
     - Banks interleaved by pixel parity, bank b owned by unit
       b mod ``MERGE_UNITS``; the four-record condition is stated as one
       update a cycle per partition with alternating units.
     - ``test=workload``, goal ``bench_scatter_records_per_kilocycle``
       at least 3,900
   * - R3
     - high
     - One unit's read and another's write meet on one single-port bank
       every cycle.
     - Each bank belongs to exactly one unit, which reads on even cycles
       and writes on odd ones.
     - ``test=hazards`` (one bank at full rate); bank access assertion in
       the partition
   * - R4
     - high
     - A crossbar hold reaches the lanes late, so a later update overwrites
       or overtakes a held one.
     - Per-lane update queues with credit, oldest-first service per
       destination, credit sized for the round trip at every level
       crossing.
     - ``test=hazards`` (2, 3 and 4 records to one partition, back to
       back)
   * - R5
     - high
     - A partition needs its neighbour's edge column about 30 cycles
       before a raster read would give it.
     - Each partition reads its columns 0 and 31 of row y+2 during row y
       and pushes them to its neighbours, which hold three rows.
     - ``test=boundary`` (every boundary column of every row, no gap in
       ``m_axis_tvalid``)
   * - R6
     - medium
     - The last beat is dropped entirely, so the drain never starts, or a
       word is cleared while its last write is in flight.
     - An end marker from the ``tlast`` beat passes every lane and the
       crossbar; the drain starts when all four partitions have retired
       it with no write pending.
     - ``test=marker``
   * - R7
     - medium
     - The scatter figure counted at ingress handshakes reads 4,000
       although merging runs at three records a cycle.
     - The workload tile has 2,048 beats and the figure ends at the end
       of scatter.
     - ``test=workload``; figure defined in the interface specification
   * - R8
     - high
     - With synchronous-only resets the ready flops stay high after reset
       is asserted and a handshake is accepted and lost.
     - Reset synchronizers whose output gates every ready and valid of
       the domain before the internal reset acts. S2 changed the
       synchronizer to take assertion on a clock edge too.
     - ``test=core_reset``, ``test=ctl_reset``, ``test=both_resets``
   * - R9
     - medium
     - A core reset during a drain discards the buffered next tile with no
       sign, and a short tile is emitted as if complete.
     - A core reset aborts every accepted beat, egress stops without
       ``tlast``, and ``TILE_COUNT`` survives.
     - ``test=core_reset``
   * - R10
     - high
     - Power averaged over the whole run is about two thirds of peak.
     - Power is taken over the scatter window named by the workload's
       figures.
     - ``signoff`` power and ir at each level with that window
   * - R11
     - high
     - Separate bump grids per rail halve the modelled top drop.
     - One 50 um array, VDD and VSS on alternate sites, fed under 16 um
       pads.
     - Top power sources generated from that array; top ir run
   * - R12
     - high
     - The macro charges add to the macros' Liberty power.
     - Run-time Liberty copies without power tables; the charges are the
       whole macro power.
     - ``macro_power_mw`` of each level's sign-off run
   * - R13
     - medium
     - Ideal sources on every partition M6 pin hide the drop along M6.
     - Partition sources where the top's M7 lands on its M6, M7 pitch at
       most 20 um.
     - Partition ir run with those sources
   * - R14
     - medium
     - ``clk`` and ``clk_ctl`` trees are not balanced to each other.
     - A placed delay at the ``clk_ctl`` root brings its mean arrival
       within 30 ps of ``clk``'s at every corner.
     - Clock latency per corner in the run record; flat timing of the
       control-to-core paths
   * - R15
     - medium
     - With ``scan_en`` at 1 gated registers go untimed in the flow.
     - The flow's SDC leaves ``scan_en`` free. Sign-off holds it at 0 in
       ``func`` and leaves it free in ``shift``, so its paths to every
       scan-enable pin and clock gate test enable are timed at the 10 ns
       test clock.
     - ``signoff`` timing in ``shift`` at SS and FF, both levels
   * - R16
     - medium
     - Scan ports had no budget.
     - 3 ns each way in ``shift``, cut in ``func`` with a written reason.
     - ``signoff`` sdc and constrained in both modes
   * - R17
     - medium
     - The ingress macros' M4 supply pins are crossed by no strap.
     - A macro grid reaching every macro's supply pins.
     - ``signoff`` grid and macros; the flow's supply check in CI
   * - R18
     - medium
     - The cell estimate was low, and scan, tree and repair add 20 to 35%.
     - Utilization defined on the final placed design.
     - Utilization script on every run
   * - R19
     - medium
     - No tile origin, and a pose written across a tile start is taken half
       old and half new.
     - Tile origin registers, an armed shadow set taken whole, writes to
       the set ignored while armed.
     - ``test=registers``
   * - R20
     - medium
     - The regularizer needs three inverse variances a cycle and one
       reciprocal per output.
     - Power-of-two weights with a two-bit mantissa computed as pixels
       enter the window, one exact divide per output.
     - Cell count per unit at first synthesis; placed timing of the
       regularizer
   * - R21
     - medium
     - Read-ahead was left out of the 20-cycle latency.
     - Pixel-parity banks; the latency table counts read-ahead.
     - Latency assertion in the regularizer; bank-read-to-egress script
   * - R22
     - medium
     - ``ICGx1`` driving a bank clock pin gives about 169 ps of slew.
     - Bank clock gates sized up.
     - ``signoff`` clocks and electrical
   * - R23
     - low
     - Variance rounding to 0, overflow of the fourth-power scaling,
       points behind the camera.
     - Saturation, a 1-LSB variance floor, a drop rule on the depth
       ratio, a range check on the full-width coordinate.
     - ``test=arith``
   * - R24
     - high
     - The kit's bank model ORs writes, and its register-file model has
       the wrong ports.
     - The project's own models on the LEF pins.
     - ``test=bist``, ``test=core_reset`` (empty tile drains all-invalid)
   * - R25
     - medium
     - OpenROAD's scan replacement finds no ASAP7 scan flop.
     - The project's own scan replacement and stitching scripts.
     - Count of flops outside every chain; scan shift simulation
   * - R26
     - high
     - A reset closes a lane's clock gate, so records in the lane never
       see the reset.
     - Every gate enable also takes the reset, the clear pass and BIST.
       In the partition the reset reaches the gates through the clear
       pass, which its first edge starts, because a gate clocked near
       the root cannot meet the ``rst_n`` port's budget (-290 ps after
       the first clock tree).
     - ``test=core_reset`` (record in every lane stage); four-state
       simulation
   * - R27
     - medium
     - A registered ``scan_en`` at the partition edge turns the first
       shift into a capture.
     - Scan ports, clock and reset are exempt from the boundary
       registers.
     - Scan shift simulation at the top
   * - R28
     - medium
     - A registered ``tready`` lets three beats overwrite unread entries.
     - ``tready`` falls early enough for every beat in flight.
     - ``test=marker`` (``tvalid`` held high against a stalled buffer)
   * - R29
     - medium
     - The ingress macros have no room for ``tlast``.
     - ``tlast`` stored beside the macros; empty slots marked by record
       state 0.
     - ``test=marker`` (128 one-beat tiles during a drain)
   * - R30
     - medium
     - One-cycle events between the clocks are lost or seen twice, and a
       one-domain reset makes a phantom event.
     - Only levels cross: sticky events cleared by the receiver, commands
       with a done flag; the pin offset in the SDC.
     - ``test=core_reset``, ``test=ctl_reset`` (each phase of each
       handshake)
   * - R31
     - medium
     - BIST started mid-tile destroys the buffer, and an aborted BIST
       leaves its pattern in the banks.
     - BIST accepted only while idle with ``tready`` low, always followed
       by the clear pass.
     - ``test=bist``
   * - S1
     - high
     - After a core reset the resent tile starts with the next tile's
       armed set.
     - A core reset releases the held set and clears ARM; software arms
       again.
     - ``test=core_reset``
   * - S2
     - high
     - An asynchronous reset assertion moves ``tready`` and ``tvalid``
       inside the neighbours' setup window.
     - Reset assertion is synchronized as well as release; port flops
       clear on a clock edge before the internal reset acts.
     - ``test=core_reset``; ``signoff`` crossings
   * - S3
     - high
     - The crossbar's age rule moves one update a cycle in the workload.
     - A head waits only while another lane is at an earlier beat, whatever
       that lane's head holds, so updates of one pixel keep stream order.
     - ``test=workload`` (rate); ``test=hazards`` (one pixel's updates
       across empty entries of other lanes)
   * - S4
     - medium
     - A core reset near a tile's end loses or double-counts the tile in
       ``TILE_COUNT``.
     - The count is raised only by a ``tlast`` beat presented at the port
       and held in a flop that a core reset does not clear. Only the tile
       that runs through a control reset goes uncounted.
     - ``test=core_reset``; ``test=ctl_reset`` (control reset across a
       tile's last egress beat)

2. Status of the covers
=======================

The covers have reached the state below. Bench, coverage and mutant runs
were made by ``signoff`` on the partition's configuration, which runs the
top's bench with the partition where it stands, and on the top's RTL. The
implementation runs are recorded in ``runs/``. The top of this commit is
routed and mended by its ECO stages (``runs/mended_route.rst``,
``runs/close_route.rst``, ``runs/clear_route.rst``); rows that
name the earlier layout come from the layout routed before commit 0cfe492,
on the RTL and M9 grid of that time.

========================================== ===============================
Cover                                      State
========================================== ===============================
Bench runs named above (all twelve)        pass on RTL and on the
                                           partition's synthesized and
                                           final netlists
Coverage and mutants                       pass; the partition's draw
                                           kills 30 of 30 and 19 of 20,
                                           the top's 29 of 30 and 19 of
                                           20, the rest argued
                                           equivalent
Placement and routing of both levels       made; the top after its ECO
                                           stages meets setup (+13.59 ps
                                           at SS), hold (+0.31 ps at FF)
                                           and the slew limit, and its
                                           router check is clean
                                           (``runs/clear_route.rst`` 3)
Sign-off runs for R10, R12, R13, R15 to    whole run on the partition
R17 and R22 at the partition               after its hold ECO: every
                                           check passes but size and
                                           rtl, with ``scan_en`` timed
                                           in shift
Sign-off runs for R10, R11, R14, R15 and   whole run on this commit's top
R17 at the top                             (``runs/clear_route.rst`` 3):
                                           SIGNOFF OPEN with 27 checks
                                           passed; ir (2.81%) and
                                           levels open
Clock offset of ``clk_ctl`` (R14)          -0.1 ps at SS and -7.9 ps at
                                           FF against ``clk`` at the
                                           new top's tree, placement
                                           parasitics
                                           (``runs/mended_rebuild.rst``
                                           4)
Scan shift, four-state and latency scripts pass on both levels' final
                                           netlists of this commit's
                                           layout (``runs/clear_route.rst``
                                           4), and flat timing passes
                                           there (hold 0.0 ps at its
                                           worst partition input)
Utilization script (R18)                   partition 48.3% (fails its
                                           53%), top 54.0% on its final
                                           database
========================================== ===============================
