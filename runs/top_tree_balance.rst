.. ===========================================================================
.. top_tree_balance.rst : clock gate balancing at the top, three trees
.. ===========================================================================

===============================================
Run record: clock gate balancing at the top
===============================================

1. Run
======

The top was placed again on the routed partition's views (WNS +1.96 ps at SS
after the placement repair, from -80.5 ps on 174 endpoints, 53.7%
utilization, ``scripts/check_floorplan.py`` 37,147 checks passed) and taken
into the clock tree three times with the trunk of the clock tree record, four
threads each. The trunk nets were left out of the tree builder in all three.

2. Diagnosis of the ingress hold misses
=======================================

The ingress registers missed hold by up to 202 ps at FF after the tree,
before repair. The input delay counts from the register that
``at_mean_arrival`` picks, here in the east quarter, while the ingress
registers sit in the west quarter. The quarters were aligned at SS only, and
the west quarter's branch (four delay stages at its tap and the builder's
eight delay buffers below it) scales differently from the east one, so at FF
the ingress clock arrived 111 ps after the reference register:

.. code-block:: text

   511.99 ^ u_egress.hop1_data[107]$_DFF_P_/CLK     (reference, east quarter)
   622.90 ^ u_ingress/write_data[2]$_DFF_P_/CLK     (capture, west quarter)
  -110.95   slack (VIOLATED)

The tap alignment must hold at both corners, which stages of one kind at the
taps cannot give while the branches below them differ.

3. Trees
========

The table compares the three trees, each after the tree and its repair.

================================== =============== =============== ===============
Figure                             Builder's       Gate balancing  Gates moved
                                   balancing       off             up the tree
================================== =============== =============== ===============
Mean ``clk`` arrival, SS           978 ps          853 ps          885 ps
Hold endpoints before repair       7,064           6,348           6,887
Hold buffers                       9,235 (limit)   2,137           9,222 (limit)
Stage                              failed          passed          failed
WNS, SS                            --              -76.1 ps        --
TNS, SS                            --              -1.44 ns        --
Worst hold, FF                     --              -245.7 ps       --
Failing hold endpoints             --              4,698           --
================================== =============== =============== ===============

With the builder's balancing off (``-no_insertion_delay``), the registers
behind each clock gate came about 60 to 250 ps after the others, and hold
into the update queue storage (``upd_out_data``, ``head_payload`` and the
scan path between entries) could not be repaired without breaking setup.
Moving each gate up the tree by its own delay left the gated registers 63.9
ps after the mean and hit the buffer limit again. Neither change was kept.

On the passing tree, with one corner loaded per session, ``clk`` less
``clk_ctl`` was 10.7 ps at SS and 8.8 ps at FF, inside the 30 ps of the
review. The west port registers were 74.1 ps (SS) and 32.5 ps (FF) after the
registers' mean, outside the 47 ps allowed, and ``u_part0``'s clock pin was
about 120 ps later than its target.

4. Open
=======

No top tree on the routed partition's views has met hold. The next attempt
should align the taps at both corners, give the west partition a faster
feed, and balance the clock gates' branches with the registers on the
common path rather than with delay chains below each tap.
