Low-power fast grade layout and power
=====================================

`fast_lp` is the fast grade with one clock gate in each SRAM wrapper, whose
enable is the OR of the nets that drive the macro's ``csb0`` and ``csb1``
(fast_lp/rtl.patch, commit cc011dc). It was laid out from its netlist with
the fast grade's flow, outline, pins, macros, power grid, spare clusters,
output register region and routed ECO, and with each gate fenced in a
30 x 15 um region beside the macro edge nearest its ``clk0`` pin
(flow/fast_lp/regions.tcl). The layer values stay the platform's
(runs/fast_parasitics.rst). One layout was built, ``make final handoff
REV=fast_lp THREADS=8`` on cc011dc, and it is the released one.

Power at the first placement
----------------------------

Sign-off's power check needs routed wires, so the saving was first read
on the placement. A sign-off run of each placed netlist stops at
extraction but leaves the workload's activity of every pin, and
``make placed-power`` applies that activity to the placement at the
typical corner with estimated wires and ideal clocks (commit 02643bf).
The fast grade's placement is the release 3.0 build's.

=================== ============== ==============
Placed, typical     `fast`         `fast_lp`
=================== ============== ==============
Nine macros         36.3 mW        4.66 mW
Sequential          4.15 mW        4.02 mW
Combinational       5.08 mW        4.47 mW
Clock               0.32 mW        0.35 mW
=================== ============== ==============

The clock pins of a gated bank macro make 2.23 x 10^7 transitions a
second on the workload, against 2 x 10^8 ungated, so the layout went on to routing. The
fixed 8 mW of each macro is added by sign-off and is not in this table.

Routed layout
-------------

The routed layout was signed off with ``signoff run
signoff/limpet_sfb_fast_lp.toml -j 8`` and again with ``--record`` on
commit 6c6f419 (SIGNOFF PASS, 32 checks, runs/signoff.csv):

::

    PASS  power        4 of 4 items passed, 302 s
    PASS  slack        42 of 42 items passed, 145 s
    PASS  electrical   19 of 19 items passed, 144 s
    figures: ... synth_cells=14778 ... power_mw=90.489 period_ns=10 setup_slack_ns=0.55853 hold_slack_ns=0.13304 ...

Its detailed route left no pin over the slew limit, and the routed ECO
resized 22 cells and inserted 27 buffers, mostly on nets that switching
neighbours could flip (runs/fast_parasitics.rst).

================================= ============== ==============
Figure                            `fast`         `fast_lp`
================================= ============== ==============
Power on the workload             125.29 mW      90.49 mW
Setup slack, ss                   +0.406 ns      +0.559 ns
Hold slack, ff                    +0.114 ns      +0.133 ns
IR drop                           0.87%          0.63%
Synthesized cells                 14,958         14,778
Bank loop into ``din0``           +0.424 ns      +0.770 ns
Lanes                             +0.539 ns      +0.558 ns
East outputs                      +1.487 ns      +1.631 ns
SRAM clock gate enables                          +2.037 ns
Least tolerated SRAM access       3.204 ns       3.155 ns
================================= ============== ==============

Path slacks are at ss from ``make path-classes REV=fast_lp
CLASS_STAGE=final`` on the sign-off parasitics, and the access times from
``make sram-reads REV=fast_lp``. The fast grade's column is release 3.0's
(runs/fast_routed.rst).

Power by class
--------------

``make power-breakdown REV=...`` on the two sign-off runs (scripts/
power_breakdown.py, which fails unless its parts add up to ``power_mw``):

================================ ============== ==============
Class, mW                        `fast`         `fast_lp`
================================ ============== ==============
SRAM fixed                       72.000         72.000
SRAM clock pins                  36.210         4.564
SRAM outputs and leakage         0.341          0.149
Clock network                    4.142          3.796
Sequential                       4.206          4.003
Combinational                    8.388          5.977
Total                            125.286        90.489
================================ ============== ==============

Each bank macro's clock pins fell from 3.836 to 0.428 mW and the
coefficient macro's from 5.523 to 1.139 mW. The largest standard-cell part
of the fast grade, 2.40 mW of repair buffers on the SRAM read data
(runs/fast_power.rst), fell to 0.56 mW. Those buffers switched because
the bench's SRAM model drives a new word on ``dout`` after every clock edge,
selected or not, and a gated macro gets no edge while idle. That saving
comes from the model and is only as real as the macros' behaviour between
accesses.

Standard cells
--------------

Of the 13.8 mW left in the standard cells, the largest parts by cause are:

- Repair buffers on long data wires, 3.45 mW, spread over every unit
  (0.41 mW in the crossbar, 0.25 to 0.31 mW in each lane and the input
  unit). Their cause is the wire length that the fixed macro arrangement
  gives the datapath at 10 ns. The correlated layer values made the repairs
  before routing add more of them, not fewer (runs/fast_parasitics.rst).
- The lanes' and correction's logic, 2.53 mW, which does the block's work.
- The `core_clk` tree ahead of any gate, 2.07 mW, with 268 registers on it
  that no gate covers (1.36 mW) and 45 leaf buffers (0.85 mW).

Only the last can be reduced by a clock gate. Of its 268 registers, 63 in
the correction unit and 48 in the input unit load on every cycle and cannot
be gated without changing what they hold. The enable
registers that could be gated (64 in the input unit, 32 in the bridge, 11
in the sequencer) draw 0.57 mW, and their share of the leaf buffers is
about 0.34 mW, so a gate would save under 1 mW of the 13.8 mW. The
standard cells were therefore left as they are.

Clock tree
----------

``make clock-report REV=fast_lp`` gives each macro's pins against the
bank loop's launch registers and against the registers that take
``dout1``, and the hold slack into each group of macro inputs. The macro
clocks arrive later than the registers beside them, by up to 0.358 ns at ss
(bank 5) and 0.097 ns at ff (bank 6). The fast grade's ungated pins
ranged from 0.207 ns earlier to 0.078 ns later than the latest launch
register at ss. Every macro pin
stays inside the report's window of the register mean.

::

    gen_bank[5].u_bank     131 launch registers 3.682 to 3.761 ns, RAM clk0 4.119 ns, latest launch -0.358 ns from the RAM pin
    gen_bank[5].u_bank.u_ram.u_macro     clk1 4.110 ns, registers taking dout1 3.685 to 3.692 ns, clk1 +0.425 ns from the earliest
    gen_bank[6].u_bank.u_ram.u_macro     addr0 +0.208 addr1 +0.169 csb0 +0.382 csb1 +0.473 web0 untimed wmask0 untimed din0 +0.290, worst +0.169 ns

The late macro clock gives the bank loop 0.35 ns more into ``din0``,
takes up to 0.05 ns from the tolerated read access, and leaves at least
+0.169 ns of hold at a macro input at ff (``addr1`` of bank 6), against the
+0.08 ns that the plan's hazard expected with the gate unbalanced.

A second layout with the tree builder's ``-balance_levels`` (``make final
REV=fast_lp`` with that option added, in a build folder of its own) gave
the same clock arrivals to the picosecond, so the option was not kept and
the skew stands as reported.

Not checked
-----------

- The power of the macros rests on their typical Liberty and the fixed
  8 mW, and glitch power is not counted, so every figure here is an
  estimate.
- Continuous streaming was not simulated. Its macro clock pins are
  estimated at 20.9 mW from the Liberty energies and the edges that
  streaming needs (doc/integration.rst).
- The placement figures use estimated wires and ideal clocks, and an
  activity from a sign-off run that stopped at extraction.
