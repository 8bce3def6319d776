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
   * - ``tb/sfb_model.sv``
     - Package ``sfb_model_pkg``: arithmetic, frame table and bank model.
   * - ``tb/sfb_tb_pkg.sv``
     - Package ``sfb_tb_pkg``: the register timeline used for late-seen values, and the random generator.
   * - ``tb/models/sky130_sram_*.v``
     - Behavioural models of the two SRAM macros, also used for the gate-level runs.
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
and at the first two edges after it. Register reads are compared with the
bench's own copy of the register file.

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
     - from 2 to 3 ring cycles after assertion until 2 to 4 ring cycles after release
   * - ``IQ_*`` change in the final revision
     - old value for outputs up to 5 core cycles after symbol 3, new value from 16 cycles on
   * - ``CLEARING`` during a core reset
     - not compared (the specification gives it as high, but no run reads ``STATUS`` while the core is held in reset)
   * - ``COEF_RDATA`` after a core reset that meets a ``COEF_READ``
     - unchanged if the reset comes before the fifth core edge after symbol 3, since the core cannot have read the word, otherwise either value

Where the window gives a choice, such as a write 7 to 11 ring cycles after
the last accepted one, the bench takes the status that the block returns and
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
     - Core reset in mid-stream during a register read, writes refused during it (status 1), a write whose symbol 3 comes in the first ring cycle after it, the clear that follows, and a core reset in each of 15 ring cycles of a coefficient write. The block then streams again.
   * - ring_reset
     - ``+test=ring_reset +seed=9``
     - Ring reset in mid-stream during a register read, a packet at the first edges after it (not taken), every ring register at its reset value, a ring reset in each of 15 ring cycles of a coefficient write, a ``COEF_READ`` after a ring reset that a core reset meets 5 ns after its symbol 3 (``COEF_RDATA`` must keep its reset value, not show the word read before the ring reset), and a stream on the coefficients that the reset kept.
   * - both_resets
     - ``+test=both_resets +seed=10``
     - Both resets held together for exactly 160 ns, first from the state the block powered up in, then in mid-stream during a register write; every register at its reset value after each.
   * - iq
     - ``+test=iq +seed=11``
     - Base revision: addresses 0x10 to 0x13 read zero and ignore writes. Final revision: ``IQ_*`` reset values and read-back, 12 writes of random and extreme values while samples flow, and their return to reset values at a core reset.

The seed sets the stimulus and the ring clock's phase against the core
clock. The bench uses its own random generator, so a seed gives the same
stimulus in every simulator.

Figures
-------

The workload run prints the throughput and latency measured over its
streaming window, from the first sample taken to the last output, with the
core period from ``+period_ns``:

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
unknown data, and the contents start unknown. In a two-state simulator,
unknown is random data. A design that reads its banks at the wrong time, or
reads and writes one word in one cycle, therefore gives wrong outputs.

Running the bench
-----------------

Run the bench from the project root. With Verilator, for the base revision:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -Itb --top-module limpet_sfb_tb \
       -DFUNCTIONAL -DUNIT_DELAY= $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
       $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
       rtl/*.v tb/models/*.v tb/sfb_model.sv tb/sfb_tb_pkg.sv tb/limpet_sfb_tb.sv \
       --Mdir build/tb/base -o sim
   build/tb/base/sim +test=workload +seed=1 +period_ns=12.7

Add ``-DSFB_FINAL`` for the final revision. The cell library is needed only
for the clock-gate cell that the RTL instantiates. The build takes under a
minute, and all eleven runs take about 4 s together. ``make bench-4state REV=base`` (or ``REV=final``) runs every entry of the
bench in the four-state simulator of tools/README.rst, with the same file
list and plusargs, and the landing checks run it for both revisions. Sign-off runs the bench from the ``bench`` section of
``designs/base.json`` and ``designs/final.json``.

To reproduce a failure, run the same plusargs again: the run is
deterministic. Errors are printed as ``ERROR [time] text``, the first 40 in
full, and a run stops after 400.

What is not covered
-------------------

- Scan: ``scan_en`` and ``scan_mode`` are held low and ``scan_out`` is not
  compared, since it is low only in the RTL and follows the chains in a
  stitched netlist.
- Clock ratio: only the nominal periods are run. The seed moves the phase of
  ``ring_clk`` against ``core_clk``, but not their ratio.
- A ``CORE_FLAGS`` clear in the very core cycle that sets the flag again is
  not aimed at, because the bench cannot place the clear's core cycle. Where
  it may happen, the flag is not compared until its next definite change. A
  ``RING_FLAGS`` clear at the edge that sets the flag cannot be produced from
  a single ring input, and is not covered either.
- A register read whose value changes between the edges of symbols 2 and 3
  is compared bit by bit against both values, so a response that mixes an
  old low byte with a new high byte is not caught.
- ``CLEARING`` is not read while the core is held in reset, although the
  specification gives it as high there, and the end of a clear
  that a disable interrupted is compared only through ``in_ready``.
- After a core reset, and after both resets, the runs rewrite only word 511
  (and the word whose write the reset met, with its own value) instead of all
  512 words that the specification asks for. The SRAM models never corrupt a
  word, so the following stream checks that the block left the coefficient
  RAM alone. A design that does corrupt a word at such a reset is within the
  specification but fails these runs.
- For an ``IQ_*`` write while samples flow, outputs 6 to 15 core cycles after
  symbol 3 may use either value.
- Power-up without any reset, long idle periods, and throughput below full
  rate over long stretches are not run.
- A reset lost from the core's streaming state or from its ``UNDERFLOW``
  flag cannot be seen at the ports. The logic that feeds both holds them at
  zero during a core reset, so they fall at the first core edge of the reset
  anyway, less than one core cycle after its assertion. No core output uses
  them in that cycle, and the ring samples them only at its own edges, so every
  read from 3 ring cycles after the assertion on still returns the reset
  value, as the specification requires. The core_reset run sets both flags,
  resets the core in mid-stream and reads ``STATUS`` and ``CORE_FLAGS`` during
  and after the reset, and passes with or without these resets.
- A reset lost from the sequencer's slot phase changes no port. The phase
  returns to zero at the first core edge of a core reset, and until then every
  stage that reads it is held idle by the reset.
