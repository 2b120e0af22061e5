.. ===========================================================================
.. top_third_place.rst : top on its new outline, port registers at the edges
.. ===========================================================================

======================================
Run record: third top placement
======================================

1. Run
======

The top was placed on an outline sized for the 194.40 um partition, with the
stream port registers placed at their edges, from the views of the placed
partition. The partition views were read as run-time copies in which the
ideal clock pin carries the load of a root buffer (section 3 of the clock tree
record). All stages ran with four threads.

2. Outline
==========

The second placement had 5,420 um2 of top cells. With 15% growth through the
tree and repair, the taps of the strip rows and the partitions at their
outline, the core for 54% is derived in ``flow/mastic_dpr/config.mk``:

================================ ==============
Item                             Area (um2)
================================ ==============
Partitions, 4 x 194.40 x 194.40  151,165
Ingress macros, 4 x 8.36 x 33.60 1,124
Top cells, placed and grown      6,230
Taps of the strip rows           420
Total                            158,940
Core at 54%                      294,330
================================ ==============

The row of four partitions and three 5 um channels is 792.60 um wide, 792.936
um on the site grid, so the core is 371.52 um tall (1,376 rows) and the north
strip about 172 um. The strip is far taller than the 100 um of the plan,
because the utilization target now follows the partitions' size.

3. Port registers
=================

The first attempt fenced the ingress and egress registers in exclusive
regions 12 um and 10 um wide along the strip's west and east edges. The
global placer counted fixed area in each region beyond the region's own area
and diverged:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density -0.0500.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting
   in an invalid step length (Inf or NaN).

The registers are now found from the ``s_axis_*`` and ``m_axis_*`` ports
through at most two cells and placed by ``edge_registers.tcl`` in a column on
each edge, held FIRM through global placement and released by
``edge_release.tcl``. The 256 ingress data registers span the four register
files in bit order, since slot i of a beat is written to the i-th file from
the south, and the handshake registers follow north of them. The port reset
synchronizer, which serves both edges, stays free.

4. Results
==========

The table compares the second placement with this one after detailed
placement and the common setup repair, slow corner for setup and fast corner
for hold, ideal clocks.

================================ ============== ==============
Figure                           Second run     This run
================================ ============== ==============
Utilization                      48.7%          53.7%
WNS                              -243.2 ps      +0.3 ps
TNS                              -11.0 ns       0
Worst hold (FF)                  -8,084 ps      -5.2 ps
``m_axis_tdata`` output slack    -243 ps        +228 ps
``m_axis_tvalid`` output slack   --             +6.1 ps
Update queue head path           -93.3 ps       +4.9 ps
Standard cells                   --             32,134
Instances                        47,920         44,375
================================ ============== ==============

The setup repair after detailed placement took the 78 failing endpoints
(-74.5 ps) to +0.3 ps in 24 seconds. It closed the update queue head path
(``head_valid`` to ``head_payload``) without a change to the RTL.
``scripts/check_floorplan.py mastic_dpr`` passed all 37,147 checks:

.. code-block:: text

   utilization 53.7% of 294592 um2 core, target 54%
   chains: 8912 stages in 8 chains
   37147 passed, 0 failed

The picture ``mastic_dpr_third_place.png`` shows the west column beside the
register files, the queues and crossbar above ``u_part1`` and ``u_part2``,
and the east column.

5. Open
=======

``m_axis_tvalid``, ``m_axis_tlast`` and ``s_axis_tready`` pass through an AND
gate with the one port reset synchronizer output, which lies between the two
edges, so these three ports keep only a few ps of slack. A port reset stage of
its own at each edge would remove the 800 um net.
