Routed fast grade
=================

The fast grade was laid out from its netlist in the base outline with the
base layout's pins, macros, power grid and spare clusters, the output
registers fenced at the east edge (runs/fast_trial.rst), scan stitched by
location into eight `core_clk` chains and one `ring_clk` chain, and routed
with the flow of the released revisions. Each layout was judged by the
sign-off command with signoff/limpet_sfb_fast.toml, at 8 threads.

First layout
------------

The first routed layout (flow of commit b63f6c0, sign-off configuration of
9e541a8) met setup in the functional mode with +0.174 ns and hold with
+0.119 ns, but failed two checks:

::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 17 pins over; worst rebuffer39594/A 1.045 ns (at most 0.75), remap14493/C 0.9224 ns (at most 0.75)
    FAIL  slack        44 of 45 items passed
            fail recovery/shift/ss_100C_1v60: -0.24063 ns (at least 0), core_rst_n to u_correct.offset_q[1]$_DFFE_PP0P_/RESET_B; 18 of 409 endpoints miss, by 2.217 ns in all

The pins over the slew limit are the input of one repair buffer
(`rebuffer39594`), the enables of the sequencer's three `slot_commutator`
registers and a dozen gate inputs, all at ss. The recovery miss is the
resets' scan bypass: in shift mode `scan_mode` is high and `core_rst_n`
reaches every register's reset through the bypass multiplexer straight from
the pin. The flow repairs that path at the clock tree against the reset
bound less a margin, 10.00 - 1.5 = 8.5 ns, and the routed wires took it
1.74 ns further, to 10.24 ns.

Fix
---

Three changes went into the next run (commit f2323f9):

- The clock tree stage repairs the bypass against 10.00 - 2.5 = 7.5 ns
  (`RESET_BYPASS_MARGIN = 2.5` in flow/fast/config.mk).
- The placement and global route repair keep 20% of each slew limit in
  hand (`SLEW_MARGIN = 20`).
- A routed ECO stage (`make route-eco`) runs between the detailed route and
  the filler on the routed database (5_2_route_unrepaired.odb is kept as
  its start). It extracts the routed wires with the slow corner's rules,
  repairs slew (with 10% in hand), capacitance, setup and hold and routes
  each round again, then times the bypass with `scan_mode` at 1 and repairs
  it to 0.3 ns of slack. The layout tool's own repair of a routed design
  does this work, so the script stands in tools/route_eco.tcl.

The bypass margin alone cured the recovery miss. The slew margin did not
cure the slews: the detailed route of the new placement left 65 pins over
the limit (1.662 ns worst) where the first had 17, so the routed ECO is what
repairs them. The ECO stage added 87 instances, most of them buffers on
the nets over the slew limit, resized about 30 drivers, undid one round that
cost setup, and routed and extracted the layout again after each round.

Result
------

Sign-off figures, slow corner unless named. The middle column is the
routed layout before the ECO stage, judged with
`signoff run ... --only slack,electrical -D flow=...` on a copy of its DEF.

====================================== =============== =============== ===============
Figure                                 First layout    f2323f9, routed f2323f9, ECO
====================================== =============== =============== ===============
Setup, functional                      +0.174 ns       +0.441 ns       +0.406 ns
Hold, ff                               +0.119 ns       +0.116 ns       +0.114 ns
Recovery, shift (scan bypass)          -0.241 ns       met             met
Pins over the slew limit of 0.75 ns    17 (1.045 ns)   65 (1.662 ns)   0
Pins over their capacitance limit      0               1               0
Power at the workload (tt)             126.2 mW        not run         125.3 mW
Cells after synthesis                  14,958          14,958          14,958
Sign-off verdict                       FAIL            FAIL (partial)  PASS
====================================== =============== =============== ===============

Worst setup slack of each class on the final layout (`make path-classes
REV=fast CLASS_STAGE=final`, the sign-off parasitics at ss, propagated
clocks), against the first routed layout, in ns:

================================== ============= =============
Class                              First layout  Final layout
================================== ============= =============
Bank loop, into `din0`             +0.174        +0.424
Bank loop, into `recent_value`     +0.701        +0.511
Bank loop, into `completion_sum`   +0.976        +1.079
SRAM reads, bank `dout1`           +2.390        +2.796
SRAM reads, coefficient `dout1`    +3.180        +3.064
SRAM inputs                        +1.661        +1.449
Lanes                              +0.628        +0.539
Correction                         +0.800        +0.751
Crossbar, into `bank_products`     +4.563        +3.503
Collection, into `u_collect`       +2.328        +2.084
East outputs                       +0.924        +1.487
West inputs                        +2.142        +2.256
`in_ready`                         +2.156        +2.523
Ring crossings, core to ring       +5.091        +4.838
Ring crossings, ring to core       +2.459        +2.805
Worst of all                       +0.174        +0.406
================================== ============= =============

The worst path of the final layout is a clock gating check, from the
sequencer's `slot_commutator[2]` to the enable of bank 0's clock gate
(+0.406 ns). The bank loop into the write port's `din0` follows with
+0.424 ns, so the loop stays in one cycle without the plan's fallback
stage.

Output register region
----------------------

To measure the region, the same flow (f2323f9, routed ECO included) was run
once more with the region's hook left out (`PRE_GLOBAL_PLACE_SKIP_IO_TCL=`
given to the flow's make on the command line, in a build folder of its own)
and judged with `--only slack,electrical`. Without the region the output
registers stood up to 847 um from their pins.

==================================== ============== ==============
East outputs, worst setup at ss      Without region With region
==================================== ============== ==============
Placed, ideal clocks                 +0.742 ns      +1.503 ns
Routed, sign-off parasitics          +0.835 ns      +1.487 ns
Wire on the worst output path        847 um         102 um
Worst setup of the layout            +0.403 ns      +0.406 ns
==================================== ============== ==============

Clock tree
----------

`make clock-report REV=fast` on the final layout gives the `core_clk`
insertion delay at ss as 2.993 to 3.280 ns with a skew of 0.288 ns over
registers and RAM clock pins (0.236 ns over the registers alone). Against
the clock pin of each bank's write port, the bank loop's 131 launch
registers (the select, read-data and forwarding registers and the bank's
crossbar register) arrive from 0.078 ns earlier (bank 6) to 0.207 ns later
(bank 0) at ss, and at most 0.111 ns later at tt and 0.080 ns at ff. A
late launch costs the loop that much setup slack.

Other checks of the final layout
--------------------------------

- Scan: 2,718 scan flip-flops on nine chains of 309 or 310 (`core_clk`)
  and 243 (`ring_clk`); the scan shift simulation of the routed netlist
  passes through every chain (`make scan-sim`).
- Spares: 42 clusters, every flip-flop within 189.4 um of a cluster,
  every spare tied and dont_touch (`make check-placement`), and the spare
  checks refuse all eight faulty copies (`make check-spares-fails`).
- Reset X check: no unknown output after any reset (`make reset-xcheck`).
- Views: `make view-check` and `make wrapper-timing` pass, and both refuse
  their faulty copies.

Not checked here: the figures through the SRAMs rest on their typical-only
Liberty with a 10% derate, so they are estimates (doc/integration.rst).
