Limpet-SFB netlist and view checks
==================================

Limpet-SFB has full scan. After the first global placement every
flip-flop of the block is stitched by location into eight chains on
``core_clk`` (``scan_in[0..7]`` to ``scan_out[0..7]``) and one chain on
``ring_clk`` (``scan_in[8]`` to ``scan_out[8]``). Two scripts simulate
the netlist of a layout with the kit's cell and SRAM models, in four
states and starting from X. ``scripts/scan_shift_sim.py`` shifts a
pattern through every chain, and ``scripts/reset_xcheck.py`` checks that
the outputs are defined after each reset. Both take a placed or routed
DEF, or a Verilog netlist, so you can run them on every layout stage.

Running the checks
------------------

Run each target from the repository root, with ``REV=base`` (the default)
or ``REV=final``. The targets use the netlist as it stands and never
start the flow, so build the layout first (``make place``).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Action
   * - ``scan-sim``
     - Shifts a pattern through the nine chains of ``SIM_NETLIST`` and fails on any chain that is broken, short, long, inverted or crossed with another.
   * - ``scan-sim-fails``
     - Swaps the ``SCD`` connections of the 101st flip-flop of chain 2 and the 151st of chain 5 in a copy of the netlist. The target passes only if the scan simulation fails and names both chains.
   * - ``reset-xcheck``
     - Resets ``SIM_NETLIST`` from X and fails on any X or Z on an output.
   * - ``reset-xcheck-fails``
     - Ties the reset pin of the ``out_i[0]`` register inactive in a copy of the netlist. The target passes only if the reset check fails on ``out_i``.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Variable
     - Meaning
     - Default
   * - ``SIM_NETLIST``
     - DEF or Verilog netlist under test
     - ``build/flow/<rev>/placed.def``
   * - ``SIM_CHAINS``
     - Chain report of the stitching, one ``chain instance`` pair a line
     - ``build/flow/<rev>/scan_chains.txt``
   * - ``SIM_THREADS``
     - Threads of the simulator and of OpenROAD
     - 4

For the routed layout, for example, you run
``make scan-sim REV=final SIM_NETLIST=build/flow/final/final.def``.
Results, harnesses and logs go to ``build/gate_sim/<rev>/``. The
harnesses are written by the scripts at run time and are not kept in
the repository. The simulator is called through ``tools/gate_sim.sh``.

Scan shift simulation
---------------------

The harness holds the block in shift mode, with ``scan_en`` and
``scan_mode`` at 1, both clocks at 40 ns and both reset pins released.
The reset synchronizers are bypassed by ``scan_mode`` and the clock gates
are transparent. Each chain gets its own random bit string, 64 bits
longer than the longest chain in the report, followed by its complement
and then by zeros. ``scan_in`` changes and ``scan_out`` is recorded at
every falling edge.

For each chain, the script looks for the delay at which ``scan_out``
repeats the whole string and its complement. That delay is the measured
length, and it must equal the number of flip-flops that the chain report
gives for the chain. A chain that shows its pattern at another delay is
reported as short or long. A chain that shows no pattern is tested for
the complement (inverted) and for the pattern of another chain
(crossed), and otherwise reported as broken, with the values it showed.
The script also fails if any flip-flop of the netlist has no scan input,
or if the netlist and the report count different numbers of scan
flip-flops. A spare flip-flop (``spare_*``) that no chain lists is unused
and tied, and is counted apart. One that an ECO stitched into a chain is
counted with the others.

The cell models are compiled with ``FUNCTIONAL`` and ``UNIT_DELAY=#1``.
Flip-flops and latches then take 1 ns from clock to output and every
other cell takes none, so the buffers of a clock tree cannot race the
shifted data in a routed netlist.

Reset X check
-------------

The harness holds the block in functional mode (``scan_en`` and
``scan_mode`` at 0) with every input idle: ``in_valid`` low, ``in_i`` and
``in_q`` zero, and idle symbols on the ring input. ``core_clk`` runs at
12.70 ns and ``ring_clk`` at 40.0 ns, 3 ns behind. Three resets follow
each other.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Phase
     - Stimulus
   * - both
     - Both resets asserted at time 0, with every register at X, for 160 ns.
   * - core alone
     - ``core_rst_n`` asserted for 160 ns, 437 ns after the previous phase's window.
   * - ring alone
     - ``ring_rst_n`` asserted for 160 ns, 437 ns after the previous phase's window.

After each release the outputs are sampled for 2 us at the falling edge
of their own clock: ``in_ready``, ``out_valid``, ``out_i``, ``out_q`` and
``scan_out[7:0]`` on ``core_clk``, and ``ring_out_start``,
``ring_out_data`` and ``scan_out[8]`` on ``ring_clk``. Any X or Z fails
the phase, and the script prints the first time and value of each port
that had one.

Equivalence and four-state runs
-------------------------------

Two more targets check the flow's netlist and the RTL with the tools
that tools/README.rst lists. You call them by their step, never by a
tool's name, so a change of tool leaves them as they are.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Action
   * - ``equivalence``
     - Proves the stitched netlist of the global placement equal to the RTL, with ``scan_en`` held at 0 and ``scan_out`` taken off both sides. Only an exit code of 0 passes. Work files go to ``build/flow/<rev>/equivalence/``.
   * - ``bench-4state``
     - Runs every entry of the bench in ``designs/<rev>.json`` in the four-state simulator, on the RTL. A run passes only if the simulator exits with 0 and the bench's last line is ``BENCH PASS``. Logs go to ``build/bench_4state/<rev>/``.

Hand-off view checks
--------------------

The block is delivered to chip integration as an abstract LEF, a Liberty
timing model of each mode (func and shift) at each of ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, and the written SDC of each mode. Two
targets read these views as integration will. ``view-check`` checks each Liberty against the LEF, the
netlist, the SDC and the layout's clock report. ``wrapper-timing`` places the
block in a wrapper that registers every pin and times it with OpenROAD.
Both take the folder of the views in ``VIEWS_DIR`` (``views/<rev>`` by
default). To check a fresh hand-off before it is copied in, you point it
at the build, for example ``make view-check REV=final
VIEWS_DIR=build/flow/final/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Action
   * - ``view-check``
     - Checks the ports, arcs and corner order of every Liberty view and its clock insertion delay against ``CLOCK_REPORT``. It prints one line per finding and fails on any ``FAIL`` line or on a view it cannot read. The log goes to ``build/flow/<rev>/view_check.log``.
   * - ``view-check-fails``
     - Runs the check on two copies of the views, one without the clock-to-output arcs of ``out_valid`` at ss_100C_1v60, and one whose ff_n40C_1v95 view holds the slow corner's values. The target passes only if the check fails and names the missing arc and the reversed corners.
   * - ``wrapper-timing``
     - Times the block in a registered wrapper at ss_100C_1v60 and ff_n40C_1v95 in both modes, one OpenROAD session each. It fails on an unconstrained block pin or wrapper register and on negative slack. The table goes to ``build/flow/<rev>/wrapper_timing.rpt``.
   * - ``wrapper-timing-fails``
     - Times the copy without the arcs of ``out_valid`` at ss_100C_1v60 in func mode. The target passes only if the wrapper reports ``out_valid`` without a setup path and its register unconstrained.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Variable
     - Meaning
     - Default
   * - ``VIEWS_DIR``
     - Folder of the LEF, Liberty and SDC views
     - ``views/<rev>``
   * - ``VIEWS_NETLIST``
     - Netlist whose module header gives the ports
     - the one in ``VIEWS_DIR``, else the hand-off's
   * - ``CLOCK_REPORT``
     - Clock arrival report of the layout with ideally driven clock ports (``make clock-report``)
     - ``build/flow/<rev>/clock_final_undriven.rpt``

View check
~~~~~~~~~~

``scripts/view_check.py`` reads the Liberty with its own parser and reads
every table at 0.05 ns of slew on both sides and the SDC's 0.020 pF load.
For each mode and corner it checks the following:

- Every port of the LEF and of the netlist's module header is a pin of the
  Liberty, with the same direction, and every input has a capacitance.
- The ports on which the mode's SDC creates a clock are clock pins with a
  minimum and maximum clock tree path, and no other pin is a clock.
- Every data input has ``setup_rising`` and ``hold_rising`` arcs to the
  clock of its input delay, and every output a ``rising_edge`` arc from the
  clock of its output delay. An arc to another clock fails, and so does a
  port whose clock differs between the modes.

Three kinds of port are exceptions, and each is printed with the arcs it
has. The resets ``core_rst_n`` and ``ring_rst_n`` are asserted
asynchronously and released through synchronizers, so the SDC bounds them
by a maximum delay and drops their hold check. They must have a setup or
recovery arc and have no hold arc. In shift mode ``scan_mode`` bypasses
the synchronizers, so each reset also has a setup arc to the other clock.
``scan_en`` and ``scan_mode`` are held by case analysis in both modes and
have no arcs.

Across the corners, the clock-to-output of every output must grow from ff
to tt to ss. A setup time is taken at the block's clock pin, where a faster
clock tree makes it larger, so the check adds the midpoint of the clock tree
back before it compares setup times. A fast view written with the slow
corner loaded fails here.

The Liberty gives the earliest and latest clock sink of each clock as its
minimum and maximum clock tree path, and the clock report gives the same two
figures of the layout as its insertion delay range. The report used here
reads the functional SDC without its driving cells, as the models are
written, and the check reads the tree at zero slew. Both ends must agree
within 0.1 ns and the report's register mean must lie inside the
Liberty's range. On both revisions they agree to the picosecond. A view
from another layout or another extraction is caught: views written with
the layout tool's own extraction were 0.08 to 0.34 ns early and failed.

Each mode's views are compared with the sinks that are clocked in that
mode. The clock report also gives the sinks with ``scan_en`` and
``scan_mode`` at 1, as the shift mode holds them. In ``fast_lp`` the timer
takes each SRAM gate as closed in shift, because its enable is held at 0
(its test enable at 1 opens it in silicon), so the shift models end at the
registers while the functional models reach the gated macro pins, which
arrive up to 0.3 ns later. Compared with the functional range, the first
layout's shift models failed by 0.323 ns at ss. In every other revision
the macro pins are clocked in both modes and the two ranges are the same.

Wrapper timing
~~~~~~~~~~~~~~

``scripts/wrapper_timing.tcl`` writes a wrapper netlist at run time
(``build/flow/<rev>/wrapper/``). Every data bit of the block is registered
by a ``sky130_fd_sc_hd__dfxtp_1`` on the clock that the mode's written SDC
gives the port, and ``core_clk`` and ``ring_clk`` run from wrapper ports
straight to the block's clock pins. ``scan_en`` and ``scan_mode`` are wrapper
ports held by the mode's case analysis. Each session reads the kit's
technology and cell LEFs, the block's LEF, the kit's Liberty of the corner
and the block's Liberty of the corner.

The clocks, the 0.38 ns setup and 0.05 ns hold uncertainty and the case
analysis are read from ``constraints/func.sdc`` or
``constraints/shift.sdc``, and the block's model of that mode is read. The wrapper needs no I/O delays. The wrapper's
registers get a clock latency equal to the register mean of their clock at
the corner in ``CLOCK_REPORT``, as a top balances its tree to the block, and
the block's clock pins stay at zero. The clocks are propagated. With ideal
clocks OpenSTA takes the Liberty's clock tree paths off the clock-to-output
arcs and the checks, which is wrong for these views because their arcs
already contain the tree.

Every block input must have a setup and a hold path (the resets a setup
path alone), every block output both, and every register that a block
output drives must be constrained. The session prints the worst setup and
hold slack into and out of the block with the start and end of the path.

ECO checks
----------

The ECO 1 revisions ``base_eco1`` and ``final_eco1`` are edited from the
routed layouts of ``base`` and ``final`` (``make eco REV=base_eco1``), and
the ECO 2 revisions ``base_eco2`` and ``final_eco2`` from the ECO 1
layouts. Every check above runs on them with the same targets and the
revision's name in ``REV``. Three more targets judge what the ECO
changes. ECO 2 keeps its synthesized netlist only as the reference of
equivalence, so ``synthesis-compare`` runs for ECO 1 alone.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - What it checks
   * - ``make synthesis-compare``
     - The patched RTL's netlist against the release netlist (scripts/netlist_compare.py). Outside the cones of the change, every group of registers keeps its registers, and every fan-in cone of 500 gates or more keeps its size within 5%. These are the arithmetic cones, where an equivalence proof between two builds can stall. ``synthesis-compare-fails`` gives it the other revision's netlist, whose correction registers are new, and must see it fail.
   * - ``make abstract-compare``
     - The ECO revision's committed abstract against release 1.0's (scripts/abstract_compare.py): size, class and every pin with its direction, use, layers and shapes. The obstructions may differ and are counted by layer. ``abstract-compare-fails`` moves one met5 supply strap by 0.1 um and must see it fail.
   * - ``make eco-paths``
     - The worst setup path at ss_100C_1v60 and hold path at ff_n40C_1v95 into the ``sum`` register, from and into both swap registers, into ``ring_out_data[1]`` and over the whole layout, on the release layout and on the ECO layout, each with its own sign-off parasitics (scripts/eco_paths.tcl). It fails on a negative slack or a group without a timed path, and it needs the sign-off runs of both layouts. ``eco-paths-fails`` times the ECO layout at a 5 ns core clock and must see the path into ``sum`` fail.

       For the ECO 2 revisions the groups are bit 13 of ``out_i`` and ``out_q`` and the paths from and into the spare flip-flops, on the ECO 1 layout and on the ECO 2 layout. On the ECO 1 layout the spare flip-flops are tied, so their groups read ``untimed`` there. ``eco-paths-fails`` times the ECO 2 layout at a 2 ns core clock and must see the path into ``out_i[13]`` fail.

Fast grade targets
------------------

The fast grade ``fast`` is laid out from its own netlist. The scan,
reset, equivalence, four-state and view checks above run on it with
``REV=fast``, and the ECO checks do not apply. The targets below were
added for it.
The report targets take the DEF as it stands and never start the flow,
and ``path-classes`` and ``sram-reads`` also serve the other revisions.
The proof targets work on the copies of the RTL that ``make fast-sources``
and ``make eco2-sources`` write, and build them first.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Action
   * - ``path-classes``
     - Reports the worst setup path of each class (bank loop, SRAM reads and inputs, lanes, correction, crossbar, collection, the ports, the ring crossings and every path) at ss_100C_1v60 with the functional constraints, with its slack, logic depth and wire. ``CLASS_STAGE=placed`` (the default) times ``placed.def`` with placement parasitics and ideal clocks, and ``CLASS_STAGE=final`` times ``final.def`` with the last sign-off run's parasitics and propagated clocks, read before the constraints so that the port delays count from the tree's mean arrival. It fails on a class without a pin or a timed path. The report goes to ``build/flow/<rev>/classes_<stage>.rpt``.
   * - ``sram-reads``
     - Times every ``dout1`` bit of the nine macros to its register on ``final.def`` with the last sign-off run's parasitics at ss, and gives each macro's worst slack, its clock-to-``dout1`` delay and the access time that its reads tolerate, at the revision's period and at the other grade's (12.70 ns for ``fast``, 10.00 ns otherwise). It fails on a macro without a timed read, on a read not launched by the falling edge, and when the worst read timed again at the other period differs from the derived figure. The report goes to ``build/flow/<rev>/sram_reads.rpt``.
   * - ``sram-reads-fails``
     - Runs the read table on three faulty inputs: a DEF without the coefficient RAM's ``dout1`` connections, a coefficient RAM view whose read data follow the rising edge, and constraints with ``core_clk`` high for 40% of its period. The target passes only if each run fails with its own message.
   * - ``route-eco``
     - ``fast`` only. The routed ECO stage between the detailed route and the filler: it extracts the unrepaired detailed route with the slow corner's rules, repairs slew, capacitance, setup and hold and routes each round again, then repairs the resets' scan bypass with ``scan_mode`` at 1, and adds the filler. This is a flow stage and builds the earlier stages that it needs. The log goes to ``build/flow/fast/route_eco.log``.
   * - ``fast-rtl-equivalence``
     - Proves the fast RTL equal to the ``final_eco2`` copy for the whole block, register by register, with both copies read under ``SFB_FINAL`` and ``scan_en`` held low. Only an exit code of 0 passes. Work files go to ``build/fast_rtl_equivalence/proof/``.
   * - ``fast-rtl-equivalence-fails``
     - Changes the overflow test of ``sfb_saturating_add`` to read bit 14 of the augend in a copy of the fast RTL. The target passes only if the proof fails and its verdict names a point inside a bank.
   * - ``fast-lp-rtl-equivalence``
     - Ties the enable of the clock gate in both SRAM wrappers high in a copy of the ``fast_lp`` RTL and proves that copy equal to the fast RTL register by register and at every macro pin, ``clk0`` and ``clk1`` included, with ``scan_en`` held low. The nine gates of the SRAM clock pins are read as open latches, and the target stops unless it finds nine. Work files go to ``build/fast_lp_equivalence/enabled/``.
   * - ``fast-lp-enable-proof``
     - Proves on the ``fast_lp`` RTL that the enable of each SRAM clock gate equals ``~(csb0 & csb1)`` of the macro that it clocks, for every input, register state and select value. The gates and macros are paired by connection, and the target fails unless it finds nine pairs. Work files go to ``build/fast_lp_equivalence/enables/``.
   * - ``fast-lp-enable-proof-fails``
     - Runs the enable proof on two faulty copies: the bank RAM wrapper's gate enable tied high, and the coefficient RAM's gate enabled by ``~port0_select_n`` alone. The target passes only if both are refused, the first at the eight bank enables and the second at the coefficient RAM's.
   * - ``mutant-proofs-fast``
     - Proves seven mutants equivalent from reset on the fast copy with the final revisions' settings, each with a fresh start of 18 steps and a hold start of 2: the lost resets proved on the released revisions (``slot_phase``, bank 0's ``update_valid``, ``sum_valid`` and the ``completion_valid`` of banks 3 and 4), and the completion flags of banks 7 and 3 taken whatever the slot phase, which the fast grade's draws name. Each has its own target, ``mutant-proof-fast-<patch>``.
   * - ``mutant-proofs-reach-fast``
     - Proves the inverted load condition of the response register equivalent from power-up on the fast copy, with the search bounded at 1,800 s.
   * - ``mutant-proofs-fast-fail``
     - Moves bank 7's completion flag to offset 1 on the fast copy. The hold start with the completion flag's settings must fail, not stay undecided, so those settings cannot hide a flag that a hit changes.
   * - ``bench-clocks-fast_12.7x40``
     - Builds the fast grade's bench at core 12.7 ns with ring 40 ns in ``build/bench_clocks/fast_12.7x40`` and runs every entry of its ``bench`` section with ``+period_ns=12.7``. Every run must pass. ``make bench-clocks`` includes it.

Unit bench targets
------------------

Two units have benches of their own in tests/, run in the four-state
simulator on the RTL copies that ``make fast-lp-sources`` and ``make
compact-sources`` write, which the targets build first. They need no
layout and take no ``REV``. The verification guide (Limpet-SFB verification,
section Unit benches) describes their cases.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Action
   * - ``pair-bench``
     - Runs the bank pair unit bench on the compact copy at ``INDEX`` 0 to 3 and seeds 1 to 3, and fails unless every run ends with ``PAIR BENCH PASS`` and exit code 0. Logs go to ``build/unit/pair/``.
   * - ``pair-bench-fails``
     - Runs the bench at ``INDEX`` 0 and 3 on six faulty copies of the pair unit (``tests/pair/*.patch``): a mark that advances when the RAM takes the write, marks reset at a clear's first cycle only, a read select without the mark, an upper bank decoded without its bank bit, and the two drawn survivors (a mark bit stuck at 0, the lower mark advanced by the upper bank's writes). The target passes only if each fails with its own message: case C1, C5 or streaming, or the unit's check that both banks never take an update in one cycle.
   * - ``coef-store-test``
     - Runs the coefficient store read-back test on the ``fast_lp`` and compact copies at seeds 1 to 3, and fails unless every run ends with ``COEF STORE TEST PASS`` and exit code 0. Logs go to ``build/unit/coef/``.
   * - ``coef-store-test-fails``
     - Holds the read-back register's load on (``readback_pending`` stuck at 1) in both copies. The target passes only if the test fails on each with a read-back mismatch.

The reset write test drives the whole block through the register ring
on the RTL of each of the nine revisions. It takes the file list, the
defines and the clock periods of each revision from its design file in
designs/, so it runs on the register bridge that the list names, with the
kit's model of the clock gate cell and the SRAM models of the revision's
bench. The targets build every RTL copy first. A run writes ``CONTROL`` =
0x0002, ``COEF_READ``, ``COEF_WDATA_HI`` and, in the final revisions,
``IQ_GAIN``, and asserts ``core_rst_n`` at 14 times from 0.6 ns to 38 ns
before the ``ring_clk`` edge that takes symbol 3. It repeats this at four
phases of ``core_clk``, whose rising edges then come 0, 0.25, 0.5 and 0.75
core periods after that edge. Each such write must be acknowledged with
status 1 and set ``REFUSED``, and every register, ``COEF_ADDR`` included,
must read as before, both in reset and after it. The same write without a
reset must be accepted with status 0 and take effect, and one whose
symbol 3 is taken at the second or the fourth ``ring_clk`` edge after the
assertion must be refused. A run of one revision takes about 2 s.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Action
   * - ``reset-write-test``
     - Runs the reset write test on the nine revisions at their own clock periods, and fails unless every run ends with ``RESET WRITE PASS`` and exit code 0. ``RESET_WRITE_THREADS`` (2 by default) sets the simulator's threads. Logs go to ``build/unit/reset_write/``.
   * - ``reset-write-test-fails``
     - Runs the test on ``base_eco2``, ``fast``, ``fast_lp`` and ``compact`` with the frozen bridge of rtl/ in place of the one that the file list names. That bridge learns of the core reset only through its two-flop synchronizer on ``ring_clk``. The target passes only if each run fails with status 0 on a write that must be refused.

The test has two sweeps. The first lets ``core_rst_n`` fall 0.6 to 38 ns
before the ring edge that takes symbol 3 of ``CONTROL``, ``COEF_READ``,
``COEF_WDATA_HI`` and ``IQ_GAIN`` writes at four core clock phases, and
expects status 1. The second lets it fall 0.5 to 39.5 ns before the edge
that decides a ``COEF_READ`` or a ``CONTROL`` write, the edge after the one
that takes symbol 3, and checks that the acknowledge, ``REFUSED`` and
``COEF_ADDR`` agree on one outcome: refused when the fall comes more than
half a ring period before that edge, and accepted, then abandoned by the
reset, when it comes later. Each case also reads ``STATUS`` in the reset
and after it.

The test runs without delays, so it cannot show a fall that reaches the
ring's registers at different times. ``make reset-window REV=<rev>`` times
that instead on the final layout, with the clear arcs of the library on,
from ``core_rst_n`` through the clear of the second stage of
``u_bridge.u_core_reset_sync``, at ss and ff with the parasitics of the
last sign-off run (``WINDOW_SIGNOFF``). It fails unless the fall reaches
exactly one register, the sample register on the falling edge of
``ring_clk``, and prints how long before that edge, and before the next
rising edge, a fall must come to be taken, and the setup slack that the
sample register's output leaves at the ring's registers. ``make
reset-window-fails`` runs it on the layout before ECO 3, where no path
runs through the clear, and on the final layout with the view's loads
given back to the second stage (``WINDOW_UNSAMPLED=1``), where the ring's
registers take the view on the rising edge, and passes only if both fail.
``make reset-window-netlist`` and ``make reset-window-netlist-fails`` do
the same on the revision's synthesized netlist with ECO 3, without
parasitics or a clock tree, and run in CI.

Compact derivative targets
--------------------------

The compact derivative ``compact`` has its own outline and arrangement
(runs/compact_outline.rst). ``make fit REV=compact`` derives the outline
again and fails if it differs from flow/compact/outline.mk. The floorplan
check holds the derivative to its rows, slots and orientations, its write
ports facing the channel, its outline file and its area limit, and
``check-floorplan-fails`` also gives it an unmirrored pair 0 and a die
20 um taller. ``path-classes`` times each pair's loop into ``din0`` and
its ``dout1`` reads on their own.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Action
   * - ``pin-compare``
     - Compares the signal pins of ``build/flow/<rev>/<PIN_STAGE>.def`` (``floorplan`` by default) with those of ``PIN_REFERENCE`` (``build/flow/fast_lp/final.def`` by default): each port on the same edge and layer, and each edge in the same order, west and east from north to south, north from west to east. The report goes to ``build/flow/<rev>/pin_compare.rpt``.
   * - ``pin-compare-fails``
     - Swaps the places of ``in_i[0]`` and ``in_i[1]`` in a copy of the layout. The target passes only if the comparison fails at that place on the west edge.
   * - ``compact-enable-proof``
     - Proves each of the compact derivative's five SRAM gate enables equal to the OR of its macro's selects, as ``fast-lp-enable-proof`` does for nine.
   * - ``compact-enable-proof-fails``
     - Opens every pair gate for writes only in a copy. The target passes only if the proof refuses it at the four pair enables.
   * - ``mutant-proofs-compact``
     - Proves ``slot_phase`` and ``sum_valid`` without reset, pair 0's ``update_valid`` and pair 3's ``completion_valid`` without reset from reset, and the inverted load condition of the response register from power-up, on the compact copy with the proofs' own pair RAM wrapper.
   * - ``iq-swap-seeds-compact``
     - Runs the iq_swap entry at seeds 1 to 40 on the compact copy. Five seeds fail, as on both fast grades, and the item is listed in signoff/pending.
   * - ``own-power``
     - Simulates the bench's workload run on the final netlist of ``OWN_DEF`` in four states, over the whole run and over its stream window, and computes the power of each at tt_025C_1v80 on the parasitics of ``OWN_SIGNOFF``, by class, with the fixed power of each SRAM and the power goal of the revision's limits. On ``fast_lp`` (``OWN_COMPARE=yes``) both totals must lie within 3% of sign-off's figures of the same layout, the window's from its ``stream-power`` run.
   * - ``own-power-fails``
     - Gives the power step a net table cut to half its lines, the activity check the whole run's file as the window's, and the simulation a netlist whose ``out_i[0]`` register takes a constant, and on ``fast_lp`` the whole workload's table as the window's. The target passes only if each is refused.
   * - ``own-ir``
     - Runs a static IR drop of ``VDD`` and ``VSS`` with OpenROAD's power grid analysis on the instance powers of ``own-power``, fed at the supply sources of the revision's sign-off configuration, and holds it to the limit (on ``fast_lp`` also to sign-off's figure within 0.05 points).
   * - ``own-ir-fails``
     - Moves the first ``VDD`` source 20 um off its strap. The target passes only if the check refuses the source.
   * - ``stream-power``
     - Runs sign-off's power check with the revision's stream configuration, whose window is the workload run's stream figures, and computes the power of the window and of the whole workload by class, each held to sign-off's own figure within 0.01 mW.
   * - ``stream-power-fails``
     - Gives the step six bad inputs (an activity file cut to half its pins, the whole run as the window's, an empty window, a window off the stream figures, another netlist, the window's table as the workload's). The target passes only if each is refused.

What the checks leave out
-------------------------

- Timing. Shift paths, hold and the reset recovery are timed by sign-off,
  not by these simulations.
- Capture mode, fault coverage and test patterns. Only shifting is
  simulated.
- The order of the flip-flops inside a chain. The scan simulation
  compares lengths with the chain report, not instance by instance.
- Output values. The reset check looks for X and Z only. The values after
  a reset are checked by the RTL testbench.
- The single-reset phases start from the defined state that the first
  phase left. They show that a reset alone brings no X to the outputs,
  not that it defines a block that was never reset.
- The RAMs' chip selects in shift mode, and RAM contents.
- Inside the block's views. The view check reads each table at one slew
  and load, and the wrapper is timed by the block's models as they stand,
  so paths inside the block are left to sign-off.

Results
-------

The release run (``make signoff`` on a clean clone of commit 2fc0a85,
runs/release_signoff.rst) ran every target above on the routed layouts
of both revisions, and each passed. The chains measured the lengths of
the chain report:

.. list-table:: Scan chain lengths of the routed layouts, measured and equal to the chain report
   :header-rows: 1

   * - Chain
     - Clock
     - base
     - final
   * - 0
     - ``core_clk``
     - 286
     - 309
   * - 1
     - ``core_clk``
     - 285
     - 310
   * - 2
     - ``core_clk``
     - 284
     - 308
   * - 3
     - ``core_clk``
     - 285
     - 310
   * - 4
     - ``core_clk``
     - 286
     - 309
   * - 5
     - ``core_clk``
     - 284
     - 309
   * - 6
     - ``core_clk``
     - 285
     - 309
   * - 7
     - ``core_clk``
     - 285
     - 309
   * - 8
     - ``ring_clk``
     - 177
     - 241
   * - Total
     -
     - 2,457
     - 2,714

The reset X check found no X or Z on any output after each of the three
resets, the view check passed on the six timing models of each revision,
and the wrapper timing gave the slacks of doc/integration.rst. Each
must-fail variant failed as it must.
