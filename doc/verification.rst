Limpet-SFB verification
=======================

The testbench drives Limpet-SFB through its ports alone: a sample source on
the west side, a ring controller on the north side, and a scoreboard that
compares ``out_valid``, ``out_i``, ``out_q``, ``in_ready`` and ``ring_out`` in
every clock cycle with what the interface specification (doc/interface.rst)
predicts. The reference model and every expected value were written from the
specification, without reference to the RTL. The same bench tests the base
revision and, with the define ``SFB_FINAL``, the final revision.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Content
   * - ``tb/limpet_sfb_tb.sv``
     - Top module ``limpet_sfb_tb``: clocks, resets, the design as ``dut``, sample source, ring controller, response predictor and scoreboard.
   * - ``tb/limpet_sfb_tests.svh``
     - The runs, included by the top module.
   * - ``tb/limpet_sfb_reset_cases.svh``
     - The reset cases, included by the runs.
   * - ``tb/sfb_model.sv``
     - Package ``sfb_model_pkg``: arithmetic, frame table and bank model.
   * - ``tb/sfb_tb_pkg.sv``
     - Package ``sfb_tb_pkg``: the register timeline used for late-seen values, and the random generator.
   * - ``tb/models/sky130_sram_*.v``
     - Behavioural models of the two SRAM macros with their usage rules, also used for the gate-level runs.
   * - ``tb/models/sfb_sram_rules_pkg.sv``
     - Package ``sfb_sram_rules_pkg``: the block state that the bench gives the usage rules, and their counts. It comes first in every file list that holds the models.
   * - ``scripts/gen_taps.py``
     - Generator of the prototype tap sets.
   * - ``tests/cases/taps_*.hex``
     - The generated tap sets, 512 coefficient words each.

Reference model
---------------

``sfb_model`` holds the 512 coefficient words that the ring accepted and the
eight banks of 256 partial sums. For every sample that the block takes, it
applies the frame table (first start, normal start, early start, samples
dropped before the first start and after a missing start) and then adds the
eight rounded, saturated products of the sample to position n of banks
``(c + t) mod 8`` in sample order. The product of tap 0 completes the
position, which gives the output sum and is set to zero. Partial sums of
positions that a frame did not reach stay in their bank. The banks are
cleared at a core reset and at every rise of ``ENABLE``. The final
revision's correction is a separate function, ``output_sample``, selected by
a switch, and the bench calls it with the ``IQ_*`` values that the core holds
at the output's cycle.

Because the model applies all eight updates at once, it does not depend on
how the block schedules them. Any schedule that breaks the forwarding rule
shows as a wrong sum.

Checks
------

The bench samples every output at the falling edge of its clock and drives
every input there, so that each rising edge sees stable values.

Core side, in every ``core_clk`` cycle:

- A sample is taken where ``in_valid`` and ``in_ready`` are both high. Its
  output must appear exactly ``LATENCY`` cycles later (8 in the base
  revision, 10 in the final one) with the model's value, and ``out_valid``
  must be low in every other cycle. While ``out_valid`` is low, ``out_i`` and
  ``out_q`` must hold the last output, or zero after a core reset.
- While the block is enabled and out of its clear, ``in_ready`` must be low
  exactly after an edge that took a sample. While it is disabled, clearing
  or in reset, ``in_ready`` must be low.
- The first ``in_ready`` after an enable must come 258 to 280 core cycles
  after the ring edge that took symbol 3 of the ``ENABLE`` write.
- No output may be unknown (this matters in the four-state simulator).

Ring side, in every ``ring_clk`` cycle, the bench predicts ``ring_out`` from
the symbol taken one edge earlier: packets for other nodes with the hop count
less one, responses, idles and stray symbols unchanged, truncated packets
passed on as far as they came, the response header, the read data and the
write status of packets for this node, and idle symbols during a ring reset
and at the first two edges after it (none in test mode). Register reads are compared with the
bench's own copy of the register file.

SRAM side, at every rising edge of the macro clock once the run's first
core reset has ended. No port shows how the block uses its nine macros, so
the SRAM models check three usage rules themselves. The bench cannot reach
inside ``dut``, and it gives the models the core reset, the idle flag and
the arming through the package ``sfb_sram_rules_pkg``, which the gate-level
runs share.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Rule
     - Fails where
   * - Reset
     - A port is selected (``csb0`` or ``csb1`` low) while ``core_rst_n`` is low. The edge at the instant of the assertion is left out, since the macro still takes the pins from before it.
   * - Collision
     - Port 1 reads the word that port 0 writes at the same edge (``csb0``, ``web0`` and ``csb1`` low, ``addr0`` equal to ``addr1`` or unknown). The forwarding rule of the specification forbids it for the banks, and the coefficient RAM is written only while the block is disabled.
   * - Idle
     - A port is selected while the bench knows the block to be idle.

The block is idle when the core is out of reset and none of the windows
below is open. They come from the specification rather than from the RTL's
pipeline: the updates of a sample end with its output, a command reaches
the core at edge A, and a clear ends before ``in_ready`` may first rise.
Each window follows the periods and the latency of the build.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Event
     - Core edges of the window
     - At 12.7 and 40 ns
   * - Sample taken at the west port
     - ``LATENCY`` + 4 after its edge
     - 12 (14 in final)
   * - End of a core reset
     - 256 + 16 after the release
     - 272
   * - Symbol 3 of a ``CONTROL`` write
     - last edge A + 272 after its ring edge
     - 280
   * - Symbol 3 of any other core-owned write
     - last edge A + 8 after its ring edge
     - 16

Every write for the node opens its window, refused or not. A violation
prints ``ERROR`` with the time, the macro instance, the rule and the pins,
and counts as an error of the run. Each run then prints a line of its own
before its closing line, such as ``SRAM rules: reset 9666 edges, collision
458037 edges (34187 with a write and a read), idle 147618 edges, 0
violations`` (core_reset in ``base``), with the edges of all nine macros
added up. The ``checks`` figure leaves these edges out, so it stays
comparable with earlier runs. The reset rule acts only in the runs that
reset the core after the power-up reset (core_reset, ring_reset,
both_resets and the combined run of the ECO 2 revisions). The rules catch
extra bank RAM reads, a bank's lost ``write_valid`` reset and a repeated
coefficient read (`Hand mutants`_), none of which changes a port.

Some values are allowed a window because the specification gives one. The
bench compares a bit only when a single value is possible, and otherwise
accepts either value.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Value
     - Window the bench allows
   * - ``ENABLED``, ``CLEARING``, ``STREAMING``, ``CORE_FLAGS`` in a read
     - 2 to 3 ring cycles behind the core, plus one core cycle
   * - Effect of an accepted core-owned write in the core
     - 5 to 8 core cycles after the ring edge of symbol 3
   * - ``in_ready`` after a disable
     - low within 13 core cycles of the ring edge of symbol 3
   * - ``in_ready`` after a ring reset
     - low within 8 core cycles (3 to see the reset, then as after a disable)
   * - ``BRIDGE_BUSY`` and the write status
     - busy for 1 to 6 ring cycles after an accepted write, either value for 7 to 11
   * - Core reset seen by the ring
     - from the assertion, with the ring's copies of the core-owned registers changed exactly at the first ring edge after it, until 1 to 4 ring cycles after release
   * - ``IQ_*`` change in the final revision, where edge A is not placed (see `Edge A of a bridged write`_)
     - old value for outputs up to 5 core cycles after symbol 3, new value from 16 cycles on
   * - ``CLEARING`` during a core reset
     - not compared by the predictor, because the clear that follows may already show. The reset cases read it as high while ``core_clk`` is stopped in a core reset
   * - ``COEF_RDATA`` after a core reset that meets a ``COEF_READ``
     - unchanged if the reset comes before the fifth core edge after symbol 3, since the core cannot have read the word, otherwise either value

The table gives the windows at the nominal periods, and `Other clock
periods`_ gives the rules for others. Where the window gives a choice, such
as a write 7 to 11 ring cycles after the last accepted one, the bench takes the status that the block returns and
follows it.

Runs
----

Every run loads a full coefficient set through the ring at the least spacing
(two data writes and four idles per word, 246 us of simulated time), since
no other path into the coefficient RAM exists. Each run ends with ``BENCH
PASS`` or ``BENCH FAIL``, and a watchdog ends a run that hangs.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Run
     - Plusargs
     - What it checks
   * - workload
     - ``+test=workload +seed=1``
     - Reset values of every register, a 12-frame stream of random samples at full rate (3,072 samples, at least 9 frame boundaries checked at positions 254, 255 and 0), ``UNDERFLOW`` once the stream runs dry, the figures below. In the final revision, ``IQ_*`` is set to random values first.
   * - impulse
     - ``+test=impulse +seed=2``
     - 17 frames of zeros with six impulses, at positions 0, 1, 37, 200, 254 and 255 and in frames 0 to 8, so that taps 4 to 7 land in later segments and the commutator wraps. Each tap's output is also checked against the tap file directly.
   * - framing
     - ``+test=framing +seed=3``
     - Samples before the first start (dropped, no flag), runts of 1, 2 and 3 samples, an early start at every position 1 to 255, chains of one- and two-sample frames, a missing start after 256 samples with 9 dropped samples, and ``FRAMING`` and its clear.
   * - enable
     - ``+test=enable +seed=4``
     - Enable while the source is in mid-frame, a disable at position 100 and a new enable, a start on the first ready cycle after the clear, ``ENABLE`` written again while streaming, an enable during the clear, coefficient writes and reads while enabled (status 3), and a disable while samples flow.
   * - stalls
     - ``+test=stalls +seed=5``
     - Random gaps in ``in_valid``, decoy samples while ``in_ready`` is low, bursts, a pause of 300 cycles in mid-frame, ``UNDERFLOW`` and its clear.
   * - saturation
     - ``+test=saturation +seed=6``
     - Full-scale taps and samples: the product -1 x -1, sums and outputs at both limits, and in the final revision the correction at its limits.
   * - ring
     - ``+test=ring +seed=7``
     - Register map, unused bits, unmapped and read-only addresses (status 4), ``ENABLE`` refused while ``COEF_STALE`` (status 3), packets for other nodes at hop counts 1 to 63, responses, idles and stray symbols, truncated packets of 1 to 3 symbols, core-owned writes 4 to 12 cycles apart (status 2 below 7), every core-owned register unchanged by a write refused for ``OVERRUN``, read-back of 58 words, busy before coefficient rule, a short stream.
   * - core_reset
     - ``+test=core_reset +seed=8``
     - Core reset in mid-stream during a register read, writes refused during it (status 1), a write whose symbol 3 comes in the first ring cycle after it, the clear that follows, and a core reset in each of 15 ring cycles of a coefficient write. The block then streams again. The run ends with the core reset's part of the reset cases below.
   * - ring_reset
     - ``+test=ring_reset +seed=9``
     - Starts without a reset, then resets the ring and the core one after the other, each alone for exactly the least length. Ring reset in mid-stream during a register read, a packet at the first edges after it (not taken), every ring register at its reset value, a ring reset in each of 15 ring cycles of a coefficient write, a ``COEF_READ`` after a ring reset that a core reset meets 5 ns after its symbol 3 (refused with status 1, ``COEF_ADDR`` not moved) and one that a core reset meets after its request has risen (``COEF_RDATA`` must keep its reset value, not show the word read before the ring reset), and a stream on the coefficients that the reset kept. The run ends with the ring reset's part of the reset cases below.
   * - both_resets
     - ``+test=both_resets +seed=10``
     - Both resets held together for exactly the least reset length (160 ns), first from the state the block powered up in, then in mid-stream during a register write; every register at its reset value after each.
   * - iq
     - ``+test=iq +seed=11``
     - Base revision: addresses 0x10 to 0x13 read zero and ignore writes. Final revision: ``IQ_*`` reset values and read-back, 12 writes of random and extreme values while samples flow, and their return to reset values at a core reset.

The seed sets the stimulus and the ring clock's phase against the core
clock. The bench uses its own random generator, so a seed gives the same
stimulus in every simulator.

Reset cases
~~~~~~~~~~~

The reset cases check the specification's section Resets and are kept in
``tb/limpet_sfb_reset_cases.svh``. A reset is held for exactly its least
length, the longer of four ring cycles and twelve core cycles (160 ns at the
nominal periods), unless the table says otherwise. The bench stops a clock
by holding it low from a falling edge and restarts it on its own grid, so
no clock phase is ever shorter than half a period. Every run now starts with
both resets released and asserts them once each reset synchronizer has seen
three edges of its clock. From a two-state random start a synchronizer can
come up with its output already low, and the flip-flops behind it then see
no reset edge at all.

.. list-table::
   :header-rows: 1
   :widths: 18 13 69

   * - Case
     - Runs
     - What is checked
   * - Core reset with ``core_clk`` stopped
     - core_reset
     - In mid-stream, with ``STREAMING``, ``FRAMING`` and ``UNDERFLOW`` set, ``core_clk`` is stopped where ``in_ready`` is high and the core reset is asserted. ``in_ready``, ``out_valid``, ``out_i`` and ``out_q`` must be at their reset values 1 ns later, while the clock is still stopped, and after it restarts. With ``core_clk`` still stopped the ring reads ``STATUS`` = 0x001A (``CLEARING``, ``CORE_RESET``, ``COEF_STALE``), ``CORE_FLAGS`` = 0 and ``CONTROL`` = 0.
   * - Ring reset with ``ring_clk`` stopped
     - ring_reset
     - In mid-stream, ``ring_clk`` is stopped while ``ring_out`` carries a packet header and the ring reset is asserted. ``ring_out`` must be idle at once and while the clock stays stopped, ``in_ready`` must fall as the core sees the ring reset, and the samples taken must complete. After the restart every register is read at its reset value.
   * - Both resets with both clocks stopped
     - both_resets
     - As the two cases above, with both clocks stopped before both resets. Every port is checked at once, and every register after the release.
   * - Least length, each reset alone
     - ring_reset
     - From the power-up state, the ring reset alone and then the core reset alone. ``ring_out`` must be idle and the core ports at their reset values at each assertion, and every register at its reset value after both.
   * - Reset in each phase of a transfer
     - all three
     - The reset of the run in each of 5 ring cycles of a ``STATUS`` read (symbols 0 to 3 and the cycle after) and in each of 15 ring cycles of an ``ENABLE`` write (symbols 0 to 3 and the 11 cycles up to the bridge's acknowledge). Afterwards ``ENABLED``, ``CORE_RESET`` and ``BRIDGE_BUSY`` are low, ``COEF_STALE`` is set, ``CONTROL`` reads 0 and ``in_ready`` stays low. Each ``STATUS`` read is preceded by a write of word 511, so that ``COEF_STALE`` shows the exact ring edge at which the ring sees a core reset. The predictor checks every acknowledge and read on the way.
   * - Reset in each phase of a bank update
     - all three
     - The reset of the run at each core cycle from 0 to the latency after the edge that takes the sample at position 10 of the ninth 24-sample frame, which covers its two slots and the cycles up to its bank writes. After a core reset that sample gives no output. After a ring reset it and every sample before it complete. The stream after each reset (nine 24-sample frames and a full frame) shows what the banks kept.
   * - First access after each reset
     - all three
     - A sample offered from before the release, so that ``in_valid`` is high at the first core edges after it, is not taken. After a ring reset, a packet whose symbol 0 comes at the third ring edge after the release is answered. After a core reset, a ``COEF_WDATA_HI`` write of word 511 whose symbol 3 comes at the first ring edge 2 core cycles and 4 ring cycles after the release is accepted with status 0.
   * - Test mode
     - both_resets
     - With ``scan_mode`` high and ``scan_en`` low: a ring reset and a ``CORE_FLAGS`` write whose symbol 0 comes at the first ring edge after the release (status 0). A core reset released 1 ns after a falling edge of ``core_clk``, which then stays stopped, after which ``STATUS`` reads 0x0012 (``CORE_RESET`` low). A core reset with a ``COEF_WDATA_HI`` write whose symbol 3 comes 4 ring cycles after the release (status 0), a two-frame stream, and both resets with a read of ``ID`` from the first ring edge. ``scan_mode`` is then lowered again.

Each new check was seen to fail on a copy of the RTL with one hand-made
defect, run with ``+verilator+rand+reset+2`` and random seeds 1 and 2, which
gave the same first failure. The table gives the first error of the new
check. Where the ring predictor's own check fails first on the same packet,
its error comes 40 ns earlier.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Defect in the RTL copy
     - Run
     - First error of the new check
   * - ``u_input.streaming`` not reset
     - core_reset
     - ``[357976.0 ns] STATUS in a core reset with core_clk stopped: register 0x02 reads 0x001e, expected 0x001a mask 0x003f``
   * - ``u_sequencer.underflow`` not reset
     - core_reset
     - ``[358216.0 ns] CORE_FLAGS in a core reset with core_clk stopped: register 0x03 reads 0x0002, expected 0x0000 mask 0xffff``
   * - ``in_ready`` reset only at a clock edge
     - core_reset
     - ``[357598.9 ns] core reset asserted with core_clk stopped: core ports not at reset values (in_ready 1, out_valid 0, out_i 0000, out_q 0000)``
   * - ``ring_out`` reset only at a clock edge
     - ring_reset
     - ``[286.0 ns] ring reset asserted from the power-up state: ring_out 1/23, expected the idle symbol``, then ``[356148.2 ns] ring reset asserted with ring_clk stopped: ring_out 1/84, expected the idle symbol``
   * - The same
     - both_resets
     - ``[310402.6 ns] both resets asserted with both clocks stopped: ring_out 1/84, expected the idle symbol``
   * - Three-flop reset synchronizers
     - both_resets
     - ``[311109.0 ns] ID read from the first ring edge after both resets: got 0xdb66, expected 0x5fb0``
   * - The ring sees the core's reset end 5 ring cycles late
     - core_reset
     - ``[358896.0 ns] status of a coefficient write in the first ring cycle allowed after the core reset: got 0x1, expected 0x0``
   * - The bridge request kept through a core reset
     - core_reset
     - ``[408896.0 ns] STATUS after a core reset at cycle 2 of an ENABLE write: register 0x02 reads 0x0013, expected 0x0010 mask 0x0039``
   * - Slot issue stopped when the core sees a ring reset
     - ring_reset
     - ``[483374.7 ns] out_valid low where position 11 completes (latency 8)``, in the bank-update case (the run fails first at 267690.6 ns)
   * - ``ENABLE`` reset to 1 and ``CLEARING`` to 0
     - both_resets
     - ``[311181.8 ns] samples taken in the first core cycles after both resets: got 0x1, expected 0x0``
   * - ``scan_mode`` at 0 in ``u_core_reset``
     - both_resets
     - ``[579629.0 ns] test mode: STATUS after a core reset that ended with core_clk stopped: register 0x02 reads 0x001a, expected 0x0012 mask 0x003f``
   * - ``scan_mode`` at 0 in ``u_ring_reset``
     - both_resets
     - ``[577829.0 ns] test mode: status of a write taken from the first ring edge after the ring reset: got 0x5a, expected 0x0``

The sign-off mutant check was run on all six revisions with the default
draw and with ``+verilator+rand+reset+2 +verilator+seed+N`` (N equal to the
run's ``+seed``) added to every bench entry for that check alone. Each
revision caught 30 of 30 mutants (2 set aside) and 19 of 20 in control logic.
The lost resets of the streaming state and of ``UNDERFLOW`` now fail the
core_reset run with the two ``core_clk stopped`` errors above, at the same
times in the base revisions and 40 ns later in the final ones. The lost reset of ``u_sequencer.slot_phase`` is the one survivor, in
every revision, and passes every run as it must (see `What is not covered`_).
The test-mode part also reaches the test-mode arm of the reset synchronizer,
the one branch that the runs had missed: the sign-off coverage check of the
base revision gives 345 of 345 lines and 181 of 181 branches. No defect was found that only the core-reset
part of the bank-update case catches. The specification clears the banks at
every enable, so a core reset can leave its mark at the ports only through
the outputs and ``in_ready`` during and right after it, which the per-cycle
checks already cover.

Figures
-------

The workload run prints the throughput and latency measured over its
streaming window, from the first sample taken to the last output. The
throughput is the count of samples over the cycles of the window, times
the core period of the build, and the latency is the largest count of
cycles measured:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Line
     - Meaning
   * - ``FIGURE in_msps``
     - Samples taken per microsecond over the stream (39.370 at 12.7 ns)
   * - ``FIGURE out_msps``
     - Outputs per microsecond over the stream
   * - ``FIGURE latency_cycles``
     - Largest number of cycles from the edge that took a sample to the edge that drove its output
   * - ``FIGURE stream_start_ns``, ``stream_end_ns``
     - Bounds of the stream, for the power window

Tap sets
--------

``scripts/gen_taps.py`` writes three sets to ``tests/cases/``. Each file
holds the 512 coefficient words, word w being ``h[w] | h[w + 512] << 16``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Prototype
   * - ``taps_lowpass.hex``
     - Kaiser-windowed sinc (beta 4) for 256 branches, cutoff at 0.8 of half a channel, scaled so that the worst branch sums to full scale. The cutoff keeps the sinc zeros off the branch boundaries, so that the taps near positions 255 and 0 stay large.
   * - ``taps_fullscale.hex``
     - -32768, 32767 and random codes in turn, for saturation
   * - ``taps_distinct.hex``
     - Distinct codes of magnitude 4,096 or more, so that a wrong tap index always shows

Regenerate them with ``python3 scripts/gen_taps.py`` from the project root,
and commit the script and its outputs together.

SRAM models
-----------

``tb/models`` holds models of ``sky130_sram_1kbyte_1rw1r_32x256_8`` and
``sky130_sram_2kbyte_1rw1r_32x512_8`` with the kit's port names. They take
their inputs at the rising edge, give read data 3 ns after the falling edge
and hold it until 0.5 ns after the next rising edge, and make it unknown in
between. A read of a word that port 0 writes at the same edge returns
unknown data, and the contents start unknown. The models also check the
usage rules of `Checks`_. In a two-state simulator,
unknown is a word drawn from the run's seed (``$urandom``, which
``+verilator+seed`` seeds in Verilator). A design that reads its banks at
the wrong time, or reads and writes one word in one cycle, therefore gives
wrong outputs.

``make sram-models-check`` builds both models with a small testbench of
their own (``tb/models/sram_models_tb.sv``) and runs it with seeds 1 and 2.
It fails if a read that meets a write of its word returns the old or the
new word, if a word is wrong after the write, or if the start word or the
colliding word is the same for both seeds, and it arms the usage rules
and requires each macro to report a read during a core reset, a read that
meets a write of its word and a write while idle exactly once, and a write
and a read of two words not at all. It was seen to fail on a copy
of the models that ignores the collision (``bank read that meets a write:
0x9abcdef0 is the old or the new word``, at 84 ns), on one whose unknown
word is a constant (``the START words are the same for seeds 1 and 2``),
and on one without the idle rule (``write while idle: 4 rule violations in
all, expected 6``, at 204 ns).

Running the bench
-----------------

Run the bench from the project root. With Verilator, for the base revision:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -Itb --top-module limpet_sfb_tb \
       -DFUNCTIONAL -DUNIT_DELAY= $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
       $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
       rtl/*.v tb/models/sfb_sram_rules_pkg.sv tb/models/*.v tb/sfb_model.sv tb/sfb_tb_pkg.sv tb/limpet_sfb_tb.sv \
       --Mdir build/tb/base -o sim
   build/tb/base/sim +test=workload +seed=1 +verilator+rand+reset+2 +verilator+seed+1 +period_ns=12.7

Add ``-DSFB_FINAL`` for the final revision. The cell library is needed only
for the clock-gate cell that the RTL instantiates. The build takes under a
minute, and all eleven runs take about 4 s together. ``make bench-4state REV=base`` (or ``REV=final``) runs every entry of the
bench in the four-state simulator of tools/README.rst, with the same file
list and plusargs, and the landing checks run it for both revisions. Sign-off runs the bench from the ``bench`` section of
``designs/base.json`` and ``designs/final.json``.

To reproduce a failure, run the same plusargs again: the run is
deterministic, its start state included. Errors are printed as ``ERROR [time] text``, the first 40 in
full, and a run stops after 400.

Start state
-----------

Every two-state run starts every flip-flop of the RTL, and every variable
of the bench without an initial value, from a value drawn from its seed:
each entry in the ``bench`` sections of ``designs/`` carries
``+verilator+rand+reset+2 +verilator+seed+N``, with N the run's ``+seed``
(the first seed for the combined run of the ECO 2 revisions). The SRAM
models draw their contents from the same seed. The bench gives every
variable that it reads an initial value. The four-state simulator starts
every register and SRAM word at X, and the two plusargs have no effect
there.

A random start can hold a reset synchronizer low from the first instant.
The simulator then sees no edge on the synchronized reset, and a register
on a gated clock keeps its random value while its reset is asserted, which
a register in silicon would not do. Every run but both_resets therefore
releases both resets at time 0 and asserts them once each synchronizer has
seen its clock, with the checks, the source and the ring controller idle
until then. The wait is the least whole number of both periods that
covers the ring clock's phase, 2.5 ring cycles and 2.5 core cycles (5080 ns
at the nominal periods, 160 ns at 10 and 40 ns, 3810 ns at 12.7 and
30 ns), so the run then finds the clocks in the phase that the seed gave
them at time 0. Note that no run asserts a reset before its clock starts
any more.

The sign-off runs of ``base`` with this start, ``signoff run
signoff/limpet_sfb.toml -D variant=base --only bench,coverage,mutants``,
still reach 100% of lines and 99.45% of branches and catch 28 of 30
mutants and 19 of 20 in control. The three survivors are the lost resets
of the streaming state, of ``UNDERFLOW`` and of the sequencer's slot phase
(`What is not covered`_), which the random start does not reveal either.

The random start was seen to reach the RTL on a copy of ``base`` without
the reset of ``out_i`` and ``out_q``. From a zero start, 8 of the 11 runs
passed on it (only core_reset, ring_reset and both_resets, which reset the
core in mid-stream, failed). From the random start every run failed at
its first check in the power-up reset, the workload run with ``outputs
not at reset values during core reset (valid 0, I 0cdc, Q 0f47)`` at
5092.7 ns. In the four-state simulator the same copy failed the workload
run at the first check after the assertion, at 5092.7 ns, with ``unknown
value on a core output``. A copy without the reset of ``out_valid`` passed
every run from both starts, because that register takes its input again at
the first edge of its clock in the reset.

Other clock periods
-------------------

The bench takes the two periods and the latency from defines, with the
release values as defaults: ``SFB_CORE_PERIOD_NS`` (12.7),
``SFB_RING_PERIOD_NS`` (40.0) and ``SFB_LATENCY`` (8, or 10 with
``SFB_FINAL``, so the ECO revisions take their release revision's).
Sign-off appends ``+period_ns=12.7`` to every run, and a run whose
``+period_ns`` differs from ``SFB_CORE_PERIOD_NS`` by more than 0.5 ps
fails at time 0 (``+period_ns=12.7000 differs from the core period of the
build, 10.0000 ns``). Every time in the bench follows from the two
periods, C and R, and the bench prints the windows at the start of each
run. The rules are those of the interface specification, section At
other clock periods, except for ``BRIDGE_BUSY``. There the bench keeps an
older rule, 5 + 2 ceil(2C/R) to 9 + 2 ceil(3C/R) ring cycles, which
contains the specified window at every pair of periods that the bench
runs (12.7 and 40 ns, 10 and 40 ns, 12.7 and 30 ns). Check that it still
does before you run the bench at other periods.

.. list-table::
   :header-rows: 1
   :widths: 46 36 18

   * - Value
     - Rule
     - At 12.7 and 40 ns
   * - Least reset length, and both resets of both_resets
     - the longer of 4 R and 12 C
     - 160 ns
   * - Other reset lengths
     - the least length and 0 to 80 steps of R/40, drawn from the seed
     - 160 to 240 ns
   * - Power-up hold
     - the least length and 6 R (3.5 R in the ring run)
     - 400 ns (300 ns)
   * - Edge A, core cycles after symbol 3
     - floor(R/C) + 2 to ceil(R/C) + 4
     - 5 to 8
   * - First ``in_ready`` after an enable, core cycles after symbol 3
     - first A + 253 to last A + 272
     - 258 to 280
   * - ``in_ready`` low after a disable
     - within last A + 5 core cycles
     - 13
   * - ``BRIDGE_BUSY``, ring cycles after symbol 3
     - 5 + 2 ceil(2C/R) to 9 + 2 ceil(3C/R)
     - 7 to 11
   * - Spacing of core-owned writes, idles per word of a load
     - longest busy time and one ring cycle, 7 fewer idles
     - 12 cycles, 4 idles
   * - Reset after the ring edge of a symbol, release after a falling ring edge
     - R/8 and R/40, on a 10 ps grid
     - 5 ns and 1 ns
   * - Watchdog
     - the longer of 100,000 R and 310,000 C
     - 4 ms
   * - Ring clock phase
     - (3.0 + 1.3 k) C / 12.7 on a 10 ps grid, and 13.7 ps, with k from 0 to 20 drawn from the seed
     - 3.014 to 29.014 ns

For the periods run here every half period and every delay of the bench
lies on the 10 ps grid, and the 13.7 ps keep every ring edge off it. No
ring edge therefore meets a core edge, also at 10 ns against 40 ns, where
the ratio is exactly 4 and the phase that the seed gives holds for the
whole run. Choose periods whose halves are multiples of 10 ps. A run fails
with ``core_clk and ring_clk edges coincide`` where an edge of one clock
meets an edge of the other: a copy of the bench without the 13.7 ps failed
so in the workload run of ``base`` at 533.4 ns, and 39 times more.

The ``IQ_*`` window of the final revision (old value up to 5 core cycles
after symbol 3, new from 16) and the windows and delays of the iq_swap and
offset_binary runs keep their nominal figures. They are narrower than the
rule where edge A may come at 4 core cycles (core 12.7 ns with ring
30 ns), but wherever the outputs fixed edge A it came at 5 to 7 cycles,
and every run passed with them.

``make bench-clocks`` builds and runs the bench of every revision at core
10 ns with ring 40 ns, and at core 12.7 ns with ring 30 ns, each in
``build/bench_clocks/REV_CORExRING`` (``make bench-clocks-base_10x40``
runs one). It also runs both fast grades at core 12.7 ns with ring 40 ns
(``make bench-clocks-fast_12.7x40`` and ``make
bench-clocks-fast_lp_12.7x40``, `The fast grade`_ and `The low-power fast
grade`_). It runs every
entry of the revision's ``bench`` section with ``+period_ns`` set to the
core period, and prints each run's result, its check count and the
workload's figures. Other periods are given as
``BENCH_CLOCK_RATIOS="8x32 12.7x40"``, and for the fast grades as
``BENCH_CLOCK_FAST_RATIOS``.

All six revisions pass every run at both ratios, from the random start,
in ``make bench-clocks THREADS=3`` on commit b6a7b76 from empty build
folders: 140 runs in 12 builds, 8 minutes 49 seconds in all, of which the
builds took 23 to 67 s each and the runs of a build 3 to 7 s. The two
ratios are therefore not among the landing checks. At the nominal
periods the sign-off ``bench`` check passes all six revisions with the
same bench and designs (commit 5652032), and ``make bench-4state`` passes
every run of all six in the four-state simulator. The
workload run printed these figures, the same in both revisions of a pair:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Periods (core, ring), run
     - ``in_msps``
     - ``out_msps``
     - ``latency_cycles``, base revisions
     - ``latency_cycles``, final revisions
   * - 12.7 ns, 40 ns, sign-off ``bench``
     - 39.370
     - 39.370
     - 8
     - 10
   * - 10 ns, 40 ns, ``make bench-clocks``
     - 50.000
     - 50.000
     - 8
     - 10
   * - 12.7 ns, 30 ns, ``make bench-clocks``
     - 39.370
     - 39.370
     - 8
     - 10

The offset_binary runs fixed edge A at 6 or 7 core cycles after symbol 3
at the nominal periods, at 7 at core 10 ns with ring 40 ns, and at 5 or 6
at core 12.7 ns with ring 30 ns, which is the request's ring cycle and
three core cycles in each case. At ring 30 ns the ring run saw writes 9
ring cycles apart refused for ``OVERRUN``, where at 40 ns only those 7
apart were, since the bridge's crossings into the core take more ring
cycles there.

I/Q swap in the ECO revisions
-----------------------------

The ECO revisions ``base_eco1`` and ``final_eco1`` add ``CONTROL`` bit 1,
``IQ_SWAP``, which exchanges I and Q of every completed sum ahead of the
correction and the output rounding (interface specification, section I/Q
swap). The bench knows the bit when it is compiled with the define
``SFB_ECO1``. Without the define it is the release 1.0 bench, and every run
prints exactly what it printed before. ``make eco-sources`` copies the RTL and
the bench to ``build/eco1/`` and applies ``eco/rtl.patch`` and
``eco/bench.patch`` there. The sign-off designs of the ECO revisions read that
copy, add ``SFB_ECO1``, and run ``+test=iq_swap +seed=12`` after the eleven
release runs, which keep their seeds.

How the bench predicts the bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring's copy of ``CONTROL`` holds bits 1 and 0. An accepted write sets
both, and a write refused with any status changes neither. Every accepted
``CONTROL`` write also sets the core's bit, so the bench compares each output
with the setting that the core holds at the output's ``out_valid`` edge. Where
the bench places edge A from the clocks, the setting changes exactly at A + 2
(A + 4 in ``final_eco1``), as `Edge A of a bridged write`_ describes. Otherwise
the specification places that edge in a window, which the bench allows as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Outputs, counted in core cycles from the event
   * - Accepted ``CONTROL`` write, from the ring edge of symbol 3
     - Old setting before 7 cycles (9 in ``final_eco1``), new setting from 10 (12), a single change in between
   * - Ring reset, from its assertion
     - Setting cleared from 5 cycles on (7 in ``final_eco1``), which is 3 cycles to see the reset and the stages after the core's bit
   * - Core reset
     - Outputs held at zero, bit cleared at once

Every output is compared whole against both settings, with either ``IQ_*``
value where the ``IQ_*`` window allows both. An output that matches neither
is an error, and the bench names an output of which one half is swapped and
the other is not. Inside the window the old setting is accepted only until
the first output that shows the new one. In ``final_eco1`` the model
(``output_swapped``) exchanges the sums and then applies the correction of
the final revision, so ``IQ_GAIN``, ``IQ_PHASE`` and ``IQ_DC_Q`` act on the
sum that leaves on ``out_q``.

Only an output whose two settings give different values tells the settings
apart. The bench counts those outputs, and the run requires a least number of
them wherever it claims that outputs are swapped or not swapped, so that a
stream of small or equal values cannot pass unchecked.

The ring run writes ``CONTROL`` = 0xFFFE while ``ENABLE`` is 0. In the ECO
revisions this stores ``IQ_SWAP``, so the run expects 0x0002 at its three
reads of ``CONTROL`` that follow, including the one after ``ENABLE`` is
refused for ``COEF_STALE``, since a refused write changes neither bit. The
next enable writes 0x0001 and clears the bit again. No other release run
writes bit 1.

The iq_swap run
~~~~~~~~~~~~~~~

The run loads the low-pass tap set and works through the cases below in this
order. Outputs, ``in_ready`` and ``ring_out`` are checked in every cycle
throughout, as in every run.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Case
     - Stimulus
     - Checks
   * - Feature probe
     - ``CONTROL`` = 0x0002, then 0x0000, then 0x0003, after power-up and with ``COEF_STALE`` set
     - ``ID`` reads 0x5FB0 (0x5FB1 in ``final_eco1``) before and after. 0x0002 is accepted and reads back 0x0002, ``STATUS`` shows no enable. 0x0003 is refused with status 3, and ``CONTROL`` stays 0x0000.
   * - Set while disabled
     - 0x0002 while disabled, 100 cycles later an enable with 0x0003, then 3 frames
     - Every output swapped, at least 230 telling the settings apart in each frame. A core register on a gated clock misses both commands and fails here.
   * - Changes while streaming
     - 8 writes alternating 0x0001 and 0x0003 at random times in a full-rate stream of 8 frames. After each, a ``CORE_FLAGS`` write with the other value of bit 1.
     - Each output whole. The change falls between two consecutive outputs, inside the window, and stays. ``STATUS`` reads ``ENABLED`` and ``STREAMING`` with ``CLEARING`` low, ``in_ready`` keeps its alternation (a clear would lower it), ``CORE_FLAGS`` shows neither flag, no sample is dropped and every sample taken gives its output. ``CONTROL`` reads the last ``CONTROL`` write after the ``CORE_FLAGS`` write.
   * - Changes with gaps
     - 12 more writes while the source leaves 40% of the slots empty
     - As above. The gaps move the outputs against the core edge that applies the write, so that outputs also fall on the other cycles of the window.
   * - Disable with the bit
     - 0x0002 while streaming
     - The block disables as after 0x0000, the outputs in flight stay swapped, ``STATUS`` reads disabled, ``CONTROL`` reads 0x0002.
   * - During the clear
     - An enable with 0x0001, then 0x0003 during its clear, then 2 frames
     - ``in_ready`` rises 258 to 280 core cycles after the first write (a second clear would come later), every output swapped.
   * - Ring reset, disabled
     - Bit set, ring reset held 160 to 240 ns. A read header at the second ring edge after the release, a read of ``CONTROL`` at the third, the first edge that the node takes.
     - The header at the second edge is not taken. ``CONTROL`` reads 0. After word 511 is rewritten and the block is enabled with 0x0001, a frame is not swapped.
   * - Ring reset, streaming
     - Bit set and streaming, ring reset at a random cycle. A read of ``CONTROL`` at the first edge that the node takes, and a write of 0x0002 right behind it.
     - The outputs of the samples in flight are not swapped once the window has passed (4 seen). ``CONTROL`` reads 0, the write is accepted although ``COEF_STALE`` is set, and ``CONTROL`` then reads 0x0002. After a new enable with 0x0003 the outputs are swapped.
   * - Core reset, streaming
     - Bit set and streaming, core reset at a random cycle. Fresh frames offered from the first core cycle after the release. A read of ``CONTROL`` whose symbol 2 comes in the first ring cycle after the release.
     - Outputs at zero during the reset. ``CONTROL`` reads 0. No sample is taken while disabled. After word 511 and an enable with 0x0001, the first sample is taken one edge after ``in_ready`` rises, it is a frame start, and the outputs are not swapped.
   * - Core reset, disabled
     - Bit set, core reset. A write of 0x0002 whose symbol 3 comes in the first ring cycle after the release, and frames offered from the first core cycle.
     - ``CONTROL`` reads 0 during the reset. The write is refused with status 1 and ``CONTROL`` stays 0. The stream restarts one edge after ``in_ready`` rises and is not swapped.
   * - Correction with the bit
     - In ``final_eco1``, ``IQ_GAIN`` 16384 ± 1500 to 5000, ``IQ_PHASE`` ± 800 to 3000, both offsets ± 300 to 3000. 2 frames with the bit clear, then 0x0003 and 0x0001 while streaming, and an ``IQ_DC_Q`` write between them.
     - Every output equals the correction of the swapped sum. At least 300 swapped outputs would differ if the swap came after the correction (455 seen). ``IQ_*`` reads back unchanged. In ``base_eco1`` the run notes that this case is skipped.

Results
~~~~~~~

All runs were made on the patched copy in ``build/eco1/``. The two-state runs
are those of the sign-off ``bench`` check, and the four-state runs those of
``make bench-4state``.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Run
     - ``base_eco1`` checks
     - ``final_eco1`` checks
     - Two-state
     - Four-state
   * - workload
     - 88,486
     - 89,044
     - pass, pass
     - pass, pass
   * - impulse
     - 99,061
     - 99,061
     - pass, pass
     - pass, pass
   * - framing
     - 312,347
     - 312,367
     - pass, pass
     - pass, pass
   * - enable
     - 99,290
     - 99,353
     - pass, pass
     - pass, pass
   * - stalls
     - 94,758
     - 94,758
     - pass, pass
     - pass, pass
   * - saturation
     - 84,512
     - 94,669
     - pass, pass
     - pass, pass
   * - ring
     - 108,210
     - 109,050
     - pass, pass
     - pass, pass
   * - core_reset
     - 88,836
     - 88,846
     - pass, pass
     - pass, pass
   * - ring_reset
     - 86,534
     - 86,544
     - pass, pass
     - pass, pass
   * - both_resets
     - 76,547
     - 76,557
     - pass, pass
     - pass, pass
   * - iq
     - 74,379
     - 89,056
     - pass, pass
     - pass, pass
   * - iq_swap
     - 112,686
     - 128,662
     - pass, pass
     - pass, pass

The two results in each pass column are ``base_eco1`` and ``final_eco1``. The
twelve two-state runs take about 4 s of simulation together. The workload run
still prints the figures, the same as in release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``base_eco1``
     - ``final_eco1``
   * - ``in_msps``
     - 39.370
     - 39.370
   * - ``out_msps``
     - 39.370
     - 39.370
   * - ``latency_cycles``
     - 8
     - 10

With ``IQ_SWAP`` set the latency is the same, since every output of the
iq_swap run is due exactly ``LATENCY`` cycles after its sample.

At full rate the writes of the iq_swap run placed the last old output 6 to 8
core cycles after the ring edge of symbol 3 and the first new one 8 to 10
cycles after it in ``base_eco1``, and at 8 or 9 against 10 or 11 cycles in
``final_eco1``. Since the first new output comes at A + 2 (A + 4), the core
applied the writes 6 to 8 cycles after symbol 3, inside the specified 5 to 8.

Coverage and mutants come from ``signoff run signoff/limpet_sfb.toml -D
variant=<rev> --only bench,coverage,mutants -j 4``:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``base_eco1``
     - ``final_eco1``
   * - Lines
     - 100% (360 of 360)
     - 100% (417 of 417)
   * - Branches
     - 99.48% (190 of 191)
     - 99.55% (221 of 222)
   * - Mutants, all
     - 28 of 30 (2 set aside)
     - 28 of 30 (2 set aside)
   * - Mutants, control
     - 19 of 20
     - 19 of 20

The branch not taken is the test-mode arm of the reset synchronizer
(``scan_mode`` high), which the bench holds low. The default draw holds no
mutant in the logic of ``IQ_SWAP``. Its three survivors are the lost resets
of the streaming state, of ``UNDERFLOW`` and of the sequencer's slot phase,
which `What is not covered`_ already lists for release 1.0. Two more draws on
``base_eco1`` (``--seed 2`` and ``--seed 3``) reach the new logic three times,
and the bench catches all three:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Draw
     - Mutant
     - Caught by
   * - seed 2
     - A constant bit of the ``CONTROL`` read-back inverted
     - both_resets
   * - seed 3
     - Bit 30 of the unswapped arm of the swap multiplexer inverted
     - both_resets
   * - seed 3
     - The core's bit stuck at 0 where a ``CONTROL`` command loads it
     - iq_swap

The survivors of these two draws also lie in release 1.0 logic that the ECO
does not change: the lost resets of a bank's write and completion flags, a
bank's read enable stuck high, two faults of the coefficient store's command
strobe that repeat a read or write of the same word, a bank's forwarding flag
stuck high and the test-mode arm of a bank's reset synchronizer.

Each check of the iq_swap run was also seen to fail on a copy of the ECO RTL
with one defect. For a register defect the table gives the read check that
fails, which comes 40 ns after the ring predictor's own error on the same
read.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Defect
     - Error of iq_swap in ``base_eco1``
   * - Core's bit on the collector's gated clock
     - ``output at core edge 20533 has IQ_SWAP 0, expected 1 (291 core cycles after the write or reset)``
   * - Multiplexer select inverted
     - ``output at core edge 20533 has IQ_SWAP 0, expected 1 (291 core cycles after the write or reset)``
   * - Only the I half exchanged
     - ``output at core edge 20533 has one half swapped and the other not``
   * - Core's bit loaded from command bit 0
     - ``output at core edge 22447 has IQ_SWAP 1, expected 0 (10 core cycles after the write or reset)``
   * - Core's bit loaded by every core command
     - ``output at core edge 22515 has IQ_SWAP 1, expected 0 (78 core cycles after the write or reset)``
   * - Core's bit kept through a ring reset
     - ``output at core edge 29046 has IQ_SWAP 1, expected 0 (6 core cycles after the write or reset)``
   * - Two more stages before the multiplexer
     - ``output at core edge 22837 has IQ_SWAP 1, expected 0 (10 core cycles after the write or reset)``
   * - 0x0003 while enabled starts a clear
     - ``in_ready 0, expected 1 (one sample every two cycles)``
   * - ``CONTROL`` read-back without bit 1
     - ``CONTROL after the probe: register 0x01 reads 0x0000, expected 0x0002 mask 0xffff``
   * - Read-back with bits 1 and 0 exchanged
     - ``CONTROL after the probe: register 0x01 reads 0x0001, expected 0x0002 mask 0xffff``
   * - Ring copy loaded from write bit 0
     - ``CONTROL after the probe: register 0x01 reads 0x0000, expected 0x0002 mask 0xffff``
   * - Ring copy taken from a refused write
     - ``CONTROL after the refused write: register 0x01 reads 0x0002, expected 0x0000 mask 0xffff``
   * - Ring copy loaded by every core-owned write
     - ``CONTROL after the write of 0x0001 while streaming: register 0x01 reads 0x0003, expected 0x0001 mask 0xffff``
   * - Ring copy kept through a core reset
     - ``CONTROL read in the first ring cycle after the core reset: register 0x01 reads 0x0002, expected 0x0000 mask 0xffff``
   * - Exchange at the output registers, three stages after the core's bit
     - ``output at core edge 22837 has IQ_SWAP 1, expected 0 (10 core cycles after the write or reset)``

``final_eco1`` fails on every one of these copies as well. There the last
copy, whose exchange after the correction comes at the cycle that
``final_eco1`` specifies, is caught by the correction alone:
``output of position 168 (c=2, taken at core edge 35870): got I=-239 Q=175,
expected I=-160 Q=16``.

These errors were printed before the bench placed edge A. Where it places the
write, the ``IQ_SWAP`` error now ends with the output's place against edge A,
as in `Hand mutants`_.

Limits of the run
~~~~~~~~~~~~~~~~~

- After a core reset, and after a ring reset while disabled, no output
  follows without a new ``CONTROL`` write, which sets the bit again. That the
  reset cleared the core's bit is then seen only through the read-back, and
  the streams that follow are checked against the ``CONTROL`` write that
  enables them. Only the ring reset while streaming shows cleared outputs
  without a write.
- The run reads ``CONTROL`` during a core reset only after the ring's copy
  has been cleared, not between the assertion and the first ``ring_clk``
  edge after it.

Offset binary in the ECO 2 revisions
------------------------------------

The ECO 2 revisions ``base_eco2`` and ``final_eco2`` add ``CONTROL`` bit
2, ``OFFSET_BINARY``, which inverts bit 13 of ``out_i`` and ``out_q`` as the
output registers load them (interface specification, section Offset
binary). The bench knows the bit when it is compiled with ``SFB_ECO2``
as well as ``SFB_ECO1``. ``make eco2-sources`` copies the RTL and the bench
to ``build/eco2/`` and applies ECO 1's two patches and then
``eco/rtl_eco2.patch`` and ``eco/bench_eco2.patch``. The sign-off designs
of the ECO 2 revisions read that copy. Their twelfth run is a combined
one, ``+test=iq_swap +seed=12 +then=offset_binary +then_seed=13``: the
iq_swap run exactly as in ECO 1, then the offset_binary run, which starts
from both resets with every reference and count of the bench at its
initial value. The eleven release runs keep their seeds.

ECO 3 has its own bench patch, ``eco/bench_eco3.patch``, which
``make eco3-sources`` applies to the copy of every family after the earlier
patches, followed by ``eco/bench_eco3_eco2.patch`` for the ECO 2 bench
that the fast grades share. With it the bench expects the ring to see a
core reset at the next ``ring_clk`` edge: a core-owned write is refused with
status 1 when ``core_rst_n`` falls before the ring edge that would raise its
request, a ``STATUS`` read whose value the node takes in the ring cycle
of the assertion shows ``CORE_RESET``, the ring's copies of ``CONTROL``,
``IQ_*`` and ``COEF_STALE`` take their reset values exactly at the first
ring edge after the assertion, and ``BRIDGE_BUSY`` is low from the third.
These edges are those of a fall in the first half of a ring cycle, before
the falling edge at which the ring takes its view of the reset, where the
bench's timed reset cases place it. For a fall in the second half the
ring acts one rising edge later. The bench also asserts core resets at
random phases, and passes on all nine revisions with the sample register
(sign-off ``bench``), but no rule of it is written for that later edge.
The reset write test checks the outcome of a write on each side of the
falling edge (doc/test_scripts.rst).

How the bench predicts the bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring's copy of ``CONTROL`` holds bits 1 and 0. An accepted write sets
both, and a write refused with any status changes neither. Every accepted
``CONTROL`` write also sets the core's bit, so the bench compares each output
with the setting that the core holds at the output's ``out_valid`` edge. Where
the bench places edge A from the clocks, the setting changes exactly at A + 2
(A + 4 in ``final_eco1``), as `Edge A of a bridged write`_ describes. Otherwise
the specification places that edge in a window, which the bench allows as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Outputs, counted in core cycles from the event
   * - Accepted ``CONTROL`` write, from the ring edge of symbol 3
     - Old setting before 7 cycles (9 in ``final_eco1``), new setting from 10 (12), a single change in between
   * - Ring reset, from its assertion
     - Setting cleared from 5 cycles on (7 in ``final_eco1``), which is 3 cycles to see the reset and the stages after the core's bit
   * - Core reset
     - Outputs held at zero, bit cleared at once

Every output is compared whole against both settings, with either ``IQ_*``
value where the ``IQ_*`` window allows both. An output that matches neither
is an error, and the bench names an output of which one half is swapped and
the other is not. Inside the window the old setting is accepted only until
the first output that shows the new one. In ``final_eco1`` the model
(``output_swapped``) exchanges the sums and then applies the correction of
the final revision, so ``IQ_GAIN``, ``IQ_PHASE`` and ``IQ_DC_Q`` act on the
sum that leaves on ``out_q``.

Only an output whose two settings give different values tells the settings
apart. The bench counts those outputs, and the run requires a least number of
them wherever it claims that outputs are swapped or not swapped, so that a
stream of small or equal values cannot pass unchecked.

The ring run writes ``CONTROL`` = 0xFFFE while ``ENABLE`` is 0. In the ECO
revisions this stores ``IQ_SWAP``, so the run expects 0x0002 at its three
reads of ``CONTROL`` that follow, including the one after ``ENABLE`` is
refused for ``COEF_STALE``, since a refused write changes neither bit. The
next enable writes 0x0001 and clears the bit again. No other release run
writes bit 1.

The iq_swap run
~~~~~~~~~~~~~~~

The run loads the low-pass tap set and works through the cases below in this
order. Outputs, ``in_ready`` and ``ring_out`` are checked in every cycle
throughout, as in every run.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Case
     - Stimulus
     - Checks
   * - Feature probe
     - ``CONTROL`` = 0x0002, then 0x0000, then 0x0003, after power-up and with ``COEF_STALE`` set
     - ``ID`` reads 0x5FB0 (0x5FB1 in ``final_eco1``) before and after. 0x0002 is accepted and reads back 0x0002, ``STATUS`` shows no enable. 0x0003 is refused with status 3, and ``CONTROL`` stays 0x0000.
   * - Set while disabled
     - 0x0002 while disabled, 100 cycles later an enable with 0x0003, then 3 frames
     - Every output swapped, at least 230 telling the settings apart in each frame. A core register on a gated clock misses both commands and fails here.
   * - Changes while streaming
     - 8 writes alternating 0x0001 and 0x0003 at random times in a full-rate stream of 8 frames. After each, a ``CORE_FLAGS`` write with the other value of bit 1.
     - Each output whole. The change falls between two consecutive outputs, inside the window, and stays. ``STATUS`` reads ``ENABLED`` and ``STREAMING`` with ``CLEARING`` low, ``in_ready`` keeps its alternation (a clear would lower it), ``CORE_FLAGS`` shows neither flag, no sample is dropped and every sample taken gives its output. ``CONTROL`` reads the last ``CONTROL`` write after the ``CORE_FLAGS`` write.
   * - Changes with gaps
     - 12 more writes while the source leaves 40% of the slots empty
     - As above. The gaps move the outputs against the core edge that applies the write, so that outputs also fall on the other cycles of the window.
   * - Disable with the bit
     - 0x0002 while streaming
     - The block disables as after 0x0000, the outputs in flight stay swapped, ``STATUS`` reads disabled, ``CONTROL`` reads 0x0002.
   * - During the clear
     - An enable with 0x0001, then 0x0003 during its clear, then 2 frames
     - ``in_ready`` rises 258 to 280 core cycles after the first write (a second clear would come later), every output swapped.
   * - Ring reset, disabled
     - Bit set, ring reset held 160 to 240 ns. A read header at the second ring edge after the release, a read of ``CONTROL`` at the third, the first edge that the node takes.
     - The header at the second edge is not taken. ``CONTROL`` reads 0. After word 511 is rewritten and the block is enabled with 0x0001, a frame is not swapped.
   * - Ring reset, streaming
     - Bit set and streaming, ring reset at a random cycle. A read of ``CONTROL`` at the first edge that the node takes, and a write of 0x0002 right behind it.
     - The outputs of the samples in flight are not swapped once the window has passed (4 seen). ``CONTROL`` reads 0, the write is accepted although ``COEF_STALE`` is set, and ``CONTROL`` then reads 0x0002. After a new enable with 0x0003 the outputs are swapped.
   * - Core reset, streaming
     - Bit set and streaming, core reset at a random cycle. Fresh frames offered from the first core cycle after the release. A read of ``CONTROL`` whose symbol 2 comes in the first ring cycle after the release.
     - Outputs at zero during the reset. ``CONTROL`` reads 0. No sample is taken while disabled. After word 511 and an enable with 0x0001, the first sample is taken one edge after ``in_ready`` rises, it is a frame start, and the outputs are not swapped.
   * - Core reset, disabled
     - Bit set, core reset. A write of 0x0002 whose symbol 3 comes in the first ring cycle after the release, and frames offered from the first core cycle.
     - ``CONTROL`` reads 0 during the reset. The write is refused with status 1 and ``CONTROL`` stays 0. The stream restarts one edge after ``in_ready`` rises and is not swapped.
   * - Correction with the bit
     - In ``final_eco1``, ``IQ_GAIN`` 16384 ± 1500 to 5000, ``IQ_PHASE`` ± 800 to 3000, both offsets ± 300 to 3000. 2 frames with the bit clear, then 0x0003 and 0x0001 while streaming, and an ``IQ_DC_Q`` write between them.
     - Every output equals the correction of the swapped sum. At least 300 swapped outputs would differ if the swap came after the correction (455 seen). ``IQ_*`` reads back unchanged. In ``base_eco1`` the run notes that this case is skipped.

Results
~~~~~~~

All runs were made on the patched copy in ``build/eco1/``. The two-state runs
are those of the sign-off ``bench`` check, and the four-state runs those of
``make bench-4state``.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Run
     - ``base_eco1`` checks
     - ``final_eco1`` checks
     - Two-state
     - Four-state
   * - workload
     - 88,486
     - 89,044
     - pass, pass
     - pass, pass
   * - impulse
     - 99,061
     - 99,061
     - pass, pass
     - pass, pass
   * - framing
     - 312,347
     - 312,367
     - pass, pass
     - pass, pass
   * - enable
     - 99,290
     - 99,353
     - pass, pass
     - pass, pass
   * - stalls
     - 94,758
     - 94,758
     - pass, pass
     - pass, pass
   * - saturation
     - 84,512
     - 94,669
     - pass, pass
     - pass, pass
   * - ring
     - 108,210
     - 109,050
     - pass, pass
     - pass, pass
   * - core_reset
     - 88,836
     - 88,846
     - pass, pass
     - pass, pass
   * - ring_reset
     - 86,534
     - 86,544
     - pass, pass
     - pass, pass
   * - both_resets
     - 76,547
     - 76,557
     - pass, pass
     - pass, pass
   * - iq
     - 74,379
     - 89,056
     - pass, pass
     - pass, pass
   * - iq_swap
     - 112,686
     - 128,662
     - pass, pass
     - pass, pass

The two results in each pass column are ``base_eco1`` and ``final_eco1``. The
twelve two-state runs take about 4 s of simulation together. The workload run
still prints the figures, the same as in release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``base_eco1``
     - ``final_eco1``
   * - ``in_msps``
     - 39.370
     - 39.370
   * - ``out_msps``
     - 39.370
     - 39.370
   * - ``latency_cycles``
     - 8
     - 10

With ``IQ_SWAP`` set the latency is the same, since every output of the
iq_swap run is due exactly ``LATENCY`` cycles after its sample.

At full rate the writes of the iq_swap run placed the last old output 6 to 8
core cycles after the ring edge of symbol 3 and the first new one 8 to 10
cycles after it in ``base_eco1``, and at 8 or 9 against 10 or 11 cycles in
``final_eco1``. Since the first new output comes at A + 2 (A + 4), the core
applied the writes 6 to 8 cycles after symbol 3, inside the specified 5 to 8.

Coverage and mutants come from ``signoff run signoff/limpet_sfb.toml -D
variant=<rev> --only bench,coverage,mutants -j 4``:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``base_eco1``
     - ``final_eco1``
   * - Lines
     - 100% (360 of 360)
     - 100% (417 of 417)
   * - Branches
     - 99.48% (190 of 191)
     - 99.55% (221 of 222)
   * - Mutants, all
     - 28 of 30 (2 set aside)
     - 28 of 30 (2 set aside)
   * - Mutants, control
     - 19 of 20
     - 19 of 20

The branch not taken is the test-mode arm of the reset synchronizer
(``scan_mode`` high), which the bench holds low. The default draw holds no
mutant in the logic of ``IQ_SWAP``. Its three survivors are the lost resets
of the streaming state, of ``UNDERFLOW`` and of the sequencer's slot phase,
which `What is not covered`_ already lists for release 1.0. Two more draws on
``base_eco1`` (``--seed 2`` and ``--seed 3``) reach the new logic three times,
and the bench catches all three:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Draw
     - Mutant
     - Caught by
   * - seed 2
     - A constant bit of the ``CONTROL`` read-back inverted
     - both_resets
   * - seed 3
     - Bit 30 of the unswapped arm of the swap multiplexer inverted
     - both_resets
   * - seed 3
     - The core's bit stuck at 0 where a ``CONTROL`` command loads it
     - iq_swap

The survivors of these two draws also lie in release 1.0 logic that the ECO
does not change: the lost resets of a bank's write and completion flags, a
bank's read enable stuck high, two faults of the coefficient store's command
strobe that repeat a read or write of the same word, a bank's forwarding flag
stuck high and the test-mode arm of a bank's reset synchronizer.

Each check of the iq_swap run was also seen to fail on a copy of the ECO RTL
with one defect. For a register defect the table gives the read check that
fails, which comes 40 ns after the ring predictor's own error on the same
read.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Defect
     - Error of iq_swap in ``base_eco1``
   * - Core's bit on the collector's gated clock
     - ``output at core edge 20533 has IQ_SWAP 0, expected 1 (291 core cycles after the write or reset)``
   * - Multiplexer select inverted
     - ``output at core edge 20533 has IQ_SWAP 0, expected 1 (291 core cycles after the write or reset)``
   * - Only the I half exchanged
     - ``output at core edge 20533 has one half swapped and the other not``
   * - Core's bit loaded from command bit 0
     - ``output at core edge 22447 has IQ_SWAP 1, expected 0 (10 core cycles after the write or reset)``
   * - Core's bit loaded by every core command
     - ``output at core edge 22515 has IQ_SWAP 1, expected 0 (78 core cycles after the write or reset)``
   * - Core's bit kept through a ring reset
     - ``output at core edge 29046 has IQ_SWAP 1, expected 0 (6 core cycles after the write or reset)``
   * - Two more stages before the multiplexer
     - ``output at core edge 22837 has IQ_SWAP 1, expected 0 (10 core cycles after the write or reset)``
   * - 0x0003 while enabled starts a clear
     - ``in_ready 0, expected 1 (one sample every two cycles)``
   * - ``CONTROL`` read-back without bit 1
     - ``CONTROL after the probe: register 0x01 reads 0x0000, expected 0x0002 mask 0xffff``
   * - Read-back with bits 1 and 0 exchanged
     - ``CONTROL after the probe: register 0x01 reads 0x0001, expected 0x0002 mask 0xffff``
   * - Ring copy loaded from write bit 0
     - ``CONTROL after the probe: register 0x01 reads 0x0000, expected 0x0002 mask 0xffff``
   * - Ring copy taken from a refused write
     - ``CONTROL after the refused write: register 0x01 reads 0x0002, expected 0x0000 mask 0xffff``
   * - Ring copy loaded by every core-owned write
     - ``CONTROL after the write of 0x0001 while streaming: register 0x01 reads 0x0003, expected 0x0001 mask 0xffff``
   * - Ring copy kept through a core reset
     - ``CONTROL read in the first ring cycle after the core reset: register 0x01 reads 0x0002, expected 0x0000 mask 0xffff``
   * - Exchange at the output registers, three stages after the core's bit
     - ``output at core edge 22837 has IQ_SWAP 1, expected 0 (10 core cycles after the write or reset)``

``final_eco1`` fails on every one of these copies as well. There the last
copy, whose exchange after the correction comes at the cycle that
``final_eco1`` specifies, is caught by the correction alone:
``output of position 168 (c=2, taken at core edge 35870): got I=-239 Q=175,
expected I=-160 Q=16``.

These errors were printed before the bench placed edge A. Where it places the
write, the ``IQ_SWAP`` error now ends with the output's place against edge A,
as in `Hand mutants`_.

Limits of the run
~~~~~~~~~~~~~~~~~

- After a core reset, and after a ring reset while disabled, no output
  follows without a new ``CONTROL`` write, which sets the bit again. That the
  reset cleared the core's bit is then seen only through the read-back, and
  the streams that follow are checked against the ``CONTROL`` write that
  enables them. Only the ring reset while streaming shows cleared outputs
  without a write.
- The run reads ``CONTROL`` during a core reset only after the ring's copy
  has been cleared, not between the assertion and the first ``ring_clk``
  edge after it.

Offset binary in the ECO 2 revisions
------------------------------------

The ECO 2 revisions ``base_eco2`` and ``final_eco2`` add ``CONTROL`` bit
2, ``OFFSET_BINARY``, which inverts bit 13 of ``out_i`` and ``out_q`` as the
output registers load them (interface specification, section Offset
binary). The bench knows the bit when it is compiled with ``SFB_ECO2``
as well as ``SFB_ECO1``. ``make eco2-sources`` copies the RTL and the bench
to ``build/eco2/`` and applies ECO 1's two patches and then
``eco/rtl_eco2.patch`` and ``eco/bench_eco2.patch``. The sign-off designs
of the ECO 2 revisions read that copy. Their twelfth run is a combined
one, ``+test=iq_swap +seed=12 +then=offset_binary +then_seed=13``: the
iq_swap run exactly as in ECO 1, then the offset_binary run, which starts
from both resets with every reference and count of the bench at its
initial value. The eleven release runs keep their seeds.

ECO 3 has its own bench patch, ``eco/bench_eco3.patch``, which
``make eco3-sources`` applies to the copy of every family after the earlier
patches, followed by ``eco/bench_eco3_eco2.patch`` for the ECO 2 bench
that the fast grades share. With it the bench expects the ring to see a
core reset from the assertion: a core-owned write is refused with status 1
when ``core_rst_n`` falls before the ring edge that would raise its
request, a ``STATUS`` read whose value the node takes in the ring cycle
of the assertion shows ``CORE_RESET``, the ring's copies of ``CONTROL``,
``IQ_*`` and ``COEF_STALE`` take their reset values exactly at the first
ring edge after the assertion, and ``BRIDGE_BUSY`` is low from the third.
This replaces the earlier rule, under which the ring saw the reset 1 to 3
ring cycles after the assertion and undid a write that it had accepted in
between, and the reset cases that were timed for that window now check
the refusal.

How the bench predicts the bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every accepted ``CONTROL`` write sets the core's bit together with
``IQ_SWAP``, and a refused write changes neither. The core applies the
write at its edge A, 5 to 8 core cycles after the ring edge of symbol 3,
and the outputs from edge A + 1 on use the new format. Where the bench
places edge A from the clocks (see `Edge A of a bridged write`_), every
output before A + 1 must have the old format and every later one the new
format. Otherwise the bench checks each output whole, against the formats
that the window allows. In both cases bit 13 is restored before the swap,
the correction and the value are compared, and an output whose two halves
differ in format is an error. For every write that changes the format, the
bench also keeps the set of edges A that the outputs seen so far allow,
narrowed by the format and, where the same write changes ``IQ_SWAP``, by the
swap setting of each output (from A + 2, or A + 4 in ``final_eco2``). A
write whose outputs leave no edge A in 5 to 8 fails. The run prints the edges
that are left beside the edge A placed from the clocks, and requires at least
8 writes whose outputs fix A to a single core cycle.

The offset_binary run
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Checks
   * - Probe while disabled
     - ``ID`` unchanged before and after, 0x0004 accepted and read back, outputs still 0. 0x0005 refused for ``COEF_STALE`` with ``CONTROL`` left at 0x0004. 0xFFFC keeps bits 15:3 at 0, and 0x0006 reads back 0x0006.
   * - Set while idle, then a stream
     - Outputs stay 0 before the first sample, and every output of three frames leaves in offset binary.
   * - Changes while streaming
     - 12 writes that flip bit 2 (and ``IQ_SWAP`` in 70% of them) while streaming at full rate, then 12 more with 40% gaps in the source. Each change falls between two consecutive outputs at one edge A in 5 to 8, ``STATUS`` stays enabled, no sample is dropped and every sample taken leaves. Writes of ``CORE_FLAGS`` with bits 2 and 1 set leave ``CONTROL`` alone.
   * - 0x0004 while streaming
     - Disables the block as 0x0000 does, and the outputs in flight (19 in ``base_eco2``) leave in offset binary.
   * - Set during the clear
     - 0x0001 and then 0x0005 during the bank clear, and the stream after it in offset binary.
   * - Ring reset while streaming
     - With the bit set, every output that drains after the reset is checked in offset binary (6 in ``base_eco2``). ``CONTROL`` reads 0x0000 at the first symbol after the reset, while the core keeps its bit; the enable with 0x0001 then streams in two's complement.
   * - Ring reset while disabled
     - ``CONTROL`` reads 0x0000 at the first symbol, and an enable with 0x0005 streams in offset binary.
   * - Core reset while streaming
     - ``CONTROL`` reads 0x0000 from the first ring edge after the assertion and in the first ring cycle after the reset ends, the outputs read 0, and 0x0004 written after the reset leaves them at 0 until the next stream.
   * - Core reset while disabled
     - A read whose value the node takes in the ring cycle of the assertion gives 0x0004, a write whose symbol 3 comes in the first ring cycle after the reset is refused, and the next stream leaves in two's complement.
   * - Correction (``final_eco2`` only)
     - Gain, phase and both offsets away from their reset values, a stream in offset binary and six format changes while corrected, with ``IQ_DC_Q`` rewritten between them. The ``IQ_*`` registers read back unchanged. In ``base_eco2`` the run notes that this case is skipped.

Results
~~~~~~~

All runs were made on the copy in ``build/eco2/``, in the sign-off
``bench`` check (two-state) and in ``make bench-4state`` (four-state), in
a CI run of commit 66ab169. The two results in each pass column are
``base_eco2`` and ``final_eco2``. Every earlier run gives exactly the
check count of its ECO 1 run, since with the bit clear the bench checks
the same values.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Run
     - ``base_eco2`` checks
     - ``final_eco2`` checks
     - Two-state
     - Four-state
   * - workload
     - 88,486
     - 89,044
     - pass, pass
     - pass, pass
   * - impulse
     - 99,061
     - 99,061
     - pass, pass
     - pass, pass
   * - framing
     - 312,347
     - 312,367
     - pass, pass
     - pass, pass
   * - enable
     - 99,290
     - 99,353
     - pass, pass
     - pass, pass
   * - stalls
     - 94,758
     - 94,758
     - pass, pass
     - pass, pass
   * - saturation
     - 84,512
     - 94,669
     - pass, pass
     - pass, pass
   * - ring
     - 108,210
     - 109,050
     - pass, pass
     - pass, pass
   * - core_reset
     - 88,836
     - 88,846
     - pass, pass
     - pass, pass
   * - ring_reset
     - 86,534
     - 86,544
     - pass, pass
     - pass, pass
   * - both_resets
     - 76,547
     - 76,557
     - pass, pass
     - pass, pass
   * - iq
     - 74,379
     - 89,056
     - pass, pass
     - pass, pass
   * - iq_swap
     - 112,686
     - 128,662
     - pass, pass
     - pass, pass
   * - offset_binary
     - 114,842
     - 133,016
     - pass, pass
     - pass, pass

The workload run prints 39.370 Msps in and out and a latency of 8 cycles
in ``base_eco2`` and 10 in ``final_eco2``. In the offset_binary run of
``base_eco2``, 15 of the 24 writes that changed the format fixed edge A
to one core cycle: 6 cycles after symbol 3 for 12 of them and 7 for 3.
The others left two to four edges between 5 and 8.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``base_eco2``
     - ``final_eco2``
   * - Lines
     - 100% (372 of 372)
     - 100% (429 of 429)
   * - Branches
     - 99.49% (197 of 198)
     - 99.56% (228 of 229)
   * - Mutants, all
     - 28 of 30 (2 set aside)
     - not run
   * - Mutants, control
     - 19 of 20
     - not run

The branch not taken is again the test-mode arm of the reset
synchronizer. The default draw holds no mutant in the logic of
``OFFSET_BINARY``. Three more draws on ``base_eco2`` (``signoff run
signoff/limpet_sfb.toml -D variant=base_eco2 --only mutants --seed N``, N
= 2, 3, 4) reach it once, and the workload run catches it: the command
bit that loads the core's register inverted. Their survivors lie in logic
that ECO 2 does not change: a bank's ``write_valid``,
``completion_valid`` and ``update_valid`` never reset, a bank's
``recent_valid`` and ``read_enable`` stuck high, two faults of the
coefficient store's command strobe, the ``COEF_WDATA_LO`` select stuck
high, a bank's read collision stuck low, the ring node's symbol start
stuck in the low-half test, and the test-mode arm of a bank's reset
synchronizer. The probe cases catch five of them, and the others cannot
show at the ports (section Probe cases for the extra draws).

Limits of the run
~~~~~~~~~~~~~~~~~

- That the core's bit is 0 after a core reset is seen only through the
  read-back and the outputs at 0, since no stream follows without a
  ``CONTROL`` write, which sets the bit again.
- The offset_binary part of the combined run follows the iq_swap part in
  one simulation, so its stimulus differs from a run of
  ``+test=offset_binary +seed=13`` alone.

Edge A of a bridged write
-------------------------

The core applies an accepted write to a core-owned register at one
``core_clk`` edge, edge A, which the interface specification (section
Register bridge) derives from the two clocks. The request rises at the first
``ring_clk`` edge after the one that takes symbol 3, the two synchronizer
flops take it at the next two ``core_clk`` edges, and the core applies the
write at the third. The bench records the time of every edge of both clocks
and counts them for each accepted core-owned write, so it knows edge A as
soon as that edge has passed. Until then every output must have the old
setting, and the new setting starts at exactly the output edge that the table
gives.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Setting
     - Revisions
     - First output with the new value
   * - ``IQ_GAIN``, ``IQ_PHASE``, ``IQ_DC_I``
     - ``final``, ``final_eco1``, ``final_eco2``
     - A + 3
   * - ``IQ_DC_Q``
     - ``final``, ``final_eco1``, ``final_eco2``
     - A + 2
   * - ``IQ_SWAP``
     - ``base_eco1``, ``base_eco2``
     - A + 2
   * - ``IQ_SWAP``
     - ``final_eco1``, ``final_eco2``
     - A + 4
   * - ``OFFSET_BINARY``
     - ``base_eco2``, ``final_eco2``
     - A + 1

A write is left unplaced when a core edge comes within 0.05 ns of the request
edge on either side, because the first flop may take the request at that edge
or at the next one, and when a reset is asserted before A. The outputs of an
unplaced write are checked against the window that `Checks`_ or the section
of its revision gives. At the end of each run the bench prints how many of
these writes it placed, how many core cycles after the ring edge of symbol 3
each edge A came, and in how many ring-to-core phases (the offset of the
request edge from the core edge before it, in 0.1 ns steps). Each write of a
run meets another phase, because the ring period is not a multiple of the core
period, and the seed moves the phase of the whole run.

The runs that change these settings while samples flow require most of their
writes to be placed: 10 of the 12 ``IQ_*`` writes of the iq run, 16 of the 20
``IQ_SWAP`` changes of the iq_swap run and 20 of the 24 format changes of the
offset_binary run. The sign-off ``bench`` check (``signoff run
signoff/limpet_sfb.toml -D variant=REV --only bench``) placed these:

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - Run
     - Revision
     - Writes placed
     - A at +6, +7
     - Phases
   * - iq
     - ``final``
     - 20 of 20
     - 18, 2
     - 19
   * - iq_swap
     - ``base_eco1``
     - 36 of 36
     - 32, 4
     - 33
   * - iq_swap
     - ``final_eco1``
     - 44 of 45
     - 39, 5
     - 37
   * - offset_binary part
     - ``base_eco2``
     - 40 of 41
     - 37, 3
     - 32
   * - offset_binary part
     - ``final_eco2``
     - 54 of 55
     - 44, 10
     - 45

Over all runs of the five revisions that have one of these registers, 510 of
514 writes were placed. At the nominal periods edge A always came 6 or 7 core
cycles after the ring edge of symbol 3, inside the 5 to 8 that the
specification allows for any phase. Every run of all six revisions passes, in
the sign-off ``bench`` check and in ``make bench-4state``, with one check
more than before in each run that counts placed writes (iq 89,057 in
``final``, iq_swap 112,687 and 128,663, offset_binary 114,843 and 133,017).

Hand mutants
~~~~~~~~~~~~

``make hand-mutants`` applies each patch in ``tests/cases/mutants/`` to a copy
of its revision's RTL in ``build/hand_mutants/``, runs the bench run that
``tests/cases/mutants/list.txt`` names for it in the four-state simulator, and
passes only when every run fails with the first error that the list gives.
The unchanged RTL runs first and must pass. ``make hand-mutants-fails`` gives
it a copy that changes only a comment, which survives, and passes only when
the check refuses that copy. The combined run of the ECO 2 revisions is
``+test=iq_swap +seed=12 +then=offset_binary +then_seed=13``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Mutant
     - Revision
     - Run
     - First error
   * - ``OFFSET_BINARY`` one cycle late, the output XOR fed from a copy of the core's bit delayed by one cycle
     - ``base_eco2``
     - combined
     - [717003.9 ns] ``output at core edge 56457 is in offset binary, expected two's complement (8 core cycles after the write or reset, edge A + 1)``
   * -
     - ``final_eco2``
     - combined
     - [785799.8 ns] ``output at core edge 61874 is in offset binary, expected two's complement (7 core cycles after the write or reset, edge A + 1)``
   * - ``OFFSET_BINARY`` one cycle early, the output XOR fed from the command bit in the cycle of the strobe
     - ``base_eco2``
     - combined
     - [722388.7 ns] ``output at core edge 56881 is in two's complement, expected offset binary (6 core cycles after the write or reset, edge A + 0)``
   * -
     - ``final_eco2``
     - combined
     - [776986.0 ns] ``output at core edge 61180 is in two's complement, expected offset binary (6 core cycles after the write or reset, edge A + 0)``
   * - ``IQ_SWAP`` one cycle late, the multiplexer fed from a copy of the core's bit delayed by one cycle
     - ``base_eco1``
     - iq_swap
     - [285051.5 ns] ``output at core edge 22445 has IQ_SWAP 1, expected 0 (8 core cycles after the write or reset, edge A + 2)``
   * -
     - ``final_eco1``
     - iq_swap
     - [287159.7 ns] ``output at core edge 22611 has IQ_SWAP 0, expected 1 (10 core cycles after the write or reset, edge A + 4)``
   * - ``IQ_SWAP`` one cycle early, the multiplexer fed from the command bit in the cycle of the strobe
     - ``base_eco1``
     - iq_swap
     - [287362.9 ns] ``output at core edge 22627 has IQ_SWAP 1, expected 0 (7 core cycles after the write or reset, edge A + 1)``
   * -
     - ``final_eco1``
     - iq_swap
     - [284822.9 ns] ``output at core edge 22427 has IQ_SWAP 0, expected 1 (9 core cycles after the write or reset, edge A + 3)``
   * - ``IQ_*`` write one cycle late, the correction registers loaded from a copy of the command delayed by one cycle
     - ``final``
     - iq
     - [267284.2 ns] ``output at core edge 21046 has the old I/Q correction, the new one is due from edge A + 3 (A = core edge 21043)``
   * - Bank 6's ``write_valid`` without its asynchronous reset, still clocked and loaded
     - ``base``
     - core_reset
     - [269005.0 ns] ``limpet_sfb_tb.dut.gen_bank[6].u_bank.u_ram.u_macro: SRAM rule reset, port selected while core_rst_n is low (csb0 0 web0 0 addr0 54 csb1 1 addr1 55)``
   * -
     - ``base``
     - both_resets
     - [267316.0 ns] the same rule and macro (``addr0 69``)
   * - Bank 7's ``read_enable`` stuck at 1
     - ``base``
     - workload
     - [5543.6 ns] ``limpet_sfb_tb.dut.gen_bank[7].u_bank.u_ram.u_macro: SRAM rule collision, port 1 reads the word that port 0 writes (csb0 0 web0 0 addr0 00 csb1 0 addr1 xx)``
   * - ``read_enable`` at 1 in the logic of bank 5's ``read_select_n``
     - ``base``
     - stalls
     - [5543.6 ns] the same rule in ``gen_bank[5]``
   * - Bank 2's ``read_select_n`` stuck at 0
     - ``base``
     - impulse
     - [5530.9 ns] the same rule in ``gen_bank[2]``
   * - The position compare of bank 2's ``read_collides`` stuck at 0
     - ``base``
     - framing
     - [263544.0 ns] ``limpet_sfb_tb.dut.gen_bank[2].u_bank.u_ram.u_macro: SRAM rule collision, port 1 reads the word that port 0 writes (csb0 0 web0 0 addr0 00 csb1 0 addr1 00)``
   * - ``cmd_strobe`` inverted in the coefficient store's ``load_read``
     - ``base``
     - core_reset
     - [346424.2 ns] ``limpet_sfb_tb.dut.u_coef.u_ram.u_macro: SRAM rule reset, port selected while core_rst_n is low (csb0 0 web0 1 addr0 168 csb1 1 addr1 1ff)``
   * - The overflow test of the fast grade's saturating add reading ``augend[14]`` for the sign, in both places
     - ``fast``
     - saturation
     - [256040.0 ns] ``output of position 0 (c=1, taken at core edge 25594): got I=1 Q=0, expected I=-8192 Q=0``
   * - The last prefix level of the fast grade's saturating add dropped, ``generate_4`` equal to ``generate_3`` in every bit
     - ``fast``
     - saturation
     - [256040.0 ns] ``output of position 0 (c=1, taken at core edge 25594): got I=-8192 Q=-128, expected I=-8192 Q=0``

An early mutant fails where an output falls on the cycle before the one that
the table above gives, and a late one where an output falls on that cycle. At
one output every two cycles about half of the placed writes show it, and each
run has at least 12 such writes. The bench of release 2.0, which checked
only the window, passed five of these nine runs (``make hand-mutants`` on a
copy of commit f4c16c7): both ``IQ_SWAP`` early
mutants, the late one in ``base_eco1``, ``OFFSET_BINARY`` late and early in
``base_eco2``, and the late ``IQ_*`` write. It failed the other four only
through its inferred edge A or a ring reset.

``make hand-mutants`` runs only the four-state simulator. The nine copies were
also built once with the Verilator command of the sign-off ``bench`` check,
and each ends with ``BENCH FAIL`` there with the same first error at the same
time.

The two rows of the fast grade change its prefix adder in every bank. Both
give their first error where the saturation run's first clipped sum leaves
the block. Built with the sign-off bench's Verilator command and defines
(two-state, random start), both copies end with ``BENCH FAIL`` with the same
first error at the same time.

The last seven rows follow drawn survivors that change only how the block
uses its SRAMs (`Checks`_), each written as the drawn netlist behaves. A
stuck read enable fails first in the clear after the power-up reset, where
the read port is selected while the clear writes word 0, and in four states
its address is still unknown there. With the Verilator command of the
sign-off ``bench`` check the three stuck read enables fail the same rule
with a known address (8,502.6 ns, 8,134.4 ns and 6,127.8 ns), and the other
four copies give the same first error at the same time. In the two-state
ring run the ``load_read`` copy fails the idle rule first (300,971.0 ns,
``csb0 0 web0 1 addr0 000``), once the window of a ``COEF_READ`` write has
closed.

Probe cases for the extra draws
-------------------------------

Extra draws of the sign-off mutant check (``signoff run
signoff/limpet_sfb.toml -D variant=REV --only mutants --seed N``, seeds 2
to 6) left survivors in logic that all six revisions share. The cases in
``tb/limpet_sfb_probe_cases.svh`` aim at them. They run at the end of the
framing, ring and core_reset runs, after the other stimulus of those runs,
so every earlier check of those runs sees the same stimulus as before.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Case
     - Run
     - Stimulus and check
   * - Cut reads
     - ring
     - Reads for this node of ``ID``, ``STATUS``, ``COEF_ADDR``, ``COEF_WDATA_LO`` and ``COEF_WDATA_HI``, each cut after the address by an idle, a response header or an idle with bits set. The cutting symbol must leave unchanged.
   * - Writes beside ``COEF_WDATA_LO``
     - ring
     - ``COEF_WDATA_LO`` is read back after writes of ``COEF_ADDR``, ``RING_FLAGS``, ``ID``, an unmapped address, ``CORE_FLAGS``, ``CONTROL`` and ``COEF_READ``, and the word that ``COEF_WDATA_HI`` writes next must read back with that low half.
   * - Sparse runts
     - framing
     - 160 one- and two-sample frames with gaps of 0 to 15 cycles, so that a bank goes idle between two updates of one position. Every output is compared with the model.
   * - Abandoned coefficient write
     - core_reset
     - A ``COEF_WDATA_HI`` write of the inverted word with a core reset 5 ns after the ring edge that takes symbol 3, and with ECO 3's bench patch a second one whose reset comes a ring cycle later, after its request has risen. The first must be refused with status 1, ``COEF_ADDR`` not moved and ``REFUSED`` set. The second is acknowledged with status 0, ``BRIDGE_BUSY`` reads 0 at the third ring edge after the reset, and a ``COEF_READ`` after the reset must return the old word, because the core applies a write no earlier than its fifth edge after symbol 3 and the reset abandons the transfer before that.
   * - End of a core reset
     - core_reset
     - Three pairs of core resets, each released half a core cycle before the core edge that precedes a chosen ring edge, so that this ring edge lies between the two core edges of the synchronizer, at least 2 ns from each. The core's reset ends at the second core edge after the pin, and the ring sees that end through its own two-flop synchronizer. A ``CORE_FLAGS`` write whose symbol 3 is taken at the first ring edge after the end must be refused with status 1, and one at the second ring edge accepted with status 0.

With the cases, the framing, ring and core_reset runs make 319,327, 111,271
and 91,367 checks in ``base`` before ECO 3's bench patch (312,347, 108,210 and 88,836 without them),
and every other run makes the same count as before. Every run of the six
revisions passes in the sign-off ``bench`` check, with the random start
below, and every run of ``base`` passes in ``make bench-4state``. The
simulations of one revision take 2.4 to 3.8 s together.

The draws were rerun on this bench with every run started from a random
state (``+verilator+rand+reset+2 +verilator+seed+K`` added to each plusargs
entry of the design files for these draws only, K = 1, 3, 5 to 14). The first failures below are from the
draws on ``base_eco2``, with the seed of the draw. Line numbers are those of
rtl/.

.. list-table::
   :header-rows: 1
   :widths: 24 26 14 10 26

   * - Mutant
     - Change
     - Case
     - Run
     - First failure
   * - ``sfb_ring_node.v:58``, ``!symbol_start`` stuck at 1 in ``take_low``
     - A start symbol in the place of symbol 2 of a read for this node leaves with the register's low byte
     - Cut reads
     - ring
     - 413,576.0 ns, ``ring_out_data b0, expected 00 mask ff (packet 0 symbol 0)`` (seed 4)
   * - ``sfb_regs.v:208``, ``select_coef_wdata_low`` stuck at 1
     - Every write to this node loads ``COEF_WDATA_LO``
     - Writes beside ``COEF_WDATA_LO``
     - ring
     - 418,816.0 ns, ``ring_out_data 03, expected 51 mask ff (packet 1491 symbol 2)`` (seed 4)
   * - ``sfb_bank.v:158``, bank 6 ``recent_valid`` stuck at 1
     - An update takes the older write register although the bank wrote nothing at the edge before
     - Sparse runts
     - framing
     - 1,196,098.7 ns, ``output of position 0 (c=6, taken at core edge 94173): got I=-3383 Q=4760, expected I=-3272 Q=4327`` (seed 3)
   * - ``sfb_coef_store.v:27``, ``cmd_strobe`` stuck at 1 in ``load_write``
     - The coefficient RAM writes the held command in every core cycle while its operation is a write, also during a core reset
     - Abandoned coefficient write
     - core_reset
     - 342,656.0 ns, ``ring_out_data f0, expected 0f mask ff (packet 1145 symbol 2)`` (seed 2)
   * - ``sfb_reset_sync.v:24``, the core synchronizer's ``scan_mode`` stuck at 1
     - The core's reset ends with its pin
     - End of a core reset
     - core_reset
     - 343,696.0 ns, ``status of a write whose symbol 3 comes at ring edge 1 after the core's reset ends: got 0x0, expected 0x1`` (seed 2)
   * - ``sfb_reset_sync.v:13``, the core synchronizer's ``first_stage`` stuck at 1
     - The core's reset ends one core edge early
     - End of a core reset
     - core_reset
     - 343,696.0 ns, the same error as in the row above (seed 6)

The draws on ``base_eco1`` catch the same mutants with the same first
failures, except bank 6's ``recent_valid``, which the workload run there
catches first (298,107.1 ns, an output of position 0 with c = 6). The
draws on ``base`` and ``final`` at seed 6 catch the ``first_stage`` mutant
at the same time with the same error.

Every draw's counts before and after are in `Mutant draws`_.

Survivors that the ports cannot show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The following survivors change no port under any input that the
specification allows, for the reasons given. The lost resets of
``update_valid``, ``completion_valid`` and ``sum_valid`` were then proved
equivalent from reset, and the response register's load condition from
power-up. The lost ``write_valid`` reset, the extra bank RAM reads and the
repeated coefficient read are caught by the SRAM usage rules (`Checks`_),
and the command-address faults at another clock ratio (`What became of
each survivor`_).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no input shows it
   * - A bank's ``write_valid``, ``update_valid`` or ``completion_valid``, or the collector's ``sum_valid``, never reset
     - A flip-flop whose reset is lost loads its input at every edge of its clock during the reset. The bank's gated clock runs during a core reset, because the clear flag that enables it resets to 1, and the collector's clock runs while ``sum_valid`` is 1. Each input comes from a flip-flop that keeps its reset, so it is 0 from the assertion, and the bit is 0 by the third core edge in reset. A core reset must be held for at least twelve core cycles with both clocks running, and the specification gives no port value before the first reset.
   * - A bank's ``read_enable`` stuck at 1, its ``read_select_n`` stuck at 0, or the position compare of ``read_collides`` stuck at 0
     - These add reads of the bank RAM, whose data no output uses. A read outside a valid update reaches only an update stage that writes and completes nothing. A read that ``read_collides`` would skip belongs to an update whose position the older write register holds, so that register, or the newer one, is selected instead of the RAM word. The SRAM model makes only the read data unknown at a collision, never the word.
   * - ``sfb_coef_store.v:28``, ``cmd_strobe`` inverted in ``load_read``
     - Port 0 of the coefficient RAM reads the held command's word in every cycle while the held command is ``COEF_READ``, except the strobe cycle, and the read-back register follows it. No RAM write can occur while the held command is a read, and ``COEF_RDATA`` takes the word only at the acknowledge, when both designs hold the same word. The lanes use port 0 only for samples taken while enabled. ``COEF_READ`` is refused while ``ENABLE`` is 1, and after a disable or a reset the last sample's taps are read long before the next accepted core-owned write, so the held command is never a read while the lanes need the port.
   * - ``sfb_reg_bridge.v:77``, ``request_pulse`` inverted, or ``cmd_addr[7]`` set by the hold input, in the logic of ``cmd_addr``
     - ``cmd_addr`` differs only from the second ring edge after the one that takes symbol 3, 80 ns after it. The core reads ``cmd_addr`` only in its strobe cycle, at the third core edge after the request's ring edge, which is at most 40 + 3 x 12.7 = 78.1 ns after symbol 3. Only a core period above 13.33 ns, or a ring period below 38.1 ns, would let a strobe see the changed address, and both are outside the specified clocks. At a core period of 13.6 ns, copies of the RTL with either change fail the ring and workload runs, which the unchanged RTL passes.
   * - ``sfb_reg_bridge.v:147``, the condition of ``response_hold`` inverted
     - The response register then follows the read-back register one core cycle late, except at the count of 3. The read-back register changes only after a ``COEF_READ`` strobe and holds the new word from the second core edge after it, before the count reaches 3. The ring takes the response only at the synchronized acknowledge, when both designs hold the same word.

A copy of the RTL in which only bank 0 takes the core reset's pin (the
mutant as its survivor note names it, rather than the whole synchronizer
output) passes every run. Bank 0 then leaves its reset two core edges
early while the sequencer is still in reset, and only writes zero to word
0, which the clear writes again.

Results of release 2.1
----------------------

Every run of the six revisions passed in the release 2.1 run (``make
signoff`` on a clean clone of commit ba63069, runs/release_2_1_signoff.rst),
in the sign-off ``bench`` check (two-state, random start) and in ``make
bench-4state`` (four-state, X start). The table gives each run's check
count, read from the sign-off bench logs of that run. The last row of the
ECO revisions is the iq_swap run, followed in the ECO 2 revisions by the
offset_binary part.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Run
     - ``base``
     - ``final``
     - ``base_eco1``
     - ``final_eco1``
     - ``base_eco2``
     - ``final_eco2``
   * - workload
     - 88,487
     - 89,045
     - 88,487
     - 89,045
     - 88,487
     - 89,045
   * - impulse
     - 99,062
     - 99,062
     - 99,062
     - 99,062
     - 99,062
     - 99,062
   * - framing
     - 319,328
     - 319,358
     - 319,328
     - 319,358
     - 319,328
     - 319,358
   * - enable
     - 99,291
     - 99,354
     - 99,291
     - 99,354
     - 99,291
     - 99,354
   * - stalls
     - 94,759
     - 94,759
     - 94,759
     - 94,759
     - 94,759
     - 94,759
   * - saturation
     - 84,513
     - 94,670
     - 84,513
     - 94,670
     - 84,513
     - 94,670
   * - ring
     - 111,272
     - 112,112
     - 111,272
     - 112,112
     - 111,272
     - 112,112
   * - core_reset
     - 169,174
     - 176,641
     - 169,174
     - 176,641
     - 169,174
     - 176,641
   * - ring_reset
     - 161,306
     - 168,464
     - 161,306
     - 168,464
     - 161,306
     - 168,464
   * - both_resets
     - 160,221
     - 167,820
     - 160,221
     - 167,820
     - 160,221
     - 167,820
   * - iq
     - 74,380
     - 89,058
     - 74,380
     - 89,058
     - 74,380
     - 89,058
   * - iq_swap, offset_binary
     - no such run
     - no such run
     - 112,688
     - 128,664
     - 227,531
     - 261,681

In the same run, ``make bench-clocks`` passed every run of the six
revisions at core 10 ns with ring 40 ns and at core 12.7 ns with ring 30
ns (12 builds, 140 runs), ``make hand-mutants`` caught every hand mutant
with its listed first error, and sign-off's ``faults`` check saw the bench
fail on both planted faults. Coverage is 100% of lines and branches in
every revision, and the default draw catches 30 of 30 mutants and 19 of 20
in control in every revision. The SRAM usage rules reported no violation
in any of these runs, nor in the gate-level runs of sign-off. The check
counts are those of the first release run, of commit a4cfa87, whose bench
had no usage rules, because the rules keep their edges out of the count.

Mutant draws
------------

The table gives every draw of the sign-off mutant check on record for this
bench: the default draw of each revision, seeds 2 to 6 on ``base``,
``final``, ``base_eco1`` and ``base_eco2``, and seeds 5 and 6 on
``final_eco1`` and ``final_eco2``. ``make mutant-draws`` runs them (each
``signoff run signoff/limpet_sfb.toml -D variant=REV --only mutants --seed
N`` with its own ``--out``, three at a time on 4 threads each, 16 minutes
in all) and ``scripts/mutant_draws.py`` prints the table. The counts after
are from that run on commit 6534847, whose bench has the SRAM usage rules
and is the one of this release. The counts before are from the same draws
on the release 2.0 bench (commit f21c94c, zero start), and for the default
draws from the release 2.0 sign-off run. A survivor's text is the one that
sign-off prints, with the file's folder dropped. The sign-off command
(version 1.6d) sets aside, and draws again, a mutant that survives and
changes only a RAM's idle pins, reads that no output uses, the order of
words or scan mode, so a draw may hold other mutants than an earlier draw
of the same seed. Every survivor after is proved equivalent at the ports
or caught at another clock ratio (`What became of each survivor`_). ``make
mutant-draws`` also runs the default draw and seeds 2 to 6 of both fast
grades, from signoff/limpet_sfb_fast.toml and signoff/limpet_sfb_fast_lp.toml
without a variant (`The fast grade`_, `The low-power fast grade`_).

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 10 10 10 38

   * - Revision
     - Seed
     - All, before
     - All
     - Control, before
     - Control
     - Survivors
   * - ``base``
     - default
     - 28 of 30, 2 set aside
     - 30 of 30, 2 set aside
     - 19 of 20
     - 19 of 20
     - ``(control) sfb_sequencer.v:78: u_sequencer.slot_phase is never reset``
   * - ``final``
     - default
     - 28 of 30, 2 set aside
     - 30 of 30, 2 set aside
     - 19 of 20
     - 19 of 20
     - ``(control) sfb_sequencer.v:78: u_sequencer.slot_phase is never reset``
   * - ``base_eco1``
     - default
     - 28 of 30, 2 set aside
     - 30 of 30, 2 set aside
     - 19 of 20
     - 19 of 20
     - ``(control) sfb_sequencer.v:90: u_sequencer.slot_phase is never reset``
   * - ``final_eco1``
     - default
     - 28 of 30, 2 set aside
     - 30 of 30, 2 set aside
     - 19 of 20
     - 19 of 20
     - ``(control) sfb_sequencer.v:90: u_sequencer.slot_phase is never reset``
   * - ``base_eco2``
     - default
     - 28 of 30, 2 set aside
     - 30 of 30, 2 set aside
     - 19 of 20
     - 19 of 20
     - ``(control) sfb_sequencer.v:101: u_sequencer.slot_phase is never reset``
   * - ``final_eco2``
     - default
     - 28 of 30, 2 set aside
     - 30 of 30, 2 set aside
     - 19 of 20
     - 19 of 20
     - ``(control) sfb_sequencer.v:101: u_sequencer.slot_phase is never reset``
   * - ``base``
     - 2
     - 29 of 30, 2 proved
     - 30 of 30, 2 proved
     - 18 of 20, 2 proved, 1 set aside
     - 20 of 20, 2 proved, 1 set aside
     - none
   * - ``base``
     - 3
     - 29 of 30, 1 set aside
     - 30 of 30, 1 set aside
     - 17 of 20, 1 set aside
     - 19 of 20, 1 set aside
     - ``(control) sfb_bank.v:173: gen_bank[3].u_bank.completion_valid is never reset``
   * - ``base``
     - 4
     - 29 of 30, 1 proved, 1 set aside
     - 30 of 30, 1 proved, 1 set aside
     - 15 of 20, 1 proved
     - 18 of 20, 1 proved
     - ``(control) sfb_bank.v:173: gen_bank[4].u_bank.completion_valid is never reset``; ``(control) sfb_bank.v:92: gen_bank[0].u_bank.update_valid is never reset``
   * - ``base``
     - 5
     - 28 of 30, 1 set aside
     - 29 of 30, 1 set aside
     - 18 of 20, 1 set aside
     - 18 of 20, 1 set aside
     - ``(all) sfb_reg_bridge.v:77: u_bridge.request_pulse inverted as the condition of 'if (request_pulse) begin', in the logic of u_bridge.cmd_addr``; ``(control) sfb_reg_bridge.v:147: 'answer_count == ANSWER_COUNT' inverted as the condition of 'response_hold <= coef_rdata;', in the logic of u_bridge.response_hold``; ``(control) sfb_collect.v:45: u_collect.sum_valid is never reset``
   * - ``base``
     - 6
     - 29 of 30, 1 proved, 1 set aside
     - 29 of 30, 1 proved, 1 set aside
     - 17 of 20, 2 set aside
     - 19 of 20, 1 set aside
     - ``(all) sfb_reg_bridge.v:77: u_bridge.cmd_addr[7] stuck at 1 in 'if (request_pulse) begin', in the logic of u_bridge.cmd_addr (Yosys's $mux, pin A, bit 7 of 9)``; ``(control) sfb_reg_bridge.v:77: u_bridge.request_pulse inverted as the condition of 'if (request_pulse) begin', in the logic of u_bridge.cmd_addr``
   * - ``final``
     - 2
     - 29 of 30, 2 proved
     - 30 of 30, 2 proved
     - 18 of 20, 2 proved, 1 set aside
     - 20 of 20, 2 proved, 1 set aside
     - none
   * - ``final``
     - 3
     - 30 of 30, 1 set aside
     - 30 of 30, 1 set aside
     - 18 of 20, 1 set aside
     - 20 of 20, 1 set aside
     - none
   * - ``final``
     - 4
     - 29 of 30, 1 proved, 1 set aside
     - 30 of 30, 1 proved, 1 set aside
     - 15 of 20, 1 proved
     - 18 of 20, 1 proved
     - ``(control) sfb_bank.v:173: gen_bank[4].u_bank.completion_valid is never reset``; ``(control) sfb_bank.v:92: gen_bank[0].u_bank.update_valid is never reset``
   * - ``final``
     - 5
     - 28 of 30, 1 set aside
     - 29 of 30, 1 set aside
     - 18 of 20, 1 set aside
     - 18 of 20, 1 set aside
     - ``(all) sfb_reg_bridge.v:77: u_bridge.request_pulse inverted as the condition of 'if (request_pulse) begin', in the logic of u_bridge.cmd_addr``; ``(control) sfb_reg_bridge.v:147: 'answer_count == ANSWER_COUNT' inverted as the condition of 'response_hold <= coef_rdata;', in the logic of u_bridge.response_hold``; ``(control) sfb_collect.v:45: u_collect.sum_valid is never reset``
   * - ``final``
     - 6
     - 29 of 30, 1 proved, 1 set aside
     - 29 of 30, 1 proved, 1 set aside
     - 17 of 20, 2 set aside
     - 19 of 20, 1 set aside
     - ``(all) sfb_reg_bridge.v:77: u_bridge.cmd_addr[7] stuck at 1 in 'if (request_pulse) begin', in the logic of u_bridge.cmd_addr (Yosys's $mux, pin A, bit 7 of 9)``; ``(control) sfb_reg_bridge.v:77: u_bridge.request_pulse inverted as the condition of 'if (request_pulse) begin', in the logic of u_bridge.cmd_addr``
   * - ``base_eco1``
     - 2
     - 29 of 30, 2 proved
     - 30 of 30, 2 proved
     - 18 of 20, 2 proved, 1 set aside
     - 20 of 20, 2 proved, 1 set aside
     - none
   * - ``base_eco1``
     - 3
     - 29 of 30, 1 set aside
     - 30 of 30, 1 set aside
     - 17 of 20, 1 set aside
     - 19 of 20, 1 set aside
     - ``(control) sfb_bank.v:173: gen_bank[3].u_bank.completion_valid is never reset``
   * - ``base_eco1``
     - 4
     - 29 of 30, 1 proved, 1 set aside
     - 30 of 30, 1 proved, 1 set aside
     - 15 of 20, 1 proved
     - 18 of 20, 1 proved
     - ``(control) sfb_bank.v:173: gen_bank[4].u_bank.completion_valid is never reset``; ``(control) sfb_bank.v:92: gen_bank[0].u_bank.update_valid is never reset``
   * - ``base_eco1``
     - 5
     - 28 of 30, 1 set aside
     - 29 of 30, 1 set aside
     - 18 of 20, 1 set aside
     - 18 of 20, 1 set aside
     - ``(all) sfb_reg_bridge.v:77: u_bridge.request_pulse inverted as the condition of 'if (request_pulse) begin', in the logic of u_bridge.cmd_addr``; ``(control) sfb_reg_bridge.v:147: 'answer_count == ANSWER_COUNT' inverted as the condition of 'response_hold <= coef_rdata;', in the logic of u_bridge.response_hold``; ``(control) sfb_collect.v:46: u_collect.sum_valid is never reset``
   * - ``base_eco1``
     - 6
     - 29 of 30, 1 proved, 1 set aside
     - 29 of 30, 1 proved, 1 set aside
     - 17 of 20, 2 set aside
     - 19 of 20, 1 set aside
     - ``(all) sfb_reg_bridge.v:77: u_bridge.cmd_addr[7] stuck at 1 in 'if (request_pulse) begin', in the logic of u_bridge.cmd_addr (Yosys's $mux, pin A, bit 7 of 9)``; ``(control) sfb_reg_bridge.v:77: u_bridge.request_pulse inverted as the condition of 'if (request_pulse) begin', in the logic of u_bridge.cmd_addr``
   * - ``base_eco2``
     - 2
     - 29 of 30, 2 proved
     - 30 of 30, 2 proved
     - 18 of 20, 2 proved, 1 set aside
     - 20 of 20, 2 proved, 1 set aside
     - none
   * - ``base_eco2``
     - 3
     - 29 of 30, 1 set aside
     - 30 of 30, 1 set aside
     - 17 of 20, 1 set aside
     - 19 of 20, 1 set aside
     - ``(control) sfb_bank.v:173: gen_bank[3].u_bank.completion_valid is never reset``
   * - ``base_eco2``
     - 4
     - 29 of 30, 1 proved, 1 set aside
     - 30 of 30, 1 proved, 1 set aside
     - 15 of 20, 1 proved
     - 18 of 20, 1 proved
     - ``(control) sfb_bank.v:173: gen_bank[4].u_bank.completion_valid is never reset``; ``(control) sfb_bank.v:92: gen_bank[0].u_bank.update_valid is never reset``
   * - ``base_eco2``
     - 5
     - 28 of 30, 1 set aside
     - 29 of 30, 1 set aside
     - 18 of 20, 1 set aside
     - 18 of 20, 1 set aside
     - ``(all) sfb_reg_bridge.v:77: u_bridge.request_pulse inverted as the condition of 'if (request_pulse) begin', in the logic of u_bridge.cmd_addr``; ``(control) sfb_reg_bridge.v:147: 'answer_count == ANSWER_COUNT' inverted as the condition of 'response_hold <= coef_rdata;', in the logic of u_bridge.response_hold``; ``(control) sfb_collect.v:47: u_collect.sum_valid is never reset``
   * - ``base_eco2``
     - 6
     - 29 of 30, 1 proved, 1 set aside
     - 29 of 30, 1 proved, 1 set aside
     - 17 of 20, 2 set aside
     - 19 of 20, 1 set aside
     - ``(all) sfb_reg_bridge.v:77: u_bridge.cmd_addr[7] stuck at 1 in 'if (request_pulse) begin', in the logic of u_bridge.cmd_addr (Yosys's $mux, pin A, bit 7 of 9)``; ``(control) sfb_reg_bridge.v:77: u_bridge.request_pulse inverted as the condition of 'if (request_pulse) begin', in the logic of u_bridge.cmd_addr``
   * - ``final_eco1``
     - 5
     - 28 of 30, 1 set aside
     - 29 of 30, 1 set aside
     - 18 of 20, 1 set aside
     - 18 of 20, 1 set aside
     - ``(all) sfb_reg_bridge.v:77: u_bridge.request_pulse inverted as the condition of 'if (request_pulse) begin', in the logic of u_bridge.cmd_addr``; ``(control) sfb_reg_bridge.v:147: 'answer_count == ANSWER_COUNT' inverted as the condition of 'response_hold <= coef_rdata;', in the logic of u_bridge.response_hold``; ``(control) sfb_collect.v:46: u_collect.sum_valid is never reset``
   * - ``final_eco1``
     - 6
     - 29 of 30, 1 proved, 1 set aside
     - 29 of 30, 1 proved, 1 set aside
     - 17 of 20, 2 set aside
     - 19 of 20, 1 set aside
     - ``(all) sfb_reg_bridge.v:77: u_bridge.cmd_addr[7] stuck at 1 in 'if (request_pulse) begin', in the logic of u_bridge.cmd_addr (Yosys's $mux, pin A, bit 7 of 9)``; ``(control) sfb_reg_bridge.v:77: u_bridge.request_pulse inverted as the condition of 'if (request_pulse) begin', in the logic of u_bridge.cmd_addr``
   * - ``final_eco2``
     - 5
     - 28 of 30, 1 set aside
     - 29 of 30, 1 set aside
     - 18 of 20, 1 set aside
     - 18 of 20, 1 set aside
     - ``(all) sfb_reg_bridge.v:77: u_bridge.request_pulse inverted as the condition of 'if (request_pulse) begin', in the logic of u_bridge.cmd_addr``; ``(control) sfb_reg_bridge.v:147: 'answer_count == ANSWER_COUNT' inverted as the condition of 'response_hold <= coef_rdata;', in the logic of u_bridge.response_hold``; ``(control) sfb_collect.v:47: u_collect.sum_valid is never reset``
   * - ``final_eco2``
     - 6
     - 29 of 30, 1 proved, 1 set aside
     - 29 of 30, 1 proved, 1 set aside
     - 17 of 20, 2 set aside
     - 19 of 20, 1 set aside
     - ``(all) sfb_reg_bridge.v:77: u_bridge.cmd_addr[7] stuck at 1 in 'if (request_pulse) begin', in the logic of u_bridge.cmd_addr (Yosys's $mux, pin A, bit 7 of 9)``; ``(control) sfb_reg_bridge.v:77: u_bridge.request_pulse inverted as the condition of 'if (request_pulse) begin', in the logic of u_bridge.cmd_addr``

The script closed that run with ``30 draws, 0 failed or unread``.

What became of each survivor
----------------------------

Every mutant that survived a draw on record, and every hand mutant, is
listed once below with the check that now catches it. The first failure
is the first error of the run that the draw names, in the draw of the
named revision and seed (two-state, random start). Where a survivor
appears in several revisions, the same RTL line is mutated in each and the
rows give ``base``. The hand mutants and their first errors are in `Hand
mutants`_.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 44

   * - Mutant
     - Draws
     - Check, run
     - First failure, or status
   * - ``sfb_input.v:87``, ``streaming`` never reset
     - default, all six
     - STATUS with ``core_clk`` stopped, core_reset
     - 371,376.0 ns, ``ring_out_data 1e, expected 18 mask fd (packet 1167 symbol 2)`` (``base``, default)
   * - ``sfb_sequencer.v:64``, ``underflow`` never reset
     - default, all six
     - CORE_FLAGS with ``core_clk`` stopped, core_reset
     - 371,616.0 ns, ``ring_out_data 02, expected 00 mask ff (packet 1168 symbol 2)`` (``base``, default)
   * - ``sfb_reset_sync.v:24``, ``scan_mode`` stuck at 1 in the core synchronizer
     - seed 2
     - End of a core reset, core_reset
     - 347,136.0 ns, ``status of a write whose symbol 3 comes at ring edge 1 after the core's reset ends: got 0x0, expected 0x1`` (``base``, seed 2)
   * - ``sfb_reset_sync.v:13``, ``first_stage`` stuck at 1 in the core synchronizer
     - seed 6
     - End of a core reset, core_reset
     - 347,136.0 ns, the same error (``base``, seed 6)
   * - ``sfb_coef_store.v:27``, ``cmd_strobe`` stuck at 1 in ``load_write``
     - seed 2
     - Abandoned coefficient write, core_reset
     - 346,136.0 ns, ``ring_out_data da, expected 25 mask ff (packet 1145 symbol 2)`` (``base``, seed 2)
   * - ``sfb_bank.v:158``, ``recent_valid`` stuck at 1
     - seed 3
     - Sparse runts, framing
     - 1,201,178.7 ns, ``output of position 0 (c=6, taken at core edge 94573): got I=-3383 Q=4760, expected I=-3272 Q=4327`` (``base``, seed 3)
   * - ``sfb_ring_node.v:58``, ``!symbol_start`` stuck at 1 in ``take_low``
     - seed 4
     - Cut reads, ring
     - 418,656.0 ns, ``ring_out_data b0, expected 00 mask ff (packet 0 symbol 0)`` (``base``, seed 4)
   * - ``sfb_regs.v:208``, ``select_coef_wdata_low`` stuck at 1
     - seed 4
     - Writes beside ``COEF_WDATA_LO``, ring
     - 423,896.0 ns, ``ring_out_data 03, expected 51 mask ff (packet 1491 symbol 2)`` (``base``, seed 4)
   * - ``sfb_reg_bridge.v:77``, ``request_pulse`` inverted in the logic of ``cmd_addr``
     - seeds 5, 6
     - Output values, workload at core 12.7 ns and ring 30 ns (``make hand-mutants``, ``make bench-clocks``)
     - 230,746.3 ns, ``output of position 0 (c=0, taken at core edge 18161): got I=405 Q=56, expected I=18 Q=3``. Survives at the nominal clocks, where no input shows it (`Survivors that the ports cannot show`_), so the draws still list it.
   * - ``sfb_reg_bridge.v:77``, ``cmd_addr[7]`` stuck at 1 on the hold input
     - seed 6
     - Output values, workload at core 12.7 ns and ring 30 ns
     - 230,746.3 ns, ``got I=-3185 Q=-439, expected I=18 Q=3`` in two-state, ``unknown value on a core output`` in four-state. Survives at the nominal clocks, as above.
   * - ``sfb_sequencer.v:78``, ``slot_phase`` never reset
     - default, all six
     - proof from reset
     - Equivalent at the ports in all six revisions: fresh start (18 steps) and hold start (2 steps) pass (``make mutant-proofs``, ``make mutant-proofs-final``, ``make mutant-proofs-eco``, proofs/README.rst).
   * - ``sfb_bank.v:92``, a bank's ``update_valid`` never reset
     - seed 4
     - proof from reset
     - Equivalent at the ports in all six revisions, as above.
   * - ``sfb_collect.v:45``, ``sum_valid`` never reset; ``sfb_bank.v:173``, a bank's ``completion_valid`` never reset
     - seeds 3, 4, 5
     - proof from reset
     - Equivalent at the ports in all six revisions (``completion_valid`` of banks 3 and 4, the banks that the draws name), with the collector's ``sum`` register allowed to differ while ``sum_valid`` is low. The correction of the three final revisions multiplies ``sum`` whatever ``sum_valid`` holds, so there the products' factors and the correction's stage registers may also differ while their own valid flag is low.
   * - ``sfb_bank.v:117``, a bank's ``write_valid`` never reset
     - seed 2
     - SRAM reset rule, both_resets
     - 267,316.0 ns, ``limpet_sfb_tb.dut.gen_bank[6].u_bank.u_ram.u_macro: SRAM rule reset, port selected while core_rst_n is low (csb0 0 web0 0 addr0 69 csb1 1 addr1 6a)`` (``base``, seed 2). The write port stays selected at the first core edge of the reset.
   * - ``sfb_bank_ram.v:18``, ``read_enable`` stuck at 1 in ``~read_enable``
     - seeds 3, 5
     - SRAM collision rule, iq
     - 7,448.6 ns, ``limpet_sfb_tb.dut.gen_bank[4].u_bank.u_ram.u_macro: SRAM rule collision, port 1 reads the word that port 0 writes (csb0 0 web0 0 addr0 95 csb1 0 addr1 95)`` (``base``, seed 3), in the clear after the power-up reset. Bank 5 at seed 5 fails the same way at the same time.
   * - ``sfb_bank_ram.v:18``, ``read_select_n`` stuck at 0
     - seed 6
     - SRAM collision rule, workload
     - 7,804.1 ns, the same rule in bank 2 (``base``, seed 6).
   * - ``sfb_bank.v:75``, ``read_enable`` stuck at 1
     - seed 4
     - SRAM collision rule, iq
     - 7,448.6 ns, the same rule in bank 7 (``base``, seed 4).
   * - ``sfb_bank.v:73``, position compare of ``read_collides`` stuck at 0
     - seed 4
     - SRAM collision rule, framing
     - 263,544.0 ns, the same rule in bank 2 (``base``, seed 4), where two updates of one position follow each other.
   * - ``sfb_coef_store.v:28``, ``cmd_strobe`` inverted in ``load_read``
     - seed 3
     - SRAM idle rule, workload
     - 8,959.9 ns, ``limpet_sfb_tb.dut.u_coef.u_ram.u_macro: SRAM rule idle, port selected while the block is idle (csb0 0 web0 1 addr0 1c7 csb1 1 addr1 1ff)`` (``base``, seed 3), once the window of a ``COEF_READ`` write has closed.
   * - ``sfb_reg_bridge.v:147``, the condition of ``response_hold`` inverted
     - seed 5
     - proof from power-up
     - Equivalent at the ports in all six revisions: ABC's ``pdr`` finds an invariant from power-up, with ``scorr`` before it, in 42 s to 71 s (``make mutant-proofs-reach``, ``make mutant-proofs-reach-eco``, proofs/README.rst). A copy of the RTL with this change also passes every run at both other clock ratios.

The fast grade
--------------

The fast grade runs the bench of ``final_eco2`` on its own copy of the RTL
(``make fast-sources``, build/fast/), with the core clock at 10 ns and the
ring clock at 40 ns as defines from its design file. You run its sign-off
checks of the function with ``signoff run signoff/limpet_sfb_fast.toml
--only lock,design,bench,coverage,mutants``, its four-state runs with
``make bench-4state REV=fast`` and its runs at the released core period
with ``make bench-clocks-fast_12.7x40``.

Every run passes in all three. The sign-off run at 4 threads passed lock,
design, bench, coverage and mutants in 3 minutes. The workload run gives
``in_msps`` and ``out_msps`` of 50.000 and a latency of 10 cycles at 10 ns,
and 39.370 Msps at 12.7 ns. Coverage is 428 of 428 lines and 227 of 227
branches. The four-state runs give the same check counts as the two-state
runs at 10 ns. The last row is the iq_swap run followed by its
offset_binary part.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - Core 10 ns, ring 40 ns
     - Core 12.7 ns, ring 40 ns
   * - workload
     - 104,852
     - 89,045
   * - impulse
     - 114,292
     - 99,062
   * - framing
     - 330,160
     - 319,358
   * - enable
     - 114,935
     - 99,354
   * - stalls
     - 109,767
     - 94,759
   * - saturation
     - 110,294
     - 94,670
   * - ring
     - 137,974
     - 112,112
   * - core_reset
     - 199,331
     - 176,641
   * - ring_reset
     - 190,919
     - 168,464
   * - both_resets
     - 188,337
     - 167,820
   * - iq
     - 104,865
     - 89,058
   * - iq_swap, offset_binary
     - 146,024 and 151,251
     - 128,664 and 133,017

The default draw and seeds 2 to 6 of the mutant check
(``scripts/mutant_draws.py fast:default fast:2 fast:3 fast:4 fast:5
fast:6``, three at a time on 2 threads each, 7 minutes in all) catch every
mutant outside the survivors below:

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Seed
     - All
     - Control
     - Survivors
   * - default
     - 29 of 30, 1 set aside
     - 19 of 20
     - bank 7 completion flag, ``slot_phase`` never reset
   * - 2
     - 30 of 30, 2 proved
     - 19 of 20, 2 proved
     - bank 3 completion flag
   * - 3
     - 30 of 30, 1 set aside
     - 20 of 20, 1 set aside
     - none
   * - 4
     - 30 of 30, 1 proved, 1 set aside
     - 18 of 20, 1 proved
     - bank 4 ``completion_valid``, bank 0 ``update_valid``
   * - 5
     - 29 of 30, 1 set aside
     - 18 of 20, 1 set aside
     - ``request_pulse`` in ``cmd_addr``, ``response_hold``, ``sum_valid``
   * - 6
     - 29 of 30, 1 proved, 1 set aside
     - 19 of 20, 1 set aside
     - ``cmd_addr[7]`` on the hold input, ``request_pulse`` in ``cmd_addr``

Every survivor but the completion flag is a kind of the released revisions
(`What became of each survivor`_), and each is handled there in the same way
on the fast copy. The line numbers are those of build/fast/rtl/.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Disposition on the fast grade
   * - ``sfb_sequencer.v:101``, ``slot_phase`` never reset; ``sfb_bank.v:92``, bank 0's ``update_valid`` never reset; ``sfb_bank.v:180``, bank 4's ``completion_valid`` never reset; ``sfb_collect.v:47``, ``sum_valid`` never reset
     - Proved equivalent from reset with the final settings, fresh and hold start (``make mutant-proofs-fast``, proofs/README.rst).
   * - ``sfb_reg_bridge.v:147``, the condition of ``response_hold`` inverted
     - Proved equivalent from power-up (``make mutant-proofs-reach-fast``).
   * - ``sfb_reg_bridge.v:77``, ``request_pulse`` inverted, or ``cmd_addr[7]`` stuck at 1 on the hold input
     - Caught at core 12.7 ns with ring 30 ns, where the drawn mutants of seeds 5 and 6 fail the workload run at 232,575.1 ns (``output of position 0 (c=0, taken at core edge 18303): got I=-310 Q=-23, expected I=8 Q=20``, and ``got I=-4509 Q=-606`` for bit 7) and the ring run at 262,456.0 ns. Both survive every run at 12.7 ns with ring 40 ns, as they do at 10 ns, because the strobe comes at most 40 + 3 x 12.7 = 78.1 ns after symbol 3 (`Survivors that the ports cannot show`_).
   * - ``sfb_bank.v:29``, the completion flag of bank 7 with ``slot_phase`` stuck at 0 in ``~slot_phase``, or of bank 3 with ``~slot_phase`` stuck at 1
     - A new kind. The flag then ignores the slot phase, and differs only in a slot that does not hit the bank, which no valid stage carries. Both mutants pass the workload run at 12.7 ns with ring 40 ns, and bank 3's the framing run too. Proved equivalent from reset, fresh and hold start, with the flag spare while its stage is not valid (``make mutant-proof-fast-bank7_complete_phase_ignored`` and ``bank3_complete_phase_ignored``).

No survivor lies in the prefix adder. Every adder mutant drawn was caught,
and the two hand mutants of the adder fail the saturation run (`Hand
mutants`_).

To rerun a drawn mutant at other clock periods, build the draw's mutated
bench again from the Verilator command in its ``mutants/bench0/build.log.cmd``
with the period defines changed, and run it with ``+period_ns`` and
``+signoff_mutant=N``. The same rebuild at 12.7 ns with ring 40 ns fails the
saturation run on a caught adder mutant (number 0 of the default draw,
289,394.9 ns) and passes it on the unchanged design.

The low-power fast grade
------------------------

The low-power fast grade ``fast_lp`` is the fast grade with one clock gate
in each SRAM wrapper, so that a macro gets a clock edge only in a core cycle
in which one of its ports is selected at its pins. It runs the fast grade's
bench with the same defines on its own copy of the RTL (``make
fast-lp-sources``, build/fast_lp/). You run its sign-off checks of the
function with ``signoff run signoff/limpet_sfb_fast_lp.toml --only
lock,design,bench,coverage,mutants,faults``, its four-state runs with ``make
bench-4state REV=fast_lp``, its runs at the released core period with
``make bench-clocks-fast_lp_12.7x40``, and the iq_swap run at seeds 1 to 40
with ``make iq-swap-seeds-fast-lp``.

Results of the low-power fast grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from these runs on the RTL and bench of commit
cc011dc: the sign-off run above at 4 threads
(build/signoff_lp), ``make bench-4state REV=fast_lp``, ``make
bench-clocks-fast_lp_12.7x40 THREADS=2`` and ``make iq-swap-seeds-fast-lp
THREADS=2``. The lock check had no reference copy to compare against on
that clone and reported itself not applicable.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Check or run
     - Result
     - Figure
   * - Sign-off design, bench, coverage, mutants, faults
     - pass
     - 12 bench runs, 8.9 s of run time together. ``in_msps`` and ``out_msps`` 50.000, latency 10 cycles (workload)
   * - Sign-off coverage
     - pass
     - 428 of 428 lines, 227 of 227 branches
   * - Sign-off faults
     - pass, 2 of 2 caught
     - see the table of faults below
   * - Bench at core 10 ns, ring 40 ns (sign-off, two-state)
     - 12 of 12 pass
     - every check count equals the fast grade's (`The fast grade`_), 104,852 for the workload
   * - Four-state bench
     - 12 of 12 pass
     - the same check counts as the two-state runs
   * - Bench at core 12.7 ns, ring 40 ns
     - 12 of 12 pass
     - 39.370 Msps in and out, latency 10 cycles. Every check count equals the fast grade's at that period
   * - iq_swap, seeds 1 to 40
     - 35 of 40 pass
     - fails seeds 9, 14, 18, 20 and 33, the seeds that fail the fast grade, each with ``the change of IQ_SWAP to 0 (or 1) was not seen at the outputs`` (306,530.0 ns at seed 9)
   * - Hand mutants of the SRAM usage survivors
     - 7 of 7 caught
     - see the table of hand mutants below

The SRAM usage rules count far fewer edges, because a gated macro gets no
edge in a reset or while the block is idle. The edges with a write and a
read are the same in both grades. In a passing run of ``fast_lp`` the reset
and idle rules therefore check no edge at all. They can still fail, because
the gate passes an edge exactly when a port is selected, and a selected port
at such an edge is what both rules refuse. The counts are from the
``SRAM rules`` line of the sign-off runs (release 3.0 run for ``fast``).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 22 14 20

   * - Run
     - Grade
     - Reset edges
     - Collision edges (write and read)
     - Idle edges
     - Violations
   * - workload
     - ``fast``
     - 0
     - 289,908 (24,546)
     - 154,566
     - 0
   * -
     - ``fast_lp``
     - 0
     - 35,358 (24,546)
     - 0
     - 0
   * - both_resets
     - ``fast``
     - 5,193
     - 520,821 (35,928)
     - 221,976
     - 0
   * -
     - ``fast_lp``
     - 0
     - 154,717 (35,928)
     - 0
     - 0

The sign-off configuration holds two faults, which the bench must fail.
Both do. The first error is that of the named run in the sign-off run's
copy of the fault.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Fault
     - Run
     - First error
   * - ``IQ_*`` write applied one core cycle late (iq_write_late_fast_lp)
     - iq (also iq_swap)
     - [277,730.0 ns] ``output at core edge 27773 has one half in offset binary and the other not``, then the value errors of that output. The fast grade's own fault fails with the same error at the same time.
   * - Bank gate opened for writes only (bank_gate_write_only_fast_lp)
     - every run
     - [259,730.0 ns] ``output of position 0 (c=0, taken at core edge 25963): got I=7304 Q=4290, expected I=49 Q=-38`` (workload), the first output of its stream. No SRAM rule fires, because a read without an edge is not seen at the macro.

Note that the late ``IQ_*`` write is caught by the offset binary check of the
output halves and by the output values, not by the check of the correction's
edge that the final revision's hand mutant meets.

Mutants of the low-power fast grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The default draw and seeds 2 to 6 of the mutant check
(``scripts/mutant_draws.py fast_lp:default fast_lp:2 fast_lp:3 fast_lp:4
fast_lp:5 fast_lp:6 --jobs 2 --threads 2``, 10 minutes in all) catch every
mutant outside the survivors below. The default draw of the sign-off run
above is the same.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Seed
     - All
     - Control
     - Survivors
   * - default
     - 29 of 30, 1 set aside
     - 19 of 20
     - bank 7 completion flag, ``slot_phase`` never reset
   * - 2
     - 30 of 30, 2 proved
     - 19 of 20, 2 proved
     - bank 3 completion flag
   * - 3
     - 30 of 30, 1 set aside
     - 20 of 20, 1 set aside
     - none
   * - 4
     - 30 of 30, 1 set aside
     - 18 of 20, 1 proved
     - bank 4 ``completion_valid``, bank 0 ``update_valid``
   * - 5
     - 29 of 30, 1 set aside
     - 17 of 20, 1 set aside
     - ``request_pulse`` in ``cmd_addr``, ``readback_pending`` stuck at 1, ``response_hold``, ``sum_valid``
   * - 6
     - 29 of 30, 2 proved, 1 set aside
     - 19 of 20, 1 set aside
     - ``cmd_addr[7]`` on the hold input, ``request_pulse`` in ``cmd_addr``

Every survivor but ``readback_pending`` is a kind of the fast grade, handled
in the same way on the ``fast_lp`` copy. The line numbers are those of build/fast_lp/rtl/.
The proofs replace both RAM wrappers with their own ungated ones
(proofs/README.rst), so they leave the clock gates out.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Disposition on the low-power fast grade
   * - ``sfb_sequencer.v:101``, ``slot_phase`` never reset; ``sfb_bank.v:92``, bank 0's ``update_valid`` never reset; ``sfb_bank.v:180``, bank 4's ``completion_valid`` never reset; ``sfb_collect.v:47``, ``sum_valid`` never reset; ``sfb_bank.v:29``, the completion flag of bank 7 or bank 3 whatever the slot phase
     - Proved equivalent from reset with the final settings, fresh and hold start (``make mutant-proofs-fast-lp``, 14 starts in 5 minutes, 11 s to 46 s each). With bank 7 completing at offset 1 the hold start fails at step 1, as on the fast grade (``make mutant-proofs-fast-lp-fail``).
   * - ``sfb_reg_bridge.v:147``, the condition of ``response_hold`` inverted
     - Proved equivalent from power-up (``make mutant-proofs-reach-fast-lp``, invariant found in 64 s).
   * - ``sfb_reg_bridge.v:77``, ``request_pulse`` inverted, or ``cmd_addr[7]`` stuck at 1 on the hold input
     - Caught at core 12.7 ns with ring 30 ns on a rebuild of the draw's own bench, with the fast grade's errors at the fast grade's times. The workload run fails at 232,575.1 ns (``output of position 0 (c=0, taken at core edge 18303): got I=-310 Q=-23, expected I=8 Q=20`` for number 2 of seed 5 and number 106 of seed 6, and ``got I=-4509 Q=-606`` for number 11 of seed 6) and the ring run at 262,456.0 ns. The unchanged design passes all 12 runs of that rebuild.
   * - ``sfb_coef_store.v:50``, ``readback_pending`` stuck at 1
     - Not proved, listed as a survivor. A new kind, which only the gated coefficient RAM lets survive. The read-back register then loads ``port0_data`` at every core edge rather than only at the edge after a ``COEF_READ``. The gated macro gets no edge while its ports are deselected, so its read word stays until the next access. A ``COEF_READ`` is refused while ``ENABLE`` is 1 and while the bridge is busy, so no tap read or load reaches port 0 between the read and the bridge's answer. A copy with this change passes all 12 runs in four states, and the draw's bench rebuilt at core 12.7 ns with ring 30 ns passes all 12 runs on it. The same copy of the fast grade fails the ring run at 298,852.6 ns (``unknown value on ring_out``), because there the read data is unknown after every deselected edge. The proof from power-up with the coefficient RAM's reads cut and held was undecided after 1,200 s (``make mutant-proofs-open-fast-lp``). The argument rests on the macro holding its read data while its clock is stopped, as the SRAM model does.

Two kinds of mutant leave the ports alone by design and are answered by
the proof of the gate enables (``make fast-lp-enable-proof``), not by the
bench. A gate whose enable is held at 1 clocks its macro at every core edge
with both ports deselected, which no port and no usage rule can see. A copy
with that change in every bank wrapper passes all 12 runs in four states.
No draw above holds one. The coefficient RAM's gate enable without its
port 1 term drops nothing, because port 1 is selected only for a tap read,
which selects port 0 as well. Seed 6 drew it, and the sign-off's own proof
found it equivalent.

SRAM usage survivors on the low-power fast grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The six survivor kinds of the released revisions that only the SRAM usage
rules catch (`What became of each survivor`_) are applied by hand to the
``fast_lp`` copy and listed in ``tests/cases/mutants/list.txt``. The two that
change the bank wrapper are rewritten for the gated one
(``*_fast_lp.patch``), where the stuck select also holds the gate open. All
seven entries fail their run with the listed error (``make hand-mutants``,
four-state).

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Mutant
     - Run
     - First error
   * - ``sfb_bank.v``, bank 6's ``write_valid`` never reset
     - core_reset
     - [261,165.0 ns] ``gen_bank[6].u_bank.u_ram.u_macro: SRAM rule reset, port selected while core_rst_n is low (csb0 0 web0 0 addr0 6d csb1 1 addr1 6e)``
   * -
     - both_resets
     - [417,380.0 ns] the same rule in bank 6 (``addr0 07``)
   * - ``sfb_bank.v``, bank 7's ``read_enable`` stuck at 1
     - workload
     - [605.0 ns] ``gen_bank[7].u_bank.u_ram.u_macro: SRAM rule collision, port 1 reads the word that port 0 writes (csb0 0 web0 0 addr0 00 csb1 0 addr1 xx)``
   * - ``sfb_bank_ram.v``, ``read_enable`` stuck at 1 in ``~read_enable`` (bank 5)
     - stalls
     - [615.0 ns] the same rule in bank 5
   * - ``sfb_bank_ram.v``, ``read_select_n`` stuck at 0 (bank 2)
     - impulse
     - [605.0 ns] the same rule in bank 2
   * - ``sfb_bank.v``, position compare of ``read_collides`` stuck at 0 (bank 2)
     - framing
     - [256,445.0 ns] the same rule in bank 2 (``addr0 00 csb1 0 addr1 00``)
   * - ``sfb_coef_store.v``, ``cmd_strobe`` inverted in ``load_read``
     - core_reset
     - [331,975.0 ns] ``u_coef.u_ram.u_macro: SRAM rule reset, port selected while core_rst_n is low (csb0 0 web0 1 addr0 125 csb1 1 addr1 1ff)``

The stuck read enables fail in the clear after the power-up reset (605 ns
and 615 ns), where the read port is selected while word 0 is written and
its address is still unknown in four states.

The compact derivative
----------------------

The compact derivative ``compact`` holds the banks in four pair SRAMs
with a logical clear (the design plan, section Compact derivative). It
runs the bench of ``fast_lp`` unchanged, with the same defines, on its
own copy of the RTL (``make compact-sources``, build/compact/). You run
its sign-off checks of the function with ``signoff run
signoff/limpet_sfb_compact.toml --only lock,design,bench,coverage,mutants,faults``,
its four-state runs with ``make bench-4state REV=compact``, its runs at
the released core period with ``make bench-clocks-compact_12.7x40``, the
iq_swap run at seeds 1 to 40 with ``make iq-swap-seeds-compact``, and the
unit benches of `Unit benches`_. The pair unit has no register map to the
bank unit, so no RTL proof against ``fast_lp`` covers it. The benches and
sign-off's RTL-to-netlist equivalence cover it, and ``make
compact-enable-proof`` proves each of the five SRAM gate enables equal to
its macro's selects.

Results of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the sign-off run of the routed layout (``signoff
run signoff/limpet_sfb_compact.toml --record`` on commit 7da0405), ``make
bench-4state REV=compact``, ``make bench-clocks-compact_12.7x40
THREADS=4``, ``make iq-swap-seeds-compact THREADS=4`` and ``make
hand-mutants`` on the same sources.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Check or run
     - Result
     - Figure
   * - Bench at core 10 ns, ring 40 ns (sign-off, two-state)
     - 12 of 12 pass
     - ``in_msps`` and ``out_msps`` 50.000, latency 10 cycles; every check count equals ``fast_lp``'s, 104,852 for the workload
   * - Sign-off coverage
     - pass
     - 100% of lines and branches
   * - Sign-off faults
     - pass, 2 of 2 caught
     - see the table of faults below
   * - Four-state bench
     - 12 of 12 pass
     - the same check counts
   * - Bench at core 12.7 ns, ring 40 ns
     - 12 of 12 pass
     - the check counts of ``fast_lp`` at that period
   * - iq_swap, seeds 1 to 40
     - 35 of 40 pass
     - fails seeds 9, 14, 18, 20 and 33, the seeds that fail both fast grades, with the same error (listed in signoff/pending)
   * - Hand mutants of the SRAM usage survivors
     - 7 of 7 caught
     - see the table below
   * - Gate-level runs (sign-off ``gatesim``)
     - 24 of 24 pass
     - every run on the synthesized and the routed netlist

Reads at or above a bank's mark select no port, so the collision rule
counts fewer edges again. The edges with a write and a read fall from
24,546 to 22,528 on the workload and from 35,928 to 24,380 in
both_resets, because the reads of the first frame after every clear are
no longer made.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 22 14 20

   * - Run
     - Grade
     - Reset edges
     - Collision edges (write and read)
     - Idle edges
     - Violations
   * - workload
     - ``fast_lp``
     - 0
     - 35,358 (24,546)
     - 0
     - 0
   * -
     - ``compact``
     - 0
     - 31,232 (22,528)
     - 0
     - 0
   * - both_resets
     - ``fast_lp``
     - 0
     - 154,717 (35,928)
     - 0
     - 0
   * -
     - ``compact``
     - 0
     - 46,905 (24,380)
     - 0
     - 0

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Fault
     - Run
     - First error
   * - ``IQ_*`` write applied one core cycle late (iq_write_late_compact)
     - iq
     - [277,730.0 ns] ``output at core edge 27773 has one half in offset binary and the other not``, as in both fast grades
   * - Pair gate opened for writes only (pair_gate_write_only_compact)
     - framing (and the other streaming runs)
     - [256,490.0 ns] ``output of position 0 (c=1, taken at core edge 25639): got I=7369 Q=-2846, expected I=90 Q=139``

Mutants of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The default draw of the sign-off run and seeds 2 to 6
(``scripts/mutant_draws.py compact:2 compact:3 compact:4 compact:5
compact:6 --jobs 1 --threads 2``, 14 minutes) catch every mutant outside
these survivors. The line numbers are those of build/compact/rtl/.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Disposition on the compact derivative
   * - ``sfb_sequencer.v:101``, ``slot_phase`` never reset (default draw); ``sfb_collect.v:47``, ``sum_valid`` never reset (seed 5)
     - Proved equivalent from reset with the final settings, fresh and hold start (``make mutant-proofs-compact``), with the proofs' own pair RAM wrapper (proofs/harness/sfb_pair_ram.v). The same target proves pair 0's ``update_valid`` and pair 3's ``completion_valid`` without reset, the kinds drawn on the other revisions.
   * - ``sfb_bank_pair.v:81``, bit 1 of the slot's mark stuck at 0 (seed 2)
     - Caught by the pair bench (``make pair-bench-fails``, tests/pair/slot_mark_bit1_stuck.patch): case C1 at 97,690 ns. The locked bench's frames after a clear run to 256 positions, where the mark no longer has bit 1 set.
   * - ``sfb_bank_pair.v:110``, the lower bank's mark advanced by the upper bank's writes (seeds 2 and 5)
     - Caught by the pair bench (tests/pair/mark_low_on_upper_writes.patch): case C1, one-sample frames, at 173,140 ns. In the locked bench both banks of a pair are written to the same length in every frame.
   * - ``sfb_coef_store.v:50``, ``readback_pending`` stuck at 1 (seed 5)
     - Caught by the coefficient store test on the ``compact`` and ``fast_lp`` copies (``make coef-store-test-fails``).
   * - ``sfb_reg_bridge.v:147``, the condition of ``response_hold`` inverted (seed 5)
     - Proved equivalent from power-up (``make mutant-proof-reach-compact-response_hold_inverted``, invariant found in 61 s).
   * - ``sfb_reg_bridge.v:77``, ``request_pulse`` inverted, or ``cmd_addr[7]`` stuck at 1 (seeds 5 and 6)
     - Caught at core 12.7 ns with ring 30 ns (``make hand-mutants``, entries ``compact@12.7x30``): [232,575.1 ns] ``output of position 0 (c=0, taken at core edge 18303): got I=-353 Q=-56, expected I=-35 Q=-2`` and ``unknown value on a core output``.

SRAM usage survivors on the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The six survivor kinds that only the SRAM usage rules catch are applied
by hand to the pair unit and its wrapper (``*_compact.patch``) and to the
coefficient store, and all seven entries fail their run with the listed
error (``make hand-mutants``, four-state). A read held selected now meets
the idle rule first, because the reads of the clear after power-up are
not made.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Mutant
     - Run
     - First error
   * - ``sfb_bank_pair.v``, pair 2's ``write_valid`` never reset
     - core_reset
     - [261,165.0 ns] ``gen_pair[2].u_pair.u_ram.u_macro: SRAM rule reset, port selected while core_rst_n is low (csb0 0 web0 0 addr0 16d csb1 1 addr1 16e)``
   * -
     - both_resets
     - [265,145.0 ns] the same rule in pair 2 (``addr0 0ab``)
   * - ``sfb_bank_pair.v``, pair 3's ``read_enable`` stuck at 1
     - workload
     - [3,295.0 ns] ``gen_pair[3].u_pair.u_ram.u_macro: SRAM rule idle, port selected while the block is idle (csb0 1 web0 0 addr0 0xx csb1 0 addr1 0xx)``
   * - ``sfb_pair_ram.v``, ``read_enable`` stuck at 1 in ``~read_enable`` (pair 1)
     - stalls
     - [3,305.0 ns] the same rule in pair 1
   * - ``sfb_pair_ram.v``, ``read_select_n`` stuck at 0 (pair 2)
     - impulse
     - [3,295.0 ns] the same rule in pair 2
   * - ``sfb_bank_pair.v``, word compare of ``read_collides`` stuck at 0 (pair 2)
     - framing
     - [256,445.0 ns] ``gen_pair[2].u_pair.u_ram.u_macro: SRAM rule collision, port 1 reads the word that port 0 writes (csb0 0 web0 0 addr0 000 csb1 0 addr1 000)``
   * - ``sfb_coef_store.v``, ``cmd_strobe`` inverted in ``load_read``
     - core_reset
     - [331,975.0 ns] ``u_coef.u_ram.u_macro: SRAM rule reset, port selected while core_rst_n is low (csb0 0 web0 1 addr0 125 csb1 1 addr1 1ff)``

Unit benches
------------

Two units of the compact derivative and of ``fast_lp`` have benches of
their own in tests/, because the block's ports cannot show what they get
wrong. Both run in the four-state simulator on a patched copy of the RTL,
with the SRAM model and its usage rules from tb/models/ and the kit's
model of the clock gate cell. You run them with the targets below, which
build the copies first.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Action
   * - ``pair-bench``
     - Runs the bank pair bench on the compact copy at ``INDEX`` 0 to 3 and seeds 1 to 3 (``PAIR_INDEXES``, ``PAIR_SEEDS``). A run passes on exit code 0 with ``PAIR BENCH PASS`` as its last line. Logs go to ``build/unit/pair/``.
   * - ``pair-bench-fails``
     - Applies each faulty copy in tests/pair/ to a copy of the compact RTL and runs the bench at ``INDEX`` 0 and 3. The target passes only if every run fails in the case listed for its copy below.
   * - ``coef-store-test``
     - Runs the coefficient store test on the ``fast_lp`` and compact copies at seeds 1 to 3. A run passes on exit code 0 with ``COEF STORE TEST PASS`` as its last line. Logs go to ``build/unit/coef/``.
   * - ``coef-store-test-fails``
     - Applies the read-back mutant to both copies. The target passes only if the test fails on each with a read-back mismatch.

Bank pair bench
~~~~~~~~~~~~~~~

``tests/pair/pair_tb.sv`` drives one ``sfb_bank_pair`` with its wrapper
and macro as the sequencer and crossbar of the block do. Each kept sample
gives a phase A slot and then a phase B slot, positions run in order from
0 within a frame, and the commutator advances at each frame start. The
crossbar model registers the product of the lane that ``lane_select``
names one cycle after the select, and drives a random word when no lane
is selected. ``clearing`` is high during a reset and for 256 cycles after
it, and for 256 cycles from a clear's start, with no valid slot.

The reference holds the two logical banks of the pair, 256 words each. It
applies every update at its slot, in slot order, with the saturating add
of I and Q, and a tap 0 update gives the completed sum and leaves zero.
A clear or a reset zeroes both banks, and a reset also drops every update
in flight. In every cycle the bench compares ``lane_select`` with the
one-hot lane due two cycles after a slot (zero otherwise), and
``completion_valid`` and ``completion_sum`` with the completion due four
cycles after a tap 0 slot. A completion that the model does not expect
fails, and so does a change of ``completion_sum`` between completions.
Seven cycles into each clear and reset, once the writes in flight have
landed, the bench fills all 512 words of the macro with random words whose
halves are both nonzero, so that a read above a mark that returned RAM
data would show. Most products are within plus or minus 2,048, and one in
eight is at full scale, so that saturation is reached but rarely hides a
wrong addend. After each case eight frames over every position written
since the clear bring each update to a completion.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Stimulus
   * - Streaming
     - Ten full frames after the power-up reset, so that the slots alternate between the two banks of the pair.
   * - C1
     - Two-sample and one-sample frames straight after a clear, with no gap and with one idle cycle after each sample, at each of the eight first commutators.
   * - Frame boundaries
     - One-sample, two-sample and three-sample frames back to back, which update one word in consecutive slots, then 150 frames of one to three samples.
   * - Marks
     - A full frame and then reads at 255 and at the wrap (mark 256), a 255-sample frame and then reads at and below the mark (mark 255), and one-sample frames (mark 0).
   * - Reads at the mark
     - Frames of 1 to 3 samples, then of one and two samples more, with 0 to 6 idle cycles between them and each first commutator, so that a read of the word at the mark falls in each cycle around the write that advances it.
   * - Mid-stream
     - A clear between random frames, and a reset (``reset_n`` low between edges) with a phase A slot and with a phase B slot in flight.
   * - C5
     - A one-sample frame whose phase B slot comes 1 to 5 cycles before ``clearing`` rises, at each commutator, then short frames that read position 0 after the clear.
   * - Random
     - Four streams of 30 frames of random length (early starts, full frames, 255 and 256 samples) with random gaps, and a clear started with a sample in flight between them.

The bench also counts the SRAM usage rules of the macro model. The block is
taken as idle out of reset and clear when no slot came in the last five
cycles. The unit's own error for both banks of the pair hit in one cycle
ends the run with exit code 1. Its condition cannot hold for any slot tag,
since the offsets of the two banks always differ in bit 2, so it was never
seen to fire.

Six faulty copies of ``sfb_bank_pair.v`` are kept as patches in
tests/pair/, each with a first line that says what it breaks. A run of
``make pair-bench-fails`` on commit 200977f gave the first failures of
the first three, and the release 5.0 run (runs/release_5_0_signoff.rst)
those of the other three: an upper bank decoded without its bank bit, for
the unit's own check, and the two survivors of the mutant draws on
``compact``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Copy
     - First failure (``INDEX`` 0, seed 1)
   * - ``late_mark.patch``, the mark advances when the RAM takes the write
     - Case C1, two-sample frames without a gap, commutator 0, at 97,690 ns: ``completion_sum of the slot in cycle 9765 expected 80e505fc got 00c208fc``. At ``INDEX`` 3 the same case fails at 107,290 ns.
   * - ``clear_once_mark.patch``, the marks are reset at a clear's first cycle only
     - Case C5, no idle cycle before the clear, last commutator 1, at 1,365,660 ns: ``completion_sum of the slot in cycle 136562 expected ff11f17a got c9ddd033``. The phase B write in flight advances its bank's mark to 1, and the first read of position 0 after the clear takes the macro's word.
   * - ``unmarked_read.patch``, the read select ignores the mark (the ``fast_lp`` behaviour)
     - Case streaming, at 7,850 ns: ``completion_sum of the slot in cycle 781 expected 7fbdfdf8 got 7fd223f1``, the first completion after the power-up clear that read a filled word.
   * - ``both_banks_hit.patch``, the upper bank's offset decoded without its bank bit
     - The unit's own check, ``both banks of the pair updated in one cycle``, in the first case (streaming, which starts at 2,680 ns), and the bench's ``lane_select expected 0100 got 0000`` at 2,720 ns.
   * - ``slot_mark_bit1_stuck.patch``, bit 1 of the mark that a read is compared with stuck at 0 (drawn survivor, seed 2)
     - Case C1, two-sample frames without a gap, at 97,690 ns: ``completion_sum of the slot in cycle 9765 expected 80e505fc got fe0404e1``.
   * - ``mark_low_on_upper_writes.patch``, the lower bank's mark advanced by the upper bank's writes (drawn survivor, seeds 2 and 5)
     - Case C1, one-sample frames with a gap, commutator 5, at 188,040 ns: ``completion_sum of the slot in cycle 18800 expected 8000f54f got 8000f5ed``.

The other checks were each seen to fail once on a copy of the compact RTL
in the build folder, at ``INDEX`` 0 and seed 1: a lane one off in some
phase A slots (``lane_select expected 1000 got 0100`` at 12,950 ns), an
extra completion at position 77 (``completion_valid expected 0`` at 4,270
ns), a completion sum loaded at every write (``completion_sum held`` at
7,860 ns), and a port 1 select held on while nothing is in flight (``SRAM
rule idle`` at 94,895 ns, and the reset rule 22 times in the same run).

The run of ``make pair-bench`` on commit 200977f passed all 12 runs in 7.9
s. Each run checked 443,242 to 462,948 outputs over 126,497 to 133,837
slots, with 15,258 to 17,989 completions, and counted no SRAM rule
violation.

Coefficient store test
~~~~~~~~~~~~~~~~~~~~~~

``tests/coef/coef_tb.sv`` drives ``sfb_coef_store`` with its wrapper and
macro through the command inputs and the tap inputs. It loads all 512
words with WRITE commands (``cmd_op`` 2) and then runs 300 rounds. Each
round issues a READ (``cmd_op`` 3) of a random word, then a stream of kept
samples (``keep`` with its position, then ``kept``) in three rounds out
of four, and up to four WRITE commands, a third of them to the word just
read. The test ends with READ commands 1 to 4 cycles apart. In every cycle
from the second edge after a READ's strobe until the next READ's,
``readback`` must hold the word that the READ addressed, as it was at the
READ.

The drawn survivor ``readback_pending`` stuck at 1 is kept as
tests/coef/readback_pending_stuck.patch. On commit 200977f, ``make
coef-store-test`` passed 3 seeds on each copy (380 reads, 1,005 to 1,027
writes, 8,578 to 9,366 tap reads and 14,258 to 15,352 checks a run), and
``make coef-store-test-fails`` refused the mutant on both copies at 10,320
ns, three cycles after the first READ (``readback ... expected c3f1302c got
9f9cf969``), where the round's first tap read had moved the macro's read
word.

What is not covered
-------------------

- Scan: ``scan_en`` is held low and ``scan_out`` is not compared, since it
  is low only in the RTL and follows the chains in a stitched netlist.
  ``scan_mode`` is high only in the test-mode part of both_resets.
- Clock ratio: besides the nominal periods, only core 10 ns with ring 40 ns
  and core 12.7 ns with ring 30 ns are run, and core 12.7 ns with ring 40 ns
  on the fast grade, outside sign-off and the landing checks (`Other clock
  periods`_). The seed moves the phase of
  ``ring_clk`` against ``core_clk`` at each, but a ratio whose core
  crossings take more ring cycles than these is not run.
- A reset asserted before its clock has ever run: every run releases both
  resets first (`Start state`_), in the four-state simulator as well. The
  stopped-clock cases of the reset runs stop a clock that has run.
- A ``CORE_FLAGS`` clear in the very core cycle that sets the flag again is
  not aimed at, because the bench cannot place the clear's core cycle. Where
  it may happen, the flag is not compared until its next definite change. A
  ``RING_FLAGS`` clear at the edge that sets the flag cannot be produced from
  a single ring input, and is not covered either.
- A register read whose value changes between the edges of symbols 2 and 3
  is compared bit by bit against both values, so a response that mixes an
  old low byte with a new high byte is not caught.
- ``CLEARING`` is read during a core reset only while ``core_clk`` is
  stopped, and the end of a clear that a disable interrupted is compared
  only through ``in_ready``.
- After a core reset, and after both resets, the runs rewrite only word 511
  (and the word whose write the reset met, with its own value) instead of all
  512 words that the specification asks for. The SRAM models never corrupt a
  word, so the following stream checks that the block left the coefficient
  RAM alone. A design that does corrupt a word at such a reset is within the
  specification but fails these runs.
- An ``IQ_*`` or ``CONTROL`` write whose edge A is not placed is checked only
  against the window of the specification. In the sign-off runs that was 4 of
  514 writes.
- Power-up without any reset, long idle periods, and throughput below full
  rate over long stretches are not run.
- A reset lost from the sequencer's slot phase changes no port under any
  input that the specification allows. Without its reset the phase keeps its
  old value from the assertion to the first core edge, and loads zero at that
  edge because the reset holds ``slot_valid`` low. Until then no port and no
  level that the ring reads depends on it. The registers without reset that
  load from it at that edge (a bank's completion tag and the forwarding value
  behind it) are loaded again within four edges or overwritten by the clear
  that follows the reset, and no bank write or output is issued meanwhile.
  The specification lets a reset end only after twelve core cycles with
  ``core_clk`` running, in test mode as well, so the first edge always comes
  inside the reset.
- The lost resets of the streaming state and of ``UNDERFLOW`` show only
  while ``core_clk`` is stopped in a core reset. With the clock running,
  the logic that feeds them clears both at the first core edge of the
  reset, before the ring can read them.
- Mutants: the extra bank RAM reads, the repeated coefficient read and a
  bank's lost ``write_valid`` reset are caught by the SRAM usage rules
  alone, which read the macro pins and not a port. The idle rule checks
  only the edges outside its windows (11,000 to 24,000 core edges a run),
  and an extra access inside a window is not seen. The reset rule acts
  only in the runs that reset the core after power-up. The proofs from
  reset and from power-up model the two clocks in half core cycles with
  ring edges only on them, hold ``scan_en`` low, and do not model a
  stopped ``core_clk`` (proofs/README.rst). The two command-address
  survivors are caught only at core 12.7 ns with ring 30 ns, not at the
  nominal clocks that the sign-off draws use. On the fast grade that ratio
  is run only on a rebuild of the draw's own bench, since ``make
  bench-clocks`` runs the fast grade at ring 40 ns alone, where both
  survive.
- On the low-power fast grade a macro clocked while both its ports are
  deselected shows at no port and breaks no usage rule, and the reset and
  idle rules check no edge in a passing run. The gates are left to the
  enable proof, and the read-back register loaded at every edge stays a
  survivor of the bench (`The low-power fast grade`_). The coefficient
  store test catches it (`Unit benches`_).
- The iq_swap run's check that a change of ``IQ_SWAP`` is seen at the
  outputs depends on where the 40% gaps of the source fall. Over 40 bench
  seeds it failed the unchanged RTL at 2, so other seeds of that run can
  fail without a fault. The committed seed passes.
