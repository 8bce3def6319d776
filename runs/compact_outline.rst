Outline of the compact derivative
=================================

`compact` holds five equal macros (``sky130_sram_2kbyte_1rw1r_32x512_8``,
683.10 x 416.54 um) in two rows. The north row holds pairs 0, 1 and 2
from the west core edge to the east core edge. The south row holds the
coefficient RAM at the west end and pair 3 at the east end, with an open
slot between them. The outline is derived from the macros, their 60 um
gaps, 12 um halos and 30 um access strips, and the channel between the
rows. You can compute it again with ``make fit REV=compact``, which runs
scripts/compact_outline.tcl on the synthesized netlist and fails if the
result differs from flow/compact/outline.mk.

Derivation
----------

The width is set by the north row. A gap of 60 um is not a whole number
of 0.46 um sites, so each gap is rounded up to 131 sites (60.26 um), and
the macro width is 1,485 sites exactly:

    core width = 3 x 683.10 + 2 x 60.26 = 2,169.82 um

The height is two macros, two strips and the channel. The channel carries
the write port (``din0``, ``addr0``) of every macro and the pair units
beside them, and keeps at least the 120 um of the base revision's channel
(the plan's estimate). Each macro's top edge is snapped 0.8 um above a
6.9 um global-route cell boundary, which widens both strips, so the core
takes the least number of 2.72 um rows whose snapped channel is still
120 um or more: 376 rows.

====================== ================ ==============================
Part                   Height (um)      Note
====================== ================ ==============================
South strip            35.68            30 um, snapped
South row              416.54
Channel                121.66           at least 120 um
North row              416.54
North strip            32.30            30 um, snapped
Core                   1,022.72         376 rows
====================== ================ ==============================

The die adds the base revision's margins (10.12 um each side in x,
10.88 um in y).

====================== ====================================
Figure                 Value
====================== ====================================
Core                   2,169.82 x 1,022.72 um, 2.12:1
Die                    2,190.06 x 1,044.48 um, 2.10:1
Die area               2,287,474 um2 (limit 2,300,000)
Open south slot        803.62 x 416.54 um
====================== ====================================

With this width the area limit allows a die 1,050.2 um tall, so the
channel can grow to 127.4 um at most. The plan's 135 um assumed strips of
exactly 30 um.

Starting utilization
--------------------

The netlist of commit 2b4bc9f has 12,346 cells and 1,962 flip-flops,
120,674 um2 of cells and 132,958 um2 once every flip-flop is replaced by
its scan equivalent.

==================================== ============ ============
Area                                 um2          Utilization
==================================== ============ ============
Core less macros and halos           682,735      19.5%
Channel and open slot less halos     536,648      24.8%
==================================== ============ ============

The first row is the flow's measure, the same as scripts/fit_report.tcl
gives for the base revision and as the floorplan check measures on the
floorplan (19.50%, spare cells apart). The plan's 25 to 28% counts only
the channel and the open slot, which the second row reproduces at 24.8%.
The strips and gaps add the other 146,087 um2. The floorplan check
accepts 15 to 40% for this revision (``UTILIZATION_RANGE``).

Orientations and loop wires
---------------------------

Every north macro is in R0 or MY and every south macro in MX or R180, so
that ``din0`` (bottom edge in R0) faces the channel. The orientation
within each pair of choices decides which side of the macro the read
loop takes: the read data leave ``dout1`` on the far edge and must come
round the macro to the pair unit at ``din0``. The loop wire of a bit is
the pin-to-pin distance along the macro edges, ``dout1`` to the corner,
down the side and along to ``din0``, and the worst of the 32 bits counts.

======================= ================= ==========
Free side, R0 frame     Worst loop wire   Bit
======================= ================= ==========
Both, nearer one        1,096 um
West only               1,243 um          31
East only               1,523 um          0
======================= ================= ==========

These equal the design review's figures (C2). The script derives them
for each slot from the abstract and the orientation:

======= ================ ========================== ==========
Pair    Free sides       Choices                    Placed
======= ================ ========================== ==========
0       east (gap)       R0 1,523 um, MY 1,243 um   MY
1       west and east    R0 1,096 um, MY 1,096 um   R0
2       west (gap)       R0 1,243 um, MY 1,523 um   R0
3       west (slot)      MX 1,243 um, R180 1,523 um MX
======= ================ ========================== ==========

Pair 1 has a gap on both sides, so each of its bits can take the nearer
side in either orientation, and it stays in R0 like pair 2. The coefficient RAM is in MX
as in the base revision, with its port 1 address pins on the east edge
toward the lanes in the open slot.

The run used the netlist of ``make synth REV=compact`` on commit 2b4bc9f
and the outline script of commit d8b626d.
