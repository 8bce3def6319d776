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
- The status levels (enabled, clearing, streaming, framing, underflow),
  each through a two-flop synchronizer. They change slowly, and a read
  that meets a change may see either value.

Every crossing is bounded by ``set_max_delay`` of one core period (12.70
ns) with the hold check cut, so that the held data always settles before
the synchronized request can select it.

The bridge is busy for one full handshake: the request needs two or
three core cycles to be seen, the core answers after one cycle (three
for a coefficient read, which waits for the RAM), the acknowledge needs
two or three ring cycles to be seen, and the release takes the same path
again. That gives 7 to 11 ring cycles depending on the phase of the two
clocks, and the interface specification asks for 12 ring cycles between
writes to core-owned registers.

Each reset must be held for 160 ns. The other domain's synchronizer
needs one cycle of its clock plus its two stages to see the level, which
is at most three ring cycles (120 ns) for the ring and three core cycles
(38 ns) for the core. A fourth ring cycle covers a reset that begins just
after a ring edge.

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
