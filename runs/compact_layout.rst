Compact derivative layout
=========================

`compact` is laid out from its own netlist in the outline of
runs/compact_outline.rst, with the fast grade's constraints and its own
flow settings in flow/compact/. The flow steps are those of `fast_lp`:
scan replacement, spare clusters, power grid, scan stitching by location,
ring output move, clock tree, global route with repair, detailed route
and the routed ECO. The compact scripts place the macros and pins from
the compact arrangement and fence the pair units, the lanes, the output
registers and the SRAM clock gates by query (flow/compact/regions.tcl,
which sources fast_lp's regions for the last two). Every run below used
``THREADS=8``.

Floorplan
---------

=========== ============= ============= =========================================
Macro       Slot          Orientation   Lower left (um)
=========== ============= ============= =========================================
Pair 0      north, west   MY            10.12, 584.76
Pair 1      north, middle R0            753.48, 584.76
Pair 2      north, east   R0            1,496.84, 584.76
Coefficient south, west   MX            10.12, 46.56
Pair 3      south, east   MX            1,496.84, 46.56
=========== ============= ============= =========================================

The pins keep fast_lp's sides, order and layers, with the west and east
rows centred on the channel and ``core_clk`` at the middle of the north
edge. You can compare them with ``make pin-compare REV=compact
PIN_REFERENCE=<fast_lp final.def>``. Against the release 4.0 layout of
`fast_lp` the floorplan and the final layout gave::

    west edge: 35 pins in the reference's order, in_valid to in_q[0]
    east edge: 29 pins in the reference's order, out_valid to out_q[0]
    north edge: 42 pins in the reference's order, ring_out_data[7] to scan_out[8]
    Pin comparison passed: 106 signal pins on the same sides, in the same order and on the same layers

``make pin-compare-fails`` swaps the places of ``in_i[0]`` and
``in_i[1]`` in a copy, which the comparison refuses with
``FAIL: the west edge differs at pin 18: in_i[0], the reference in_i[1]``.

The power grid is flow/pdn.tcl unchanged. Its met4 straps count from the
core's west edge and its met5 straps from the die's south edge at the
top's positions (VSS at 22.5 um and VDD at 67.5 um, every 90 um), so the
taller die keeps the base outline's 23 straps, the top one 32 um below the
north edge. The IR check's sources sit at both ends of each strap
(signoff/limpet_sfb_compact.toml). The spare step found six standard-cell
regions and placed 33 clusters of 17 cells (5,822 um2).

``make ci-flow REV=compact`` passed on commit ba905d6 and again on the
second layout below (commit 037a1fc): stage checks,
equivalence of the scanned placement (EQUIVALENT, exit 0), early sign-off
(4 checks passed), the floorplan check on the floorplan and on the global
placement, and its refusals. The check now holds a revision with its own
arrangement to its rows, slots, orientations, write ports facing the
channel, die and core as its outline file gives, and area limit. Besides
the turned macro, ``make check-floorplan-fails REV=compact`` gives it two
faulty copies of the global placement::

    FAIL: pair0 macro gen_pair\[0\].u_pair.u_ram.u_macro is R0, not MY
    FAIL: the die area 2331275 um2 exceeds 2300000 um2

On the release 4.0 layouts of `base` and `fast_lp` (floorplan, global and
detailed placement) the extended check prints exactly what it printed
before, and the path classes of `fast_lp` are unchanged.

First layout: pair 3 in the channel
-----------------------------------

The first floorplan (commit d8b626d) fenced each pair unit's registers in
a 48 um deep region of the channel at its macro's port 0 pins, widened by
half a gap on each side, and the output registers in a 40 um strip at the
east edge. Placement met timing with estimated wires and ideal clocks
(worst +0.558 ns, pair 3 into ``recent_value``), and the clock tree gave
+0.03 ns setup and +0.15 ns hold. Two things failed.

The spare check at detailed placement::

    FAIL: the outputs stand 105.0 um from the nearest spare cluster, more than 100 um

The last cluster of the channel stands at x = 2,044.3 um, 136 um from the
east core edge, and the output registers sat at the west side of their
strip, 2,139.9 um.

Global route ended with congestion::

    met1 ... 183   met2 ... 195   met3 ... 185   met4 ... 160   Total ... 723
    Tightest area (1504.2, 579.6) (1531.8, 607.2) um: 228% of what detailed routing can fill
    533 nets must cross the edge of the area from (1497.3, 455.4) to (2190.1, 586.5) um,
    but at these settings the router counts 519 tracks across it

That area is the channel's east end, closed by pair 2 above, pair 3 below
and the die edge, with one mouth at x = 1,497 um. Both pair units stood
in it, one above the other (registers centred at 1,645.8, 550.8 and
1,645.4, 497.7 um), and their regions reached 30 um west into the mouth,
where pair 2's read data come down the east gap. A count of the nets with
pins on both sides of the mouth found 484, 346 of them driven by the
units' logic and 37 by their completion registers.

Second layout: pair 3 in the open slot
--------------------------------------

Pair 3's ``clk0`` and ``addr0`` pins are on its west edge (MX), beside
the open slot, and its read data come round that edge, so its unit now
stands in an 80 x 200 um region in the slot beside that edge, below the
macro's top and outside the fence of its clock gate. The channel regions
keep to the port 0 pin span and no longer reach into the gaps. The output
strip is 60 um wide (commit 037a1fc).

The global route then left no overflow. Its tightest place moved to the
west gap, where both pair 0's and pair 1's read data and the two clock
gate fences meet the channel::

    Total           850085        169993           20.00%             0 /  0 /  0
    Tightest area (745.2, 621.0) (772.8, 648.6) um: 134% of what detailed routing can fill; 4.6% of the die is above 100%.

Detailed route finished with no violation (1,196,421 um of wire, 169,252
vias), and the routed ECO ended at +0.45 ns setup and +0.12 ns hold on
extracted wires (its own report). The spare check passes with the output
registers 84.3 um from cluster 23, and every flip-flop within 185.5 um of
a cluster.

Loop paths
----------

Each pair's loop is its write into ``din0`` (``read_data`` or a
forwarding register, the forwarding select, the saturating add and the
wire to the pin), and each read is the half-cycle path from ``dout1`` to
``read_data``. The figures are from ``make path-classes REV=compact``,
estimated wires and ideal clocks at ss, on the detailed placement and,
with ``CLASS_STAGE=grt``, on the global route's repaired netlist.

=================== ================= ================= =================
Slack (ns) / wire   First, placed     Second, placed    Second, grt
=================== ================= ================= =================
Pair 0 loop         2.179 / 495 um    1.845 / 522 um    1.860 / 531 um
Pair 1 loop         1.254 / 610 um    1.577 / 569 um    1.536 / 570 um
Pair 2 loop         1.167 / 779 um    2.124 / 371 um    1.668 / 369 um
Pair 3 loop         0.808 / 1,168 um  1.356 / 562 um    1.532 / 625 um
Pair 0 read         2.390 / 1,211 um  2.193 / 1,092 um  2.678 / 1,060 um
Pair 1 read         1.927 / 1,183 um  1.984 / 1,134 um  2.661 / 1,116 um
Pair 2 read         2.325 / 1,144 um  1.974 / 1,260 um  2.667 / 1,262 um
Pair 3 read         1.944 / 1,282 um  2.675 / 748 um    2.675 / 748 um
Worst path          0.558             0.708             0.933
=================== ================= ================= =================

The read wires of pairs 0 to 2 come close to the derived loop wires
(1,243 um for pairs 0 and 2, 1,096 um for pair 1), since the read
registers stand with the unit by ``din0``. Pair 3's read became 534 um
shorter once its unit moved beside the edge that its read data pass.

Runs
----

=============================== ================= ================= ========
Stage                           First             Second            Source
=============================== ================= ================= ========
Global placement overflow       0.0973            0.0905            GPL-1019
Global placement HPWL           856,968 um        834,736 um        GPL-1018
Placed, worst setup             +0.558 ns         +0.708 ns         classes
Outputs to spare cluster        105.0 um          84.3 um           check
Clock tree, setup / hold        +0.03 / +0.15 ns  +0.52 / +0.15 ns  flow
Global route overflow (edges)   723               0                 GRT-0096
Tightest gcell                  228%              134%              GRT-9011
Global route, setup / hold      not reached       +0.160 / +0.159   repair
Detailed route violations       not reached       0                 DRT-0199
Routed ECO, setup / hold        not reached       +0.45 / +0.12 ns  ECO
Sign-off, setup / hold          not reached       +0.665 / +0.131   signoff
=============================== ================= ================= ========

The spare check allows 100 um between an ECO group and its nearest
cluster. Every slack is in ns, setup at the slow corner.

Sign-off
--------

``make final handoff REV=compact`` wrote the final layout and its views
(OpenROAD's antenna check clean). Sign-off then ran on it with every
check but lock, coverage, mutants, frozen, rebuilt, levels, faults and
record (``signoff run signoff/limpet_sfb_compact.toml --only ... -j 8``,
about 6.5 minutes). 23 checks passed, among them bench (16 runs), gatesim,
equiv, rtl, routing, antenna, drc, lvs, slack, clocks and electrical::

    figures: ... die_area_um2=2.2875e+06 core_area_um2=2.2191e+06 cell_area_um2=1.8453e+05
    wire_length_um=1.1969e+06 period_ns=10 setup_slack_ns=0.66531 hold_slack_ns=0.1309 ...
    SIGNOFF FAIL limpet_sfb-compact (not signed off): 23 passed; failed: power, ir, goals

Power and IR drop did not run::

    error run: power.macro_mw: sky130_sram_1kbyte_1rw1r_32x256_8 must be a macro of the layout, with a power above zero

The derivative's limits list a power for both SRAM masters, and this
layout holds only the 2 kB one. The limits file is locked, so the miss
stays open, and with it the goal of 65.0 mW. The other four goals hold
(50 Msps in and out, latency 10 cycles, die area 2,287,474 um2).

The full sign-off run on the committed layout and views (``signoff run
signoff/limpet_sfb_compact.toml -j 8 --record``, commit 7da0405, 12.5
minutes) passed every other check, coverage, mutants, faults and rebuilt
among them, and lists power, IR drop and the power goal as open
(signoff/pending, whose rows say why)::

    SIGNOFF OPEN limpet_sfb-compact (not signed off): 28 passed; open: power, ir, goals; not applicable: frozen, levels, record

The project's own power and IR checks stand in for the open items: 55.653
mW on the workload against the goal of 65.0 mW, and 0.329% of IR drop
(runs/own_power.rst). On the same layout, ``make path-classes REV=compact
CLASS_STAGE=final`` with the sign-off parasitics gives every pair's loop
into ``din0`` at least +1.065 ns with at most 707 um of wire (pair 3),
and the reads from ``dout1`` at least +2.427 ns. ``make sram-reads``
gives a least tolerated access time of 2.898 ns, and ``make clock-report``
the gated macro clocks within 0.401 ns of the register mean at ss and a
hold of at least +0.431 ns at the macro inputs at ff. Every other check of
the project passed on it: port budgets, scan shift through 9 chains of
1,962 flip-flops, the reset X check, both view checks, wrapper timing,
the placement, floorplan and spare checks and the pin comparison.

Open
----

* Power, IR drop and the power goal are not judged by sign-off, for the
  reason above. The project's own checks stand in for them.
* The west gap is the tightest place of the global route (134%). The
  detailed router closed it, but it is where a change to pairs 0 or 1
  will first run short of tracks.
* The figures of the loop table above use estimated wires and ideal
  clocks; the routed figures are those of this section.
