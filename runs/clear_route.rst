.. ===========================================================================
.. clear_route.rst : the top's round "clear" and its whole signoff run
.. ===========================================================================

==============================================================
Run record: the top's round "clear" and its whole signoff run
==============================================================

This record follows ``close_route.rst``: the same build folder, the tidy
round's routed database that ``make eco-mastic_dpr`` had written there
(section 5 there), the partition's routed and mended database and views of
``mended_rebuild.rst``, and ``signoff 1.6d``. The stage ran with the files
of commit afa24b9, through the make target
``build/flow/mastic_dpr/results/6_1_clear_eco.done`` with the tidy stage's
result taken as made (``make -o``); the tidy stage's new last step, the
copy of its ``6_1_fill.odb`` to ``6_1_tidy_fill.odb``, was made by hand
from the same file (equal checksums).

1. The marker and its class
===========================

The tidy round's detailed route left one M3 spacing marker, ``VSS``
against the scan-enable net ``net10844`` at (314.136, 213.809) to
(314.154, 213.823) um, and its iterations 4 to 10 did not move it
(``close_route.rst`` 5). The shapes around it, read from the routed
database:

- The ``VSS`` via stack from the M2 rail at y = 213.84 um to the M7 strap
  at x = 313.738 to 314.282 um has its M3 pad at x = 313.749 to 314.271 um,
  y = 213.823 to 213.857 um.
- The flipped register ``g_lane[1].u_queue/g_entry[7].value[9]`` (x =
  313.578 um, row under the rail) has its ``SE`` strip on M2 at y = 213.786
  to 213.804 um, x = 313.789 to 314.807 um. Its west half lies under the
  pad's column; on its east half the M3 tracks at x = 314.352 to 314.496
  um carry four other nets' wires across the strip.
- The router put the access cut of ``net10844`` at x = 314.145 um, under
  the pad: its M3 end stops 0.014 um below the pad.

``clear_route/stack_pins.tcl`` (a probe, not a project check) listed every
signal pin whose M2 shape lies beside the M2-to-M3 cut of one of the
31,491 supply stacks on its rail (``clear_route/stack_pins.txt``): 1,028
pins, every one the ``SE`` strip of a scan flip-flop (1,019 of them
``SDFHx1_ASAP7_75t_R``: 532 in R0 rows, 487 in flipped rows), the register
above among them. All but that one are routed clean, so the class is a rare
outcome of crowded tracks beside a stack rather than a placement that
moving registers removes: the round "tidy" moved the two registers under
the close round's markers, and its re-routed scan nets met a third.

2. Round "clear"
================

``flow/mastic_dpr/clear_stacks.tcl`` reads the tidy round's marker report
(``reports/6_1_tidy_drc.rpt``) and, at each spacing marker on M3 to M6
between one supply net and one signal net within 0.1 um of a pad of that
supply net, takes away the stack below the M7 strap: its M3 to M6 pads and
its V2 to V6 cuts. Every other marker is listed and left. It stops on a
report line that does not parse (seen once, on a report with one line of
text added: ``FLW-0982``), on a marker of the class with no pad found, and
on a stack whose window holds anything but the stack's own shapes.

On the tidy database it found the one marker and removed 8 shapes
(``clear_route/clear_stacks.txt``, written by the stage). The rail stays
joined to the strap at its other crossings, 16.2 um to either side. No cell
or signal wire changed: the final netlist is the tidy round's, byte for
byte, and the final report's extraction differs only in the capacitance
of six nets that pass the removed pad, by at most 0.011 fF a net. The stage took 2 min 30 s, its final report and GDS included.

The router's checker around the spot (``clear_route/drc_probe.tcl``, a
20 um box, ``clear_route/drc_probe.txt``) reads the marker on the tidy
database and nothing on the cleared one.

3. Whole signoff run
====================

``signoff run signoff/mastic_dpr.toml -j 10 --record`` ran on the clear
round's database (console output ``clear_route/mastic_dpr_signoff.txt``),
with the partition's views and its own run of ``mended_rebuild.rst`` 3.
Before it, ``[[inserted]]`` of the top gained ``"u_part*/scan_in*" = 0``
in ``hold``: the chains run through the partitions' ``scan_in`` pins, which
the RTL ties low, and which act only while the partition's ``scan_en`` (the
top's ``scan_en``, compared as a macro input) is 1. A run of ``--only
rtl,equiv`` on a copy of the configuration with that entry proved every
point of both checks (8,892 registers and 1,500 partition inputs against
the RTL), so the ``tool:`` rows of both checks, and the routing row, were
taken out of ``signoff/pending`` ahead of the whole run.

The run took 42 min:

.. code-block:: text

   SIGNOFF OPEN mastic_dpr (not signed off): 27 passed; open: ir, levels;
   not applicable: frozen, antenna, rebuilt, faults, record

============ ======== ========================================================
Check        Verdict  Figures
============ ======== ========================================================
routing      pass     0 router violations, 0 opens of 44,276 signal nets,
                      0 shorts; 503,465 um of wire, 430,326 vias
rtl, equiv   pass     every point proved with ``scan_en`` and the partitions'
                      ``scan_in`` pins at 0: 173 outputs, 8,892 registers
                      (8,884 against the synthesized netlist), 1,500
                      partition inputs
slack        pass     setup +13.59 ps at SS, +209.0 ps at TT, +310.9 ps at
                      FF; hold +10.1 ps at SS, +6.7 ps at TT, +0.31 ps at
                      FF (``g_buffer[2].u_regfile/u_macro/wdata_in[11]``),
                      the same in shift mode
electrical   pass     no pin over a limit; the worst slew 318.8 ps at SS
                      (``u_distribution/_2090_/A2``), the worst
                      capacitance 12.8 fF at FF
clocks       pass     port register skew 44.2 ps at SS against 47.2 ps
                      (``u_ingress/write_data[136]``), 36.5 ps at FF
power        pass     221.1 mW, each partition counted at its own run's
                      47.0 mW
drc          pass     its items pass on the 608 windows that the deck ran (of
                      3,040); 418,917 markers lie in the 17 rules that stock
                      blocks break too and are not judged
ir           open     2.81% on VDD (19.7 mV at ``u_part3``) and 2.75% on
                      VSS (19.3 mV at ``u_part2``) against 1.8%
levels       open     the partition's own run is OPEN (size, rtl)
lock, size,  pass     every item; gatesim 24 of 24, bench 16 of 16, lvs 7 of
design,               7, grid 7 of 7
structure,
crossings,
bench,
coverage,
mutants,
gatesim,
placement,
macros,
grid,
corners,
parasitics,
sdc,
constrained,
exceptions,
lvs, goals
============ ======== ========================================================

In shift mode ``scan_en`` is timed (``timing/shift/CORNER/sta.tsv`` of the
run): setup +5,446.9 ps at SS (``u_part0/scan_en``), hold +27.0 ps at FF
(``u_part2/scan_en``). Every figure of the timing and power checks, and
the wire length and via count, equal the tidy round's run
(``close_route.rst`` 6), as the wiring is the same; the run's ``--record``
therefore left ``runs/signoff.csv`` as it was.

The drop, read from the run's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``: the four partitions are the worst points on both
rails (VDD 2.81%, 2.76%, 2.74% and 1.98%; VSS 2.75%, 2.70%, 2.59% and
2.12%), each the one point at the partition's centre at which the check
loads it. Apart from them, 31 VDD pins read over 1.8%, all at the west
core edge beside ``g_buffer[1].u_regfile`` (x = 19 um, y = 254 um), the
worst 1.90%; no VSS pin reads over 1.63% (the register files' macros at
x = 26 um). The removed stack did not move either rail's worst figure.
The supply shapes around the 31 pins, read from the database: the
register file macros stand at x = 22.16 to 30.52 um, and the M1 and M2
rails of the strip west of them run from x = 2.16 to 19.548 um (those
east of them start at 33.156 um). Between y = 244 and 264 um those rails
climb to M7 only at x = 6.8 um (VDD) and 5.9 um (VSS), 37 stacks each;
the next straps, at 23.0 and 22.1 um, lie over the macros' halo and the
macros, where there is no rail to land on, and the stacks beyond them
stand at 39.2 and 38.3 um. The pins at x = 19 um are thus fed along
12.7 um of rail from one side.

4. Own checks
=============

The top's views were written again from the clear round's database (one
``do-generate_abstract`` session a corner) and copied to
``build/views/mastic_dpr`` before the checks
(``clear_route/own_checks.txt``):

====================================== ========================================
Check                                  Result
====================================== ========================================
``scripts/flat_timing.sh``             pass: setup +5.6 ps at SS, hold 0.0 ps
                                       at FF, the same in shift mode; equal to
                                       the tidy round's figures
``scripts/scan_shift.sh``              pass: 8 + 8 chains (the top's 5,424 to
                                       5,430 bits)
``scripts/four_state.sh``              pass, both levels
``scripts/latency.sh``                 pass: 19 cycles at the centre, 27 for
                                       the first read, drain start 31
``scripts/slvt_share.py``              pass: 15.8% at the top, 32.5% in total
``scripts/utilization.py --check``     fail on the partition only (48.3%
                                       against 53%); the top 54.0%
``scripts/power_sources.py --check``   pass
``scripts/ir_maps.py``                 4.19% on VDD and 4.07% on VSS in all
                                       at 1.25 x peak, against 3%
====================================== ========================================

5. Picture
==========

``mastic_dpr_clear_route.png`` was drawn by ``flow/common/gds_image.py``
from the clear round's final GDS; at its scale it does not differ from the
tidy round's picture.
