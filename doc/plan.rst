Limpet-SFB design plan
======================

Limpet-SFB is the overlap-add accumulator of the polyphase synthesis
filter bank in the gateway's transmit chain. The chip carries one per
transmit chain. It is hardened as one flat block, ``limpet_sfb``, in
sky130hd at 78.75 MHz, and delivered in two revisions with one outline
and one pin placement: ``base``, and ``final`` with I/Q pre-correction.
What the block does at its ports is specified in the interface
specification (doc/interface.rst). This plan describes how it is built:
the schedule, the units, the memories, the clocks, the floorplan and the
budgets.

Data flow and schedule
----------------------

Sample n of frame c contributes ``h[n + 256 t] x`` to position n of bank
``(c + t) mod 8`` for taps t = 0 to 7. Four MAC lanes share the eight
products of a sample over two cycles:

.. list-table::
   :header-rows: 1

   * - Phase
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
     - Coefficient words (port 0, port 1)
   * - A
     - tap 0
     - tap 1
     - tap 2
     - tap 3
     - n, n + 256
   * - B
     - tap 7
     - tap 6
     - tap 5
     - tap 4
     - m, m + 256, with m = 255 - n

Tap 0 goes first, so the completing update of a position leaves as early
as possible. The taps 4 to 7 are read as mirror images: with the
symmetric prototype, ``h[n + 256 t] = h[m + 256 (7 - t)]``, so word m
gives taps 7 (bits 15:0) and 5 (bits 31:16), and word m + 256 gives taps
6 and 4. Lane 0 always takes port 0 bits 15:0, lane 1 port 1 bits 15:0,
lane 2 port 0 bits 31:16 and lane 3 port 1 bits 31:16, so the tap
wiring has no multiplexer.

The throughput is therefore lanes / 8 samples per cycle. Four lanes give
0.5 samples per cycle, 39.375 Msps at 78.75 MHz. Three lanes, the low end
of the range the requirements allow, give 29.5 Msps and miss the
throughput target, so the block has four.

Each lane takes the sample into a hold register when it is accepted and
copies it into its operand register at the two edges that load its taps.
The input register takes the next sample while phase B runs, so the
operand register is what keeps phase B on its own sample.

The bank of each product, its position and a completion flag are fixed
when the sample is accepted and travel with it as a tag. Nothing switches
at a frame boundary as a whole. One bank can be updated in two
consecutive cycles at a boundary, or for a run of one-sample frames, so
every bank accepts an update in every cycle.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Unit
     - Clock
     - Content
   * - ``sfb_input``
     - core
     - Input register, ``in_ready``, position and frame logic
   * - ``sfb_sequencer``
     - core
     - Phase slots and tags, enable, bank clear, underflow and framing flags
   * - ``sfb_coef_store``
     - core
     - Coefficient RAM, fold addressing, tap registers, load and read-back
   * - ``sfb_lane`` (4)
     - core
     - Hold and operand registers, two 16 x 16 multiplies in two stages, rounding
   * - ``sfb_crossbar``
     - core
     - Tag-routed transport from the lanes to the banks, one register stage at each bank
   * - ``sfb_bank`` (8)
     - core
     - Bank RAM, read on port 1 and written on port 0, forwarding, saturating add, completion
   * - ``sfb_collect``
     - core
     - One-hot OR of the completion registers, transport east, output rounding
   * - ``sfb_iq_correct``
     - core
     - Final revision: gain-phase and DC pre-correction in two stages
   * - ``sfb_ring_node``
     - ring
     - Packet forwarding with one register stage, hop-count addressing
   * - ``sfb_regs``
     - ring
     - Register file, coefficient load window, status shadows, refusal flags
   * - ``sfb_reg_bridge``
     - both
     - Request and acknowledge handshake, reset levels and status levels each way

The SRAMs, clock gates and synchronizers stand behind the wrappers
``sfb_bank_ram``, ``sfb_coef_ram``, ``sfb_clock_gate``, ``sfb_sync`` and
``sfb_reset_sync``. One define, ``SFB_FINAL``, selects the final
revision, and each revision's design description sets it.

Latency budget
--------------

Edges are counted from the edge that accepts a sample.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - 0
     - Sample and ``in_start`` registered
   * - 1
     - Position and tags registered; coefficient RAM latches the phase A addresses; lanes take the sample
   * - 2
     - Phase A taps and operands registered; RAM latches the phase B addresses
   * - 3
     - Multiply, first stage (phase A); phase B taps and operands registered
   * - 4
     - Product rounded; bank read address latched by the RAM
   * - 5
     - Product at the bank input register; read data registered
   * - 6
     - Sum written; completion registered
   * - 7
     - Completed sum at the east end
   * - 8
     - Rounded, saturated sample on ``out_*``

The base revision therefore has a latency of 8 cycles. The final revision
adds the two correction stages between edges 7 and 8, for 10. Both are
within the bound of 14, which leaves up to four transport stages for the
base and two for the final should the wires need them.

The tag of a product reaches its bank's read port one cycle before the
product reaches the bank, so that the read of the old sum and the
transport of the product overlap.

Bank update and forwarding
--------------------------

A bank update reads its position at edge k, registers the read data at
k + 1 and writes the sum at k + 2. When the read is latched, the two
previous updates of the same bank are still in flight: one writes at
k + 1 and one at k, in the very cycle of the read, when the RAM's read
data is undefined. The bank keeps the values and positions of its last
two writes. The choice between them and the RAM data is made from the
positions one cycle early and registered, so the loop in the cycle from
k + 1 to k + 2 is the read-data register, a 3:1 multiplexer, a 16-bit
saturating adder for each of I and Q, and the wire to ``din0``. This is
the one path that cannot be pipelined without breaking the latency bound.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
   * - Coefficient RAM
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 1
     - 683.1 x 416.5
   * - Accumulation banks
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 8
     - 479.8 x 397.5

The macros have typical Liberty only (tt, 1.8 V, 25 C). Every timing
figure through them is therefore an estimate, timed with a 10% derate on
the macro. Read data follows the falling edge. A read and a write of the
same word in one cycle give undefined data, which the forwarding avoids.
Port 0 data pins lie on the macro's bottom edge and port 1 data pins on
its top edge. The address pins are on the sides. The supply straps are
met4 on the west and east sides and can only be reached by via4 from
met5.

A macro is selected only for an access that the block needs. Every port
stays deselected while the core is in reset and while the block is idle,
with no sample, bank clear or register command in progress, because a
selected macro draws its active power (8 mW, section Power) and a reset
that meets an access can corrupt a word.

Clocks, resets and crossings
----------------------------

``core_clk`` (12.70 ns) clocks the datapath, the coefficient store and the
core half of the bridge. ``ring_clk`` (40.0 ns), asynchronous to it,
clocks the ring node, the register file and the ring half of the bridge.
Clock gates with a test enable (``sky130_fd_sc_hd__sdlclkp``, test enable
``scan_en``) gate the lanes, the crossbar stage, each bank unit, the
collector, the coefficient load path and the register file.

Only three kinds of signal cross between the clocks:

- The bridge request and acknowledge, each through a two-flop
  synchronizer. The command, address and data are held in registers
  without reset for as long as the request is high, and are read only
  once the synchronized request has risen.
- Each domain's internal reset level, through a two-flop synchronizer.
  The core's reset also clears the ring's synchronizer, whose output one
  register takes on the falling edge of ``ring_clk``, so the ring sees
  the core in reset from the next falling edge and sees its end through
  both stages.
- The status levels (enabled, clearing, streaming, framing, underflow),
  each through a two-flop synchronizer. They change slowly, and a read
  that meets a change may see either value.

Every crossing is bounded by ``set_max_delay`` of one core period (12.70
ns) with the hold check cut, so that the held data always settles before
the synchronized request can select it.

The bridge is busy for one full handshake. The request needs two or
three core cycles to be seen, and the core applies the command at the
next edge (edge A). The core answers three cycles after edge A for every
command, so that a coefficient read's word is ready. The acknowledge
needs two or three ring cycles to be seen, and the release takes the same
path again. That gives 7 to 11 ring cycles depending on the phase of the two
clocks, and the interface specification asks for 12 ring cycles between
writes to core-owned registers.

Each reset must be held for 160 ns. The core's synchronizer needs one
cycle of its clock plus its two stages to see a ring reset, which is at
most three core cycles (38 ns). The ring sees a core reset from the next
falling edge of ``ring_clk``, but a bridge transfer that the reset
abandons ends only at the third or fourth
ring edge after the fall (up to about 125 ns), because the acknowledge
crosses back through its own synchronizer, and the core's status levels
take up to three ring cycles to reach the ring. Four ring cycles (160 ns)
cover both.

Test
----

The block has full scan. Every flip-flop is replaced by its scan
equivalent after the floorplan and stitched by location after the first
global placement into eight ``core_clk`` chains of about equal length and
one ``ring_clk`` chain. No chain ends on a synchronizer's first stage.
In shift mode ``scan_en`` and ``scan_mode`` are 1, the reset
synchronizers are bypassed by ``scan_mode``, the clock gates are
transparent, and the RAM chip selects are held inactive. The scan ports
stand in the RTL from the start, with ``scan_out`` tied low, so the RTL,
the netlist and the abstract have one port list in both revisions.

Floorplan
---------

The nine SRAMs cover 1.81 mm2, about thirteen times the standard cells,
so the macros set the outline. They stand in two rows along the long
axis, west to east:

- North row: five bank RAMs in R0. Their write ports (bottom edge) face
  the channel and their read ports (top edge) face the north access strip.
- South row: the coefficient RAM at the west end, then three bank RAMs,
  all in MX, so that again the write ports face the channel and the read
  ports face the south access strip.

Every macro keeps R0, R180, MX or MY, so its met4 supply straps run
north-south under the top's horizontal met5. The lanes and the tap
registers sit at the west end of the channel, beside the input pins and
the coefficient RAM. The crossbar runs east along the channel, and each bank
unit sits at its own macro's write port.

The collector (with the final revision's correction) was planned at the
east end beside the output pins, where the shorter south row leaves a
free corner. No region holds it there, and the placer puts it where its
nets pull it. Its inputs are the eight banks' completion registers, 31 to
33 bits each, whose medians lie between x = 1,060 and 1,970 um, against 29
output pins at the east edge (x = 2,659 um). The routed layouts of release
2.0 therefore place the collector's ``sum`` register at about x = 1,840 um
(base) and 1,790 um (final), and its output registers at a median x of
2,055 um (base, 77% of the width) and 2,280 um (final, 86%, with the
correction in between). The output nets run the remaining 380 to 600 um
to the pins. The east outputs keep 3.36 ns (base) and 3.60 ns (final) of
setup slack at ss_100C_1v60 against their 6.6 ns output delay, and 1.31
ns of hold, in the port budgets of the release 2.0 sign-off run, so the
placement stands as built. A region that moves the output registers to
the east edge is left to a later layout.

An earlier arrangement, two rows of four banks with the coefficient RAM
in the channel between them, was dropped in review (doc/design_review.rst,
B6 and S1): it needed a core 1,310 um tall and choked the channel.

The sizes come from the macros and their pins:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Item
     - Size
     - Reason
   * - Gap between north macros
     - 60 um
     - Each side of a macro carries met3 address pins and the bank's read loop. 60 um between these SRAMs is the spacing known to route on sky130hd.
   * - Gap between south macros
     - 90 um
     - The coefficient RAM's port 1 data and each south bank's read data must come round to the channel.
   * - Macro halo
     - 12 um
     - Keeps cells off the SRAM's pin and supply edges.
   * - Access strips, north and south
     - 30 um
     - The read-data registers and the north pins, and rows wide enough for taps (rows under 14 um beside a macro get none).
   * - Channel
     - at least 120 um
     - About 170,000 um2 of cells after repair along 2,400 um at 60% density.
   * - Macro top edges
     - 0.8 um above a multiple of 6.9 um
     - SRAM pins on this grid offset routed on sky130hd where other offsets overflowed.

These give a core of 2,639.02 x 1,009.12 um and a die of 2,659.26 x
1,030.88 um (2.62:1). The outline was frozen with the RTL (commit 0f06635)
and stands in flow/outline.mk for both revisions. Starting utilization is the standard-cell area
after scan replacement (taps and fill excluded) over the placeable core
area, which is the core less the macro footprints, their halos and hard
placement blockages: 668,238 um2. The scanned base netlist (137,396 um2)
fills 20.6% of it, and the final revision (157,599 um2) 23.6%. The
requirements ask for 44% (base) and at most 48% (final), and for about
2:1. The netlist is a third of the 35,000 cells that the requirements
estimate, and the strips, gaps and the free corner that two rows of
macros need already leave more placeable area than 44% of it. A 2:1
outline of the same rows would need 654,323 um2 of cells for 44%, 4.76
times the netlist. Two other outlines were computed from placed floorplans
(runs/base_outline_attempts.rst): the same rows at 2:1 start at 9.1%, and
three rows of three at 17.2% and 1.19:1. Neither beats the frozen outline
on both targets, and both misses are open items.

Pins: the inputs and ``in_ready`` on the west edge, the outputs on the
east edge, the ring, test, clock and reset pins on the north edge with
``core_clk`` at its middle over the north access strip, nothing on the
south edge. Signal pins are on met2 and met3.

Spare cells
-----------

Every layout carries spare cells, so that a later change can be made in
metal and vias alone (ECO 2 is the first). They stand in clusters, each
a tie cell (``conb_1``) and 16 spares:

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Cell
     - Count
     - Use
   * - ``sdfrtp_2``
     - 2
     - A register with reset, on a chain once used
   * - ``mux2_2``
     - 2
     - Next-state select; also AND and OR with an input left on the tie
   * - ``xor2_2``
     - 2
     - Inverting a data bit under control
   * - ``nand2_2``, ``nor2_2``, ``inv_2``
     - 2 each
     - Any other function
   * - ``buf_4``
     - 2
     - Repeaters on long nets, and a buffer beside a weak driver that a change taps
   * - ``diode_2``
     - 2
     - Antenna repair without a new cell

A cluster takes 176 um2. Drive 2 or more is chosen because a spare
drives a longer wire than the gate it stands in for: at the slow corner a
``xor2_1`` reaches the 0.75 ns slew limit with about 116 um of route, a
``xor2_2`` with about twice that.

The flow places the clusters after the taps and before global placement
(flow/spares.tcl), at legal sites, with status FIXED, so that placement,
repair and the clock tree work around them. Their places come from the
rows alone, so both revisions have the same spares in the same places.
Every input of a spare, the flip-flops' ``CLK``, ``D``, ``SCD``, ``SCE``
and ``RESET_B`` included, is tied low by its cluster's tie cell, and
every output is open: an unused flip-flop is held in reset and draws no
clock power. Spares are named ``spare_<cluster>_<cell>_<k>``, are
dont_touch through repair, buffer removal and the clock tree, and join no
scan chain and no clock until a change uses them.

The spread rule sets the count. No flip-flop may stand more than 200 um
(Manhattan) from a cluster, and a cluster must stand within 100 um of the
output registers, of the sequencer with the bridge's core half, of the
register file and of the ring output registers, where the changes of the
control path land. The step covers every site of every row within 200 um
of a cluster. It samples the rows' regions on a grid of 20 x 10.88 um and
covers each sample within 184 um, so that no site between samples lies
beyond 200 um:

- The three regions that span the core (the channel and both access
  strips) take clusters along their middle, evenly spaced, ``ceil(W / (2
  x 184 - H))`` each for a region W wide and H tall: 8 in each strip
  (H about 20 um) and 10 in the channel (H about 101 um).
- The samples left open, in the middle of the gaps between macros, the
  free south-east corner and the band east of the coefficient RAM, each
  take the cluster that covers most of them.
- A cluster whose samples the others all cover is then dropped.

This gives 42 clusters, 714 cells and 7,410 um2, about 5.4% of the
base's cells and 4.7% of the final's (spare-cell run,
runs/spare_cells.rst). The plan expected about 30: the strips and the
channel are thin bands, in which a cluster covers a strip of its width
rather than the 80,000 um2 diamond of its reach, and each of the seven
gaps is taller than two reaches leave. The 100 um rule is not built in,
because the groups' places are known only after placement. The
floorplan check measures it on every placed layout, as the least
distance between a register of the group and a cluster, together with
the 200 um rule.

Spares are counted apart from the design's cells in every utilization
figure, so the starting utilization above is still judged on the
design's own cells, with the spares' area shown beside it.

.. figure:: images/spares_base.png
   :width: 100%

   The routed base layout with its 42 spare clusters in green, drawn by
   ``make picture-spares REV=base`` (scripts/spare_picture.tcl).

Power
-----

The block's grid is met1 rails under the rows and met4 straps 1.6 um
wide at a 27.14 um pitch. Met5 belongs to the top's grid: the block draws
met5 straps 3.1 um wide where the top's straps cross it, at the top's
90 um pitch and 22.5 um from the die's south edge, and these are its
``VDD`` and ``VSS`` pins. They tap every met4 strap and, by via4, every
SRAM supply strap. Signals use met1 to met4.

The static drop must stay within 3% per rail, with 8 mW for each active
SRAM (72 mW for nine), fed from the met5 pins. In a chip the top's own
grid drops too, so the top's share comes on top of this block's figure.

Clocks
------

``core_clk`` enters at the middle of the north edge. Its tree balances
the flip-flops and the 18 SRAM clock pins together, so that the port
registers at both ends of the block and the SRAMs stay within the
sign-off window of the mean arrival (3% of the period or 500 ps with
macros). ``ring_clk`` drives only the ring node, the register file and
the ring half of the bridge, along the north strip.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget
   * - West inputs
     - 5.1 ns input delay, register at the pin
   * - ``in_ready``
     - 5.1 ns output delay, register at the pin
   * - East outputs
     - 6.6 ns output delay, register at the pin
   * - Ring ports
     - 18 ns in and out at 40 ns
   * - Bank loop
     - Read-data register, forwarding multiplexer, 16-bit saturating add and the wire to ``din0``, in one cycle
   * - Crossbar
     - Lane register to the bank input register, at most 2.6 mm along the channel, in one cycle
   * - Collection
     - Bank completion register to the east end, one cycle

Setup is timed at ss_100C_1v60 with 380 ps uncertainty and 5% on-chip
variation, hold at ss and ff_n40C_1v95 with 50 ps. Crossings are bounded
by ``set_max_delay`` of one ``core_clk`` period.

Sign-off
--------

One configuration, ``signoff/limpet_sfb.toml``, serves both revisions
through its ``variant`` (``base`` or ``final``) and includes the locked
limits. The final revision's own file adds a frozen table that holds its
outline, pins and pin order to the routed base layout. ``make signoff``
builds both revisions from a clean checkout to GDS and hand-off views and
runs the sign-off command on each, then the project's own checks on each
routed netlist:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Target
   * - Scan shift simulation
     - Every chain shifts at its stitched length
   * - Reset X check (four-state)
     - No output unknown after either reset or both
   * - Clock report
     - Skew and insertion delay per clock, SRAM clock pins included
   * - Floorplan check
     - Starting utilization, keep-outs, pin sides, macro orientation, chains and routing layers

The block is one flat level, so flat timing across a hierarchy does not
apply. Throughput and latency are the testbench's figures, which the
sign-off command holds to the locked goals.

ECO 1: I/Q swap
---------------

After release 1.0 both revisions gain one control, ``CONTROL.IQ_SWAP``
(doc/interface.rst, section I/Q swap), as a functional ECO on their
routed layouts. The frozen RTL, constraints and flow scripts stay as
they are, so make still rebuilds the release 1.0 layouts. The change is
a patch of the RTL and the bench in eco/, applied to a copy, and the
ECO stages in flow/eco1/ edit the release databases.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Plan
   * - Core register
     - ``u_sequencer.swap`` beside ``enabled``, on the same ungated leaf of the ``core_clk`` tree, loaded by every ``CONTROL`` command and cleared by either reset. On the collector's gated clock it would miss the one-cycle command while no sum is in flight.
   * - Ring copy
     - ``u_regs.swap`` beside ``ENABLE`` on the register file's gated clock, cleared while the core is in reset, read back as ``CONTROL`` bit 1. The existing ``CONTROL`` command of the bridge carries the bit, so there is no new crossing.
   * - Multiplexers
     - One per kept bit of the collector's ``sum`` register (30 in the base revision, where bits 0 and 16 are unread, 32 in the final), on its D side. The cone of ``sum`` is only the one-hot OR of the completions, so the correction's multipliers stay untouched.
   * - Select
     - From the sequencer near the west end to the collector 1.3 to 1.45 mm east in one cycle, with a buf_4 every 400 um and a buf_8 at the centre of the multiplexers. The path has over 7 ns to spare.
   * - Scan
     - Each new register joins the nearest chain of its clock that is not among its longest, so the core chains stay within two flip-flops of each other. Two chains grow by one flip-flop.
   * - Layout
     - New cells go into free sites beside their loads with every release cell locked. Only the nets that the edit touches are rerouted, and the router moves some neighbours aside in the channel.

ECO 2: offset binary
--------------------

Release 2.0 adds ``CONTROL.OFFSET_BINARY`` (doc/interface.rst, section
Offset binary) to both ECO 1 revisions as a change in metal and vias
only. The RTL change is a second patch in eco/ (eco/rtl_eco2.patch),
applied after ECO 1's to a copy, whose netlist is the reference. The
stages in flow/eco2/ edit the routed ECO 1 database with spare cells
alone.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Plan
   * - Core register
     - A spare ``sdfrtp_2`` beside ``u_sequencer.swap``, loaded by every ``CONTROL`` command through a spare ``mux2_2`` and cleared by a core reset only. It takes the ungated leaf of the ``core_clk`` tree, among those whose buffer stands within 300 um, with the lowest slew at its sinks: on the final layout the swap register's own leaf read 153.7 ps at tt once it carried the new sink, against 150.
   * - Format bit
     - A ``mux2_2`` with one input left on its tie net gives the bit while a sample loads, and a ``xor2_2`` on the D side of each bit-13 output register inverts it. The register then takes the new sample's bit inverted and holds its value between samples as before.
   * - Ring copy and read-back
     - A spare ``sdfrtp_2`` beside ``u_regs.swap`` on the register file's gated clock, with a ``mux2_2`` of next state and one that clears it while the core is in reset. ``nand2_2`` and ``inv_2`` give the read-back bit, and a ``mux2_2`` wired as an OR joins it to the next value of ``ring_out_data[2]``.
   * - Long nets
     - A register drives only short wires: a spare buffer beside it takes the long ones. Those are repeated through spare ``buf_4`` cells at most 350 um apart, which keeps each span of met3 into a ``buf_4`` input under the antenna limit of about 450 um. An existing net that the change taps more than 150 um from its driver goes through a spare buffer beside that driver.
   * - Scan
     - Each used spare flip-flop joins the nearest chain of its clock that is not among its longest, by rewiring its ``SCD`` and ``SCE`` and the next flip-flop's ``SCD``, through spare buffers where the next flip-flop stands far.
   * - Mapping
     - Each gate of the change takes the unused spare of its kind nearest its place, and the report gives every spare used with its function, place and nets.
   * - Layout
     - No cell is added, removed, resized or moved, and the filler stays. Only the touched nets are routed again, on met1 to met4; an antenna fault would stop the stage, since no diode may be added (the clusters' spare diodes are there for it).


Fast grade
----------

Release 3.0 adds the fast grade ``fast``, which runs ``core_clk`` at
100 MHz (10.00 ns) at ss_100C_1v60 for transmit chains at 50 Msps. Its
function is that of ``final_eco2``, with every port and register, ``ID``
included, as in that revision. The RTL is the ECO 2 copy with one further
patch (fast/rtl.patch), applied last to a copy in build/fast/, and the
patch changes timing only: the 16-bit saturating add of each half of the
bank word becomes ``sfb_saturating_add``, a Kogge-Stone prefix adder that
saturates from the sign bits of its operands and of its sum. The loop
stays in one cycle and no register moves, so the latency stays at 10
cycles. The grade is laid out from its own netlist, not as an ECO of
another revision's layout, with its own constraints (constraints/fast/)
and flow settings (flow/fast/config.mk).

``core_clk`` runs at 10.00 ns in functional mode, with 380 ps setup and
50 ps hold uncertainty and 5% on-chip variation, and ``ring_clk`` at
40 ns, asynchronous to it. Both run at 40 ns in shift mode. Hold is
timed at ss and ff as for the other revisions. Crossings and resets are
bounded by ``set_max_delay`` of one core period, 10.0 ns.

The neighbours set the port times, which do not shrink with the clock.
The block keeps the period less the outside time and the setup
uncertainty:

.. list-table:: Port budgets at 10 ns
   :header-rows: 1
   :widths: 28 28 44

   * - Ports
     - Outside the block
     - Inside the block
   * - West inputs
     - input delay 5.1 ns
     - 10 - 5.1 - 0.38 = 4.52 ns from the pin to its register
   * - ``in_ready``
     - output delay 5.1 ns
     - 4.52 ns from the register to the pin
   * - East outputs
     - output delay 6.6 ns
     - 10 - 6.6 - 0.38 = 3.02 ns from the output register to its pin
   * - Ring ports
     - 18 ns at 40 ns
     - 21.62 ns, as before

Timing plan
~~~~~~~~~~~

The table gives the worst setup slack of each class of path at
ss_100C_1v60 (``make path-classes REV=fast``). The trial is the unchanged
``final_eco2`` function synthesized and placed at 10 ns (14,679 cells,
built with ``FAST_RTL_PATCH=``). The placed column is the fast grade
placed with the final flow settings, those of the routed layout. Both
are timed with placement parasitics and ideal clocks. The routed column
is the final layout, after the routed ECO stage, with the sign-off run's
parasitics and propagated clocks (``CLASS_STAGE=final``). The class
report reads those parasitics before the constraints, so the port delays
count from the clock tree's mean arrival, and its port rows agree with
``make port-budgets REV=fast`` to within 4 ps. All figures are from this
release's runs.

.. list-table:: Worst setup slack by path class at 10 ns (ns)
   :header-rows: 1
   :widths: 30 11 11 11 37

   * - Class
     - Trial
     - Placed
     - Routed
     - Measure at 10 ns
   * - Bank loop, into ``din0``
     - +0.707
     - +1.162
     - +0.424
     - Prefix adder. The read word is not registered again, since the routed path closes.
   * - Bank loop, into ``recent_value``
     - +0.761
     - +1.373
     - +0.511
     - Prefix adder
   * - Bank loop, into ``completion_sum``
     - +0.664
     - +1.388
     - +1.079
     - Prefix adder
   * - SRAM reads, bank ``dout1``
     - +2.291
     - +2.667
     - +2.796
     - None (see the read table below)
   * - SRAM reads, coefficient ``dout1``
     - +3.207
     - +3.255
     - +3.064
     - None
   * - SRAM inputs
     - +2.678
     - +2.053
     - +1.449
     - Sizing and repeaters
   * - Lanes
     - +0.673
     - +0.946
     - +0.539
     - Sizing. The stage boundary stays where it is.
   * - Correction
     - +0.682
     - +0.972
     - +0.751
     - Sizing
   * - Crossbar
     - +4.926
     - +5.886
     - +3.503
     - Repeaters along the channel
   * - Collection, into ``u_collect``
     - +1.413
     - +3.168
     - +2.084
     - The output registers' region (see below)
   * - East outputs
     - +0.667
     - +1.503
     - +1.487
     - The output registers' region
   * - West inputs
     - +2.525
     - +2.748
     - +2.256
     - None
   * - ``in_ready``
     - +2.475
     - +2.623
     - +2.523
     - None
   * - Ring crossings, core to ring
     - +5.795
     - +5.363
     - +4.838
     - None
   * - Ring crossings, ring to core
     - +4.595
     - +3.597
     - +2.805
     - None
   * - Ring ports
     - +19.760
     - +19.770
     - +19.260
     - None
   * - Every path
     - +0.664
     - +0.946
     - +0.406
     - None. Routed, the worst path is a clock gating check.

The unchanged function already meets 10 ns at placement (+0.664 ns). At
the first placement of the fast grade, with the prefix adder and the
output registers' region but no slew margin, the loop gained 0.03 to 0.63
ns on its three endpoints (runs/fast_trial.rst), far less than the ripple
chain's cost at 12.7 ns suggested. On the routed layout the worst path of
the block is the clock gating check from the sequencer's
``slot_commutator[2]`` to the enable of bank 0's clock gate (+0.406 ns).
The bank loop into ``din0`` follows with +0.424 ns in bank 0, with the
wire from the read-data register around the macro in the same cycle. The
loop's launch registers in bank 0 are clocked up to 0.207 ns after its
RAM's write clock at ss (``make clock-report REV=fast``), and a late
launch costs the loop that much. It closes without the extra stage, so
the latency stays at 10 cycles.

Half-cycle SRAM reads
~~~~~~~~~~~~~~~~~~~~~

The read data of every macro leave after the falling edge of
``core_clk`` and are taken at the next rising edge, so a read has half a
period, 5.0 ns at 10 ns against 6.35 ns at 12.7 ns. ``make sram-reads
REV=fast`` times every ``dout1`` bit to its register on the routed layout
with the sign-off run's parasitics at ss and the fast constraints. Every
one of the 288 reads is launched by the falling edge at 5.00 ns and
captured at the rising edge at 10.00 ns. The access time that a read
tolerates is the macro's clock-to-``dout1`` delay plus the slack, and
the table gives the least over each macro's 32 reads. Only the window
depends on the period, since the clock arrivals, the uncertainty, the
setup time and the derates do not, so the tolerance at 12.7 ns is 1.35
ns more. The script also times each macro's worst read again with the
clock at 12.70 ns and fails if the two differ.

.. list-table:: SRAM reads of the fast layout at ss_100C_1v60 (ns, estimates)
   :header-rows: 1
   :widths: 22 16 18 22 22

   * - Macro
     - Worst slack
     - Clock to ``dout1``, derated
     - Tolerated access at 10 ns
     - Tolerated access at 12.7 ns
   * - Bank 0
     - +2.843
     - 0.445
     - 3.288
     - 4.638
   * - Bank 1
     - +3.084
     - 0.460
     - 3.500
     - 4.850
   * - Bank 2
     - +3.044
     - 0.403
     - 3.447
     - 4.797
   * - Bank 3
     - +2.855
     - 0.451
     - 3.306
     - 4.656
   * - Bank 4
     - +2.863
     - 0.445
     - 3.308
     - 4.658
   * - Bank 5
     - +3.191
     - 0.432
     - 3.623
     - 4.973
   * - Bank 6
     - +2.995
     - 0.410
     - 3.405
     - 4.755
   * - Bank 7
     - +2.796
     - 0.408
     - 3.204
     - 4.554
   * - Coefficient RAM
     - +3.064
     - 0.487
     - 3.551
     - 4.901

The delay is that of the worst read with the 1.10 late derate on the
typical view. For bank 1 the least tolerance comes from another bit than
the worst slack. The least of all, 3.204 ns at 10 ns, is bank 7's. The
tolerance holds the rest of the path as it is, so a slower macro output
edge would take a little more. The PDK's only 100 C view, of an older 32
x 256 macro, gives 5.9 to 7.8 ns, which would fail even at 12.7 ns, but
it disagrees twelvefold with the same macro's views at 0 C, 25 C and ss
(0.45 to 0.6 ns) and is not used. Every figure in the table therefore
stays an estimate.

Fast floorplan
~~~~~~~~~~~~~~

The grade keeps the base layout's die, core, pins and pin order, its
macro placement and orientations, its power grid and its spare clusters.
Only the collector's 29 output registers (``out_valid``, ``out_i`` and
``out_q``) are placed differently: a region (flow/fast/output_region.tcl)
fences them into a strip 40 um wide at the east core edge, spanning the
``out_*`` pins' y range and 40 um beyond it on each side (x = 2,609.14 to
2,649.14 um, y = 221.99 to 378.45 um). The collection wire then lies
inside the cycle that has the full period. On the final layout the worst
east output has 102 um of wire and +1.487 ns of slack against the 3.02
ns that the port leaves (+1.503 ns at placement). The same flow without
the region left the output registers up to 847 um from their pins and
gave +0.835 ns routed (+0.742 ns at placement), against +0.667 ns in the
trial (runs/fast_routed.rst).

Routed ECO
~~~~~~~~~~

The first routed layout missed two sign-off checks at ss: 17 pins over
the 0.75 ns slew limit (1.045 ns worst), and the resets' scan bypass in
shift mode by 0.241 ns. The clock tree stage now repairs the bypass to
10.00 - 2.5 = 7.5 ns, placement and global route keep 20% of each slew
limit in hand, and the fast grade adds a routed ECO stage
(``make route-eco``) between the detailed route and the filler. It
starts from the unrepaired detailed route, extracts the routed wires
with the slow corner's rules, repairs slew with 10% of the limit in
hand, capacitance, setup and hold, routing again after each round, and
then repairs the bypass, timed with ``scan_mode`` at 1, to 0.3 ns of
slack. On the final layout it took the 65 pins over the slew limit
(1.662 ns worst) to none, with 87 added instances and about 30 resized
drivers, for 0.035 ns of setup slack (+0.441 to +0.406 ns,
runs/fast_routed.rst).

Fast sign-off
~~~~~~~~~~~~~

This release's sign-off run of the final fast layout gives SIGNOFF PASS
with 32 checks passed. Setup closes with +0.406 ns at ss and hold with
+0.114 ns. The bench runs at 50.000 Msps in and out with a latency of 10
cycles, coverage is 100% of lines and branches, and the default mutant
draw catches 29 of 30 mutants and 19 of 20 in control logic.
Equivalence, the crossings (9 of 9), DRC, LVS and the antenna check
pass, and the outline, pins and pin order equal the base layout's. Synthesis
gives 14,958 cells. The workload draws 125.3 mW at tt, against 114.3 mW
for ``final_eco2``, and the static IR drop is 0.59% on ``VDD`` and 0.87%
on ``VSS``, against 0.80% for ``final_eco2``.

Power recovery
--------------

Release 4.0 adds ``fast_lp``, the fast grade with the clock of every SRAM
gated to the cycles in which the block accesses it. Its function, ports,
registers, clocks and latency are those of ``fast``, and its power on the
workload must stay within 100.0 mW at tt_025C_1v80, 20% below the fast
grade's 125.3 mW. The RTL is the fast grade's copy with one further patch
(fast_lp/rtl.patch), applied after fast/rtl.patch to a copy in
build/fast_lp/. It shares the fast grade's constraints (constraints/fast/)
and has its own flow settings (flow/fast_lp/config.mk). The fast grade's
patch and the seven released revisions stay as released.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The table splits the power that the release 3.0 sign-off runs read on the
workload at tt_025C_1v80 by part, from the instance figures of their
``power`` check.

.. list-table:: Power on the workload by part (mW)
   :header-rows: 1
   :widths: 40 15 15 30

   * - Part
     - ``fast`` (100 MHz)
     - ``final`` (78.75 MHz)
     - Scales with
   * - SRAM fixed power
     - 72.0
     - 72.0
     - Nothing. The limits add 8 mW for each of the nine macros whatever their activity.
   * - SRAM clock pins
     - 36.6
     - 28.8
     - The clock edges that reach the macros
   * - Standard cells (clock tree, registers, logic)
     - 16.7
     - 13.5
     - Activity of the cells
   * - Total
     - 125.3
     - 114.3
     -

The macros' typical Liberty charges 9.59 pJ on a bank macro and 13.81 pJ
on the coefficient macro for every rise and every fall of ``clk0`` and
``clk1``, whether or not the port is selected. Every macro of the
released revisions is clocked on every cycle, which in the fast grade's
run gives 3.87 mW for each bank macro and 5.60 mW for the coefficient
macro. The clock
pins are therefore the part that can be recovered. The fixed power stays,
and most registers already stand behind the clock gates of their units.

Most of those edges are wasted on the workload. The run loads the
coefficients over the ring for about 81% of its length and streams only
from 259,625 to 321,145 ns of its 322,691 ns at 10 ns, so the banks are
idle most of the time. While streaming, each bank is updated on
alternate cycles, and its read (port 1) and write (port 0) fall on the
same edges, so a bank macro needs an edge on half the cycles. The
completing bank needs one more edge at each frame boundary, because its
zero write and the first read of the new segment fall on different edges.
The coefficient RAM reads on both ports in every streaming cycle.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper (``sfb_bank_ram`` in each of the eight banks and
``sfb_coef_ram`` in the coefficient store) contains one ``sfb_clock_gate``
(``sky130_fd_sc_hd__sdlclkp``), whose gated clock drives both ``clk0`` and
``clk1`` of its macro. Its enable is the OR of the two ports' selects,
taken from the nets that drive ``csb0`` and ``csb1``, so a macro sees a
rising edge exactly in the cycles in which a port is selected at its
pins.

.. list-table:: Enables of the SRAM clock gates
   :header-rows: 1
   :widths: 22 38 40

   * - Wrapper
     - Enable
     - Selects come from
   * - ``sfb_bank_ram``
     - ``~(write_select_n & read_select_n)``
     - ``write_valid`` and ``write_clear`` (port 0), ``read_enable`` (port 1)
   * - ``sfb_coef_ram``
     - ``~(port0_select_n & port1_select_n)``
     - ``tap_read`` and the load access (port 0), ``tap_read`` (port 1)

Every select is decoded from registers in a few gates, so the enable
settles early in the cycle. The test enable is ``scan_en``, as for every
other gate. In shift the macro is clocked with both ports deselected, as
before, and the clock reaches every macro pin in both modes.

One gate drives both pins, rather than one gate for each port, because of
the testbench's SRAM model. It checks its usage rules (a port selected
during reset or while idle, a read of the word being written) on the
rising edges of ``clk0`` only. With one gate for both pins, every edge on
which a port is selected still reaches the model, while a gate on
``clk0`` alone would hide a spurious read on port 1. A second gate would
also save nothing while streaming, since both ports of a bank are
selected on the same edges there.

The same patch moves the prefix adder ``sfb_saturating_add`` into a file
of its own in the copy. The fast grade keeps its two modules in one file,
because changing fast/rtl.patch would change a released revision.

Each gate is placed in a fence 30 um long and 15 um deep, just outside the
halo of its macro's edge nearest the ``clk0`` pin (flow/fast_lp/regions.tcl),
so the gated clock has only a short wire to both pins.

Timing of the gated macro pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM clock pin moves from the root of the ``core_clk`` tree to below
a gate, which adds 0.30 to 0.37 ns at ss and 0.08 to 0.11 ns at ff. The
clock tree must balance each macro's gated pins with the bank loop's
launch registers, which already stand behind the bank's own gate, and
with the registers that take ``dout1`` after the falling edge. ``make
clock-report REV=fast_lp`` gives each macro's pins against them.

A macro clock that arrives late gives the setup into ``din0`` more time,
but it takes the same time from the half-cycle read window (section
Half-cycle SRAM reads) and from hold at every macro input at ff
(``addr0``, ``addr1``, ``csb0``, ``csb1``, ``web0``, ``wmask0`` and
``din0``). The worst case is a register beside a macro pin, an
``sdfrtp_1`` with about 0.17 ns from clock to output. With 0.11 ns of gate
delay left unbalanced, it would keep only about +0.08 ns of hold against
the derated typical view of the macro. ``make sram-reads REV=fast_lp``
gives the read window on the routed layout, and sign-off's hold check at
ff covers the macro inputs.

On the routed layout the tree did not balance the gated pins fully. The
macro clocks arrive up to 0.425 ns later than the bank loop's launch
registers at ss and 0.124 ns at ff, and ``clk1`` up to 0.450 ns later than
the registers that take ``dout1`` at ss. The bank loop into ``din0`` keeps
+0.635 ns (the fast grade +0.424 ns), the least tolerated read access is
3.192 ns (3.204 ns), and the least hold at a macro input at ff is
+0.168 ns (runs/fast_lp_layout.rst). The gate enables meet setup with
+2.409 ns at worst.

The gates add nine clock gating checks. A bank gate's enable is launched
by the bank's own registers and has nearly a full cycle to reach it. The
coefficient gate's enable passes a few more gates, from the input unit's
``keep`` and ``kept`` and from the bridge's command strobe.

Parasitic correlation
~~~~~~~~~~~~~~~~~~~~~

Placement and global route estimate the wire parasitics from the
platform's stock layer values. For ``fast_lp`` these estimates are
correlated with the extraction of the routed fast
layout, per layer and, for the nets over the slew limit, net by net. If
the layer values turn out to be the cause of the difference, corrected
values are set in the flow settings of ``fast_lp`` alone, so the released
revisions keep their own. The correlation (runs/fast_parasitics.rst)
found that the stock values underestimate the extracted capacitance by
18% over the routed lengths, but that the nets over the slew limit were
detours of the incremental global routes after the last slew repair, for
which the global route estimate with the stock values was already
pessimistic. A flow run of the fast grade with the fitted values left 75
pins over the limit where the stock values left 65, so ``fast_lp`` keeps
the platform's values. Its own detailed route left none over the limit.

Power estimate
~~~~~~~~~~~~~~

The estimate below counts the edges that the workload needs at the
Liberty energies above, and takes the cells from the fast grade's
release 3.0 sign-off run with the nine gates added. Every figure through
the macros rests on their typical views only, so all of it is an
estimate.

.. list-table:: Estimated power of ``fast_lp`` at tt_025C_1v80 (mW)
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Workload run
     - Continuous streaming
   * - SRAM fixed power
     - 72.0
     - 72.0
   * - SRAM clock pins
     - about 4.4
     - about 21
   * - Standard cells, the nine gates included
     - about 17
     - not estimated
   * - Total
     - about 93
     - not estimated

In continuous streaming the gated macro pins still draw about 21 mW (each
bank macro on half the cycles, the coefficient macro on every cycle), so
the limit of 100.0 mW is met through the workload's idle time rather than
in streaming. The sign-off run of the routed layout (``signoff run
signoff/limpet_sfb_fast_lp.toml``) gives 90.5 mW on the workload, with
4.6 mW at the SRAM clock pins and 13.8 mW in the standard cells
(runs/fast_lp_layout.rst).

Compact derivative
------------------

Release 5.0 adds ``compact``, a derivative with the function, clocks,
ports, registers and latency of ``fast_lp`` in five SRAMs instead of nine
and in an outline of its own. Logical banks b and b + 4 share one
``sky130_sram_2kbyte_1rw1r_32x512_8``: four bank pair RAMs and the
coefficient RAM. The clear of the banks becomes logical. The RTL is the
``fast_lp`` copy with one further patch (compact/rtl.patch), applied after
fast_lp/rtl.patch to a copy in build/compact/. It replaces ``sfb_bank`` and
``sfb_bank_ram`` by the bank pair unit ``sfb_bank_pair`` and its wrapper
``sfb_pair_ram`` (one file each) and changes the top. Every other unit is
the ``fast_lp`` file, byte for byte: the crossbar and the collector are
the same modules with their ``BANKS`` parameter at 4, and the sequencer
still counts the 256 cycles of a clear. The eight released revisions stay
as released. The derivative shares the fast grade's constraints
(constraints/fast/) and has its own flow settings (flow/compact/).

Pairing
~~~~~~~

Pair p (0 to 3) holds logical bank p at words 0 to 255 and bank p + 4 at
words 256 to 511: the word address is {b div 4, position}. In each slot
the lanes update four consecutive banks mod 8, f to f + 3 in phase A and
f + 4 to f + 7 in phase B (f the commutator), and four consecutive banks
never hold both banks of a pair. So each pair takes exactly one update in
every slot, one read on port 1 and, from an earlier update, one write on
port 0, as one bank does in ``fast_lp``. Each write follows its own read
by two edges, so a pair never takes two writes in a cycle either, also at
a frame boundary, where pair f mod 4 takes bank f in slot c, bank f + 4 in
slots c + 1 and c + 2 and bank f in slot c + 3.

In phase A lane l feeds pair (f + l) mod 4 and in phase B pair
(f + 3 - l) mod 4. Phase B reverses the order, so the crossbar is not a
rotation (design review C4): each pair decodes its lane from the slot tag
as each bank does today, and drives a one-hot select of four lanes into
the crossbar, whose input register for that pair takes the selected
product. Only tap 0 completes, in phase A, so at most one pair completes
in a cycle, and the collector merges four completion registers.

Bank pair unit
~~~~~~~~~~~~~~

``sfb_bank_pair`` (parameter ``INDEX``, the pair p) has the ports of
``sfb_bank`` with the bank clear replaced by the ``clearing`` level:

.. list-table:: Ports of ``sfb_bank_pair``
   :header-rows: 1
   :widths: 28 12 60

   * - Port
     - Direction
     - Meaning
   * - ``clock``, ``reset_n``, ``scan_en``
     - in
     - ``core_clk``, the core's reset (asynchronous assertion, low
       active) and the scan enable, the test enable of the unit's clock
       gates
   * - ``slot_valid``, ``slot_phase``, ``slot_position[7:0]``,
       ``slot_commutator[2:0]``
     - in
     - The slot tag of the sequencer: a valid slot carries phase A (0) or
       B (1) of the sample at that frame position, with commutator f
   * - ``clearing``
     - in
     - The sequencer's ``CLEARING`` level, high for 256 cycles from a
       clear's start and from reset. No slot is valid while it is high
   * - ``lane_select[3:0]``
     - out
     - One-hot lane whose product the crossbar registers for this pair,
       two cycles after the slot (zero otherwise)
   * - ``product[31:0]``
     - in
     - The crossbar's registered product for this pair, Q in the upper
       half, I in the lower, each 16-bit two's complement, three cycles
       after the slot
   * - ``completion_valid``, ``completion_sum[31:0]``
     - out
     - A completed sum, valid for one cycle four cycles after the phase A
       slot that carries tap 0 (the bank equal to f); the sum is held
       until the next completion

For a valid slot in cycle c with tag (phase, position n, commutator f),
the bank of the pair that the slot updates is the one of p and p + 4 whose
offset b - f mod 8 lies in 0 to 3 in phase A and 4 to 7 in phase B. The
offset is the tap of the update. Lane l carries tap l in phase A and tap
7 - l in phase B, so the lane is the offset's low two bits in phase A and
their complement in phase B. The unit adds the product to the word {b div 4, n}
and writes the sum back, saturating I and Q each at 16 bits; when the
offset is 0 (tap 0, phase A) the update completes: the sum goes to
``completion_sum`` and the word is written with zero. Every slot of a
frame adds into the accumulation of the eight banks at its position, so
each bank's words hold the partial sums of the frames still open.

The pipeline is that of ``sfb_bank``: edge 1 after the slot registers the
read (``read_valid``, the port 1 select and address), edge 2 is the RAM's
read and registers the lane select, edge 3 registers the write stage and
the data read, and the macro takes the write at edge 4. Forwarding covers
the two writes that the RAM takes at the read's edge and the one after, on
the whole 9-bit word address, and a read of the word that the RAM writes
at the same edge is not selected. One completion register serves both
banks of the pair.

In simulation the unit reports an error if both banks of the pair decode a
hit in one cycle, which the schedule excludes; the hit of each bank is
decoded from its own offset, as in ``sfb_bank``, and the assertion holds
the schedule at every frame boundary of every bench run.

Logical clear
~~~~~~~~~~~~~

One write port clears 512 words in 512 cycles, not 256, so the clear is
logical and ``CLEARING``, ``in_ready`` and every port keep the timing of
``fast_lp``. Each logical bank has a high-water mark from 0 to 256. A
frame's positions are taken in order from 0, and an early start restarts
at 0, so the positions written since a clear always form a prefix of the
bank, and the mark is its length.

* The marks are 0 after reset and are held at 0 for as long as
  ``clearing`` is high. A write still in flight when a clear starts (the
  block lowers ``in_ready`` and stops its slots first, so at most the four
  cycles of the pipeline) lands while its mark is held and advances
  nothing (design review C5). Its forwarding registers have emptied long
  before the clear ends, and the update's own completion, if any, is
  emitted with the sum from before the clear.
* A mark advances by one when the write of the position equal to it is
  issued, that is at the edge that registers the write stage, one cycle
  before the RAM takes the write (design review C1). The port 1 select is
  registered from the mark one cycle before the RAM reads, so the select
  of a read latched at edge E counts exactly the writes that reach the RAM
  before E, and forwarding covers those at E and later.
* A read at or above its bank's mark does not select port 1. Its value is
  zero unless forwarding supplies a newer one. The RAM keeps whatever it
  held before the clear, which is never read again until it is written.

A mark that advanced only when the RAM took the write would leave a read
three cycles after an update's read seen neither by the RAM select nor by
forwarding. Two-sample frames straight after a clear give that case: the
second frame's read of position 0 is latched one cycle after the first
frame's write of it lands (design review C1).

The pair wrapper ``sfb_pair_ram`` is ``sfb_bank_ram`` with 9-bit addresses
and the 512-word macro, and keeps the SRAM clock gate of ``fast_lp``: one
``sfb_clock_gate`` drives ``clk0`` and ``clk1``, enabled by the OR of the
two ports' selects, with ``scan_en`` as test enable.

Checks of the pair unit
~~~~~~~~~~~~~~~~~~~~~~~

The locked bench runs unchanged on ``compact`` with the defines of
``fast_lp``. A unit bench of ``sfb_bank_pair`` in tests/ checks it against
two independent banks of a reference model of its own, with the macro
model filled with nonzero words before each clear, and must refuse two
faulty copies: a mark that advances when the RAM takes the write, and a
mark that writes in flight at a clear still advance.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The five macros (683.10 x 416.54 um each) stand in two rows. The north
row holds pairs 0, 1 and 2, and the south row the coefficient RAM at the
west end and pair 3 at the east end, with an open slot of 803.62 x
416.54 um between them for the lanes, the tap registers and the control.
Every north macro is in R0 or MY and every south macro in MX, so every
write port faces the channel between the rows. The outline follows from
the released gaps (60 um, rounded up to 131 sites), halos (12 um) and
access strips (30 um, snapped to the route grid) and a channel of at
least the base revision's 120 um (runs/compact_outline.rst):

.. list-table:: Outline of ``compact``
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Core
     - 2,169.82 x 1,022.72 um (3 x 683.10 + 2 x 60.26 wide; 376 rows)
   * - Channel between the rows
     - 121.66 um
   * - Die
     - 2,190.06 x 1,044.48 um, 2,287,474 um2 (goal at most 2,300,000), 2.10:1
   * - Starting utilization
     - 19.5% of the core less macros and halos (132,958 um2 of scan
       cells over 682,735 um2); 24.8% of the channel and slot alone

No two-row outline of these macros reaches the base revision's 44%: the
open slot alone holds about 0.33 mm2. The area goal leaves room for a
channel of at most 127.4 um.

Each pair's read loop runs from ``dout1`` on the macro's far edge round
one side to ``din0`` on the channel edge. Derived from the abstract, its
worst bit needs 1,096 um of wire with both sides free, 1,243 um round the
west side of the R0 macro alone and 1,523 um round the east side alone
(design review C2). Each macro is therefore turned so that its data pins
lean toward a free side: pair 0 in MY, since its west side is the core
edge, pairs 1 and 2 in R0 and pair 3 in MX, which gives 1,243 um for
pairs 0, 2 and 3 and 1,096 um for pair 1. The read-data register stands
at the write port, so this wire falls into the half-cycle read, and the
loop from that register through forwarding and the add into ``din0``
stays short.

Each pair unit is fenced at its macro's write port, pair 3's in the open
slot beside its ``clk0`` edge, and each SRAM gate beside its macro's
clock pins. The first layout put both east pair units in the channel's
east end, where 533 nets had to cross 519 tracks (723 edges over after
global route). With pair 3's unit moved into the slot the global route
had no overflow (runs/compact_layout.rst). The pins keep the sides, order
and layers of ``fast_lp``, with ``core_clk`` at the middle of the north
edge (``make pin-compare REV=compact``). Power grid, spare clusters and
scan chains are derived again for the new core by the released scripts'
queries: 23 met5 straps, 33 spare clusters and nine chains of 1,962
flip-flops.

Timing of the loops and reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the routed layout with sign-off's parasitics at ss (``make
path-classes REV=compact CLASS_STAGE=final``), every pair's loop into
``din0`` keeps at least +1.065 ns with at most 707 um of wire, against
+0.635 ns in ``fast_lp``, and the reads from ``dout1`` carry up to
1,091 um of wire within the half cycle. The least read access time that
the reads tolerate is 2.898 ns (``make sram-reads REV=compact``), the
macro clocks lie within 0.401 ns of the register mean at ss, and hold at
the macro inputs keeps at least +0.431 ns at ff (``make clock-report
REV=compact``). So the fallback of design review C3 (the read word
registered again at the write port, latency 11) was not needed, and the
latency stays 10.

Power estimate
~~~~~~~~~~~~~~

The locked limits add 8 mW for each SRAM, so five macros fix 40.0 mW
where ``fast_lp`` fixes 72.0 mW. A pair macro is clocked in every
streaming cycle, one of its banks in each phase, at 13.81 pJ for each
edge of each clock pin in the typical Liberty, so the five macros' clock
pins draw about 27.6 mW while streaming and about 5.3 mW over the
workload run, whose stream window covers 19.2% of its length. The
standard cells are those of ``fast_lp`` less four bank units.

.. list-table:: Estimated power of ``compact`` at tt_025C_1v80 (mW)
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Workload run
     - Continuous streaming
   * - SRAM fixed power
     - 40.0
     - 40.0
   * - SRAM clock pins
     - about 5.4
     - about 27.6
   * - Standard cells
     - about 14
     - about 50
   * - Total
     - about 59
     - about 118

The goal on the workload is at most 65.0 mW. Every SRAM figure rests on
the typical views only, so all of it is an estimate.

ECO 3: the ring's view of the core reset
----------------------------------------

The ring learns of a core reset through the two-flop synchronizer
``u_bridge.u_core_reset_sync`` on ``ring_clk``. ECO 3 resets both stages
of that synchronizer by the AND of the ring reset and the core reset,
and samples its output once in every ring cycle, on the
falling edge of ``ring_clk``, in one register (``u_bridge.core_running``).
That register is the ring's view of the core reset. The ring sees a core
reset from the first falling edge after it, or from the next one when the
reset comes less than 6 ns before the first, and every ring register acts
on one value of the view at each rising edge. It sees the end of the
reset through both stages, at the rising edge after the second stage
rises (doc/interface.rst, sections Register bridge and Resets). Every revision takes the change.
Its RTL patch (eco/rtl_eco3.patch) and bench patch
(eco/bench_eco3.patch) are applied last to a copy of each family of
sources under build/eco3/, and the stages in flow/eco3/ edit each routed
layout in metal and vias only.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Plan
   * - Reset of the stages
     - A spare ``nand2_2`` and ``inv_2`` of the nearest cluster give the AND of the ring reset, taken at the first stage's ``RESET_B``, and the core reset, taken at its ``D`` pin, and drive ``RESET_B`` of both stages. In test mode both resets come from their pins, so the tester still controls both stages.
   * - Sample register
     - A spare ``sdfrtp_2`` beside the second stage takes its output. It is reset by the ring reset alone and clocked through a spare ``xor2_2`` from the second stage's own clock leaf. The other input of the ``xor2_2`` is ``scan_mode`` inverted by a spare ``inv_2``, so the register takes the falling edge in functional mode and the rising edge in test mode, where it shifts with its chain. The RTL puts the clock's inversion behind its own wrapper (``sfb_clock_invert``).
   * - Loads
     - Every load of the second stage moves to the sample register, its scan path with the rest. Loads farther than 150 um from the sample register take a spare ``buf_4`` beside it, since a spare's output is weaker than the stage it replaces.
   * - Scan
     - The sample register joins the ring's chain right after the second stage, whose output it shifts in, and takes the scan enable of the nearest scan flip-flop. That chain is one flip-flop longer. The new chain order is written to ``build/flow/REV/eco3/scan_chains.txt``, which the scan shift simulation of the final layout reads.
   * - Taps
     - An input net whose driver stands more than 150 um from its new load goes through a spare ``buf_4`` beside that driver, as in ECO 2. Where ``scan_mode`` runs from its pin without a buffer, spare ``buf_4`` repeaters carry it at most 350 um at a time, so that no span of wire breaks the antenna rules.
   * - Timing
     - The path from the core's reset synchronizer to the two stages is a crossing into ``ring_clk``, bounded like every other crossing by the maximum delay of one core period, which holds the release. The assertion passes through the stages' clear arcs, which the timing checks do not follow, and ends at the sample register, whose half-cycle paths to the ring's registers the timing checks do cover. ``make reset-window`` times the assertion with the clear arcs on, and fails unless the view reaches exactly one register, clocked on the falling edge. It gives the least time before the falling edge at which a fall is taken, and the setup slack that the sample register's output leaves for a late resolution.
   * - Layout chain
     - Every stage before ECO 3 is unchanged, and each revision's layout before ECO 3 stays in ``build/flow/REV/unmended/``. The ECO 1 and ECO 2 stages start from those layouts as before and time their changes with parasitics from sign-off's extraction of them (``make unmended-parasitics``).
   * - Netlist
     - Each revision's RTL with the mended bridge is synthesized in the revision's own way into ``build/flow/REV/eco3/synth.v``, the netlist that sign-off proves the edited layout against.
   * - Layout
     - No cell is added, removed, resized or moved, and the filler stays. Only the touched nets are routed again, with ECO 2's route script, and the router moves some neighbours aside.
   * - Sign-off
     - ``base`` and ``compact`` hold the ECO to a ``[frozen]`` table against their layouts before it: outline, pins, base layers and clock tree kept but for the sample register and its ``xor2_2``, which join the clock tree, no cell added, removed, resized or moved, and at most 200 nets routed again. The ECO 1 and ECO 2 revisions keep their tables against the layouts that ECO 1 and ECO 2 started from, with the same two spares excepted from the clock tree. ``final``, ``fast`` and ``fast_lp`` keep their tables against the base layout, because the requirements compare their outline and pins with it, so for those three the edit's report alone shows that no cell moved.
