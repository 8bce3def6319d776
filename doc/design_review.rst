Limpet-SFB design review
========================

The plan was reviewed against the requirements before any design work,
by working concrete cases through it: ordinary operation, limits and
errors and mode changes, and the budgets. A second reading of the plan
added four cases (S1 to S4). Nothing was run for either review. The
table gives each failing case, its severity, the fix now in the design,
and the bench run (``+test=NAME``, see doc/verification.rst) or flow run
that covers it.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - At full rate the input register takes sample k + 1 at the edge where phase B of sample k starts, so taps 7 to 4 multiplied the wrong sample.
     - high
     - Each lane copies the sample into its operand register at both tap edges.
     - ``workload`` (random frames at full rate against the model), ``impulse`` (taps 4 to 7 land in their own segments)
   * - O2
     - The phase A coefficient address was latched before the registered ``in_start`` could reset the position, so a restart at count 3 read h[3] for h[0].
     - medium
     - The addresses come from the registered position one edge later. Latency 8 (base) and 10 (final).
     - ``framing`` (runts of 1, 2 and 3 samples, a start at every position), ``enable`` (enable in mid-frame)
   * - O3
     - Completions of samples 254 and 255 arrive after the commutator has moved, so a collector that picked its bank from the frame count read the wrong bank. One bank takes updates in consecutive cycles at a boundary.
     - medium
     - The completion flag travels with the tag, the collector ORs one-hot completion registers, and every bank accepts an update in every cycle.
     - ``workload`` (12 frames, positions 254, 255 and 0 checked at every boundary), ``framing``
   * - O4
     - 39.4 Msps cannot be met: one sample per two cycles at 12.70 ns is 39.375 Msps.
     - medium
     - The specification states 0.5 samples per cycle (39.375 Msps). The goal is 39.37.
     - ``workload`` (``in_msps`` and ``out_msps`` figures)
   * - O5
     - With one-sample frames a position is updated in slots 1, 2 and 4, and the slot 4 read meets the slot 2 write in the same cycle.
     - low
     - The bank forwards the last two writes, zero after a completion, and never uses RAM data from a read that meets a write.
     - ``framing`` (runts, with RAM models that give X on a read that meets a write)

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A core reset alone let a pending ring write land after the reset and raise ``in_ready`` with no new write.
     - high
     - Each domain's reset crosses to the other as a synchronized level. The core's reset also clears the ring's synchronizer at once, and the ring refuses core-owned writes while it sees the core in reset (``REFUSED``).
     - ``core_reset`` (a reset in each ring cycle of a write, a write during the reset)
   * - L2
     - Back-to-back register writes overran the bridge, which needs several ring cycles per write.
     - high
     - Writes while the bridge is busy are refused (``OVERRUN``). The specification states 12 ring cycles between core-owned writes.
     - ``ring`` (spacings from 4 to 12 cycles), coefficient loads at the least spacing in every run
   * - L3
     - Nothing held ``in_ready`` low during the 256-cycle bank clear, so a first sample met the clear.
     - medium
     - A clear after reset and at every enable, with ``in_ready`` low until it ends.
     - ``enable`` (a start on the first ready cycle, a disable at position 100 and a new enable)
   * - L4
     - A reset of one domain left the two copies of the control registers disagreeing.
     - medium
     - A reset of either domain returns every core-owned register to its reset value in both, and coefficient accesses while enabled are refused (``COEF_ERROR``).
     - ``core_reset``, ``ring_reset`` (each in mid-stream, then a read-back of every register and a coefficient write)
   * - L5
     - The same fault as O2, found from the error side.
     - medium
     - As O2.
     - As O2

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - An SRAM turned by 90 degrees has its met4 supply straps parallel to the top's met5 and cannot be fed.
     - high
     - Macros only in R0, R180, MX or MY.
     - Floorplan check (macro orientation, seen to fail on a turned macro), sign-off ``grid`` and ``macros`` on both routed revisions
   * - B2
     - Macros flush with the core edge blocked the pins on that edge.
     - high
     - Access strips between the bank rows and the north and south core edges.
     - Floorplan check (strips), detailed routing of both revisions with no pin-access error and 0 DRC markers (runs/base_routed.rst, runs/final_routed.rst)
   * - B3
     - With the gaps between macros blocked, the real placement density was near 70%.
     - high
     - Starting utilization is measured over the placeable area, and bank units may use the gaps.
     - Fit report of each synthesis, global route of the final revision with 0 overflow (runs/final_routed.rst)
   * - B4
     - Scan replacement after the floorplan added area that the 44% basis left out.
     - medium
     - The outline is set from the area after scan replacement, and the final may grow by 48/44 at most.
     - Fit report on the scanned netlist
   * - B5
     - The ``core_clk`` pin at the middle of the north edge landed over a bank.
     - medium
     - The north access strip lies under the north pins.
     - Floorplan check (pin sides and the clock pin's position), clock report of the routed base (runs/base_clock_tree.rst)
   * - B6
     - Two rows of four banks with the coefficient RAM between them need a core 1,310 um tall, which gives 1.6:1 at 44%.
     - medium
     - Rearranged as S1.
     - Fit report (aspect ratio)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The coefficient RAM in the channel leaves about 25 um for each of four gaps, covers the west banks' write ports, and leaves about 72 met3 tracks for about 194 wires at its east end.
     - high
     - Five banks in the north row, the coefficient RAM and three banks in the south row, all write ports facing an open channel.
     - Fit report, floorplan check, global route
   * - S2
     - A core reset that meets a coefficient RAM access can corrupt a word, with no flag, and every later frame uses the wrong tap.
     - medium
     - Every core reset and ring reset sets ``COEF_STALE``, and an enable is refused until a full load has written word 511.
     - ``core_reset``, ``ring_reset`` (enable refused after the reset, accepted after the load)
   * - S3
     - A sample without ``in_start`` after position 255 had no defined result.
     - medium
     - Such samples are dropped until the next start, and ``FRAMING`` is set.
     - ``framing``
   * - S4
     - A node reset in mid-packet drives idle symbols that the next node took as payload.
     - medium
     - An idle symbol has ``start`` high, and a start before the fourth symbol discards the packet without a write.
     - ``ring`` (a truncated packet is discarded and passed on), ``ring_reset``

ECO 1 review
------------

The plan's section on ECO 1, the I/Q swap after release 1.0, was reviewed
against the requirements and the released design by working cases through
it, as above. Nothing was run for the review. Its six findings (E1 to E6)
changed the plan before the ECO was written. The bench case names refer to
the steps of the ``iq_swap`` run (see doc/verification.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A core swap register placed beside its loads would sit on the collector's gated clock, which is open only while a sum is in flight. A ``CONTROL`` write while idle, or a ring reset while idle, would then miss it, and ``CONTROL`` would read 1 while the output stayed unswapped.
     - high
     - The register ``u_sequencer.swap`` stands beside ``enabled`` on the same ungated leaf of the ``core_clk`` tree, and its select is buffered east along the channel. The ECO script refuses a leaf that a clock gate drives.
     - ``iq_swap`` (bit set while disabled, then a stream; ring reset while idle with the bit set), sign-off ``equiv`` against the patched RTL
   * - E2
     - A multiplexer between ``sum`` and the correction changes the cones of both multipliers in the final revision (about 1,400 cells on a path within 52 ps of the worst), and the equivalence proof would face two differently built multipliers.
     - high
     - The multiplexers sit on the D side of the ``sum`` register, whose cone is only the one-hot OR of the completions, in both revisions. The correction still acts on the output branches.
     - The ECO's cell goals in sign-off, the ``frozen`` check, ``equiv`` against the resynthesized netlist; ``iq_swap`` (final revision, correction with the swap set and clear)
   * - E3
     - The written abstract carries the routed shapes as obstructions, so an ECO abstract cannot equal release 1.0's, and the release views would fail the ``rebuilt`` check.
     - high
     - Each ECO revision keeps release 1.0's size, signal pins and met5 supply pins, held by ``frozen`` (pins, pin order, outline), and commits its own views.
     - ``frozen`` and ``rebuilt`` in the ECO variants' sign-off, ``make abstract-compare``
   * - E4
     - A new ``ID`` value would break software that checks for revision 1 before it programs the correction.
     - medium
     - ``ID`` is unchanged. Software finds the bit by writing ``CONTROL`` = 0x0002 while disabled and reading it back.
     - ``iq_swap`` (``ID`` and the feature probe in each ECO revision)
   * - E5
     - Two scan chains grow by one flip-flop, so release 1.0's shift patterns are one cycle off on them.
     - medium
     - Unchanged behaviour is promised for the functional ports and registers only. The integration notes give the new chain lengths.
     - Scan shift simulation of every chain of both ECO netlists (``make scan-sim``)
   * - E6
     - The specification said that writing ``ENABLE`` = 1 starts a bank clear, which is wrong for a block that is already enabled. A write of 0x0003 while streaming is the usual way to set the swap.
     - low
     - The specification says that a write which raises ``ENABLE`` starts a bank clear.
     - ``iq_swap`` (0x0003 while streaming: no clear, no sample lost)

Release 2.0 review
------------------

The plan's section on the spare cells and the metal-only ECO 2 was
reviewed against the requirements, the whole plan and the released
design by working cases through it, as above. Nothing was run for the
review. Its five findings (M1 to M5) changed the plan before the spare
step and ECO 2 were written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - With a cluster up to 300 um from a flip-flop, a spare ``xor2_1`` driving bit 13 back to the output register reads 1.69 ns of slew at ss against 0.75 ns. It reaches the limit at about 116 um of route, a ``nor2_1`` at about 135 um, and one ``buf_4`` a cluster cannot repeat both output bits and their taps. A metal-only change cannot add a buffer.
     - high
     - Spares of drive 2 and two ``buf_4`` a cluster. No flip-flop more than 200 um from a cluster, and a cluster within 100 um of the output registers, the sequencer and bridge, the register file and the ring output registers. A tapped weak net goes through a spare buffer beside its driver.
     - Sign-off ``electrical`` of both ECO 2 revisions, the spread figures of the floorplan and placement checks
   * - M2
     - After ECO 1 the core chains run from 284 to 286 flip-flops, and the chains nearest the sequencer are the longest. A core spare stitched there gives 287, and the placement check fails its limit of two.
     - medium
     - Each used spare flip-flop joins the nearest chain of its clock that is not among the longest.
     - Placement check and scan shift simulation of both ECO 2 netlists
   * - M3
     - Streaming in offset binary, a ring reset would clear the core's bit within 3 core cycles while 6 or 7 accepted samples still leave. They would leave in two's complement, which the DAC reads as full-scale steps.
     - medium
     - The core's bit is cleared by a core reset only and loaded by every ``CONTROL`` command. A ring reset clears the ring's copy, and the specification states when read-back and core bit differ.
     - ``offset_binary`` (ring reset while streaming, every draining sample checked in offset binary)
   * - M4
     - ECO 1's route step repairs antennas by inserting diodes, which breaks a change of zero cells added, and a met3 run of about 530 um into a spare ``buf_4`` input exceeds the kit's ratio.
     - medium
     - Two spare ``diode_2`` in each cluster, and repeater spans kept within about 450 um (350 um hops). ECO 2's route adds no diode and stops on any antenna fault. None arose, and the repair with spare diodes is not scripted.
     - Sign-off ``antenna`` and the goal of zero cells added on both ECO 2 revisions
   * - M5
     - The first cluster mix held 14 cells and 136 um2, not 13 and 130 um2, so twenty clusters were 2.5% of the base's cells, not 2%.
     - minor
     - The cluster holds 17 cells and 176 um2, and the count is derived from the spread rule and reported.
     - The spare figures of the floorplan check

Release 3.0 review
------------------

The plan's section on the fast grade was reviewed against the
requirements, the whole plan and the locked limits by working cases
through it and recomputing its budgets (the ports, the crossbar, the
collection, the ``din0`` setup, hold, the IR drop, the crossing bound
and the cell ceiling all close). Nothing was run for the review. Its
five findings (F1 to F5) changed the plan and the limits before the grade
was built. The runs named below are this release's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A throughput goal of 49.95 Msps leaves 0.1% below 50.0 Msps. A block that drops one cycle in every two frames (512 samples in 1,025 cycles) would reach 49.951 Msps and pass, yet the chain has no backpressure at exactly 50 Msps, so the DAC would run dry.
     - medium
     - The testbench counts whole cycles and reports exactly 50.000 Msps, so the locked goals for input and output are 49.999 Msps and a single lost cycle in the sustained run fails them.
     - Sign-off ``goals`` of ``fast``: 50.000 Msps in and out against 49.999, latency 10 of at most 14 cycles (sign-off run of the final fast layout, SIGNOFF PASS)
   * - F2
     - The fallback planned for the bank loop, adding the product to the RAM word and to each forwarded value in parallel and choosing after the adders, kept a multiplexer and an adder in series, since the forwarding select already comes from a register, and cost about 4,800 cells. It also missed the longest part of the loop, the wire from the read-data register at port 1 around the macro to the adder and ``din0``, up to about 880 um in the same cycle.
     - medium
     - Each half of the bank word takes a parallel-prefix adder (``sfb_saturating_add``) with saturation from the sign bits, and no stage is added. Registering the read word again at the bank unit, with a latency of 11 cycles, was kept for a placed path that failed, and none did.
     - ``make path-classes REV=fast`` at placement with the final flow settings (bank loop +1.162 ns at worst) and on the final routed layout with sign-off parasitics (+0.424 ns into ``din0``), the bench's forwarding cases (``framing``) and the latency goal
   * - F3
     - The half-cycle SRAM reads were missing from the timing plan. At 10 ns the window from the falling to the rising edge is 5.0 ns, 1.35 ns less than at 12.7 ns. The typical view leaves a wide margin, but the PDK's only 100 C view, of an older macro, gives 5.9 to 7.8 ns, which would fail even at 12.7 ns. That view disagrees twelvefold with the same macro's other views, so it is not used.
     - medium, estimate
     - The plan gives every macro's reads with the access time that they tolerate at 10 ns and at 12.7 ns, which a slow-corner characterization must meet, and every figure through the macros is marked as an estimate.
     - ``make sram-reads REV=fast`` on the final layout (least tolerance 3.204 ns at 10 ns, bank 7, every read launched by the falling edge), ``make sram-reads-fails``, the integration notes, section Fast grade
   * - F4
     - With the testbench locked, a bench check that failed on the fast grade could be neither changed nor written down as open.
     - minor
     - No change. There is one pending list, signoff/pending, in which any bench item may be listed, and a listed miss gives SIGNOFF OPEN. The bench had already passed on the ``final_eco2`` RTL at a 10 ns core clock with a 40 ns ring clock.
     - ``signoff lock``, sign-off ``bench`` of ``fast`` (12 runs, all BENCH PASS)
   * - F5
     - A unit whose registers move, such as a lane with its stage boundary inside the multiplier, has no register map to the old unit, so a proof against ``final_eco2`` fails or stays undecided.
     - minor
     - The RTL proof against the ``final_eco2`` copy covers units that keep their registers. A unit whose registers move or that gains a stage is covered by the bench and by sign-off's RTL-to-netlist equivalence alone. The fast grade keeps every register, so the proof covers the whole block.
     - ``make fast-rtl-equivalence`` (the whole fast RTL proved equal to the ``final_eco2`` copy register by register, runs/fast_rtl_equivalence.rst), ``make fast-rtl-equivalence-fails`` (a faulty overflow test refused), sign-off ``equiv`` of ``fast``

Release 4.0 review
------------------

The plan's section Power recovery was reviewed against the requirements,
the released design, the locked bench and the locked limits. Its three
findings (P1 to P3) changed the plan and the checks of ``fast_lp``. The
table gives each failing case, its severity, the fix and the run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Two faulty gate enables pass every run of the locked bench. With the enable held at 1 every macro is clocked on every cycle, as in ``fast``, and the bench's SRAM model cannot tell an edge with both ports deselected from none. Without its port 1 term, the coefficient RAM's enable still opens whenever port 1 is selected, because ``tap_read`` selects port 0 too, so no simulation of the whole block can see it. It is a fault of the wrapper that a later change of the coefficient store would expose.
     - medium
     - A proof of each SRAM wrapper that its macro gets a rising clock edge exactly in the cycles in which a port is selected at its pins. Copies with faulty enables must be refused by it. Both run in CI and in ``make signoff``.
     - ``make fast-lp-enable-proof``, ``make fast-lp-enable-proof-fails``, the mutant draws of ``fast_lp``
   * - P2
     - The plan's hazard for a late macro clock named the wrong paths. Below a gate (0.30 to 0.37 ns at ss, 0.08 to 0.11 ns at ff) the macro clock gives the setup into ``din0`` more time, but takes it from the half-cycle read window and from hold at every macro input at ff (``addr0``, ``addr1``, ``csb0``, ``csb1``, ``web0``, ``wmask0``, ``din0``). A register beside a macro pin (``sdfrtp_1``, about 0.17 ns from clock to output) with 0.11 ns of gate delay unbalanced keeps only about +0.08 ns of hold against the derated typical view.
     - minor
     - The plan names the read window and the macro-input hold at ff. The clock tree balances each macro's gated pins with the bank loop's launch registers and with the ``dout1`` registers, and the clock report and the SRAM read table give both on the routed layout.
     - ``make clock-report REV=fast_lp``, ``make sram-reads REV=fast_lp``, sign-off's hold check at ff of ``fast_lp``
   * - P3
     - Moving ``sfb_saturating_add`` into a file of its own in fast/rtl.patch would change the sources and the file list of a released revision, so the fast grade would no longer be built from what was released.
     - minor
     - The split is made in fast_lp/rtl.patch only. The fast grade keeps both modules in one file, a known deviation.
     - The byte comparison of the released routed DEFs in the release run

Release 5.0 review
------------------

The plan's section on the compact derivative was reviewed against the
requirements, the released design and the SRAM abstracts and typical
Liberty, by working cases through it: streaming across a frame boundary,
frames cut short by an early ``in_start``, clears, and re-enabling over
stale words. The pairing held: every cycle carries one phase of one
sample, the four lanes reach four different pairs, and each write follows
its own read by two edges, so no pair takes more than one read and one
write in a cycle. The five findings (C1 to C5) changed the plan before
the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The port 1 select comes from a register, so a read latched at edge R decides from the mark as it stood two edges before R. With the mark advancing when the RAM takes a write, a clear followed by two two-sample frames loses the tap-4 product of the first sample: the second frame's read of position 0 in bank 4 is not selected, and forwarding no longer holds the write that landed one edge before it.
     - serious
     - The mark advances when the write of its position is issued, one edge before the RAM takes it, so a read's select counts exactly the writes that reach the RAM before its edge and forwarding covers the rest.
     - ``make pair-bench`` (two-sample and one-sample frames straight after a clear, with and without a gap), ``make pair-bench-fails`` (a mark that advances when the RAM takes the write is refused), the locked bench on ``compact``
   * - C2
     - The bank loop's wire around the 32 x 512 macro was understated. From the abstract the worst ``dout1`` to ``din0`` path is 1,096 um with the better side free, 1,243 um around the west side alone and 1,523 um around the east side alone. Pair 0 in R0 at the north-west corner leans its data pins toward the core edge and must route every bit east, against +0.424 ns of loop slack in ``fast``.
     - medium
     - Each pair's loop is derived from the abstract and its orientation, pair 0 is placed in MY so that its pins lean toward its open side, and the read-data register is placed where the slack is.
     - The placed and routed path reports of each pair's loop (runs/compact_layout.rst)
   * - C3
     - The fallback for a loop that cannot close (the read word registered again at the write port) makes the latency 11, while the locked bench with the defines of ``fast_lp`` measures 10.
     - minor
     - The bench takes the latency define 11 only if the fallback is taken, and the specification then states it.
     - The bench's latency figure on ``compact`` (10 cycles, the fallback not taken)
   * - C4
     - With f = 0, phase A sends lanes 0 to 3 to pairs 0 to 3 and phase B to pairs 3 to 0, so a crossbar rotated by f alone would send tap 7 to the wrong pair.
     - minor
     - Each pair decodes its lane from the slot tag and selects one of four lanes at its crossbar input.
     - The locked bench on ``compact``, ``make pair-bench``
   * - C5
     - An update of position 0 issued just before a clear lands after the clear has set the marks to 0. A mark that any write of its position advances would then count the stale word as cleared, and its sum would enter the next segment.
     - medium
     - The marks are held at 0 for as long as ``CLEARING`` is high, so writes in flight at a clear's start advance nothing.
     - ``make pair-bench`` (a clear started with writes in flight), ``make pair-bench-fails`` (marks that in-flight writes advance are refused)

The review left out timing slack and wire delay, the channel density at
the east end, the clock tree and the gate placement, IR drop, scan and
spare placement, and the least spacing of ring writes against the
pipeline's drain. The layout runs cover the first five
(runs/compact_layout.rst).

Release 5.1 review
------------------

The fault that ECO 3 mends (R1) was found in release 5.0 by a test of a
write that meets a core reset, not by a review. The plan's section on
ECO 3 was then reviewed against the requirements and the plan, with the
interface specification's sections Register bridge and Resets, by
working resets through every phase of a write, test mode, both resets
together and the timing of the new path. The release through both stages,
a pulse on the combined reset when one reset releases as the other
asserts, both resets together and test mode came out clean. R2 to R6 were
found after the layouts had been edited. R2 is mended in release 5.2
(Release 5.2 review below), and the others changed the specification and
the plan's text and added a measurement.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``core_rst_n`` falls 0.6 to 38 ns before the ``ring_clk`` edge that takes symbol 3 of ``CONTROL`` = 0x0002. The ring's synchronizer of the core reset rises only at the second edge after the fall, so the write is acknowledged with status 0 while the core, already in reset, never applies it.
     - high
     - ECO 3: both stages of the synchronizer are reset by either reset, so the ring sees the core in reset at once.
     - ``make reset-write-test`` (14 fall times, four core phases, four registers, nine revisions), ``make reset-write-test-fails``, the bench with ECO 3's patch
   * - R2
     - A fall within the setup window of the edge that decides a write reaches the status code's bits, the request and the sticky flags through different paths. An earlier refused write's status 2 can turn into 0 or 3, and a status of 0 can go out with the request never raised, so the write is reported accepted and lost.
     - medium
     - Release 5.2: one register takes the view on the falling edge of ``ring_clk``, and every ring register reads that register.
     - ``make reset-window`` and ``make reset-window-fails`` on each final layout, ``make reset-window-netlist-fails``
   * - R3
     - Nothing timed the assertion: the maximum delay on the crossing bounds the release, and the timing checks do not follow clear arcs, so the specification's "a fall that coincides with the edge" had no width. By the plan's own bound a fall 10 ns before the edge could arrive after it.
     - medium
     - ``make reset-window`` times the fall from ``core_rst_n`` through the second stage's clear at ss and ff, and the specification gives the least time before the deciding edge at which a fall is refused.
     - ``make reset-window``, ``make reset-window-fails``
   * - R4
     - With the acknowledge high, a fall 3 ns before a ring edge drops the request at that edge while the acknowledge's own synchronizer still takes 1, so ``BRIDGE_BUSY`` stays high to the fourth edge after the fall, not the third.
     - minor
     - The specification says third or fourth edge, and the plan's reset length counts four ring cycles.
     - Not simulated: the bench runs without delays
   * - R5
     - The ``[frozen]`` tables of ``final``, ``fast`` and ``fast_lp`` compare them with the base layout, so no sign-off check shows that the edit moved no cell there.
     - minor
     - None: those tables carry the requirements' comparison of outline and pins with the base. The edit's report lists every cell it touched, all of them spares.
     - The edit's report (runs/eco3.rst)
   * - R6
     - The plan said a write could be lost for one ring cycle after the fall; a fall just after an edge let writes through at the next two checks, and three when the synchronizer resolved late. It also said only the touched nets are routed again, while the router moves neighbours aside.
     - minor
     - The plan's text is corrected.
     - This review

Release 5.2 review
------------------

The sample register that mends R2 was reviewed against the interface
specification's sections Register bridge and Resets, by working a fall
of ``core_rst_n`` through each half of the ring cycle before the deciding
edge, a fall within the sample register's setup window, a core reset
shorter than one ring cycle, the release, a ring reset, both resets
together and test mode. The release reaches the ring's registers at the
same rising edge as before, since the register takes it half a cycle
after the second stage and the first rising edge to act on either is the
same. A fall within the setup window can leave the register unresolved;
the ring's registers take it half a cycle later, and ``make
reset-window`` gives the setup slack that remains. A pulse shorter than a
ring cycle still holds the second stage low across a falling edge, so the
ring sees it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - In test mode the register takes the rising edge, so the ring sees a core reset, and its end, up to one rising edge later than in functional operation.
     - minor
     - The interface specification's Test mode paragraph says so.
     - The bench's test mode cases pass (sign-off ``bench``), but none is timed at that edge
   * - S2
     - The register joins the ring's scan chain, so that chain is one flip-flop longer and every shift pattern of it changes.
     - minor
     - The integration notes say so, and the scan shift simulation reads the new chain order.
     - ``make scan-sim`` on each final layout
   * - S3
     - A spare ``sdfrtp_2`` drives the view's loads where the second stage did. In ``compact`` the loads stand 215 um away and the first edit's slew reached 0.861 ns against 0.75 ns at ss.
     - minor
     - Loads farther than 150 um take a spare ``buf_4`` beside the register.
     - Sign-off ``electrical``
