Limpet-SFB interface specification
==================================

Limpet-SFB is the overlap-add accumulator of a critically sampled
polyphase synthesis filter bank. It takes 256-point complex frames from
the channelizer's IFFT, multiplies every sample by the eight taps of its
branch of a 2,048-tap symmetric prototype, accumulates the products into
2,048 partial sums held in eight 256-word banks, and sends each completed
sum to the DAC interface as a rounded 14-bit I/Q sample. A daisy-chained
8-bit register ring on its own clock controls it and loads the prototype.

This document states everything that can be seen at the ports and in the
registers. The RTL is frozen from commit 0f06635 on: a later change needs
a reason from a sign-off report, a review finding or a failing test. The
outline was frozen with it, for both revisions: a die of 2,659.26 x
1,030.88 um and a core of 2,639.02 x 1,009.12 um (2.62:1). This is the
least outline around the macro arrangement. 44% starting utilization
would need a smaller one than the macros allow, and the base reaches
20.4% in it (see the design plan, section Floorplan). The testbench and the reference model are written from it.
Two revisions exist in release 1.0. The base revision is described first. The final
revision adds I/Q gain-phase and DC pre-correction on the output path
(see `Final revision`_) and is otherwise identical.

Release 1.1 adds two ECO revisions, ``base_eco1`` and ``final_eco1``: the
base and final revisions with one more control, ``CONTROL.IQ_SWAP``
(see `I/Q swap`_). With ``IQ_SWAP`` clear, every port and register of an
ECO revision behaves as in its release 1.0 revision; only the scan chains
differ (the design plan, section Test). ``ID`` is the same in both, so
software finds the bit by the probe that `I/Q swap`_ gives.

Release 2.0 adds two more, ``base_eco2`` and ``final_eco2``:
``base_eco1`` and ``final_eco1`` with a further control,
``CONTROL.OFFSET_BINARY``, which selects offset binary on ``out_i`` and
``out_q`` (see `Offset binary`_). The two changes add up, so everything
that this document says of the ECO revisions and ``IQ_SWAP`` also holds
in ``base_eco2`` and ``final_eco2``. With ``OFFSET_BINARY`` clear, every
functional port and register of an ECO 2 revision behaves as in its ECO 1
revision. ``ID`` is again unchanged, and `Offset binary`_ gives the probe
for the new bit.

Release 3.0 adds the fast grade ``fast``: ``final_eco2`` with ``core_clk``
at 100 MHz. Every port and register, ``ID`` included, behaves as in
``final_eco2``, and only the clock period and the rate that follows from
it differ (see `Fast grade`_).

Release 4.0 adds ``fast_lp``, the fast grade with the clock of each SRAM
gated to the cycles in which one of its ports is selected. Nothing that
this document specifies changes: every port and register of ``fast_lp``,
``ID`` included, behaves as in ``fast`` (see `Low-power fast grade`_).

Release 5.0 adds ``compact``, a derivative of ``fast_lp`` in which two
banks share each SRAM and the bank clear is logical. Again nothing that
this document specifies changes: every port and register of ``compact``
behaves as in ``fast_lp`` (see `Compact derivative`_).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 5 6 8 10 55

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - north
     -
     - Core clock, 78.75 MHz (12.70 ns).
   * - ``core_rst_n``
     - in
     - 1
     - north
     - async
     - Core reset, active low.
   * - ``ring_clk``
     - in
     - 1
     - north
     -
     - Ring clock, 25 MHz (40.0 ns), asynchronous to ``core_clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - async
     - Ring reset, active low.
   * - ``in_valid``
     - in
     - 1
     - west
     - core
     - A sample is offered.
   * - ``in_ready``
     - out
     - 1
     - west
     - core
     - The block takes the offered sample at this edge.
   * - ``in_start``
     - in
     - 1
     - west
     - core
     - The offered sample is position 0 of a frame.
   * - ``in_i``, ``in_q``
     - in
     - 16 each
     - west
     - core
     - Sample, two's complement, Q1.15.
   * - ``out_valid``
     - out
     - 1
     - east
     - core
     - A completed sample is present for this cycle.
   * - ``out_i``, ``out_q``
     - out
     - 14 each
     - east
     - core
     - Completed sample, two's complement, Q1.13 (offset binary when ``OFFSET_BINARY`` is set, see `Offset binary`_).
   * - ``ring_in_data``
     - in
     - 8
     - north
     - ring
     - Ring symbol from the previous node.
   * - ``ring_in_start``
     - in
     - 1
     - north
     - ring
     - The symbol is the first of a packet.
   * - ``ring_out_data``
     - out
     - 8
     - north
     - ring
     - Ring symbol to the next node.
   * - ``ring_out_start``
     - out
     - 1
     - north
     - ring
     - The symbol is the first of a packet.
   * - ``scan_en``
     - in
     - 1
     - north
     -
     - Scan shift enable. Hold low in functional operation.
   * - ``scan_mode``
     - in
     - 1
     - north
     -
     - Test mode. Hold low in functional operation. When high, each reset acts and ends with its pin (see `Resets`_).
   * - ``scan_in``
     - in
     - 9
     - north
     -
     - Scan chain inputs. Chains 0 to 7 are on ``core_clk``, chain 8 on ``ring_clk``.
   * - ``scan_out``
     - out
     - 9
     - north
     -
     - Scan chain outputs. Low in functional operation of the RTL.

Every output is driven by a register, and every input goes to a
register. All core ports are sampled and driven on the rising edge of
``core_clk``, and all ring ports on the rising edge of ``ring_clk``.

Data format and arithmetic
--------------------------

Samples and taps are 16-bit two's complement fractions (Q1.15, value =
code / 32768). Rounding is round half up, which is adding half an LSB of
the result and shifting right arithmetically. Saturation clamps to the
result's range.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Step
     - Computation
     - Range
   * - Product
     - ``p = sat16((h * x + 2**14) >>> 15)``, for I and Q alike
     - Q1.15. Only ``h = x = -32768`` saturates, to 32767.
   * - Accumulation
     - ``s = sat16(s + p)``, for I and Q separately
     - Q1.15, -32768 to 32767
   * - Output
     - ``y = sat14((s + 2) >>> 2)``
     - Q1.13, -8192 to 8191

Bank words hold the Q sum in bits 31:16 and the I sum in bits 15:0.

Prototype and coefficient RAM
-----------------------------

The prototype ``h[k]``, k = 0 to 2047, is symmetric (``h[k] = h[2047 -
k]``), so only ``h[0]`` to ``h[1023]`` are stored. Coefficient word w (0
to 511) holds ``h[w]`` in bits 15:0 and ``h[w + 512]`` in bits 31:16. The
taps ``h[1024]`` to ``h[2047]`` are read as their mirror images.

Input handshake
---------------

A sample is taken at a rising edge of ``core_clk`` at which ``in_valid``
and ``in_ready`` are both high. ``in_start``, ``in_i`` and ``in_q`` are
read at the same edge and are ignored at every other edge.

``in_ready`` is high when the core is out of reset, enabled, not clearing
the banks, and did not take a sample at the previous edge. The block
therefore takes at most one sample every two cycles, which is 0.5 samples
per cycle or 39.375 Msps at 78.75 MHz. A source that keeps ``in_valid``
high sees ``in_ready`` alternate and delivers exactly that rate.
``in_valid`` may rise and fall at any edge, whatever ``in_ready`` is.

Frames
------

The block counts the position n (0 to 255) of each sample within its
frame and numbers frames with a commutator count c (0 to 7). After an
enable, the block waits for a frame start.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Sample taken
     - Outcome
   * - With ``in_start`` high, first since the enable
     - Position 0, c = 0. The block is now *streaming*.
   * - With ``in_start`` high, after exactly 256 samples of a frame
     - Position 0, c advances by one (mod 8).
   * - With ``in_start`` high, after 1 to 255 samples of a frame (early start)
     - Position 0, c advances by one, and the sticky ``FRAMING`` flag is set.
   * - With ``in_start`` low, before the first frame start since the enable
     - Dropped. No flag.
   * - With ``in_start`` low, positions 1 to 255 of a frame
     - Position n, one more than the last.
   * - With ``in_start`` low, after 256 samples of a frame (missing start)
     - Dropped, and the sticky ``FRAMING`` flag is set. Every later sample up to the next start is also dropped and sets ``FRAMING`` again. The block stays streaming through them, so ``STREAMING`` stays high and a lost slot sets ``UNDERFLOW``.

A dropped sample changes no sum and produces no output. A start after a
run of dropped samples that followed a complete frame counts as a normal
start and advances c.

``STREAMING`` rises, and ``FRAMING`` is set, at the ``core_clk`` edge
after the one that takes the sample that causes it.

Accumulation
------------

Each taken sample x at position n of a frame with commutator count c adds
the product of tap t (t = 0 to 7) to position n of bank ``(c + t) mod
8``, using ``h[n + 256 t]``. The eight banks therefore hold eight
overlapping output segments. The product of tap 0 completes its
position: the block adds it, sends the sum to the output, and sets the
position to zero.

The eight updates of one sample go to eight different banks. A position
receives its updates in the order in which their samples were taken, so
the saturating sums have one defined order. For a stream of complete
frames this is tap 7 first and tap 0 last.

Every output sample is therefore

    ``y[256 c + n] = sat14(round(S))``, with ``S`` the saturating sum of
    ``p(h[n + 256 t], x_{c - t}[n])`` over t = 7 down to 0,

where ``x_{c - t}`` is the frame taken t frames earlier. A frame that did
not reach position n (it ended early) contributes nothing there, and a
position that a frame start skips keeps its partial sum. That partial sum
stays in its bank and is carried into the segment that next uses the
bank, eight frames later. The reference model follows exactly this rule.

Forwarding
----------

Updates of one position can follow each other in consecutive cycles
(one-sample frames do this). The result is always as if every update had
completed before the next began: each update reads the newest value of
its position, including zero after a completion. No update ever reads a
bank RAM word in the cycle in which that word is written.

Bank clear
----------

After a core reset, and at every rise of ``ENABLE``, all eight banks are
written with zero. The clear takes 256 cycles, during which ``in_ready``
is low and ``STATUS.CLEARING`` is high. ``CLEARING`` is also high while
the core is held in reset. A clear always runs to its end.
An enable during a clear starts a new, full clear.

The clear of an enable starts at edge A of the ``CONTROL`` write (see
`Register bridge`_). ``CLEARING`` falls at edge A + 256 in the core, and
``in_ready`` rises at edge A + 257. After a core reset, ``CLEARING`` falls
at the 256th ``core_clk`` edge after the reset ends.

Output
------

``out_valid`` is high for one cycle for every completed position. Its
``out_i`` and ``out_q`` are the rounded, saturated sums. When
``out_valid`` is low, ``out_i`` and ``out_q`` hold the last completed
sample (zero after a core reset).

The latency from the edge that takes a sample to the edge that drives
``out_valid`` high with the position that the sample completes is 8
cycles in the base revision and 10 in the final revision. There is no
contention inside the block, so the latency is the same for every sample.
Outputs keep the order of the samples that complete them.

The output has no backpressure. ``UNDERFLOW`` is set at any edge at
which the block is streaming and enabled, ``in_ready`` is high and
``in_valid`` is low: that sample slot, and therefore an output sample, is
lost to the DAC.

Register ring
-------------

The ring carries 9-bit symbols (``start`` and 8 data bits), one per
``ring_clk`` cycle. A symbol that a node takes at a rising edge of
``ring_clk`` leaves on ``ring_out`` at the next rising edge. The node
changes only the packets that are addressed to it. A packet
is four symbols, of which only the first has ``start`` high.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Symbol
     - Content
   * - 0
     - Header, ``start`` high. Bits 7:6 command (00 idle, 01 write, 10 read, 11 response). For a write or read, bits 5:0 are the hop count. For a response, bit 0 is 1 for a write acknowledge and 0 for read data, and bits 5:1 are zero.
   * - 1
     - Register address.
   * - 2
     - Data bits 7:0.
   * - 3
     - Data bits 15:8.

An *idle* symbol is ``start`` high with data 0x00. A header with command
00 and non-zero bits is also idle. A node drives idle symbols while it is
in reset.

A node handles a write or read header as follows.

- Hop count not zero: the packet is passed on with the hop count less one.
- Hop count zero: the packet is addressed to this node. The header leaves
  as a response header. A read response carries the register's value in
  symbols 2 and 3, both taken at the cycle of symbol 2. A write takes
  effect when symbol 3 arrives, and its acknowledge carries the written
  bits 7:0 in symbol 2 and a status code in symbol 3.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning of a write acknowledge
   * - 0
     - Done.
   * - 1
     - Refused, because the ring sees the core in reset (``REFUSED`` is set).
   * - 2
     - Refused, because the register bridge is busy (``OVERRUN`` is set).
   * - 3
     - Refused, because of a coefficient rule (``COEF_ERROR`` is set).
   * - 4
     - Ignored: read-only or unmapped address.

Response, idle and any other symbols are passed on unchanged. A symbol
with ``start`` high that arrives before the fourth symbol of a packet
ends that packet, which is then discarded without a write. The packet
prefix that was already passed on reaches the next node, which discards
it for the same reason. Symbols with ``start`` low that do not belong to
a packet are passed on unchanged and have no effect.

Register map
------------

Registers are 16 bits. Reads of unused bits and of unmapped addresses
return zero. *Core-owned* registers act in the core clock domain and are
written through the register bridge (see `Register bridge`_). Reads of a
core-owned register return the last value that the ring accepted, and
never wait for the core.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 10 56

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x5FB0
     - Bits 15:4 identify the block (0x5FB), bits 3:0 give the revision (0 base, 1 final).
   * - 0x01
     - ``CONTROL``
     - RW, core
     - 0x0000
     - Bit 0 ``ENABLE``, see `Enable and disable`_. Bit 1 ``IQ_SWAP`` in the ECO revisions, see `I/Q swap`_; in release 1.0 bit 1 is not stored and reads 0. Bit 2 ``OFFSET_BINARY`` in the ECO 2 revisions, see `Offset binary`_; in earlier revisions bit 2 is not stored and reads 0. Other bits read 0.
   * - 0x02
     - ``STATUS``
     - RO
     - 0x0010
     - Bit 0 ``ENABLED``, bit 1 ``CLEARING``, bit 2 ``STREAMING`` (core levels, each as it stood at the ``ring_clk`` edge before the one that takes symbol 2 of the read, or at the edge before that when the synchronizer resolves late); bit 3 ``CORE_RESET`` (the ring sees the core in reset, see `Resets`_); bit 4 ``COEF_STALE``; bit 5 ``BRIDGE_BUSY``.
   * - 0x03
     - ``CORE_FLAGS``
     - RW1C, core
     - 0x0000
     - Sticky. Bit 0 ``FRAMING``, bit 1 ``UNDERFLOW``. Writing 1 clears a bit. Reads show the core's flags as ``STATUS`` shows the core levels.
   * - 0x04
     - ``RING_FLAGS``
     - RW1C
     - 0x0000
     - Sticky. Bit 0 ``REFUSED``, bit 1 ``OVERRUN``, bit 2 ``COEF_ERROR``. Writing 1 clears a bit.
   * - 0x05
     - ``COEF_ADDR``
     - RW
     - 0x0000
     - Bits 8:0, the coefficient word of the next access. It advances by one (511 wraps to 0) after each accepted ``COEF_WDATA_HI`` or ``COEF_READ`` write.
   * - 0x06
     - ``COEF_WDATA_LO``
     - RW
     - 0x0000
     - Bits 15:0 of the next coefficient word.
   * - 0x07
     - ``COEF_WDATA_HI``
     - RW, core
     - 0x0000
     - Writing writes ``{COEF_WDATA_HI, COEF_WDATA_LO}`` to word ``COEF_ADDR`` of the coefficient RAM.
   * - 0x08
     - ``COEF_READ``
     - WO, core
     - 
     - Writing any value reads word ``COEF_ADDR`` into ``COEF_RDATA``. Reads return zero.
   * - 0x09
     - ``COEF_RDATA_LO``
     - RO
     - 0x0000
     - Bits 15:0 of the last word read, valid once ``BRIDGE_BUSY`` is low after the ``COEF_READ`` write.
   * - 0x0A
     - ``COEF_RDATA_HI``
     - RO
     - 0x0000
     - Bits 31:16 of the last word read.
   * - 0x10
     - ``IQ_GAIN``
     - RW, core
     - 0x4000
     - Final revision only. Q gain g, Q2.14.
   * - 0x11
     - ``IQ_PHASE``
     - RW, core
     - 0x0000
     - Final revision only. Cross term p, Q2.14.
   * - 0x12
     - ``IQ_DC_I``
     - RW, core
     - 0x0000
     - Final revision only. I offset, Q1.15.
   * - 0x13
     - ``IQ_DC_Q``
     - RW, core
     - 0x0000
     - Final revision only. Q offset, Q1.15.

In the base revision, 0x10 to 0x13 are unmapped.

Register bridge
---------------

A write to a core-owned register passes from the ring to the core by a
four-phase request and acknowledge. Each direction goes through a
two-flop synchronizer, and the held data is qualified by the synchronized
request. While the bridge is busy, ``STATUS.BRIDGE_BUSY`` is high. A write
to a core-owned register is checked when its symbol 3 arrives, in this
order:

1. The ring sees the core in reset (``STATUS.CORE_RESET``): refused, status 1.
2. The bridge is busy: refused, status 2.
3. A ``COEF_WDATA_HI`` or ``COEF_READ`` write while ``ENABLE`` is 1, or a
   write of ``ENABLE`` = 1 while ``COEF_STALE`` is 1: refused, status 3.
4. Otherwise accepted, status 0, and the bridge becomes busy.

A refused write changes no register and does not move ``COEF_ADDR``.

The ring takes its view of the core reset once in every ``ring_clk``
cycle, at the falling edge, so at each rising edge all of its registers
act on the same value. Check 1 refuses a core-owned write when
``core_rst_n`` falls at least 6 ns before the falling edge of
``ring_clk`` that precedes the edge at which its request would rise,
which is the edge after the one that takes symbol 3. At the nominal
period that is 26 ns before the deciding edge. The 6 ns are what the
slow corner needs for the fall to reach the view. A write whose fall
comes after that falling edge is accepted with status 0, and the reset
then abandons it as described below. A fall less than 6 ns before the
falling edge can have either outcome. ``STATUS``, ``RING_FLAGS``,
``COEF_ADDR`` and the acknowledge always agree on which of the two
happened.

The bridge is busy for at least 7 and at most 11 ring cycles after the
cycle that takes symbol 3, depending on the phase of the two clocks.
Writes to core-owned registers must therefore have their symbols 3 at
least 12 ring cycles apart, which is eight idle symbols between two
four-symbol packets. A write whose symbol 3 comes less than 7 cycles
after the last accepted one is always refused with ``OVERRUN``. Between 7
and 11 cycles, either outcome can occur. Writes to ring-local registers
and all reads may come at any time.

The core applies an accepted write 5 to 8 core cycles after the
rising edge of ``ring_clk`` that takes symbol 3. The exact edge follows
from the two clocks. The request rises at the next ``ring_clk`` edge, the
two synchronizer flops take it at the first and second ``core_clk`` edges
after that, and the core applies the write at the third. This ``core_clk``
edge is called edge A below. A ``core_clk`` edge that coincides with the
``ring_clk`` edge of the request may or may not count as the first. A
ring reset asserted before edge A may abandon the write or let it
through, and the core then returns its core-owned registers to their
reset values as the section Resets states. A core reset that the ring
sees after the request has risen abandons the transfer, although its
acknowledge carried status 0. The ring drops the request at the first
rising edge of ``ring_clk`` after the falling edge at which it sees the
reset. ``BRIDGE_BUSY`` is low from the third rising edge after the fall,
or the fourth when the fall comes just before a rising edge, for the rest
of the reset. A ``COEF_READ`` result is in
``COEF_RDATA_LO`` and ``COEF_RDATA_HI`` once ``BRIDGE_BUSY`` falls, except
that a ``COEF_READ`` abandoned by a core reset may leave them as they were.

Coefficient load
----------------

The coefficient RAM can only be written and read back while ``ENABLE``
is 0. To load it, write ``COEF_ADDR`` with the first word, then for each
word write ``COEF_WDATA_LO`` and ``COEF_WDATA_HI``, the latter at the
least spacing above. ``COEF_STALE`` is set by every core reset and ring
reset, and is cleared when a write to word 511 is accepted. You must load
all 512 words after every reset before you enable the block: a core reset
that meets a RAM access can corrupt a word, and the block cannot tell
which. ``ENABLE`` is refused while ``COEF_STALE`` is set.

Enable and disable
------------------

A write that raises ``ENABLE`` (``ENABLE`` = 1 while it is 0) starts a
bank clear. ``in_ready`` rises between 258
and 280 core cycles after the rising edge of ``ring_clk`` that takes
symbol 3 of that write, and the block then waits for a frame start. A
write of ``ENABLE`` = 1 while ``ENABLE`` is already 1 starts no clear,
drops no sample and leaves the stream as it is; in the ECO revisions it
is the usual way to change ``IQ_SWAP`` while streaming (0x0003 or
0x0001), and in the ECO 2 revisions ``OFFSET_BINARY`` too (0x0005 or
0x0007).

Writing ``ENABLE`` = 0 lowers ``in_ready`` within 5 core cycles of the
core applying it. Samples already taken finish their updates, and their
outputs appear at the normal latency. ``STREAMING`` falls at edge A + 2
of the write, or at A + 3 when a sample is taken at edge A + 1. After a
ring reset it falls the same number of edges after the edge at which the
core clears ``ENABLE``. A later enable clears the banks again, resets c
and waits for a new frame start.

Resets
------

Both resets are asserted asynchronously and released through a
two-flop synchronizer in their own domain. Both clocks must run while
either reset is asserted. Each reset must be held low for at least four
``ring_clk`` cycles and at least twelve ``core_clk`` cycles, which is 160
ns at the nominal periods: long enough for the other domain's two-flop synchronizer to see
it and for the bridge to return to idle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n``
     - The core pipeline, counters and flags return to reset values. ``in_ready`` and ``out_valid`` are low, ``out_i`` and ``out_q`` are zero. The ring sees the core in reset from the first falling edge of ``ring_clk`` after the assertion, or from the next one when the assertion comes less than 6 ns before the first (see `Register bridge`_), so from the rising edge after that falling edge ``CORE_RESET`` reads 1 and core-owned writes are refused. At that rising edge the ring returns its copies of ``CONTROL`` and ``IQ_*`` to their reset values and sets ``COEF_STALE``. It keeps ``COEF_ADDR``, ``COEF_WDATA_LO``, ``COEF_WDATA_HI`` and ``COEF_RDATA_*``. The ring sees the core out of reset from the second ``ring_clk`` edge after the core's reset ends, or from the third when the synchronizer resolves late. ``CORE_RESET`` then reads 0, and a core-owned write whose symbol 3 is taken at that edge or later is no longer refused with status 1. A bridge transfer in progress is abandoned. The ring node keeps forwarding. The banks are cleared after the reset ends.
   * - ``ring_rst_n``
     - Every ring register returns to its reset value, and the node drives idle symbols and takes none. The core sees the ring in reset within 3 core cycles and returns its core-owned registers to reset values (except ``OFFSET_BINARY`` in the ECO 2 revisions, see `Offset binary`_), so the datapath is disabled: ``in_ready`` falls within 5 core cycles after that, as after a disable. Samples already taken finish. The coefficient RAM keeps its contents, but ``COEF_STALE`` is set.

After ``ring_rst_n`` rises, the node takes its first symbol at the third
rising edge of ``ring_clk``. Symbols at the first two edges are not
taken, and ``ring_out`` is idle until one cycle after the first symbol
taken. After ``core_rst_n`` rises, the block is disabled, so no sample is
taken until an enable.

Power-up. A reset may be asserted before its clock starts, or while the
clock is stopped. The ports that the table gives for a reset take those
values at the assertion, without a clock edge: ``in_ready`` and
``out_valid`` low and ``out_i`` and ``out_q`` zero for ``core_rst_n``, and
the idle symbol on ``ring_out_start`` and ``ring_out_data`` (start high,
data 0x00) for ``ring_rst_n``. The core's status levels (``ENABLED``,
``STREAMING``, ``FRAMING`` and ``UNDERFLOW`` low, ``CLEARING`` high) also
take their reset values at the assertion, so that a running ring reads
them, as `Register map`_ states, even while ``core_clk`` is stopped. The
least length of 160 ns counts only while both clocks run.

Test mode. While ``scan_mode`` is high, the two reset synchronizers pass
their pins straight through, so each reset ends with its pin instead of
at the second edge of its clock after it. The core is out of reset from
the rise of ``core_rst_n``, and the node takes its first symbol at the
first rising edge of ``ring_clk`` after ``ring_rst_n`` rises. With
``scan_en`` low, everything else works as in functional operation, but
for one thing: the ring takes its view of the core reset at the rising
edge of ``ring_clk`` instead of the falling edge, so it can see a core
reset, and sees its end, one rising edge later than `Resets`_ states.
Hold ``scan_mode`` steady while either reset is released.

At other clock periods
----------------------

The figures in this document are given at the nominal periods, 12.70 ns
for ``core_clk`` and 40.0 ns for ``ring_clk``, and those figures stand.
At other periods, with C the core period and R the ring period, the
figures that depend on the ratio of the two clocks follow from the
register bridge and from the least reset length, as the table gives. A
figure that is counted in cycles of one clock alone, such as the 256
cycles of a clear, does not change.

.. list-table::
   :header-rows: 1
   :widths: 46 36 18

   * - Figure
     - At periods C and R
     - Nominal
   * - Least reset length
     - the longer of 4 R and 12 C
     - 160 ns
   * - Edge A, in core cycles after the ``ring_clk`` edge that takes symbol 3
     - floor(R/C) + 2 to ceil(R/C) + 4
     - 5 to 8
   * - First ``in_ready`` after a write that raises ``ENABLE``, in core cycles after that edge
     - the first edge A + 253 to the last edge A + 272
     - 258 to 280
   * - ``BRIDGE_BUSY`` after an accepted write, in ring cycles after that edge
     - at least 4 + ceil(5C/R) + ceil(2C/R), at most 8 + ceil(6C/R) + ceil(3C/R)
     - 7 to 11
   * - Least spacing of the symbols 3 of two core-owned writes
     - the longest busy time and one ring cycle
     - 12 ring cycles
   * - Write always refused with ``OVERRUN``, symbols 3 closer than
     - the least busy time
     - 7 ring cycles
   * - ``IQ_SWAP`` seen from the ring, in core cycles after that edge
     - old before the first edge A + 2, new from the last edge A + 2 (A + 4 in ``final_eco1`` and ``final_eco2``)
     - 7 and 10 (9 and 12)
   * - ``OFFSET_BINARY`` seen from the ring, in core cycles after that edge
     - old before the first edge A + 1, new from the last edge A + 1
     - 6 and 9

The request rises one ring cycle after symbol 3, and floor(R/C) or
ceil(R/C) core edges pass in that cycle. The two synchronizer flops and
edge A take three more. This gives 6 to 7 cycles at the nominal periods,
and the window keeps the one core cycle of margin on each side that the
nominal 5 to 8 allows. The window of the first ``in_ready`` moves with
edge A. The core acknowledges every command at the third core edge after
edge A. The request and the answer therefore take five to six core
cycles, which is ceil(5C/R) to ceil(6C/R) ring cycles (two at the nominal
periods), and the release takes two to three, ceil(2C/R) to ceil(3C/R)
(one at the nominal periods). The rest of the busy time is counted in
ring cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two updates of one bank position in flight
     - As if sequential, in sample order (see `Forwarding`_).
   * - A bank RAM read and write of one word in one cycle
     - Never issued.
   * - Coefficient write or read while enabled
     - Refused, ``COEF_ERROR``, status 3.
   * - Core-owned write while the bridge is busy
     - Refused, ``OVERRUN``, status 2.
   * - Core-owned write while the ring sees the core in reset
     - Refused, ``REFUSED``, status 1. For a core reset that falls during the write, see `Register bridge`_.
   * - ``CORE_FLAGS`` clear in the core cycle in which the flag is set again
     - The flag stays set.
   * - ``RING_FLAGS`` clear at the edge that sets the flag again
     - The flag stays set.
   * - Status read while a core level changes
     - Old or new value, order free.
   * - ``IQ_*`` write while samples are in the correction stages
     - The core loads the register at edge A. A sample whose ``out_valid`` edge comes at or after edge A + 3 uses the new ``IQ_GAIN``, ``IQ_PHASE`` or ``IQ_DC_I``, and one at or after edge A + 2 the new ``IQ_DC_Q``. Every earlier sample uses the old value.
   * - ``IQ_SWAP`` changed while samples flow (ECO revisions)
     - Each output sample is swapped whole or not at all. The change takes effect at one exact sample, as `I/Q swap`_ states.
   * - ``OFFSET_BINARY`` changed while samples flow (ECO 2 revisions)
     - Both halves of each output sample have the same format. The change takes effect at one exact sample, as `Offset binary`_ states.
   * - Ring reset alone while streaming with ``OFFSET_BINARY`` set (ECO 2 revisions)
     - The samples that drain keep offset binary. ``CONTROL`` reads bit 2 as 0 until the next ``CONTROL`` write.
   * - Ring reset and core reset together
     - Each domain resets itself and, in addition, sees the other's reset. The result is the same as after power-up.

Final revision
--------------

The final revision corrects each completed sum (I, Q) before the output
rounding (in ``final_eco1`` and ``final_eco2`` the sum after the swap, see `I/Q swap`_):

- ``I' = sat16(I + DC_I)``
- ``Q' = sat16((G * Q + P * I + DC_Q * 2**14 + 2**13) >>> 14)``

with G = ``IQ_GAIN`` and P = ``IQ_PHASE`` in Q2.14 and the offsets in
Q1.15. The output is then ``sat14((I' + 2) >>> 2)`` and
``sat14((Q' + 2) >>> 2)``. The reset values give ``I' = I`` and ``Q' =
Q``. The correction adds exactly two cycles to the latency, and ``ID``
reads 0x5FB1.

I/Q swap
--------

ECO revisions only (``base_eco1`` and ``final_eco1``, and the ECO 2
revisions built on them). ``CONTROL`` bit 1,
``IQ_SWAP``, is read and written with ``ENABLE`` in the same register:
RW, core-owned, reset 0, read back. When it is set, the block exchanges
I and Q of each completed sum before the output rounding: the sample
that would leave as (``out_i``, ``out_q``) = (a, b) leaves as (b, a).
Exchanging I and Q mirrors the spectrum and adds a fixed 90 degree phase,
which undoes a spectral inversion in the upconverter. Latency and
throughput do not change: 8 cycles in ``base_eco1``, 10 in ``final_eco1``.

Writes. Every accepted write of ``CONTROL`` sets ``IQ_SWAP`` to its bit 1
and ``ENABLE`` to its bit 0, under the rules of `Register bridge`_ and
`Enable and disable`_: a write refused with status 3 (``ENABLE`` = 1
while ``COEF_STALE`` is 1) changes neither bit. ``IQ_SWAP`` can be set or
cleared while disabled, while clearing and while streaming. Only a write
that raises ``ENABLE`` starts a bank clear, so 0x0003 written while
streaming swaps the output without a clear and without losing a sample,
and 0x0002 written while streaming disables the block as 0x0000 does.

Whole samples and the exact cycle. The core applies the write at one
rising edge of ``core_clk``, 5 to 8 core cycles after the rising edge of
``ring_clk`` that takes symbol 3 (`Register bridge`_). Call it edge A.
Every sample whose ``out_valid`` edge comes at or after edge A + 2 in
``base_eco1``, or edge A + 4 in ``final_eco1``, uses the new setting;
every earlier sample uses the old one. Each sample is exchanged whole,
never one half of it. Seen from the ring, a sample whose ``out_valid``
edge comes 10 or more core cycles (``base_eco1``; 12 in ``final_eco1``)
after that ``ring_clk`` edge uses the new setting, one that comes fewer
than 7 (9) cycles after it uses the old one, and in between the change
happens at one sample, after which every sample uses the new setting.

Final revision. In ``final_eco1`` the swap comes before the correction:
the correction of `Final revision`_ acts on the swapped sum, so ``IQ_GAIN``,
``IQ_PHASE`` and ``IQ_DC_Q`` act on the branch that leaves on ``out_q``,
and ``IQ_DC_I`` on the branch that leaves on ``out_i``, whichever way
``IQ_SWAP`` is set. With the sum (I, Q) of a position and ``IQ_SWAP`` set,
the correction takes I_s = Q and Q_s = I:

- ``I' = sat16(Q + DC_I)``
- ``Q' = sat16((G * I + P * Q + DC_Q * 2**14 + 2**13) >>> 14)``

Resets. ``IQ_SWAP`` returns to 0 with ``ENABLE``. A core reset clears the
core's bit at once, and the ring's copy at the first rising edge of
``ring_clk`` after the falling edge at which the ring sees the reset (see
`Resets`_). A ring reset clears the ring's copy at once and the core's bit
once the core sees the ring in reset (within 3 core cycles). A sample that
completes after the core's bit is cleared is not swapped.

Feature probe. Software written for release 1.0 reads the same ``ID``
from an ECO revision. To find the bit, write ``CONTROL`` = 0x0002 while
``ENABLE`` is 0 and read ``CONTROL`` back: an ECO revision reads
0x0002, release 1.0 reads 0x0000. The write is accepted whatever
``COEF_STALE`` holds, since it does not set ``ENABLE``. Write 0x0000
afterwards to leave the output unswapped.

Offset binary
-------------

ECO 2 revisions only (``base_eco2`` and ``final_eco2``). ``CONTROL`` bit
2, ``OFFSET_BINARY``, is read and written with ``ENABLE`` and ``IQ_SWAP``
in the same register: RW, core-owned, reset 0, read back. When it is set,
``out_i`` and ``out_q`` carry offset binary instead of two's complement.
The block inverts bit 13 of each as it loads the output registers, after
the rounding, the saturation, the swap and (in ``final_eco2``) the
correction, none of which changes. The DAC's zero code is then 0x2000.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Value
     - Two's complement
     - Offset binary
     - Meaning
   * - -8192
     - 0x2000
     - 0x0000
     - Negative full scale
   * - -1
     - 0x3FFF
     - 0x1FFF
     - One LSB below zero
   * - 0
     - 0x0000
     - 0x2000
     - Zero
   * - 8191
     - 0x1FFF
     - 0x3FFF
     - Positive full scale

Latency and throughput do not change: 8 cycles in ``base_eco2``, 10 in
``final_eco2``, and one sample every two cycles.

Writes. Every accepted write of ``CONTROL`` sets ``OFFSET_BINARY`` to its
bit 2, together with ``IQ_SWAP`` and ``ENABLE``, and a refused write
changes none of them. ``OFFSET_BINARY`` can be set or cleared while
disabled, while clearing and while streaming. Only a write that raises
``ENABLE`` starts a bank clear, so 0x0005 or 0x0007 written while
streaming changes the format without a clear and without losing a
sample, and 0x0004 or 0x0006 written while streaming disables the block
as 0x0000 does.

Whole samples and the exact cycle. The core applies the write at one
rising edge of ``core_clk``, edge A, 5 to 8 core cycles after the rising
edge of ``ring_clk`` that takes symbol 3 (`Register bridge`_). Every
sample whose ``out_valid`` edge comes at or after edge A + 1 uses the new
format, and every earlier sample the old one. This is the same in
``base_eco2`` and ``final_eco2``, because the format is set at the output
registers themselves. ``out_i`` and ``out_q`` of one sample always have
the same format. Seen from the ring, a sample whose ``out_valid`` edge
comes 9 or more core cycles after that ``ring_clk`` edge uses the new
format, one that comes fewer than 6 cycles after it uses the old one, and
in between the change happens at one sample, after which every sample
uses the new format.

A write that changes ``OFFSET_BINARY`` and ``IQ_SWAP`` together changes
the format first, since the swap acts earlier in the path (from edge A +
2 in ``base_eco2`` and A + 4 in ``final_eco2``, see `I/Q swap`_). The
sample at edge A + 1 in ``base_eco2``, and the samples at edges A + 1 to
A + 3 in ``final_eco2``, leave with the new format and the old swap
setting.

Held values. When ``out_valid`` is low, ``out_i`` and ``out_q`` hold the
last sample in the format in which it left, so a change of
``OFFSET_BINARY`` alters them only at the next sample. After a core reset
they read 0 until the first sample, whatever ``OFFSET_BINARY`` is. Note
that a DAC set for offset binary reads that 0 as negative full scale.

Resets. A core reset clears the core's bit at once, and the ring's copy
at the first rising edge of ``ring_clk`` after the falling edge at which
the ring sees the reset. A ring reset clears the ring's copy
at once but leaves the core's bit as it is, so the samples that drain
after it keep their format. A change of format in mid-stream would put
full-scale steps on the DAC. The ring reset also clears ``ENABLE`` in the
core, and the next enable is a ``CONTROL`` write, which loads the core's
bit again. The core's bit takes bit 2 of every ``CONTROL`` write that
reaches the core. A ring reset asserted while an accepted ``CONTROL``
write is still on its way through the bridge (before edge A) may abandon
the write or let it through, so the core's bit then holds either its old
value or bit 2 of that write. ``ENABLE`` and ``IQ_SWAP`` are cleared in
either case.

``CONTROL`` bit 2 reads the ring's copy. It differs from the core's bit
only in these intervals:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Event
     - Interval
     - Reads back
   * - Accepted ``CONTROL`` write
     - From the ``ring_clk`` edge that takes symbol 3 until the core applies the write (edge A)
     - The new value
   * - ``ring_rst_n`` asserted alone, with the core's bit set
     - From the assertion until the core applies the next accepted ``CONTROL`` write, or until a core reset
     - 0, while the core's bit is 1
   * - ``core_rst_n`` asserted, with the ring's copy set
     - From the assertion until the rising edge of ``ring_clk`` at which the ring returns its copy to the reset value (see `Resets`_)
     - 1, while the core's bit is 0

Feature probe. Software written for an earlier release reads the same
``ID`` from an ECO 2 revision. To find the bit, write ``CONTROL`` = 0x0004
while ``ENABLE`` is 0 and read ``CONTROL`` back: an ECO 2 revision reads
0x0004, an ECO 1 revision or release 1.0 reads 0x0000. The write is
accepted whatever ``COEF_STALE`` holds, since it does not set ``ENABLE``,
and it leaves ``out_i`` and ``out_q`` as they are. Write 0x0000 afterwards
to return to two's complement.

Fast grade
----------

``fast`` only. ``core_clk`` runs at 100 MHz (10.00 ns) instead of
78.75 MHz, and ``ring_clk`` stays at 25 MHz (40.0 ns), asynchronous to
it. Both run at 25 MHz in scan shift as before. Everything else that this
document says of ``final_eco2`` holds unchanged: the ports and their
edges, the register map with ``ID`` (0x5FB1), ``IQ_SWAP`` and
``OFFSET_BINARY``, the correction, the latency of 10 ``core_clk`` cycles
and the rate of 0.5 samples per cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``final_eco2``
     - ``fast``
   * - ``core_clk``
     - 78.75 MHz (12.70 ns)
     - 100 MHz (10.00 ns)
   * - Latency, sample taken to ``out_valid``
     - 10 cycles (127.0 ns)
     - 10 cycles (100.0 ns)
   * - Input and output rate, ``in_valid`` held high
     - 39.375 Msps
     - 50.000 Msps

The output has no backpressure, so a source must deliver a sample in
every slot that ``in_ready`` offers, and a lost slot sets ``UNDERFLOW``
as in every revision. The figures that depend on the ratio of the two
clocks follow from `At other clock periods`_ with C = 10.00 ns and R =
40.0 ns. Edge A, for example, comes 6 to 8 core cycles after the
``ring_clk`` edge that takes symbol 3, and the least reset length stays
160 ns.

Low-power fast grade
--------------------

``fast_lp`` is ``fast`` with one clock gate in front of each of the nine
SRAMs, opened only in the cycles in which the block selects a port of
that SRAM. The gates lie wholly inside the block and change only its
power. Everything that `Fast grade`_ says of ``fast`` holds unchanged for
``fast_lp``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - ``fast_lp``
   * - Ports, their edges and their timing
     - As ``fast``
   * - Register map, ``ID`` (0x5FB1), ``IQ_SWAP``, ``OFFSET_BINARY``
     - As ``fast``
   * - ``core_clk``, ``ring_clk``
     - 100 MHz (10.00 ns) and 25 MHz (40.0 ns), asynchronous, 25 MHz on both in scan shift
   * - Latency, sample taken to ``out_valid``
     - 10 cycles (100.0 ns)
   * - Input and output rate, ``in_valid`` held high
     - 50.000 Msps

No sequence at the ports or in the registers tells ``fast_lp`` from
``fast``, so software and the neighbours need no change. In scan shift
the gates are transparent, so the SRAMs are clocked with both ports
deselected as in every other revision.

Compact derivative
------------------

``compact`` holds the function of ``fast_lp`` in five SRAMs instead of
nine: banks b and b + 4 share one 512-word SRAM, and the coefficient RAM
is unchanged. It has an outline and pin positions of its own (see the
integration guide), but the same ports on the same sides in the same
order. Inside, two things differ:

* The eight banks are four pairs. In every cycle the four lanes update
  four consecutive banks, which never hold both banks of a pair, so each
  SRAM still takes one read and one write a cycle at most.
* The bank clear is logical. No zero is written; each bank instead
  counts how far it has been written since the clear, and reads beyond
  that point as zero. The clear still takes 256 cycles from reset and
  from every rise of ``ENABLE``, with ``in_ready`` low and
  ``STATUS.CLEARING`` high, as `Bank clear`_ specifies.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - ``compact``
   * - Ports, their edges and their timing
     - As ``fast_lp``
   * - Register map, ``ID`` (0x5FB1), ``IQ_SWAP``, ``OFFSET_BINARY``
     - As ``fast_lp``
   * - ``core_clk``, ``ring_clk``
     - 100 MHz (10.00 ns) and 25 MHz (40.0 ns), as ``fast_lp``
   * - Latency, sample taken to ``out_valid``
     - 10 cycles (100.0 ns)
   * - Input and output rate, ``in_valid`` held high
     - 50.000 Msps
   * - Bank contents after a clear
     - Read as zero, as in every revision; the SRAM words keep their old
       values until written

No sequence at the ports or in the registers tells ``compact`` from
``fast_lp``. Only power and the outline change.
