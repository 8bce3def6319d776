ECO 1 on the base revision
==========================

``make eco REV=base_eco1`` edited the routed release 1.0 base layout for
the I/Q swap (commit 865fa90, layout scripts in flow/eco1/), and the
sign-off command passed it whole at the release limits, with its own
``[frozen]`` table and ECO goals:

::

    SIGNOFF PASS limpet_sfb-base_eco1: 31 passed; not applicable: levels, faults, record
    PASS  frozen       6 of 6 items passed
            note: clock_tree: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed
    PASS  goals        9 of 9 items passed

The run was made with ``--record``, which wrote its figures to
runs/signoff.csv. The two allowed changes of the clock tree are the new
registers ``u_sequencer.swap`` and ``u_regs.swap``.

Edit
----

The edit reads the release database and the sign-off parasitics of its
slow corner, and takes the registers of the reference netlist (the
patched RTL, runs/eco1_synthesis.rst) by name.

- 30 multiplexers on the D side of ``u_collect.sum``. Bits 0 and 16 are
  unread in the base revision, in the layout and the reference alike.
- ``u_sequencer.swap`` beside ``enabled`` on its ungated clock leaf, with
  5 gates of next state. ``u_regs.swap`` beside ``ENABLE`` on the register
  file's gated clock, with 10 gates of decode and next state, and 4 gates
  of read-back into ``ring_out_data[1]``.
- 10 repeaters on the three new nets that cross the die: the select
  (1,448 um, 4 repeaters), the copy of the symbol start (1,064 um, 3) and
  the read-back bit (1,023 um, 3).
- 14 buffers from the repair of the new and touched nets, which keeps 40%
  of each slew limit in hand.
- ``u_sequencer.swap`` joins chain 1 after ``gen_lane[2].u_lane.tap[14]``
  (151 um away), since chain 0, the nearest, is among the longest.
  ``u_regs.swap`` joins chain 8 after ``u_ring_node.register_address[0]``
  (7 um away). Chains 1 and 8 grow to 286 and 178 flip-flops.

No cell became dead, so none was removed. Every release cell stayed where
it was, with its size.

Result
------

============================================ ================ ================
Figure                                       Release 1.0      ECO 1
============================================ ================ ================
Cells added, removed, resized, moved         (start)          75, 0, 0, 0
Nets with other wires (sign-off's count)     (start)          515
Nets touched by the edit                                      139
Placed cells                                 16,449           16,524
Cell area                                    176,785 um2      177,458 um2
Wire length                                  1,317,525 um     1,326,760 um
Vias                                         158,339          160,093
Worst setup slack, ss, functional            +0.806 ns        +0.803 ns
Worst hold slack, ff                         +0.132 ns        +0.131 ns
Worst setup slack, shift mode                +3.327 ns        +3.300 ns
Power on the workload                        113.86 mW        113.89 mW
Static IR drop                               0.80%            0.80%
DRC, LVS, antennas                           clean            clean
Router violations at the end                 0                0
============================================ ================ ================

Paths of the change, with each layout's sign-off parasitics
(``make eco-paths``):

::

    base at ss_100C_1v60, setup
    into u_collect.sum                        6.696 ns  gen_bank[1].u_bank.completion_valid$_DFF_PP0_/Q -> u_collect.sum[28]$_DFF_P_/D
    base_eco1 at ss_100C_1v60, setup
    into u_collect.sum                        5.926 ns  gen_bank[1].u_bank.completion_valid$_DFF_PP0_/Q -> u_collect.sum[12]$_DFF_P_/D
    from u_sequencer.swap                     6.003 ns  u_sequencer.swap$_DFFE_PP0P_/Q -> u_collect.sum[9]$_DFF_P_/D
    into u_sequencer.swap                     8.712 ns  u_bridge.cmd_op[0]$_DFFE_PP_/Q -> u_sequencer.swap$_DFFE_PP0P_/D
    from u_regs.swap                         34.977 ns  u_regs.swap$_DFFE_PP0P_/Q -> u_ring_node.ring_out_data[1]$_DFF_PP0_/D
    into u_ring_node.ring_out_data[1]        30.174 ns  u_ring_node.symbol_start$_DFF_PP1_/Q -> u_ring_node.ring_out_data[1]$_DFF_PP0_/D
    base_eco1 at ff_n40C_1v95, hold
    into u_collect.sum                        0.468 ns  gen_bank[3].u_bank.completion_sum[3]$_DFFE_PP_/Q -> u_collect.sum[3]$_DFF_P_/D
    from u_sequencer.swap                     0.270 ns  u_sequencer.swap$_DFFE_PP0P_/Q -> gen_lane[2].u_lane.tap[15]$_DFF_P_/SCD
    into u_regs.swap                          0.377 ns  u_regs.swap$_DFFE_PP0P_/Q -> u_regs.swap$_DFFE_PP0P_/D

The multiplexer costs the collection path 0.77 ns of its 6.7 ns of slack,
and the select reaches the far end of the collector with 6.0 ns to spare.
The block's worst setup path, from ``u_input.operand[17]`` into lane 3's
multiplier, lost 3 ps to the moved neighbours, and its worst hold path,
from the west input ``in_i[0]``, 1 ps.

Faults on the way
-----------------

- The first edit named the multiplexers with brackets, as ``eco1_swap_mux[9]``.
  The hand-off's parasitics then named their pins in a form that the timer
  did not find again when it read them back, so their nets went without
  parasitics. The names are now plain.
- The first routed edit failed sign-off's slew check on 5 pins, worst
  ``eco1_swap_mux_25/A1`` at 1.07 ns against 0.75 at ss. A release buffer
  of one sum bit (``rebuffer7884``, buf_1) drove its own multiplexer and its
  partner's 65 um away, and the route took a detour through the collector
  that the placement estimate missed. The repair now keeps 40% of each slew
  limit in hand, which added 14 buffers in place of 6, and the slew check
  passes.
- The first stitch put ``u_sequencer.swap`` into chain 0, its nearest, so the
  core chains ranged from 284 to 287 flip-flops and the placement check
  failed on its limit of two. It now goes into the nearest chain that is not
  among the longest.

Not checked
-----------

The SRAMs are black boxes in DRC and LVS, as in release 1.0. The figures
through the SRAMs rest on their typical Liberty. The count of nets with
other wires includes neighbours that the router moved, which no setting of
the router prevents.
