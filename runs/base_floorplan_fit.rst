Outline of the base revision
============================

The outline is computed from the scanned netlist for 44% starting
utilization, around the macro arrangement of the floorplan: five bank RAMs in
R0 in the north row, the coefficient RAM and three banks in MX in the south
row, 60 um gaps, 30 um access strips, a channel of at least 120 um and 12 um
halos. The arrangement alone sets a least core of 2,638.90 x 1,007.84 um,
whose placeable area (core less macros and halos) is 668,238 um2.

Cause
-----

The scanned netlist has 137,396 um2 of cells, 35% of the 0.39 mm2 that the
plan assumed. At the least outline these fill only 20.6% of the placeable
area. Reaching 44% would need a placeable area of 312,000 um2. The access
strips, the gaps between the macros and the south-east corner beside the
shorter south row already give about 330,000 um2 before any channel, so no
outline around this arrangement reaches 44% without gaps or strips narrower
than their routing needs. The outline stays at the least size of the
arrangement, which is also why it is longer than 2:1.

::

    core 2639.02 x 1009.12 um, aspect ratio 2.62:1
    core area 2663088 um2, placeable area 668238 um2
    starting utilization 20.6% (target 44%)
    core 2638.90 x 1319.45 um needs 654323 um2 of scanned cells at 44%, 4.76 times the netlist's

Result
------

============================== ============== ==============
Figure                         Target         Reached
============================== ============== ==============
Starting utilization           44%            20.6%
Aspect ratio                   about 2:1      2.62:1
Core                                          2,639.02 x 1,009.12 um
Die                                           2,659.26 x 1,030.88 um
============================== ============== ==============

The floorplan check fails on the utilization, as it must. The miss is
listed in signoff/pending (``floorplan_utilization`` and
``floorplan_aspect``), and the check reports it as open. No hard placement
blockage is added to raise the figure: the south-east corner that the base
leaves empty takes the output logic and, in the final revision, the
correction stages, and a blockage there would only move the figure, not
the area. Three rows of three macros and the two rows at 2:1 were later
computed from placed floorplans (runs/base_outline_attempts.rst): 17.2%
at 1.19:1 and 9.1% at 2:1, so neither beats this outline on both targets.

The run used the RTL of commit 0f06635 and the flow of commit 71894c5
(``make fit floorplan check-floorplan``).
