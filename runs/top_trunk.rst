.. ===========================================================================
.. top_trunk.rst : the top's balanced partition trunk, through global route
.. ===========================================================================

=====================================================
Run record: balanced partition trunk at the top
=====================================================

1. Run
======

Run ``top_trunk`` took the top's placed database (placed on the routed
partition's views) through the clock tree and global routing with the
hooks now in ``flow/mastic_dpr/cts_setup.tcl`` and
``flow/mastic_dpr/cts_repair.tcl``, eight threads. Its build folder was
lost with the machine that ran it before detailed routing finished; the
figures below are the ones its logs printed and were copied from them
before that.

2. Structure
============

The records before this one built the partition feeds and the port
branches below the tree builder's own trunk, so that every branch inherited
the builder's skew and each fix moved another branch. This structure turns
that round:

* The tree builder builds only the register tree; the partitions' clock
  pins, the macros' gates and ``clk_ctl`` are held out of it.
* A trunk of ``BUFx16f`` buffers, one every 70 um, runs from the clock pin
  down to 4 um above the partitions' clock pins, to the centre of the four
  pins, and splits into two halves and four leaves of equal length, one
  driver for each partition pin.
* The register tree's root is moved to the trunk's centre, so that both
  share the path from the pin. ``BUFx8`` delay stages go on the early side,
  their count chosen by the smallest worst offset over SS and FF
  (``best_stage_count``), from trial trees at two and six stages.
* The stream port columns (the eight-deep edge groups) get branches of
  their own from the centre wherever a register lies more than 35 ps from
  the register mean: repeaters to the column, a column root, one leaf per 16
  registers, and delay stages sized at both corners.
* The ingress macros' clock gates are swapped to ``ICGx5`` and fed by their
  own branch from the centre, aimed 50 ps before the register mean.
* ``clk_ctl`` gets its own ``BUFx16f`` trunk, 6 um above the ``clk`` trunk,
  to the centre, with ``BUFx8`` stages sized at both corners.

3. Results
==========

Arrivals are the flow's, after the tree, with placement parasitics.

============================================ ============= =============
Figure                                       SS            FF
============================================ ============= =============
Register mean arrival                        971.6 ps      579.9 ps
Partition pins against the mean              -8.5 ps       +0.1 ps
Partition pins spread                        under 3 ps    under 3 ps
Partition view insertion                     390.8 ps      224.0 ps
West column, 259 registers, worst offset     21.4 ps       --
East column, 130 registers, worst offset     20.2 ps       --
Ingress macro pins against the mean (ps)     -24 to -57    -0.5 to -41
``clk`` minus ``clk_ctl``                    -8.0 ps       -1.7 ps
============================================ ============= =============

``clk_ctl`` took 13 delay stages and lies within the 30 ps of the
specification at both corners.

The tree stage took 436 s. After its repair, setup stood at -18.8 ps
(``m_axis_tlast``) and 15,402 hold buffers were in; the worst hold, -27 ps
on ``u_distribution/rec_data[47]``, is a scan path that the repair could
not mend (RSZ-0064). Global routing had no overflow (4.27% of the
resources). After the global-route repair, setup missed by 71.8 ps, only at
``m_axis_tlast`` and ``m_axis_tvalid``:

.. code-block:: text

   Startpoint: u_core_reset_sync.u_stage2 (x = 340 um)
   Endpoint:   m_axis_tlast (output port, east edge, 455 um away)

The stream ports were gated by the one core reset synchronizer, which the
placer put between the two edges; no placement of one register meets both
ports' output budgets 790 um apart. The RTL now gives each stream port a
synchronizer of its own (``doc/spec.rst`` section 3). Hold repair at global
route was running when the machine stopped.

4. What this decided
====================

* The balanced trunk and corner-sized stages hold the partition pins within
  9 ps of the registers at both corners, against 230 to 460 ps with the
  builder's own macro tree (``top_tree_route.rst``), and ``clk_ctl`` within
  8 ps.
* The remaining setup miss was structural (one reset register serving two
  edges) and goes to the RTL, not to the tree.
* The scan hop at ``u_distribution`` needs a look once the tree is rebuilt
  on the new netlist.
