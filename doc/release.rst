Limpet-SFB releases
===================

Release 5.2
-----------

Release 5.2 completes ECO 3 in all nine revisions. The ring's view of the
core reset is now one register, which takes the output of the bridge's
synchronizer of the core reset on the falling edge of ``ring_clk``, and
every ring register reads that register. At each rising edge the write
check and its acknowledge, ``RING_FLAGS``, ``COEF_ADDR``,
``COEF_WDATA_HI``, the ring's copies, ``STATUS.CORE_RESET``,
``BRIDGE_BUSY`` and the bridge's request all act on one value of it, so a
core-owned write that meets a core reset is either refused with status 1
or accepted with status 0 and abandoned, and everything the ring shows
agrees with that. A fall of ``core_rst_n`` at least 6 ns before the
falling edge that precedes the deciding edge (26 ns before that edge at
the nominal period) is refused (doc/interface.rst, section Register
bridge; doc/plan.rst, section ECO 3: the ring's view of the core reset).
The release run is of commit 6bd9165; the commits after it add the
records and documents.

What changes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Content
   * - RTL
     - eco/rtl_eco3.patch adds the sample register ``u_bridge.core_running`` and the clock wrapper ``sfb_clock_invert``, which passes ``ring_clk`` itself while ``scan_mode`` is high, to the clear of both stages that release 5.1 made. It is applied last to ECO 3's copy of each family of sources, as before.
   * - Layout
     - flow/eco3/ wires a spare ``sdfrtp_2``, ``xor2_2`` and ``inv_2`` beside the synchronizer, with spare ``buf_4`` repeaters for an unbuffered ``scan_mode`` and a spare ``buf_4`` for far loads, seven to eleven spares in all, in metal and vias only. The sample register follows the second stage in the ring's scan chain, which is one flip-flop longer (runs/eco3_sample.rst).
   * - Checks
     - ``make reset-window`` fails unless a fall of ``core_rst_n`` reaches exactly one register through the view, on the falling edge, and refuses the layout with the view's loads given back to the second stage; ``make reset-window-netlist`` does the same without a layout, in CI. The reset write test also sweeps the fall across the deciding edge and checks that the acknowledge, ``REFUSED`` and ``COEF_ADDR`` agree; the bridge of release 5.1 fails 48 of its 96 cases.
   * - Sign-off
     - The ``[frozen]`` tables except the sample register and its ``xor2_2`` from the clock tree; the bounds on nets rerouted are 200 in ``base`` and 600 in the ECO 2 revisions. The record holds two more excepted endpoints in each revision.
   * - Views
     - Every revision's views are built again (doc/integration.rst, section ECO 3: the ring's view of the core reset).
   * - ``make signoff``
     - The steps run in five lanes side by side, four of layouts at ``THREADS``/4 threads each and one of the proofs from power-up (``make signoff THREADS=16``).

The edit of release 5.1, without the sample register, is that of commit
85c12b6; the new edit starts from the same layouts before ECO 3 and
includes it, so nothing of it stays unused.

Release run
~~~~~~~~~~~

``make signoff THREADS=16`` ran on a fresh clone of commit 6bd9165 with
an empty build folder from 23:32:55 UTC, in five lanes side by side
(runs/release_5_2_signoff.rst). 207 steps passed and none failed in 1 hour
7 minutes and at most 5.41 GB, and four steps stayed open as listed: the
iq_swap seeds of the three 10 ns revisions and the proofs from power-up
of the response register. The sign-off command passed all nine revisions
(SIGNOFF PASS). Every final DEF of the run is byte for byte the work
tree's build of the same commit. Two earlier release runs were stopped,
one when the workspace's scan shift simulation found the ring's chain
short, and one when ``make view-check`` failed on the sample register's
clock tree path (runs/eco3_sample.rst).

Open items and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~

- The proofs from power-up that the response register's inverted load
  condition changes no port stay undecided at their limit of 1,800 s since
  the sample register, and are open (``mutant_proofs_reach``). They passed
  in 42 to 71 s before it (proofs/README.rst, section Results).
- The bench's rules for the edges at which the ring sees a core reset are
  written for a fall in the first half of a ring cycle. A fall in the
  second half, which the ring sees one rising edge later, is checked by
  the reset write test only (doc/verification.rst).
- In test mode the ring sees a core reset up to one rising edge later than
  in functional operation; no test is timed at that edge (doc/design_review.rst, S1).
- ``BRIDGE_BUSY`` may stay high to the fourth ring edge after a core
  reset that meets an acknowledge, a case that only a run with delays
  shows (R4).
- In ``final``, ``fast`` and ``fast_lp`` no sign-off check shows that ECO 3
  moved no cell, because their ``[frozen]`` tables compare them with the
  base layout; the edit's report lists the spares that it wired (R5).
- The iq_swap seeds of the three 10 ns revisions and the two floorplan
  targets of the nine-SRAM outline stay open, as listed. The other
  weaknesses of release 5.1, but the window that this release closes, and
  those of release 5.0 stay as listed there.

Release 5.1
-----------

Release 5.1 mends all nine revisions by ECO 3. Up to release 5.0 the ring
saw a core reset only at the second ``ring_clk`` edge after
``core_rst_n`` fell, so a core-owned write whose symbol 3 came in that
ring cycle was acknowledged with status 0 and then lost, because the core
was already in reset. ECO 3 resets the ring's synchronizer of the core
reset by either reset, so the ring sees a core reset at once and refuses
such a write with status 1 (doc/plan.rst, section ECO 3: the ring's view of the core reset). The interface specification states the new timing, and gives
the bridge's busy time at other clock periods, the edges at which the
status levels change and the bank clear's end exactly. The release run
is of commit 48837dd, with the record of commit b068587 and the fault
entries of commit 3b8a129 taken in while it ran; the commits after it add
the reset window measurement (``make reset-window``) and documents.

What ECO 3 changes
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Content
   * - RTL
     - eco/rtl_eco3.patch: both stages of ``u_bridge.u_core_reset_sync`` are reset by the AND of the ring and core resets. It is applied last to a copy of each family of sources under build/eco3/ (the release RTL, the ECO 1 and ECO 2 copies and the copy of each grade), which every design file now names.
   * - Bench
     - eco/bench_eco3.patch, and eco/bench_eco3_eco2.patch for the ECO 2 bench that the fast grades share: the bench expects the ring to see a core reset from the assertion, a core-owned write to be refused with status 1 when ``core_rst_n`` falls before the edge that would raise its request, and the ring's copies of the core-owned registers to change at the first ``ring_clk`` edge after the assertion. The locked bench expected 1 to 3 ring cycles and failed on the mended RTL.
   * - Test
     - ``make reset-write-test`` sweeps the assertion over the ring cycle before symbol 3 of ``CONTROL``, ``COEF_READ``, ``COEF_WDATA_HI`` and ``IQ_GAIN`` writes at four core clock phases on all nine revisions, and ``make reset-write-test-fails`` refuses the frozen bridge on four of them.
   * - Layout
     - flow/eco3/: a spare ``nand2_2`` and ``inv_2`` beside the two stages and a spare ``buf_4`` beside the driver of a far reset net, wired in metal and vias only on every revision's routed layout. The layouts before ECO 3 stay in build/flow/<rev>/unmended/, where ECO 1 and ECO 2 start from them as before (runs/eco3.rst).
   * - Sign-off
     - A reset crossing from the core's internal reset to the two stages is listed. ``base`` and ``compact`` hold the edit to a ``[frozen]`` table against their layouts before it. With the locked limits of ``compact`` mended, sign-off's power, IR drop and power goal run on it.
   * - Views
     - Every revision's views in views/ are built again: the abstracts differ in the obstructions around the edit, and the timing models in the constraint of ``core_rst_n`` against ``ring_clk`` (doc/integration.rst, section ECO 3: the ring's view of the core reset).

Release run
~~~~~~~~~~~

``make signoff THREADS=8`` ran on a fresh clone of commit 48837dd with an
empty build folder from 14:50:56 UTC (runs/release_5_1_signoff.rst). 192 steps passed and 2 failed in 4 hours 14 minutes and at most 5.41 GB,
and three stayed open as listed. The sign-off command passed ``base_eco1``, ``final_eco1``,
``base_eco2``, ``final_eco2``, ``fast``, ``fast_lp`` and ``compact``
(SIGNOFF PASS), and failed ``base`` and ``final`` only on the record of
their excepted endpoints, which ECO 3 raises by eight in every revision.
With the record renewed, both passed in the same tree and build (SIGNOFF
PASS, 32 checks each). The release bars on ``compact`` in the work tree
beside the lock give SIGNOFF PASS with 33 checks, its power, IR drop and
power goal among them. Every final DEF of the run, and every DEF before
ECO 3, is byte for byte the work tree's build of the same commits.

Open items and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~

- A fall of ``core_rst_n`` less than 15 ns before the ``ring_clk`` edge
  that decides a write reaches the ring's registers at different times,
  so the write may be refused or accepted and abandoned, and its
  acknowledge may carry a status that does not match (doc/design_review.rst,
  R2; ``make reset-window``). The specification states the window and
  tells software to read ``STATUS`` after a core reset. Sampling the ring's
  view once on the falling edge of ``ring_clk`` would close it and is left
  open. No simulation covers the window, since the bench runs without
  delays.
- ``BRIDGE_BUSY`` may stay high to the fourth ring edge after a core
  reset that meets an acknowledge, a case that only a run with delays
  shows (R4).
- In ``final``, ``fast`` and ``fast_lp`` no sign-off check shows that ECO 3
  moved no cell, because their ``[frozen]`` tables compare them with the
  base layout; the edit's report lists the two or three spares that it
  wired (R5).
- The locked bench keeps the older rule for ``BRIDGE_BUSY`` at other clock
  periods, which contains the specified window at every pair of periods
  that the bench runs (doc/verification.rst, section Other clock periods).
- The iq_swap seeds of the three 10 ns revisions and the two floorplan
  targets of the nine-SRAM outline stay open, as listed.
- The weaknesses of release 5.0 stay as listed there, but for
  ``compact``'s power and IR drop, which sign-off now judges.

Release 5.0
-----------

Release 5.0 adds a ninth revision, ``compact``: the function, clocks,
ports, registers and latency of ``fast_lp`` in five SRAMs instead of nine
and in an outline of its own (doc/plan.rst, section Compact derivative).
Logical banks b and b + 4 share one 512 x 32 SRAM, and the bank clear is
logical. Its die is 2,287,474 um2 against the locked goal of 2,300,000
um2, and on the sustained workload it draws 55.653 mW against the goal of
65.0 mW, by the project's own measurement. The eight earlier revisions are
unchanged. The release commit is 83bbeff.

Sign-off cannot judge the power, the IR drop or the power goal of
``compact``: its locked limits name the 1 KB bank SRAM under
``[power.macro_mw]``, a macro that the derivative does not have, and
sign-off stops on it. Every other check passes, so its verdict is SIGNOFF
OPEN with those three items listed in signoff/pending. The project's own
power and IR checks stand in for them (runs/own_power.rst). As before, the
block is **not signed off** as a whole: the starting utilization and the
aspect ratio of the nine-SRAM outline stay open.

Release run
~~~~~~~~~~~

``make signoff`` was run on a fresh clone of commit 83bbeff with an empty
build folder, at 8 threads (runs/release_5_0_signoff.rst): 188 steps
passed and none failed in 3 hours 4 minutes and at most 5.40 GB. The eight
earlier revisions end SIGNOFF PASS, and ``compact`` SIGNOFF OPEN with only
its three listed items open. The iq_swap seeds of the three 10 ns
revisions stayed open, as listed. The routed and final DEFs of the eight
earlier revisions equal release 4.0's byte for byte, and their GDS files
once the date fields are cleared. The release bars on ``compact``
(``signoff run signoff/limpet_sfb_compact.toml --release``, in a work tree
of commit 83bbeff beside the lock, on that run's build) give SIGNOFF FAIL
with 29 checks passed, the lock and the committed record among them, and
power, IR drop and the power goal failed: the release bars allow nothing
open, and those three cannot run for the reason above.

What the compact derivative adds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Content
   * - RTL
     - The ``fast_lp`` copy with one patch of its own (compact/rtl.patch), applied last to a copy in build/compact/. The bank pair unit ``sfb_bank_pair`` (four of them) and its wrapper ``sfb_pair_ram`` replace ``sfb_bank`` and ``sfb_bank_ram``. Each pair keeps a high-water mark for each of its banks, which advances when the write of its position is issued and is held at 0 while a clear runs, and forwards on the whole word address. The crossbar and the collector are the released modules with four inputs, and every other unit is byte-equal to ``fast_lp``'s.
   * - Unit benches
     - A bench of the pair unit against two reference banks, written from the plan, with the C1 and C5 cases of the design review, marks at 0, 255 and 256 and random streams; it refuses six faulty copies (``make pair-bench``, ``make pair-bench-fails``). A read-back test of the coefficient store on the ``fast_lp`` and ``compact`` copies catches the read-back survivor that release 4.0 left open (``make coef-store-test-fails``).
   * - Proofs
     - Each of the five SRAM gate enables is proved equal to its macro's selects, and pair gates that open for writes only are refused (``make compact-enable-proof``, ``make compact-enable-proof-fails``). The drawn survivors that change no port are proved from reset or from power-up (``make mutant-proofs-compact``).
   * - Outline and layout
     - Die 2,190.06 x 1,044.48 um (2.10:1) from the five macros, their gaps, halos and strips and a 121.66 um channel (runs/compact_outline.rst). Pairs 0 to 2 in the north row (pair 0 mirrored), the coefficient RAM and pair 3 in the south row, every write port on the channel, the pins in ``fast_lp``'s order (``make pin-compare``). Pair 3's unit stands in the open slot, after the first layout's global route overflowed at the channel's east end (runs/compact_layout.rst).
   * - Power
     - The project's own power and IR drop (``make own-power``, ``make own-ir``) simulate the workload run on the final netlist, held to sign-off's figures on ``fast_lp`` within 3% (0.8% on the workload). The power of ``fast_lp`` over the stream window is measured with sign-off's own window activity (``make stream-power``, runs/stream_power.rst).
   * - Views
     - views/compact/ (doc/integration.rst, section Compact derivative).
   * - Verification
     - The locked bench unchanged with ``fast_lp``'s defines and two faults of its own, the four-state runs, the bench at 12.7 ns, six mutant draws with every survivor caught or proved, and hand mutants of the SRAM usage survivors (doc/verification.rst, section The compact derivative).

Figures of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================ =================== ===================
Figure                                           ``fast_lp``         ``compact``
================================================ =================== ===================
Die area                                         2,741,378 um2       2,287,474 um2
Power at the workload (tt), sign-off             90.491 mW           open (see above)
Power at the workload (tt), own measurement      89.771 mW           55.653 mW
Power in continuous streaming, sign-off window   146.520 mW          not run
Power in continuous streaming, own measurement   143.393 mW          104.399 mW
SRAM fixed power                                 72.0 mW             40.0 mW
SRAM clock pins at the workload (own)            4.551 mW            5.346 mW
Static IR drop, worst rail                       0.63% (sign-off)    0.33% (own)
Setup at ss, hold at ss, tt and ff               +0.471, +0.125 ns   +0.665, +0.131 ns
Bank or pair loop into ``din0``                  +0.635 ns           +1.065 ns
Least tolerated SRAM read access at 10 ns        3.192 ns            2.898 ns
Throughput in and out                            50.000 Msps         50.000 Msps
Latency                                          10 cycles           10 cycles
Cells after synthesis                            14,778              12,346
Starting utilization                             20.4% (base)        19.5%
Mutants, default draw (all, control)             29 of 30, 19 of 20  30 of 30, 19 of 20
Coverage, lines and branches                     100%, 100%          100%, 100%
================================================ =================== ===================

The ``fast_lp`` column is the release 4.0 run and runs/stream_power.rst
and runs/own_power.rst on that layout; the ``compact`` column is its
sign-off run on commit 7da0405 and runs/own_power.rst.

Open items and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off's power and IR checks and the power goal of ``compact`` stay
  open, as above. The own checks count no transition through X, so they
  read about 1% low on the workload and 2% low in streaming against
  sign-off on ``fast_lp``; the goal is met with 9.3 mW to spare.
- The iq_swap run's check that a change of ``IQ_SWAP`` shows at the
  outputs fails ``compact`` at the seeds that fail both fast grades, 9,
  14, 18, 20 and 33 of 1 to 40. All three are listed, and the committed
  seed passes.
- The two floorplan targets of the nine-SRAM outline stay open.
  ``compact`` meets the aspect ratio and starts at 19.5% utilization in its
  own outline, where no two-row arrangement of these macros reaches 44%.
- The pair unit's check that both banks of a pair never take an update in
  one cycle holds by construction of the decode; it fires on a faulty
  decode (tests/pair/both_banks_hit.patch) but cannot on the RTL.
- The unit benches run in the four-state simulator only.
- The power figures rest on the macros' typical Liberty and the fixed 8 mW,
  so they are estimates. Every pair SRAM is clocked in every streaming
  cycle, so ``compact`` saves less in streaming (39 mW) than the fixed
  power alone would suggest.
- The weaknesses of release 4.0 stay as listed there, but for the
  read-back survivor, which the coefficient store test now catches.

Release 4.0
-----------

Release 4.0 adds an eighth revision, ``fast_lp``: the fast grade with the
clock of each SRAM gated to the cycles in which one of its ports is
selected, and the function, clocks, ports, outline, pins and latency of
``fast`` (doc/plan.rst, section Power recovery). On the sustained workload
it draws 90.5 mW against the fast grade's 125.3 mW and the locked goal of
100.0 mW. The seven earlier revisions are unchanged: rtl/, eco/,
fast/rtl.patch, their flow and their views are those of release 3.0, and
a clean build gives their routed DEFs byte for byte
(runs/release_4_0_signoff.rst). The release commit is b6aa60e. All eight
revisions pass the sign-off command, and ``fast_lp`` again with its
release bars. As before, the block is **not signed off** as a whole: the
starting utilization and the aspect ratio stay open in signoff/pending,
and they apply to ``fast_lp`` as they stand.

What the low-power fast grade adds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Content
   * - RTL
     - The fast copy of the RTL with one patch of its own (fast_lp/rtl.patch), applied last to a copy in build/fast_lp/. One clock gate (``sfb_clock_gate``, test enable ``scan_en``) in each SRAM wrapper drives both clock pins of its macro, enabled by the OR of the nets that drive ``csb0`` and ``csb1``. The patch also moves the prefix adder into a file of its own. The fast grade keeps its released patch, whose bank file holds two modules, a known deviation.
   * - Proofs
     - With the nine gates held open, the RTL is proved equal to the fast RTL register by register and at every macro pin (``make fast-lp-rtl-equivalence``), under the stated assumption that each gate's latch holds its input. Each gate's enable is proved equal to the OR of its macro's selects, and a gate held open and a coefficient gate without its port 1 term are refused (``make fast-lp-enable-proof``, ``make fast-lp-enable-proof-fails``, runs/fast_lp_equivalence.rst).
   * - Layout
     - Laid out from its own netlist (flow/fast_lp/config.mk) with the fast grade's outline, pins, macros, grid, spare clusters, output register region and routed ECO. Each SRAM gate is fenced beside its macro's ``clk0`` pin, and the ring output registers are moved to the spare cluster nearest their pins after global placement (runs/fast_lp_layout.rst).
   * - Parasitics
     - The estimates before routing were correlated with the fast layout's extraction. The nets over the slew limit were detours of the global route, not a matter of layer values, and fitted values made the routed slews worse, so the platform's values stay (runs/fast_parasitics.rst).
   * - Power
     - ``make power-breakdown`` splits the sign-off power by class and by unit (runs/fast_power.rst, runs/fast_lp_layout.rst), and ``make placed-power`` read the saving on the first placement.
   * - Views
     - views/fast_lp/ (doc/integration.rst, section Low-power fast grade).
   * - Verification
     - The fast grade's bench unchanged, with two planted faults of its own, the four-state run, the bench at core 12.7 ns with ring 40 ns, six mutant draws with proofs of their survivors, and hand mutants of the survivor kinds that only the SRAM usage rules catch (doc/verification.rst, section The low-power fast grade).

Release run
~~~~~~~~~~~

``make signoff`` was run on a fresh clone of commit b6aa60e with an empty
build folder, at 8 threads (runs/release_4_0_signoff.rst): 156 steps
passed and none failed in 2 hours 41 minutes and at most 4.83 GB. All
eight revisions end SIGNOFF PASS, and ``fast_lp`` again with the release
bars (33 checks) in a work tree beside the lock, on that run's build. The
iq_swap seeds of both fast grades stayed open, as listed. The routed DEFs
of the seven earlier revisions equal release 3.0's byte for byte, and their
GDS files once the date fields are cleared.

Figures of the low-power fast grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================ =================== ===================
Figure                                           ``fast``            ``fast_lp``
================================================ =================== ===================
Power at the workload (tt)                       125.3 mW            90.5 mW
SRAM clock pins at the workload                  36.2 mW             4.6 mW
Standard cells at the workload                   16.7 mW             13.8 mW
Static IR drop, worst rail                       0.87%               0.63%
Setup at ss, hold at ss, tt and ff               +0.406, +0.114 ns   +0.471, +0.125 ns
East outputs, setup and hold                     +1.487, +0.302 ns   +1.510, +0.273 ns
Throughput in and out                            50.000 Msps         50.000 Msps
Latency                                          10 cycles           10 cycles
Cells after synthesis                            14,958              14,778
Least tolerated SRAM read access at 10 ns        3.204 ns            3.192 ns
Mutants, default draw (all, control)             29 of 30, 19 of 20  29 of 30, 19 of 20
Coverage, lines and branches                     100%, 100%          100%, 100%
================================================ =================== ===================

The ``fast`` column is the release 3.0 run and the ``fast_lp`` column
this release's run, whose figures equal the committed record.

Open items and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~

- The two floorplan targets stay open (starting utilization 20.4% against
  44% in the base, aspect ratio 2.62:1 against about 2:1), and apply to
  both fast grades as they stand.
- The iq_swap run's check that a change of ``IQ_SWAP`` shows at the
  outputs fails ``fast_lp`` at the same seeds as ``fast``, 9, 14, 18, 20
  and 33 of 1 to 40 (``make iq-swap-seeds-fast-lp``). Both are listed in
  signoff/pending, and the committed seed passes.
- The drawn mutant that holds the coefficient store's read-back load on
  (seed 5) passes every run of ``fast_lp`` and its proof from power-up was
  undecided after 1,200 s. The fast grade's bench catches it only through
  the SRAM model's new word after every edge, which a gated macro does not
  get, and the locked bench cannot gain a test. It is listed in
  signoff/pending.
- The power rests on the macros' typical Liberty and the fixed 8 mW, so it
  is an estimate. Part of the saving in the standard cells (repair buffers
  on the read data, 2.40 to 0.56 mW) comes from the SRAM model's new word
  after every edge, which the real macro may not show. In continuous
  streaming the block draws about 107 mW or more, an estimate, above the
  100 mW that the workload meets.
- The gated macro clocks arrive up to 0.425 ns later than the bank's
  registers at ss, and the tree builder's level balancing changed nothing.
  The margins that this takes are reported (hold at a macro input at
  least +0.168 ns at ff, read access 3.192 ns).
- The timer takes an SRAM gate as closed in shift mode, so sign-off's
  shift timing does not reach the macro clock pins. The macros are
  deselected in shift.
- The RTL proof holds each gate's latch to its input by assumption, and
  the enable proof cuts the select nets to free inputs, so an enable
  rebuilt from the wrapper's inputs would be refused.
- In a passing run of ``fast_lp`` the SRAM reset and idle rules check no
  edge, since the gates pass none; they still fire on a selected port, as
  the hand mutants show.
- The weaknesses of release 3.0 stay as listed there.

Release 3.0
-----------

Release 3.0 adds a seventh revision, the fast grade ``fast``: the function
of ``final_eco2`` with ``core_clk`` at 100 MHz (10.00 ns) at ss_100C_1v60,
for transmit chains at 50 Msps, in the base layout's outline, pins and pin
order (doc/plan.rst, section Fast grade). Every port and register,
``ID`` included, is as in ``final_eco2``, and the latency stays at 10
cycles. The six released revisions are unchanged: rtl/, eco/, their flow
and their views are those of release 2.1, and a clean build gives their
routed DEFs byte for byte (runs/release_3_0_signoff.rst). The release commit is
b43cfdc. All seven revisions pass the sign-off command, and
``fast`` again with its release bars. As before, the block is **not signed
off** as a whole: the starting utilization and the aspect ratio stay open
in signoff/pending, and they apply to the fast grade as they stand.

What the fast grade adds
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Content
   * - RTL
     - The ECO 2 copy of the RTL with one patch of the grade's own (fast/rtl.patch), applied last to a copy in build/fast/. It replaces each half's 17-bit saturating add in the bank with a Kogge-Stone prefix adder (``sfb_saturating_add``). No register moves, and ``make fast-rtl-equivalence`` proves the fast RTL equal to the ``final_eco2`` RTL register by register (runs/fast_rtl_equivalence.rst).
   * - Constraints
     - constraints/fast/: ``core_clk`` 10.00 ns, the same port delays as at 12.7 ns (4.52 ns left from a west pin, 3.02 ns to an east pin), crossings and resets bounded by 10.0 ns.
   * - Layout
     - Laid out from its own netlist (flow/fast/config.mk) with the base layout's macros, power grid, spare clusters and pins. The collector's 29 output registers are fenced at the east edge beside their pins, and a routed ECO stage (``make route-eco``) repairs slew, setup, hold and the resets' scan bypass on the routed database before the filler (runs/fast_trial.rst, runs/fast_routed.rst).
   * - Views
     - views/fast/: abstract, timing models of both modes at three corners and the written constraints (doc/integration.rst, section Fast grade).
   * - Verification
     - The ``final_eco2`` bench compiled with the 10 ns and 40 ns periods; four-state run; the bench at core 12.7 ns with ring 40 ns; six mutant draws and proofs of their survivors (``make mutant-proofs-fast``); two hand mutants of the prefix adder (doc/verification.rst, section The fast grade).

Release run
~~~~~~~~~~~

``make signoff`` was run on a fresh clone of commit b43cfdc with an empty
build folder, at 8 threads (runs/release_3_0_signoff.rst): 128 steps
passed in 2 hours 15 minutes and at most 4.83 GB. All seven revisions end
SIGNOFF PASS, and the fast grade again with the release bars (33 checks)
in a work tree beside the lock, on that run's build. The iq_swap seeds of
the fast grade stayed open, as listed. One step failed, the refusal of a
faulty adder by the RTL equivalence, because the checker's verdict at 8
threads named unmatched registers where the step looked for the
differing write data; the pattern now takes the verdict's exit code and
the diagnosis, and the step passed on the same build.

Figures of the fast grade
~~~~~~~~~~~~~~~~~~~~~~~~~

================================================ =================== ===================
Figure                                           ``final_eco2``      ``fast``
================================================ =================== ===================
``core_clk`` period                              12.70 ns            10.00 ns
Setup at ss, hold at ss, tt and ff               +0.805, +0.131 ns   +0.406, +0.114 ns
East outputs, setup and hold                     +3.598, +0.414 ns   +1.487, +0.302 ns
Throughput in and out                            39.37 Msps          50.000 Msps
Latency                                          10 cycles           10 cycles
Cells after synthesis                            13,036              14,958
Power at the workload (tt)                       114.3 mW            125.3 mW
Static IR drop, worst rail                       0.80%               0.87%
Mutants, default draw (all, control)             30 of 30, 19 of 20  29 of 30, 19 of 20
Coverage, lines and branches                     100%, 100%          100%, 100%
================================================ =================== ===================

The ``final_eco2`` column is release 2.1's run and the ``fast`` column
the release 3.0 run, whose figures equal the committed record of the fast grade.

Open items and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~

- The two floorplan targets stay open (starting utilization 20.4% against
  44% in the base, aspect ratio 2.62:1 against about 2:1), and apply to the
  fast grade as they stand.
- The iq_swap run's check that a change of ``IQ_SWAP`` shows at the
  outputs fails the fast grade at seeds 9, 14, 18, 20 and 33 of 1 to 40
  (``make iq-swap-seeds``), where the source's gaps hide the change. The
  bench is locked, so the miss is listed in signoff/pending with its seeds
  and run. The committed seed passes.
- Every figure through an SRAM rests on its typical-only Liberty with a
  10% derate, so it is an estimate. The half-cycle reads leave at least
  3.204 ns of access time at 10 ns (doc/integration.rst), the figure that
  a slow-corner characterization of the macros must meet.
- The proof of the fast RTL fails on a faulty adder with no answer rather
  than a counterexample, and leaves glitches and the crossings unchecked
  (runs/fast_rtl_equivalence.rst).
- The two command-address survivors are caught at core 12.7 ns with ring
  30 ns; ``make bench-clocks`` runs the fast grade at ring 40 ns alone,
  where both survive, so on the fast grade they were caught only on a
  rebuild of the draw's own bench (doc/verification.rst).
- The slew margin of the fast grade's placement did not meet the slew
  limit on the routed wires; the routed ECO stage does (runs/fast_routed.rst).
- The weaknesses of release 2.1 stay as listed there.

Release 2.1
-----------

Release 2.1 closes the verification of release 2.0 and changes no
layout: rtl/, the flow, the ECO scripts and the views are those of
release 2.0, and a clean build gives the same layouts: every routed DEF
is equal by SHA-256 to release 2.0's, and every GDS apart from its date
fields (runs/release_2_1_signoff.rst). The testbench, its SRAM models, the specification's timing rules and the
project's checks change. The release commit is ba63069. All six
revisions pass the sign-off command in full and with its release bars.
As before, the block is **not signed off** as a whole: the starting
utilization and the aspect ratio stay open in signoff/pending with their
best figures.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - Start state
     - Every run starts every flip-flop and every SRAM word from a value drawn from its seed (``+verilator+rand+reset+2 +verilator+seed+N``), and from X in the four-state simulator. The SRAM models return a word drawn from the seed on a read that meets a write of the same word.
   * - Resets
     - Each reset asserted with its clock stopped, with the ports checked before the first edge and the status levels read by a running ring; resets in every ring cycle of a transfer and every core cycle of a bank update; the least reset length alone and together from a random start; an access in the first cycle after each reset; a run in test mode (``scan_mode`` high).
   * - Exact cycle
     - The bench places edge A of every accepted core-owned write from the two clocks' edges and checks the first output that takes the new ``IQ_*``, ``IQ_SWAP`` or ``OFFSET_BINARY`` exactly (510 of 514 writes placed in the sign-off runs).
   * - Clocks
     - The core and ring periods and the latency come from the build, every time of the bench is derived from them, and the bench passes at core 10 ns with ring 40 ns and at core 12.7 ns with ring 30 ns (``make bench-clocks``).
   * - Survivors
     - Probe cases for the survivors of extra draws, 13 hand mutants (``make hand-mutants``), two faults planted by sign-off, 30 mutant draws (``make mutant-draws``), proofs from reset of four lost resets (``make mutant-proofs``) and a proof from power-up of the response register's load condition (``make mutant-proofs-reach``, proofs/).
   * - SRAM use
     - The SRAM models check three usage rules at the macro pins: no port selected while the core is in reset, no read of the word that the other port writes at the same edge, and no port selected while the bench knows the block to be idle (doc/verification.rst, section Checks).
   * - Specification
     - doc/interface.rst places edge A, the exact output of an ``IQ_*`` change, resets with a stopped clock and in test mode, and the least reset length in cycles of both clocks, and gives the ratio-dependent figures at other periods.

Release run
~~~~~~~~~~~

``make signoff`` was run on a fresh clone of commit ba63069 with an empty
build folder, at 8 threads (runs/release_2_1_signoff.rst): 106 steps
passed and none failed, in 1 hour 22 minutes and at most 4.59 GB. All six
revisions end SIGNOFF PASS, ``base`` and ``final`` now with sign-off's
``faults`` check, and again with the release bars in the project's
workspace at the same commit on that run's build folder, where the lock
check passed. The SRAM usage rules reported no violation in any bench
run of sign-off, on the RTL or the netlists. Setup, hold, IR drop and the
port budgets are release 2.0's, since the layouts are the same. A first
release run of commit a4cfa87, before the SRAM usage rules and the
proofs, passed its 104 steps in the same way.

Bench figures
~~~~~~~~~~~~~

============================================== ========================= =========================
Figure                                         Release 2.0               Release 2.1
============================================== ========================= =========================
Start state of a two-state run                 zero                      drawn from the seed
Coverage, lines and branches                   100%, 99.4 to 99.6%       100%, 100%
Default mutant draw, all and control           28 of 30, 19 of 20        30 of 30, 19 of 20
Survivors of 30 draws (kinds)                  20                        0 open, 5 proved, 15 caught
Hand mutants that pass the bench               5 of 9 runs               0 of 18 runs
Control writes placed exactly at edge A        none (window only)        510 of 514
Clock ratios run                               nominal                   nominal, 10/40 ns, 12.7/30 ns
============================================== ========================= =========================

Open items and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~

The two floorplan targets stay open as before (starting utilization
20.4% against 44% in the base, aspect ratio 2.62:1 against about 2:1).
No new check found a fault of the RTL, so no RTL fault is listed for a
later ECO and rtl/ is unchanged. Release 2.1 leaves these open:

- Five kinds of drawn survivor (a bank's lost ``write_valid`` reset,
  three kinds of extra bank RAM read and a repeated coefficient read) are
  caught only by the SRAM usage rules, at the macro pins, and not proved
  equivalent at the ports. Their proofs stay undecided or fail from the
  cut of the RAM (proofs/README.rst). The idle rule sees only the core
  edges outside its windows, and the reset rule acts only in the runs that
  reset the core after power-up.
- Two command-address survivors are caught only by the bench at core
  12.7 ns with ring 30 ns (``make hand-mutants``), not at the nominal
  clocks of the sign-off draws.
- The proofs model the clocks in half core cycles, with ring edges only
  on those steps, hold ``scan_en`` low and model no stopped ``core_clk``
  (proofs/README.rst).
- The iq_swap run's check that an ``IQ_SWAP`` change shows at the outputs
  fails the unchanged RTL at about 1 seed in 20 of that run; the committed
  seed passes.
- No run asserts a reset before its clock has ever run: every run first
  releases both resets until each synchronizer has seen its clock, and the
  stopped-clock cases stop a clock that has run.
- The weaknesses of release 2.0 that this release does not close stay as
  listed there: antenna repair with spare diodes is not scripted, the 100
  um group rule is measured rather than built into the spare step, and
  sign-off's ``rtl`` check rests on random cycles for a few hundred
  compare points of the lanes.

Release 2.0
-----------

Release 2.0 delivers six revisions of ``limpet_sfb``. ``base`` and
``final`` are rebuilt with 42 clusters of spare cells in every layout
(doc/plan.rst, section Spare cells), from the same frozen RTL. The ECO 1
revisions ``base_eco1`` and ``final_eco1`` are made again on those
layouts by ECO 1's scripts. The ECO 2 revisions ``base_eco2`` and
``final_eco2`` add ``CONTROL.OFFSET_BINARY`` (doc/interface.rst, section
Offset binary) to the ECO 1 layouts in metal and vias alone, made of the
spares (flow/eco2/). The release commit is 4bc4127. All six revisions
pass the sign-off command in full and with its release bars. As in the
earlier releases, the block is **not signed off** as a whole: the
starting utilization and the aspect ratio stay open in signoff/pending
with their best figures.

Releases 1.0 and 1.1 are rebuilt from their own commits, 2fc0a85 and
96a83ec: a checkout of this release builds the layouts with spares, whose
placement, timing and views differ from theirs.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``base_eco2``
     - ``final_eco2``
   * - RTL
     - rtl/ with eco/rtl.patch and eco/rtl_eco2.patch applied to a copy (``make eco2-sources``, into build/eco2/)
     - the same copy with ``SFB_FINAL`` defined
   * - Bench and model
     - tb/ with eco/bench.patch and eco/bench_eco2.patch applied to the same copy, ``SFB_ECO1`` and ``SFB_ECO2`` defined
     - the same
   * - Synthesized netlist
     - the twice-patched copy, synthesized with the frozen settings, as the reference of equivalence
     - the same
   * - Layout
     - ``make eco REV=base_eco2``: the metal-only ECO stages in flow/eco2/ on the ``base_eco1`` layout
     - ``make eco REV=final_eco2`` on the ``final_eco1`` layout
   * - Sign-off configuration
     - signoff/limpet_sfb.toml with signoff/base_eco2.toml (``[frozen]`` table and ECO goals)
     - signoff/limpet_sfb.toml with signoff/final_eco2.toml
   * - Abstract, timing models (functional and shift, three corners), written constraints
     - views/base_eco2/
     - views/final_eco2/
   * - GDS, netlist, parasitics per corner
     - built by ``make eco handoff REV=base_eco2``
     - built by ``make eco handoff REV=final_eco2``

``base``, ``final`` and the ECO 1 revisions keep the contents listed
under the earlier releases, built from this commit, with their views in
views/base/, views/final/, views/base_eco1/ and views/final_eco1/. What
the spares and ECO 2 change for the top is in the integration notes
(doc/integration.rst, sections Spare cells and ECO 2).

Release run
~~~~~~~~~~~

``make signoff`` was run on a fresh clone of commit 4bc4127 with an empty
build folder, at 8 threads (runs/release_2_0_signoff.rst). It built
``base`` and ``final`` with their spares from the RTL to GDS and hand-off
views, made both ECO 1 and both ECO 2 layouts, ran the sign-off command on
all six revisions, with the kit's density rules, and then every check of
the project's own. It took 1 hour 21 minutes and at most 4.59 GB of
memory.

::

    SIGNOFF PASS limpet_sfb-base: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS limpet_sfb-final: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS limpet_sfb-base_eco1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS limpet_sfb-final_eco1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS limpet_sfb-base_eco2: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS limpet_sfb-final_eco2: 31 passed; not applicable: lock, levels, faults
    9 open findings listed in signoff/pending
    94 passed, 0 failed

In a checkout of the same commit in the project's workspace, on this
run's build folder, the sign-off command was run again on each revision
with its release bars (``--release``), where the lock check passed:

::

    SIGNOFF PASS limpet_sfb-base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS limpet_sfb-final: 32 passed; not applicable: levels, faults
    SIGNOFF PASS limpet_sfb-base_eco1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS limpet_sfb-final_eco1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS limpet_sfb-base_eco2: 32 passed; not applicable: levels, faults
    SIGNOFF PASS limpet_sfb-final_eco2: 32 passed; not applicable: levels, faults

The ``rebuilt`` check of every run proves that the committed views of all
six revisions equal the ones just built, and the ``record`` check holds
the main figures within 2% of runs/signoff.csv.

Spare cells
~~~~~~~~~~~

=============================================== ==================== ====================
Figure                                          ``base``             ``final``
=============================================== ==================== ====================
Clusters, cells                                 42, 714              42, 714
Spare area, share of the design's cell area     7,410 um2, 5.44%     7,410 um2, 4.73%
Farthest flip-flop from a cluster (limit 200)   191.1 um             189.2 um
Nearest cluster to each ECO group (limit 100)   35.5, 14.2, 20.9,    54.5, 13.4, 20.3,
(outputs, sequencer, registers, ring outputs)   55.2 um              72.6 um
Starting utilization, the design's own cells    20.37% (open)        23.42%
Setup slack, ss, against release 1.1            +0.775 (+0.806) ns   +0.802 (+0.844) ns
Hold slack, worst corner, against release 1.1   +0.122 (+0.132) ns   +0.132 (+0.125) ns
=============================================== ==================== ====================

The spread figures are printed by the placement check of this run.

ECO 2 figures
~~~~~~~~~~~~~

Each ECO's goals are sign-off's ``goals`` check against its own
configuration (signoff/base_eco2.toml, signoff/final_eco2.toml), which
gives each bound with its reason. The figures come from the release run;
those before the ECO are the ECO 1 revisions' in the same run.

=============================================== ==================== ====================
Figure                                          ``base_eco2``        ``final_eco2``
=============================================== ==================== ====================
Cells added, removed, resized, moved (goal 0)   0, 0, 0, 0           0, 0, 0, 0
Base layers against the ECO 1 layout            unchanged            unchanged
Spares used                                     20                   21
Nets touched by the edit, rerouted (goal 400)   48, 294              48, 348
Setup slack, ss, functional, before and after   +0.782, +0.853 ns    +0.808, +0.805 ns
Hold slack, worst corner, before and after      +0.115, +0.114 ns    +0.130, +0.131 ns
Setup slack, shift mode, before and after       +3.294, +3.290 ns    +3.055, +3.052 ns
Wire length, before and after (um)              1,341,952, 1,347,892 1,436,385, 1,442,252
Throughput in and out                           39.37 Msps           39.37 Msps
Latency                                         8 cycles             10 cycles
DRC, LVS, antennas                              clean                clean
Scan chains lengthened                          1 (286), 8 (179)     1 (310), 8 (243)
=============================================== ==================== ====================

runs/eco2.rst gives the spares used by kind, the paths of the change and
the faults met on the way.

.. figure:: images/eco_base_eco2.png
   :width: 100%

   ``base_eco2``: the 20 spares that the ECO used in red and the 48 nets
   that it touched in yellow, over the routed layout without its other
   wires. The format register and its next state sit at the sequencer
   (west end of the channel), and the format bit runs east along the
   channel through five repeaters to the two XOR gates at the output
   registers. Written by ``make picture-eco REV=base_eco2``
   (scripts/eco_picture.tcl) from this run's layout;
   doc/images/eco_final_eco2.png shows the final revision's 21 spares.

Project checks
~~~~~~~~~~~~~~

Every check of release 1.1 ran on all six revisions (port budgets, scan
shift simulation of all nine chains at their new lengths, reset X check,
clock report, view check, wrapper timing, placement check), and on
``base`` and ``final`` the floorplan check with the spare figures and
the spare checks on seven faulty copies of the placement. Each ECO 2
revision passed the comparison of its abstract with release 1.0's and
the report of the paths of the change, each with its must-fail variant.
CI (``make test``) adds the ECO 2 revisions' design rules, bench on the
twice-patched RTL in both simulators and coverage, and the mutants of
``base_eco2``.

Open items and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~

The two floorplan targets stay open as before (starting utilization
20.4% against 44% in the base, aspect ratio 2.62:1 against about 2:1).
Release 2.0 adds these weaknesses, found by reasoning, by probes and by
the runs:

- A design that changes the format one cycle later than the
  specification states stays inside the bench's window: such a hand
  mutant of the RTL passed every run (doc/verification.rst, section
  Offset binary in the ECO 2 revisions).
- That the core's ``OFFSET_BINARY`` is 0 after a core reset is seen only
  through the read-back and the outputs at 0.
- Three more mutant draws on ``base_eco2`` left survivors in logic that
  ECO 2 does not change (listed in doc/verification.rst). No better test
  was written for them.
- Antenna repair with the clusters' spare diodes is not scripted: the ECO
  2 route stops on any antenna fault, and none arose.
- The step places 42 clusters against about 30 that the plan expected,
  because the strips and the channel are thin bands (doc/plan.rst). The
  100 um rule for the groups that the ECOs edit is measured after
  placement, not built into the step.
- The offset_binary part of the combined bench run differs from a
  standalone run of its seed.
- Found after the release run: the floorplan check's item for an unused
  spare on a scan chain could never fail, since a spare that a chain
  passes through drives the next scan input and so counts as used. Main
  drops it from commit 8fb5f46 on, where an eighth faulty copy hangs a
  spare's scan input on a chain and sees the tie check and the chain walk
  refuse it. The checks of release 2.0 still hold the dead item.
- Sign-off's ``rtl`` check passes on every revision with a note that it
  is not a full proof: 144 compare points of about 7,930 in the base
  revisions and 201 of about 8,700 in the final ones (the lanes' upper
  product bits, ``gen_lane[*].u_lane.upper_*``) rest on 20,000 random
  cycles. ``equiv`` proves each layout equal to its synthesized netlist,
  and the project's equivalence proof of the base's placed netlist
  against the RTL (``make equivalence``, in CI) ends EQUIVALENT; no such
  proof is run on the other revisions.

Release 1.1
-----------

Release 1.1 delivers four revisions of ``limpet_sfb``: release 1.0's
``base`` and ``final``, unchanged, and the ECO revisions ``base_eco1``
and ``final_eco1``, which add ``CONTROL.IQ_SWAP`` (doc/interface.rst,
section I/Q swap). The release commit is 96a83ec. The ECO revisions are
functional ECOs on the routed release 1.0 layouts: the release RTL,
constraints and layout scripts stay as they were, so that the same
commit still rebuilds release 1.0, and the ECO's layout stages edit those
layouts. All four revisions pass the sign-off command in full and with
its release bars. As in release 1.0, the block is **not signed off** as a
whole: the starting utilization and the aspect ratio stay open in
signoff/pending with their best figures.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``base_eco1``
     - ``final_eco1``
   * - RTL
     - rtl/ with eco/rtl.patch applied to a copy (``make eco-sources``, into build/eco1/)
     - the same copy with ``SFB_FINAL`` defined
   * - Bench and model
     - tb/ with eco/bench.patch applied to the same copy, ``SFB_ECO1`` defined
     - the same
   * - Synthesized netlist
     - the patched copy, synthesized with release 1.0's settings and the choices of a rerun that reproduces the release netlist (runs/eco1_synthesis.rst)
     - the same
   * - Layout
     - ``make eco REV=base_eco1``: the ECO stages in flow/eco1/ on the release 1.0 base layout
     - ``make eco REV=final_eco1`` on the release 1.0 final layout
   * - Sign-off configuration
     - signoff/limpet_sfb.toml with signoff/base_eco1.toml (``[frozen]`` table and ECO goals)
     - signoff/limpet_sfb.toml with signoff/final_eco1.toml
   * - Abstract, timing models (functional and shift, three corners), written constraints
     - views/base_eco1/
     - views/final_eco1/
   * - GDS, netlist, parasitics per corner
     - built by ``make eco handoff REV=base_eco1``
     - built by ``make eco handoff REV=final_eco1``

The release 1.0 revisions keep the contents listed under Release 1.0
below, with views/base/ and views/final/. What the ECO revisions change
for the top (the new bit and its probe, two scan chains one flip-flop
longer, the views, the clock insertion delays and port slacks) is in the
integration notes (doc/integration.rst, section ECO revisions).

Release run
~~~~~~~~~~~

``make signoff`` was run on a fresh clone of commit 96a83ec with an empty
build folder, at 8 threads (runs/release_1_1_signoff.rst). It built both
release 1.0 revisions from the RTL to GDS and hand-off views, edited both
routed layouts for ECO 1, ran the sign-off command on all four revisions,
with the kit's density rules, and then every check of the project's own.
It took 1 hour 36 minutes 17 seconds and at most 4.55 GB of memory.

::

    SIGNOFF PASS limpet_sfb-base: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS limpet_sfb-final: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS limpet_sfb-base_eco1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS limpet_sfb-final_eco1: 31 passed; not applicable: lock, levels, faults
    7 open findings listed in signoff/pending
    62 passed, 0 failed

The lock check has nothing to compare in a clone outside the project's
workspace. In the workspace, at the same commit and on this run's build
folder, the sign-off command was run again on each revision with its
release bars (``--release``), where the lock check passed:

::

    signoff run signoff/limpet_sfb.toml -D variant=base --release
    SIGNOFF PASS limpet_sfb-base: 31 passed; not applicable: frozen, levels, faults

    signoff run signoff/limpet_sfb.toml -D variant=final --release
    SIGNOFF PASS limpet_sfb-final: 32 passed; not applicable: levels, faults

    signoff run signoff/limpet_sfb.toml -D variant=base_eco1 --release
    SIGNOFF PASS limpet_sfb-base_eco1: 32 passed; not applicable: levels, faults

    signoff run signoff/limpet_sfb.toml -D variant=final_eco1 --release
    SIGNOFF PASS limpet_sfb-final_eco1: 32 passed; not applicable: levels, faults

The ``rebuilt`` check of every run proves that the committed views of all
four revisions equal the ones just built, and the ``record`` check holds
the main figures within 2% of runs/signoff.csv. The final revision's
``frozen`` check holds its die, core, pins and pin order to the base
layout, and each ECO revision's holds outline, pins, pin order, placement
and clock tree to its release 1.0 layout, the two new flip-flops excepted.

ECO figures
~~~~~~~~~~~

Each ECO's goals are sign-off's ``goals`` check against its own
configuration (signoff/base_eco1.toml, signoff/final_eco1.toml), which
gives each bound with its reason. The figures come from the release run;
the setup and hold slacks before the ECO are those of release 1.0 in the
same run.

=============================================== ==================== ====================
Figure                                          ``base_eco1``        ``final_eco1``
=============================================== ==================== ====================
Cells added (goal at most 95)                   75                   86
Cells removed, resized, moved (goal 0)          0, 0, 0              0, 0, 0
Nets rerouted (goal at most 900)                515                  690
Setup slack, ss, functional, before and after   +0.806, +0.803 ns    +0.844, +0.836 ns
Hold slack, worst corner, before and after      +0.132, +0.131 ns    +0.125, +0.124 ns
Setup slack, shift mode, before and after       +3.327, +3.300 ns    +2.556, +2.515 ns
Wire length, before and after (um)              1,317,525, 1,326,760 1,443,457, 1,454,846
Throughput in and out                           39.37 Msps           39.37 Msps
Latency                                         8 cycles             10 cycles
Power on the workload                           113.89 mW            114.53 mW
Static IR drop                                  0.80%                0.80%
DRC, LVS, antennas                              clean                clean
Scan chains lengthened                          1 (286), 8 (178)     0 (310), 8 (242)
=============================================== ==================== ====================

The cells added are the multiplexers on the D side of ``u_collect.sum``
(30 in the base, 32 in the final revision), the two new flip-flops, 19
gates of next state, decode and read-back, the repeaters of the select,
the symbol start's copy and the read-back bit, and the buffers of the
repair of the touched nets. No cell became dead, so none was removed,
and every release cell kept its place and size. The nets rerouted are
sign-off's count of nets whose wires differ from release 1.0, which
includes neighbours that the router moved; the edit itself touched 139
and 152 nets. runs/base_eco1.rst and runs/final_eco1.rst give the worst
paths of the change, the report lines and the faults met on the way.

.. figure:: images/eco_base_eco1.png
   :width: 100%

   ``base_eco1``: the 75 cells that the ECO added in red, the 139 nets that
   it touched in yellow, over the routed layout without its other wires.
   The multiplexers and the select's far end sit at the collector (east of
   the channel's middle), the two flip-flops with their decode at the
   sequencer and the register file (west), and the read-back bit runs to
   the ring node on the north edge. Written by ``make picture-eco
   REV=base_eco1`` (scripts/eco_picture.tcl); doc/images/eco_final_eco1.png
   shows the final revision's 86 cells and 152 nets.

Project checks
~~~~~~~~~~~~~~

Beyond release 1.0's checks, which ran on each ECO revision too (port
budgets, scan shift simulation of all nine chains at their new lengths,
reset X check, clock report, view check, wrapper timing, placement
check), each ECO revision passed the comparison of its synthesized
netlist with release 1.0's outside the changed cones, the comparison of
its abstract with release 1.0's (size, signal pins and met5 supply pins
equal), and the report of the paths of the change, each with its
must-fail variant. CI (``make test``) adds the ECO revisions' design
rules, bench on the patched RTL in both simulators and coverage, and the
mutants of ``base_eco1``.

Open items and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~

The two floorplan targets stay open as in release 1.0 (starting
utilization 20.4% against 44% in the base, aspect ratio 2.62:1 against
about 2:1), with the figures and causes given there. The ECO adds these
weaknesses, found by reasoning over the bench and the checks:

- The bench sees the edge at which a new ``IQ_SWAP`` setting starts only
  through its window of whole samples: a change that took effect one
  cycle earlier or later than the specification states, inside that
  window, would pass.
- That ``IQ_SWAP`` is clear after a core reset, or after a ring reset
  while idle, is seen only through the read-back, not through a stream.
- The synthesis comparison judges the unchanged cones of at least 500
  gates. Their bit-level mapping was redrawn by synthesis, and about a
  third of the gates are exact twins of release 1.0's; the equivalence
  proof and the sign-off ``equiv`` check cover the whole netlist.
- The count of nets rerouted includes neighbours that the router moved,
  which no setting of the router prevents.

What was not checked
~~~~~~~~~~~~~~~~~~~~

As for release 1.0: the SRAMs' insides in DRC and LVS, capture-mode
scan and fault coverage, SRAM timing beyond their typical Liberty, glitch
power, and ``CLEARING`` while the core is held in reset. The three
mutant survivors of release 1.0 are argued equivalent at the ports, not
proved; the patched copy has the same survivors.

Release 1.0
-----------

Release 1.0 delivers both revisions of ``limpet_sfb``, base and final,
from commit 2fc0a85. Both pass the sign-off command, in full and with
its release bars, and the project's own checks pass. The block is **not
signed off** as a whole, because two of the requirements' floorplan
targets, the starting utilization and the aspect ratio, are missed by
every outline tried. They stay open in signoff/pending with their best
figures, and the release goes on from the routed layouts that pass.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base
     - Final
   * - RTL
     - rtl/, frozen from commit 0f06635
     - rtl/ with ``SFB_FINAL`` defined
   * - Constraints
     - constraints/func.sdc and constraints/shift.sdc
     - the same files
   * - Abstract
     - views/base/limpet_sfb.lef
     - views/final/limpet_sfb.lef
   * - Timing models, functional and shift, at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - views/base/limpet_sfb_*.lib (6 files)
     - views/final/limpet_sfb_*.lib (6 files)
   * - Written constraints of each mode
     - views/base/limpet_sfb_func.sdc, limpet_sfb_shift.sdc
     - views/final/limpet_sfb_func.sdc, limpet_sfb_shift.sdc
   * - GDS, netlist, parasitics per corner
     - built by ``make handoff REV=base``
     - built by ``make handoff REV=final``

The GDS, the netlist and the parasitics are build products and are not
committed. ``make handoff`` writes them from the routed layout, which
every build of commit 2fc0a85 reproduces. The integration notes
(doc/integration.rst) describe the views and what the top must do.

Release run
~~~~~~~~~~~

``make signoff`` was run once on a fresh clone of commit 2fc0a85 with an
empty build folder, at 8 threads (runs/release_signoff.rst). It built both
revisions from the RTL to GDS and hand-off views, ran the sign-off command
on each, with the kit's density rules, and then every check of the
project's own. It took 29 minutes 12 seconds and at most 4.5 GB of
memory.

::

    SIGNOFF PASS limpet_sfb-base: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS limpet_sfb-final: 31 passed; not applicable: lock, levels, faults
    28 passed, 0 failed

The lock check has nothing to compare in a clone outside the project's
workspace. In the workspace, at the same commit and on layouts built
from the same files, the sign-off command was run again with its release
bars (``signoff run signoff/limpet_sfb.toml --release``), where the lock
check passed:

::

    signoff run signoff/limpet_sfb.toml -D variant=base --release
    SIGNOFF PASS limpet_sfb-base: 31 passed; not applicable: frozen, levels, faults

    signoff run signoff/limpet_sfb.toml -D variant=final --release
    SIGNOFF PASS limpet_sfb-final: 32 passed; not applicable: levels, faults

The ``rebuilt`` check of every run proves that the committed views equal
the ones just built. The ``record`` check holds the main figures within
2% of runs/signoff.csv, and the final revision's ``frozen`` check holds
its die, core, pins and pin order to the base layout.

Results
~~~~~~~

================================ ==================== ====================
Figure                           Base                 Final
================================ ==================== ====================
Setup slack, ss, functional      +0.806 ns            +0.844 ns
Hold slack, worst corner         +0.132 ns            +0.125 ns
Setup slack, shift mode          +3.327 ns            +2.556 ns
Throughput in and out            39.37 Msps           39.37 Msps
Latency                          8 cycles             10 cycles
Synthesized cells                11,020               12,953
Die (um)                         2,659.26 x 1,030.88  2,659.26 x 1,030.88
Starting utilization             20.4% (open)         23.4%
Static IR drop                   0.80%                0.80%
Power on the workload            113.9 mW             114.5 mW
DRC, LVS, antennas               clean                clean
================================ ==================== ====================

The README's table gives every target with its figure.

Project checks
~~~~~~~~~~~~~~

Each revision passed the port budget reading, the scan shift simulation
of all nine chains, the reset X check, the clock report, the view check
and the wrapper timing (each with its must-fail variant where it has
one), the floorplan check and the placement check. The outline attempts
and the region usage of the base passed with their must-fail variants.
CI (``make test``) runs the bench, coverage and mutants, the four-state
bench, the flow through global placement with its stage checks, the
equivalence proof, the early sign-off run, the floorplan check and the
scan and reset checks of the placed netlist, in about 2 minutes.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Target
     - Best figure
     - Cause
   * - Starting utilization, 44% (base)
     - 20.4% in the frozen outline. Three computed outlines gave 20.3%, 9.1% and 17.2% (runs/base_outline_attempts.rst).
     - The netlist has 11,020 cells, a third of the 35,000 estimated, and the strips, gaps and channel that nine SRAMs need leave more than twice the placeable area that 44% of it fills. No area is added to the netlist and no blockage is drawn to move the figure.
   * - Aspect ratio, about 2:1
     - 2.62:1 in the frozen outline. 2.00:1 for the same rows at 2:1, at 9.1% utilization and a die 30% over the die-area goal.
     - Five banks side by side set the width of the least two-row outline, and three rows of three give 1.19:1.

The final revision meets its own utilization limit (at most 48%) at
23.4%.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The SRAMs are black boxes in DRC and LVS, checked at their pins only.
- The kit's density deck bounds each metal from above over the whole die. It has no minimum and no windows, so no fill was needed or added.
- Capture-mode scan and fault coverage. Only shifting is simulated.
- The SRAMs have typical Liberty only. Every timing figure through them is an estimate with a 10% derate, and their power and the IR drop rest on the 8 mW per SRAM that the requirements give.
- Power is averaged over the whole workload run, whose activity comes from a simulation without cell delays, so glitch power is left out.
- Three mutant survivors (lost resets of ``streaming``, ``UNDERFLOW`` and ``slot_phase``) are argued equivalent at the ports in doc/verification.rst, not proved.
- ``CLEARING`` is not read while the core is held in reset.
- The 2:1 and three-row outlines were computed as floorplans only, not placed, routed or timed.
- The timing models are read by the view check at one slew and load point, and the wrapper times only registers beside the pins.
