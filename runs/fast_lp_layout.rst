Low-power fast grade layout and power
=====================================

`fast_lp` is the fast grade with one clock gate in each SRAM wrapper, whose
enable is the OR of the nets that drive the macro's ``csb0`` and ``csb1``
(fast_lp/rtl.patch, commit cc011dc). It was laid out from its netlist with
the fast grade's flow, outline, pins, macros, power grid, spare clusters,
output register region and routed ECO, and with each gate fenced in a
30 x 15 um region beside the macro edge nearest its ``clk0`` pin
(flow/fast_lp/regions.tcl). The layer values stay the platform's
(runs/fast_parasitics.rst). Two layouts were built with ``make final
handoff REV=fast_lp THREADS=8``, and the second is released.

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
second on the workload, against 2 x 10^8 ungated, so the layout went on
to routing. The fixed 8 mW of each macro is added by sign-off and is not
in this table.

First layout
------------

The first layout (cc011dc) gave SIGNOFF PASS with 32 checks, 90.489 mW,
setup +0.559 ns and hold +0.133 ns, and passed again with ``--release``
(33 checks). Two of the project's own checks refused it:

::

    Spare spread: ring_outputs, 9 registers, cluster 37 110.8 um from u_ring_node.ring_out_start$_DFF_PP1_ (centre u_ring_node.ring_out_data\[7\]$_DFF_PP0_, 144.1 um from cluster 30)
    FAIL: the ring_outputs stand 110.8 um from the nearest spare cluster, more than 100 um
    FAIL: shift ss_100C_1v60: core_clk insertion delay 3.414 to 3.652 ns in the Liberty, 3.414 to 3.975 ns in the clock report (+0.000, -0.323 ns), register mean 3.548 ns inside the Liberty's range, tolerance 0.10 ns

The first is the spare rule for the groups that an ECO edits. Global
placement had spread the nine ring output registers along the channel,
and the spare check measures the rule after placement only.

The second is the view check. In shift mode each SRAM gate's enable is
held at 0 and its test enable at 1, and the timer takes such a gate as
closed, so the shift timing models carry no clock to the macro pins. The
check compared them with the clock report's functional range, which ends
at the late gated macro pins. The macros are deselected in shift, so the
models are right, and the check was wrong to expect the macro pins there.

Fix
---

- The clock report gives the sinks that stay clocked with ``scan_en`` and
  ``scan_mode`` at 1, and the view check compares each mode's models with
  its own mode's sinks (commit fae4530). The fast grade's views still pass.
- A fence for the ring output registers by the spare cluster nearest their
  pins, before global placement, held them there, but every size tried
  (70 x 30, 70 x 20, 120 x 20 and 40 x 20 um) lengthened the placed wire by
  11 to 29% (1.47 to 1.70 m of half-perimeter against 1.32 m), and the first
  of them failed global route on congestion (``GRT-0232``, up to 282% near
  bank 6's port 0). The fence was dropped.
- Instead, flow/fast_lp/ring_outputs.tcl, a hook after global placement,
  moves the nine registers to that cluster, a step apart, and detailed
  placement legalizes them (commit 9b26e6e). Nothing else moves, and the
  nearest register stands 14.7 um from cluster 37.

Released layout
---------------

The second layout was signed off with ``signoff run
signoff/limpet_sfb_fast_lp.toml -j 8 --record`` on commit 9b26e6e (SIGNOFF
PASS, 32 checks, runs/signoff.csv):

::

    PASS  power        4 of 4 items passed
    figures: ... synth_cells=14778 ... power_mw=90.491 period_ns=10 setup_slack_ns=0.4709 hold_slack_ns=0.12489 ...

Its detailed route left no pin over the slew limit by ``make rc-routed``.
The routed ECO found 2 slews with its tenth of the limit in hand and
resized 31 cells and inserted 37 buffers in all, most of them on nets that
switching neighbours could flip (route_eco.log, ``RSZ-9970``).

================================= ============== ============== ==============
Figure                            `fast`         first layout   released
================================= ============== ============== ==============
Power on the workload             125.29 mW      90.49 mW       90.49 mW
Setup slack, ss                   +0.406 ns      +0.559 ns      +0.471 ns
Hold slack, ff                    +0.114 ns      +0.133 ns      +0.125 ns
IR drop                           0.87%          0.63%          0.63%
Synthesized cells                 14,958         14,778         14,778
Bank loop into ``din0``           +0.424 ns      +0.770 ns      +0.635 ns
Lanes                             +0.539 ns      +0.558 ns      +0.472 ns
Correction                        +0.751 ns      +0.578 ns      +0.471 ns
East outputs                      +1.487 ns      +1.631 ns      +1.510 ns
SRAM clock gate enables                          +2.037 ns      +2.409 ns
Least tolerated SRAM access       3.204 ns       3.155 ns       3.192 ns
Ring output group to a spare      77.3 um        110.8 um       14.7 um
================================= ============== ============== ==============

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
SRAM clock pins                  36.210         4.555
SRAM outputs and leakage         0.341          0.149
Clock network                    4.142          3.828
Sequential                       4.206          3.996
Combinational                    8.388          5.962
Total                            125.286        90.491
================================ ============== ==============

Each bank macro's clock pins fell from 3.836 to 0.427 mW and the
coefficient macro's from 5.523 mW to about 1.14 mW. The largest
standard-cell part of the fast grade, 2.40 mW of repair buffers on the
SRAM read data (runs/fast_power.rst), fell to 0.56 mW. Those buffers
switched because the bench's SRAM model drives a new word on ``dout``
after every clock edge, selected or not, and a gated macro gets no edge
while idle. That saving comes from the model and is only as real as the
macros' behaviour between accesses.

Standard cells
--------------

Of the 13.8 mW left in the standard cells, the largest parts by cause are:

- Repair buffers on long data wires, 3.02 mW, spread over every unit
  (0.42 mW in the crossbar, up to 0.36 mW in a lane, 0.26 mW in the input
  unit). Their cause is the wire length that the fixed macro arrangement
  gives the datapath at 10 ns. The correlated layer values made the repairs
  before routing add more of them, not fewer (runs/fast_parasitics.rst).
- The lanes' and correction's logic, 2.38 mW, which does the block's work.
- The `core_clk` tree ahead of any gate, 2.06 mW, with 268 loads that no
  gate covers (246 registers and 22 clock gates, 1.36 mW) and 36 leaf
  buffers (0.97 mW).

Only the last can be reduced by a clock gate. Of the 246 registers, 64 in
the correction unit, 48 in the input unit and 27 elsewhere load on every
cycle and cannot be gated without changing what they hold. The enable
registers that could be gated (64 in the input unit, 32 in the bridge, 11
in the sequencer) draw 0.57 mW, and their share of the leaf buffers is
about 0.39 mW. A gate would save less than the 0.96 mW of both, since
these registers still switch while the block streams, so the standard
cells were left as they are.

Clock tree
----------

``make clock-report REV=fast_lp`` gives each macro's pins against the
bank loop's launch registers and against the registers that take
``dout1``, and the hold slack into each group of macro inputs. The macro
clocks arrive later than the registers beside them, by up to 0.425 ns at
ss (bank 6) and 0.124 ns at ff (bank 1). The fast grade's ungated pins
ranged from 0.207 ns earlier to 0.078 ns later than the latest launch
register at ss. Every macro pin stays inside the report's window of the
register mean.

::

    gen_bank[6].u_bank     131 launch registers 3.835 to 3.912 ns, RAM clk0 4.337 ns, latest launch -0.425 ns from the RAM pin
    gen_bank[5].u_bank.u_ram.u_macro     clk1 4.289 ns, registers taking dout1 3.840 to 3.847 ns, clk1 +0.450 ns from the earliest
    gen_bank[7].u_bank.u_ram.u_macro     addr0 +0.168 addr1 +0.252 csb0 +0.279 csb1 +0.312 web0 untimed wmask0 untimed din0 +0.391, worst +0.168 ns

The late macro clock gives the bank loop more time into ``din0``
(+0.635 ns against the fast grade's +0.424 ns), takes a little from the
tolerated read access (3.192 against 3.204 ns), and leaves at least
+0.168 ns of hold at a macro input at ff (``addr0`` of bank 7), against the
+0.08 ns that the plan's hazard expected with the gate unbalanced.

A layout with the tree builder's ``-balance_levels`` (the first layout's
flow with that option added, in a build folder of its own) gave the same
clock arrivals to the picosecond, so the option was not kept and the skew
stands as reported.

Not checked
-----------

- The power of the macros rests on their typical Liberty and the fixed
  8 mW, and glitch power is not counted, so every figure here is an
  estimate.
- Continuous streaming was not simulated. Its macro clock pins are
  estimated at 20.9 mW from the Liberty energies and the edges that
  streaming needs (doc/integration.rst).
- The placement figures use estimated wires and ideal clocks, an activity
  from a sign-off run that stopped at extraction, and the first layout's
  placement.
