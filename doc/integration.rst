Limpet-SFB integration notes
============================

``limpet_sfb`` is one flat hard macro in sky130hd with nine SRAMs inside.
Both revisions, base and final, have the same outline, the same pins in
the same places and the same supply pins, so either drops into the same
slot of your floorplan. This note gives what you need to place, power,
time and test the block. The behaviour at the ports is specified in the
interface specification (doc/interface.rst).

Views
-----

The abstract, the timing models and the constraints of each revision
are committed in ``views/base/`` and ``views/final/`` (views/README.rst
names the target and commit that wrote them). ``make handoff REV=base``
(or ``REV=final``) builds them again from the routed layout into
``build/flow/<revision>/handoff/``, together with the GDS, the netlist and
the parasitics, which are not committed. Every full sign-off run compares
the committed views with the ones just built.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - File
     - View
   * - ``limpet_sfb.gds`` (build only)
     - Layout, with the SRAMs' own cells
   * - ``limpet_sfb.lef``
     - Abstract
   * - ``limpet_sfb_<corner>.lib``
     - Timing model of the functional mode, at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``limpet_sfb_shift_<corner>.lib``
     - Timing model of the scan shift mode, at the same corners
   * - ``limpet_sfb.v`` (build only)
     - Netlist, without fill, tap and decap cells
   * - ``limpet_sfb_<corner>.spef`` (build only)
     - Parasitics of the routed block
   * - ``limpet_sfb_func.sdc``, ``limpet_sfb_shift.sdc``
     - Constraints of each mode as the timer reads them, with nothing left to source

Each timing model is written in a session with one corner loaded, from
its mode's constraints without their driving cells, so that the fast
model never carries the slow corner's delays and the clock insertion
delay starts at the block's clock pin. The parasitics come from
OpenROAD's extraction with the kit's rules of the corner (max, nom and
min), as in sign-off. ``make view-check`` reads each model as you would:
every port with its direction and capacitance, setup and hold arcs on
each input and clock-to-output arcs on each output against the port's
own clock, the corners in order, and the insertion delay against the
layout's clock report. The SRAMs have typical Liberty only, so every arc
through them is an estimate, timed with a 10% derate.

Placement and pins
------------------

The die is 2,659.26 x 1,030.88 um with its origin at the south-west
corner, and the core is inset by 10.12 um in x and 10.88 um in y. Keep
the long axis west-east and the block unrotated, since the pins and the
met5 supply pins are placed for that orientation.

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 40

   * - Edge
     - Layer
     - Pins
     - Positions
   * - West
     - met3
     - ``in_valid``, ``in_ready``, ``in_start``, ``in_i[15:0]``, ``in_q[15:0]`` (35)
     - From north to south in that order, 2.72 um apart, ``in_valid`` at y = 572.90 um and ``in_q[0]`` at y = 480.42 um
   * - East
     - met3
     - ``out_valid``, ``out_i[13:0]``, ``out_q[13:0]`` (29)
     - From north to south in that order, 2.72 um apart, ``out_valid`` at y = 338.30 um and ``out_q[0]`` at y = 262.14 um
   * - North
     - met2
     - Ring, clocks, resets and test (42)
     - 4.6 um apart. ``core_clk`` at x = 1,329.63 um, the middle of the die. West of it, from east to west, ``ring_clk``, ``ring_rst_n``, ``ring_in_start``, ``ring_in_data[0:7]``, ``ring_out_start``, ``ring_out_data[0:7]``, ending with ``ring_out_data[7]`` at x = 1,237.63 um. East of it, from west to east, ``core_rst_n``, ``scan_en``, ``scan_mode``, then ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 8, ending with ``scan_out[8]`` at x = 1,426.23 um
   * - South
     - 
     - none
     - 

The LEF gives every pin shape exactly. The west pins face the middle of
the channel between the two SRAM rows, where the input registers sit, and
the east pins face the channel's east end, where the output registers
sit. The south edge has no pins.

The block uses met1 to met4 for its own wiring, and the abstract
obstructs them where the block has shapes. Route nothing of the top
across the block below met5.
On met5 the block has only its supply pins, and the abstract leaves the
rest of met5 open. Leave the block's south edge free of your pins and
keep other macros' halos off its pins.

Power
-----

The block's grid is met1 rails under every row and met4 straps 1.6 um
wide at a 27.14 um pitch, with the SRAMs' own met4 supply straps. The
block's ``VDD`` and ``VSS`` pins are horizontal met5 straps, 3.1 um wide,
that run across the whole die width, where the top's met5 grid crosses
the block:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Net
     - Strap centres above the die's south edge
   * - ``VSS``
     - 22.5 um, then every 90 um to 1,012.5 um (12 straps)
   * - ``VDD``
     - 67.5 um, then every 90 um to 967.5 um (11 straps)

Draw your met5 straps on these, so that they run on through the block.
The ``VDD`` pin also has two shorter met5 shapes inside the core, centred
at y = 15.3 um (x = 10.12 to 2,426.38 um) and y = 1,004.7 um (across the
core): keep your met5 off them but for ``VDD``.

On the workload run of the bench (``+test=workload``), the block draws
114.1 mW (base) or 114.3 mW (final) at tt_025C_1v80, of which 100.8 mW is
in the nine SRAMs. The figure is the average over the whole run of
339 us, with activity from sign-off's simulation of it. The run loads the
coefficients over the ring first and then streams samples at 39.37 Msps
for its last 78 us. The SRAM figure rests on their typical
Liberty and on the 8 mW per active SRAM that the requirements give, so the
power and the drop are estimates. With ideal supplies at both ends of
every met5 strap, as a top strap that runs on through the block gives,
the block's own static drop is at most 0.80% of the supply (14.5 mV, on
``VSS``) in both revisions. That is the block's share of the 3% limit, and the
drop of your grid up to the straps comes on top of it.

Clocks and resets
-----------------

``core_clk`` runs at 78.75 MHz (12.70 ns) in functional mode, and
``ring_clk`` at 25 MHz, asynchronous to it. Both enter on the north edge.
In scan shift both run at 25 MHz.

The block's clock trees start at its clock pins. The insertion delay,
from the pin to the registers' clock pins with the pin driven ideally,
is below. Balance the registers of your side of each port to the
register mean of the revision that you place, because the port budgets
count from it. The SRAM clock pins and the port registers lie within the
range given, and the port registers within 0.1 ns of the mean.

.. list-table:: Clock insertion delay, register mean and range of all sinks (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Base
     - Final
   * - ``core_clk``
     - ss_100C_1v60
     - 2.555 (2.323 to 2.821)
     - 2.941 (2.701 to 3.158)
   * - ``core_clk``
     - tt_025C_1v80
     - 1.416 (1.300 to 1.589)
     - 1.631 (1.501 to 1.740)
   * - ``core_clk``
     - ff_n40C_1v95
     - 0.943 (0.857 to 1.055)
     - 1.086 (0.990 to 1.140)
   * - ``ring_clk``
     - ss_100C_1v60
     - 1.982 (1.920 to 2.009)
     - 2.022 (2.009 to 2.032)
   * - ``ring_clk``
     - tt_025C_1v80
     - 1.103 (1.046 to 1.127)
     - 1.138 (1.124 to 1.158)
   * - ``ring_clk``
     - ff_n40C_1v95
     - 0.737 (0.690 to 0.752)
     - 0.757 (0.746 to 0.767)

These figures come from ``make clock-report`` on the routed layouts
(``build/flow/<revision>/clock_final_undriven.rpt``), and the timing
models give the same range to the picosecond. Driven by a
``sky130_fd_sc_hd__buf_4``, as the block's constraints assume, the clock
pin adds about 0.23 ns at ss, 0.13 ns at tt and 0.09 ns at ff (base
``core_clk`` mean 2.789, 1.548 and 1.029 ns). The two revisions differ
by up to 0.39 ns on ``core_clk`` and 0.04 ns on ``ring_clk``, so balance
your tree to the revision that you place.

Both resets are asynchronous and active low, and each is released
through a two-flop synchronizer in its own domain. Hold each low for at
least 160 ns, with both clocks running. At power-up, assert both
together and release them in either order. After every reset, load all
512 coefficient words over the ring before you enable the block, because
each reset marks the coefficients stale and enabling is refused until
word 511 has been written. The interface specification gives what each
reset does alone.

Timing budgets at the ports
---------------------------

The block meets these budgets in both revisions at every corner. Each
counts from the register mean of the port's clock at that corner, and
every port goes straight to or from a register inside the block.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Ports
     - Clock
     - Budget outside the block
     - What the top must give
   * - ``in_valid``, ``in_start``, ``in_i``, ``in_q``
     - ``core_clk``
     - input delay 5.1 ns
     - The IFFT's clock-to-output and the wire to the pin within 5.1 ns, and at least 0 ns for hold. Abut the IFFT against the west edge.
   * - ``in_ready``
     - ``core_clk``
     - output delay 5.1 ns
     - The wire from the pin and the IFFT's setup within 5.1 ns.
   * - ``out_valid``, ``out_i``, ``out_q``
     - ``core_clk``
     - output delay 6.6 ns
     - The wire across the die to the DAC interface and its setup within 6.6 ns.
   * - ``ring_in_start``, ``ring_in_data``
     - ``ring_clk``
     - input delay 18 ns
     - The previous node's output and the wire within 18 ns.
   * - ``ring_out_start``, ``ring_out_data``
     - ``ring_clk``
     - output delay 18 ns
     - The wire and the next node's setup within 18 ns.
   * - ``scan_in``, ``scan_out``
     - their chain's clock
     - 40% of the period
     - The tester's paths within 40% of the period.

The worst slack that sign-off reads at these ports, over the three
corners, is given in the README's table of targets (``make
port-budgets``). The timing models were also placed in a wrapper that
registers every pin with ``sky130_fd_sc_hd__dfxtp_1`` on the port's
clock, balanced to the block's register mean, and timed in OpenROAD with
the kit's cells (``make wrapper-timing``):

.. list-table:: Wrapper timing, worst slack (ns)
   :header-rows: 1

   * - Mode and corner
     - Base, into the block
     - Base, out of the block
     - Final, into the block
     - Final, out of the block
   * - func, ss_100C_1v60
     - setup 9.588, hold 1.409
     - setup 8.878, hold 0.975
     - setup 9.163, hold 1.433
     - setup 8.832, hold 1.078
   * - func, ff_n40C_1v95
     - setup 11.490, hold 0.423
     - setup 11.177, hold 0.273
     - setup 11.180, hold 0.438
     - setup 11.173, hold 0.344
   * - shift, ss_100C_1v60
     - setup 32.797, hold 1.409
     - setup 36.178, hold 0.975
     - setup 32.148, hold 1.433
     - setup 36.132, hold 1.078
   * - shift, ff_n40C_1v95
     - setup 37.198, hold 0.423
     - setup 38.477, hold 0.273
     - setup 37.098, hold 0.438
     - setup 38.473, hold 0.344

The wrapper's registers sit beside the pins, so these slacks show that
every pin has its arcs and that hold is met with a balanced tree. They do
not stand for your wires.

Test
----

Hold ``scan_en`` and ``scan_mode`` high to shift, at 25 MHz on both
clocks, and hold both low in functional operation. In shift mode the
reset synchronizers are bypassed, so the tester drives every reset from
its pin, the clock gates are transparent and the RAMs' chip selects are
held inactive. Each chain runs from ``scan_in[k]`` to ``scan_out[k]`` and
shifts on the rising edge of its clock.

.. list-table:: Scan chains (flip-flops per chain)
   :header-rows: 1

   * - Chain
     - Clock
     - Base
     - Final
   * - 0
     - ``core_clk``
     - 285
     - 309
   * - 1
     - ``core_clk``
     - 285
     - 309
   * - 2
     - ``core_clk``
     - 285
     - 309
   * - 3
     - ``core_clk``
     - 285
     - 310
   * - 4
     - ``core_clk``
     - 285
     - 309
   * - 5
     - ``core_clk``
     - 285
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

The chains are stitched by location after placement, so their lengths
belong to a layout: take them from ``build/flow/<revision>/scan_chains.txt``
of the revision that you place. Only shifting is simulated
(``make scan-sim``). Capture mode and fault coverage are not checked.

ECO revisions
-------------

``base_eco1`` and ``final_eco1`` (from release 1.1) are the two revisions
with ``CONTROL.IQ_SWAP`` (doc/interface.rst, section I/Q swap). In release
2.0 each is edited from the spared layout of its revision, so it drops
into the same slot: the die, core, every signal pin and the met5 supply
pins are those of release 1.0, held by sign-off's ``frozen`` check and by
``make abstract-compare``. The abstract's obstructions differ by a few
shapes on met1 to met4 where the ECO routed, and the timing models
change. Take the views from ``views/base_eco1/`` and
``views/final_eco1/``, not from the folders of ``base`` and ``final``.

With ``IQ_SWAP`` clear, every functional port and register behaves as in
``base`` and ``final``, with the same latency (8 and 10 cycles) and ``ID``
(0x5FB0 and 0x5FB1). Software finds the bit by writing ``CONTROL`` =
0x0002 while ``ENABLE`` is 0 and reading it back: an ECO revision reads
0x0002, ``base`` and ``final`` read 0x0000.

Two scan chains are one flip-flop longer than in the layout that the ECO
edits, so the shift patterns must be regenerated for the ECO revisions:

.. list-table:: Scan chains that the ECO lengthens
   :header-rows: 1

   * - Revision
     - Chain, clock
     - Before
     - After
     - New flip-flop
   * - ``base_eco1``
     - 0, ``core_clk``
     - 285
     - 286
     - ``u_sequencer.swap``
   * - ``base_eco1``
     - 8, ``ring_clk``
     - 177
     - 178
     - ``u_regs.swap``
   * - ``final_eco1``
     - 0, ``core_clk``
     - 309
     - 310
     - ``u_sequencer.swap``
   * - ``final_eco1``
     - 8, ``ring_clk``
     - 241
     - 242
     - ``u_regs.swap``
   * - ``base_eco2``
     - 1, ``core_clk``
     - 285
     - 286
     - ``spare_20_sdfrtp_1`` (``u_sequencer.offset_binary``)
   * - ``base_eco2``
     - 8, ``ring_clk``
     - 178
     - 179
     - ``spare_20_sdfrtp_0`` (``u_regs.offset_binary``)
   * - ``final_eco2``
     - 1, ``core_clk``
     - 309
     - 310
     - ``spare_20_sdfrtp_0`` (``u_sequencer.offset_binary``)
   * - ``final_eco2``
     - 8, ``ring_clk``
     - 242
     - 243
     - ``spare_20_sdfrtp_1`` (``u_regs.offset_binary``)

The other chains keep their lengths, and the orders of
``build/flow/<revision>/scan_chains.txt`` give every chain. ``base_eco2``
and ``final_eco2`` start from the ECO 1 chains. The clock insertion
delays moved by 25 ps at most:

.. list-table:: Clock insertion delay from the pin, register mean (ns)
   :header-rows: 1

   * - Clock, revision
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``core_clk``, ``base_eco1``
     - 2.558
     - 1.417
     - 0.944
   * - ``ring_clk``, ``base_eco1``
     - 2.000
     - 1.115
     - 0.744
   * - ``core_clk``, ``final_eco1``
     - 2.943
     - 1.633
     - 1.086
   * - ``ring_clk``, ``final_eco1``
     - 2.025
     - 1.139
     - 0.757
   * - ``core_clk``, ``base_eco2``
     - 2.559
     - 1.418
     - 0.944
   * - ``ring_clk``, ``base_eco2``
     - 2.007
     - 1.119
     - 0.746
   * - ``core_clk``, ``final_eco2``
     - 2.946
     - 1.634
     - 1.087
   * - ``ring_clk``, ``final_eco2``
     - 2.026
     - 1.140
     - 0.758

The port budgets hold as in ``base`` and ``final``. The worst slacks over
the three corners, setup then hold, are:

.. list-table:: Worst port slack of the ECO revisions (ns)
   :header-rows: 1

   * - Ports
     - ``base_eco1``
     - ``final_eco1``
     - ``base_eco2``
     - ``final_eco2``
   * - West inputs
     - +4.916, +0.115
     - +4.885, +0.136
     - +4.917, +0.114
     - +4.884, +0.135
   * - ``in_ready``
     - +5.321, +0.525
     - +5.203, +0.542
     - +5.317, +0.525
     - +5.207, +0.542
   * - East outputs
     - +3.362, +0.392
     - +3.596, +0.414
     - +3.363, +0.392
     - +3.598, +0.414
   * - Ring inputs
     - +19.869, +0.163
     - +19.285, +0.156
     - +19.862, +0.165
     - +19.284, +0.156
   * - Ring outputs
     - +19.717, +0.229
     - +18.879, +0.283
     - +19.725, +0.227
     - +18.880, +0.283

The wrapper timing of the ECO views gives a worst hold slack of 0.270 ns
(``base_eco1``), 0.347 ns (``final_eco1``), 0.268 ns (``base_eco2``) and
0.346 ns (``final_eco2``) at ff_n40C_1v95. Power on the workload is
114.2 mW (base ECO revisions) and 114.4 mW (final ECO revisions).

Spare cells
-----------

From release 2.0 every layout carries 42 clusters of spare cells
(doc/plan.rst, section Spare cells), named ``spare_<cluster>_<cell>_<k>``.
They stand in the same places in every revision. Each unused spare has
its inputs tied low by its cluster's ``conb_1`` and its outputs open, so
it holds no state and draws only leakage: an unused ``sdfrtp_2`` is held
in reset with its clock tied low. The top has nothing to do for them, and
they are on no scan chain, so test patterns do not count them. A later
metal-only change of the block rewires some of them and comes with its
own views.

ECO 2: offset binary
--------------------

Release 2.0 adds ``base_eco2`` and ``final_eco2``, the ECO 1 revisions
with ``CONTROL.OFFSET_BINARY`` (doc/interface.rst, section Offset binary).
Each was made from its ECO 1 layout in metal and vias alone: every cell,
the spares and the filler included, keeps its master and place, held by
sign-off's ``frozen`` check (``base_layers``). The die, core, signal pins
and met5 supply pins are release 1.0's (``make abstract-compare``). Take
the views from ``views/base_eco2/`` and ``views/final_eco2/``.

With ``OFFSET_BINARY`` clear, every functional port and register behaves
as in the ECO 1 revision, with the same latency (8 and 10 cycles) and
``ID``. Software finds the bit by writing ``CONTROL`` = 0x0004 while
``ENABLE`` is 0 and reading it back: an ECO 2 revision reads 0x0004,
earlier ones 0x0000.

Two spare flip-flops join the scan chains, one on ``core_clk`` and one on
``ring_clk`` (see the table of chains under ECO revisions), so the shift
patterns of the ECO 1 revisions must be regenerated for ECO 2. The
orders of ``build/flow/<revision>/scan_chains.txt`` give every chain. An
ECO 2 revision's clock insertion delays and port slacks are those of the
tables above, and its timing models differ from its ECO 1 revision's only
by the changed paths.

Fast grade
----------

Release 3.0 adds ``fast``, the function of ``final_eco2`` with
``core_clk`` at 100 MHz (10.00 ns, doc/interface.rst, section Fast
grade). It drops into the same slot: its die, core, signal pins, pin
order and met5 supply pins are those of the base layout, held by
sign-off's ``frozen`` check, and its power grid, macro placement and
spare clusters are the base layout's too. It is laid out from its own
netlist, so its abstract's obstructions, its timing models and its
constraints are its own. Take them from ``views/fast/``, which hold the
same files as the other folders (abstract, Liberty of both modes at the
three corners, SDC of both modes), and build them again with ``make
handoff REV=fast``.

Run ``core_clk`` at 10.00 ns in functional mode and keep ``ring_clk`` at
40 ns. Scan shift stays at 25 MHz on both clocks. The budgets outside the
block are those of `Timing budgets at the ports`_, unchanged, and they
leave the block 4.52 ns from a west pin to its register and 3.02 ns from
an output register to its east pin. The collector's output registers
stand in a strip at the east edge beside their pins to meet the latter.
The worst port slacks over the three corners, setup then hold, are:

.. list-table:: Worst port slack of ``fast`` (ns)
   :header-rows: 1

   * - Ports
     - Budget outside
     - Setup
     - Hold
   * - West inputs
     - 5.1 ns
     - +2.256
     - +0.173
   * - ``in_ready``
     - 5.1 ns
     - +2.523
     - +0.507
   * - East outputs
     - 6.6 ns
     - +1.487
     - +0.302
   * - Ring inputs
     - 18 ns
     - +19.264
     - +0.172
   * - Ring outputs
     - 18 ns
     - +19.308
     - +0.408

The clock trees are this layout's own. Their register means lie within
0.05 ns of those of ``final_eco2`` on ``core_clk`` and within 0.08 ns on
``ring_clk``, but the ranges differ, so balance your tree to this
revision. From the pin driven ideally, the insertion delays are:

.. list-table:: Clock insertion delay of ``fast``, register mean and range of all sinks (ns)
   :header-rows: 1

   * - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``core_clk``
     - 2.904 (2.748 to 3.036)
     - 1.624 (1.526 to 1.676)
     - 1.086 (1.012 to 1.117)
   * - ``ring_clk``
     - 2.099 (2.071 to 2.150)
     - 1.161 (1.143 to 1.197)
     - 0.767 (0.755 to 0.786)

The SRAM clock pins and the port registers lie within the sign-off
window of the mean at every corner. The scan chains hold 309 or 310
flip-flops on ``core_clk`` (chains 1, 3 and 6 hold 310) and 243 on
``ring_clk``, 2,718 in all, stitched on this layout, so generate the
patterns from ``build/flow/fast/scan_chains.txt``. On the workload run
at 50 Msps the block draws 125.3 mW at tt_025C_1v80, against 114.3 mW
for ``final_eco2``. Its static drop is at most 0.87% of the supply (on
``VSS``, 0.59% on ``VDD``), against 0.80% for ``final_eco2``, and it is
the block's share of the 3% limit as in the other revisions.

SRAM access times. The SRAMs have typical Liberty only, so every figure
through them is an estimate, timed with a 10% derate. Their read data
leave after the falling edge of ``core_clk`` and are taken at the next
rising edge, which leaves half a period. The table gives the
clock-to-``dout1`` delay that each macro's reads tolerate on the fast
layout at ss_100C_1v60 (doc/plan.rst, section Half-cycle SRAM reads), at
10 ns and, for comparison, at 12.7 ns. A slow-corner characterization of
the macros must give a clock-to-``dout1`` delay within these figures
when it is timed without the derate, or within the figures divided by
1.10 if the derate is kept. The typical view gives 0.40 to 0.49 ns with
the derate on each macro's worst read.

.. list-table:: Access time that the reads tolerate (ns, estimates)
   :header-rows: 1

   * - Macro
     - At 10 ns
     - At 12.7 ns
   * - Banks 0 to 7 (``sky130_sram_1kbyte_1rw1r_32x256_8``)
     - 3.288, 3.500, 3.447, 3.306, 3.308, 3.623, 3.405, 3.204
     - 4.638, 4.850, 4.797, 4.656, 4.658, 4.973, 4.755, 4.554
   * - Coefficient RAM (``sky130_sram_2kbyte_1rw1r_32x512_8``)
     - 3.551
     - 4.901

The least figure, 3.204 ns for bank 7 at 10 ns, is the one that a single
characterization of the bank macro must meet.

The figures of this section come from this release's sign-off run of the
routed fast layout (``signoff run signoff/limpet_sfb_fast.toml``),
``make port-budgets REV=fast``, ``make clock-report REV=fast`` and
``make sram-reads REV=fast`` on that layout, and its own scan chain
file. That sign-off run gives SIGNOFF PASS with 32 checks passed
(doc/plan.rst, section Fast sign-off).

Low-power fast grade
--------------------

Release 4.0 adds ``fast_lp``, the fast grade with the clock of each SRAM
gated inside the block (the interface specification, section Low-power
fast grade, and the design plan, section Power recovery). Its ports, registers, clocks,
port budgets, latency and rate are those of ``fast``, so you integrate it
as `Fast grade`_ describes: ``core_clk`` at 10.00 ns, ``ring_clk`` at 40
ns, and the budgets of `Timing budgets at the ports`_ unchanged. Its die,
core, signal pins and pin order are those of the base layout, held by
sign-off's ``frozen`` check. It is laid out from its own netlist, so its
views, clock insertion delays and scan chain lengths are its own. Take
the views from ``views/fast_lp/``, build them again with ``make handoff
REV=fast_lp``, and generate the shift patterns
from ``build/flow/fast_lp/scan_chains.txt``. The clock gates are not on
any scan chain.

The gates change only the power. Every SRAM is clocked only in the
cycles in which one of its ports is selected, so the SRAM clock pins,
36.2 mW in ``fast`` on every cycle, draw power in proportion to the
accesses. The estimates below come from the typical Liberty of the macros
and the 8 mW for each SRAM that the requirements give. The measured
figures come from the sign-off run of the routed layout (``signoff run
signoff/limpet_sfb_fast_lp.toml``) and ``make power-breakdown
REV=fast_lp`` on it (runs/fast_lp_layout.rst). The streaming figures
come from ``make stream-power REV=fast_lp`` on that layout, which counts
the activity of the workload run's stream window alone, from 259,625 to
321,145 ns (runs/stream_power.rst). They rest on the same typical views,
so they are estimates too.

.. list-table:: Power of ``fast_lp`` at tt_025C_1v80 (mW)
   :header-rows: 1
   :widths: 34 18 18 30

   * - Condition
     - ``fast``, release 3.0
     - ``fast_lp``, plan
     - ``fast_lp``, sign-off run
   * - Workload run, whole block
     - 125.3
     - about 93
     - 90.5 (limit 100.0)
   * - SRAM clock pins on the workload run
     - 36.2
     - about 4.4
     - 4.6
   * - Standard cells on the workload run
     - 16.7
     - about 17
     - 13.8
   * - SRAM clock pins in continuous streaming at 50 Msps
     - 36.2
     - about 21
     - 20.9
   * - Standard cells in continuous streaming
     - not run
     - not estimated
     - 53.3
   * - Whole block in continuous streaming
     - not run
     - not estimated
     - 146.5

In continuous streaming each bank SRAM is still clocked on half the
cycles and the coefficient SRAM on every cycle, so the saving there is
about 15 mW of the 36.2 mW. The standard cells draw 53.3 mW while every
lane works, about four times their workload average of 13.8 mW. The
workload figure is lower because its run loads the coefficients over the
ring for about 81% of its length, while the banks and lanes are idle. If
your chain streams without pause, budget from the streaming figure of
146.5 mW, which exceeds the 100 mW that the workload meets. The activity
comes from a run without cell delays, so glitch power is not included.

Compact derivative
------------------

Release 5.0 adds ``compact``, the function of ``fast_lp`` in five SRAMs:
two banks share each 512-word SRAM, and the bank clear is logical (the
interface specification, section Compact derivative, and the design
plan, section Compact derivative). Its ports, registers, clocks, port
budgets, latency and rate are those of ``fast_lp``, so you integrate it as
`Fast grade`_ describes, with ``core_clk`` at 10.00 ns and ``ring_clk`` at
40 ns. It has an outline of its own, smaller than the other revisions'
slot, so its views are not interchangeable with theirs.

.. list-table:: Outline and pins of ``compact``
   :header-rows: 1
   :widths: 34 66

   * - Item
     - ``compact``
   * - Die
     - 2,190.06 x 1,044.48 um, 2,287,474 um2 (the other revisions 2,659.26 x 1,030.88 um)
   * - Core
     - 10.12, 10.88 to 2,179.94, 1,033.60 um
   * - Signal pins
     - the sides, order and layers of ``fast_lp``: inputs on the west edge and outputs on the east edge, centred on the channel between the macro rows at about 524 um, the ring and test pins on the north edge with ``core_clk`` at its middle, nothing on the south edge (``make pin-compare REV=compact``)
   * - Supply
     - the top's met5 straps, as in every revision: VSS at 22.5 um and VDD at 67.5 um from the south die edge, every 90 um, 23 straps; met5 blocked elsewhere
   * - Routing
     - met1 to met4 for signals
   * - Views
     - views/compact/ (LEF abstract, Liberty models at ss, tt and ff in both modes, SDC); build them again with ``make handoff REV=compact``
   * - Scan
     - 9 chains of 1,962 flip-flops in all, lengths in ``build/flow/compact/scan_chains.txt``

The clock insertion delay of ``core_clk`` is about 3.37 ns at tt, with a
skew of 0.239 ns over its registers and macro pins (the sign-off run on
commit 7da0405). Timing at the ports at ss from ``make port-budgets
REV=compact``, the setup slack at ss and the least hold slack over ss, tt
and ff:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Ports
     - Budget
     - Setup at ss
     - Hold, worst corner
   * - West inputs
     - 5.1 ns
     - +1.742 ns
     - +0.146 ns
   * - ``in_ready``
     - 5.1 ns
     - +2.049 ns
     - +0.680 ns
   * - East outputs
     - 6.6 ns
     - +1.799 ns
     - +0.239 ns
   * - Ring inputs
     - 18 ns
     - +19.736 ns
     - +0.133 ns
   * - Ring outputs
     - 18 ns
     - +19.524 ns
     - +0.296 ns

Sign-off's power and IR drop checks cannot run on ``compact``: its locked
limits name the 1 KB bank SRAM, which the derivative does not have, and
sign-off stops on it. The figures below are therefore the project's own
(``make own-power REV=compact`` and ``make own-ir REV=compact``,
runs/own_power.rst). They simulate the bench's workload run on the final
netlist in four states, which counts no transition through X. On
``fast_lp``, where sign-off runs, the same method reads 0.8% under
sign-off on the workload and 2.1% under it in streaming. Every SRAM figure
rests on the typical views and the fixed 8 mW for each SRAM, so all of it
is an estimate.

.. list-table:: Power at tt_025C_1v80 (mW), the project's own measurement
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - ``compact``, workload
     - ``fast_lp``, workload
     - ``compact``, streaming
     - ``fast_lp``, streaming
   * - SRAM fixed
     - 40.000
     - 72.000
     - 40.000
     - 72.000
   * - SRAM clock pins
     - 5.346
     - 4.551
     - 27.581
     - 20.858
   * - Clock network
     - 2.953
     - 3.827
     - 6.529
     - 9.740
   * - Sequential
     - 3.184
     - 3.962
     - 10.383
     - 14.242
   * - Combinational, SRAM outputs and leakage
     - 4.170
     - 5.431
     - 19.907
     - 26.553
   * - Total
     - 55.653 (goal 65.0)
     - 89.771 (sign-off 90.491)
     - 104.399
     - 143.393 (sign-off 146.520)

Each pair SRAM is clocked in every streaming cycle, one of its banks in
each phase, so its clock pins draw more than a bank SRAM of ``fast_lp``
did. The four fixed SRAM powers saved outweigh that. If your chain
streams without pause, budget from the streaming figure of about 104 mW
(about 107 mW allowing the 2.1% by which the method ran low on
``fast_lp``). The static IR drop is 0.329% on the workload and 0.524% in
streaming, worst at the pair 1 SRAM.

ECO 3: the ring's view of the core reset
----------------------------------------

Every revision carries ECO 3 (doc/plan.rst, section ECO 3: the ring's
view of the core reset). The ring takes its view of the core reset once
in every ``ring_clk`` cycle, on the falling edge. A core-owned write is
refused with status 1 when ``core_rst_n`` falls at least 26 ns before
the ``ring_clk`` edge that decides it, and accepted with status 0 and then
abandoned by the reset when it falls after the falling edge before that
edge (less than 20 ns before it at the nominal period). A fall in between
can have either outcome. The acknowledge,
``RING_FLAGS`` and ``COEF_ADDR`` agree in both cases (doc/interface.rst,
sections Register bridge and Resets). Software that handles status 1 as
the specification says needs no change. Ports, pins, registers, latency
and the reset lengths are unchanged.

Each revision was edited in metal and vias alone, with seven to eleven of its
spare cells. The sample register joins the ring's scan chain, chain 8,
right after the second stage of the synchronizer, so that chain is one
flip-flop longer and every shift pattern of it changes. In test mode the register takes the rising edge of
``ring_clk`` and shifts with the chain. The abstracts differ only in the
obstructions around the edit. In the functional timing models
``ring_clk`` gains a negative-unate clock tree path, the latency to the
sample register, and the ring ports' figures move by up to 0.10 ns
(``fast_lp``, ss). In the shift mode models the longest insertion delay
of ``ring_clk`` grows by up to 0.36 ns (``compact``, ss), since the sample
register stands behind a gate at the end of its leaf. Take every view from ``views/<revision>/`` again.

Differences between the revisions
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base
     - Final
   * - Ports, pins, supply pins, outline
     - as above
     - equal to the base (sign-off's ``frozen`` check)
   * - Output path
     - rounding and saturation to 14 bits
     - I/Q gain-phase and DC correction before the rounding
   * - Latency, input acceptance to output sample
     - 8 ``core_clk`` cycles
     - 10 ``core_clk`` cycles
   * - Registers 0x10 to 0x13 (``IQ_*``)
     - unmapped
     - gain, cross term and offsets
   * - ``ID``
     - 0x5FB0
     - 0x5FB1
   * - Clock insertion delay, scan chains
     - see the tables above
     - see the tables above
   * - Power on the workload
     - 114.1 mW
     - 114.3 mW

Figures in this note come from the release 2.0 run, ``make signoff`` on
a clean clone of commit 4bc4127 (runs/release_2_0_signoff.rst): its
sign-off runs, ``make clock-report``, ``make port-budgets`` and ``make
wrapper-timing`` on each revision, and the views that it built, which
equal the committed ones.
