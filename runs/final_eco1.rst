ECO 1 on the final revision
===========================

``make eco REV=final_eco1`` edited the routed release 1.0 final layout
with the same scripts as the base revision (commit 865fa90,
runs/base_eco1.rst gives the method), and the sign-off command passed it
whole at the release limits:

::

    SIGNOFF PASS limpet_sfb-final_eco1: 31 passed; not applicable: levels, faults, record
    PASS  frozen       6 of 6 items passed
            note: clock_tree: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed
    PASS  goals        9 of 9 items passed

Edit
----

- 32 multiplexers on the D side of ``u_collect.sum``, since the correction
  reads every bit of the sum. The correction's multipliers behind the
  ``sum`` register are untouched.
- The same 19 gates of next state, decode and read-back as in the base
  revision, and 9 repeaters: the select (1,303 um, 4), the symbol start
  (875 um, 3) and the read-back bit (781 um, 2).
- 24 buffers from the repair of the new and touched nets at 40% slew margin.
- ``u_sequencer.swap`` joins chain 0 after ``u_sequencer.enabled`` (7 um
  away), which grows to 310 flip-flops, as long as chains 1 and 3.
  ``u_regs.swap`` joins chain 8 after ``u_bridge.cmd_op[2]`` (2 um away),
  which grows to 242.

Result
------

============================================ ================ ================
Figure                                       Release 1.0      ECO 1
============================================ ================ ================
Cells added, removed, resized, moved         (start)          86, 0, 0, 0
Nets with other wires (sign-off's count)     (start)          690
Nets touched by the edit                                      152
Placed cells                                 18,445           18,531
Cell area                                    201,093 um2      201,822 um2
Wire length                                  1,443,457 um     1,454,846 um
Vias                                         180,327          182,610
Worst setup slack, ss, functional            +0.844 ns        +0.836 ns
Worst hold slack, ff                         +0.125 ns        +0.124 ns
Worst setup slack, shift mode                +2.556 ns        +2.515 ns
Power on the workload                        114.49 mW        114.53 mW
Static IR drop                               0.80%            0.80%
DRC, LVS, antennas                           clean            clean
============================================ ================ ================

Paths of the change (``make eco-paths``):

::

    final at ss_100C_1v60, setup
    into u_collect.sum                        6.540 ns  gen_bank[1].u_bank.completion_valid$_DFF_PP0_/Q -> u_collect.sum[25]$_DFF_P_/D
    final_eco1 at ss_100C_1v60, setup
    into u_collect.sum                        5.742 ns  gen_bank[1].u_bank.completion_valid$_DFF_PP0_/Q -> u_collect.sum[9]$_DFF_P_/D
    from u_sequencer.swap                     5.951 ns  u_sequencer.swap$_DFFE_PP0P_/Q -> u_collect.sum[1]$_DFF_P_/D
    into u_sequencer.swap                     8.704 ns  u_bridge.cmd_op[0]$_DFFE_PP_/Q -> u_sequencer.swap$_DFFE_PP0P_/D
    from u_regs.swap                         35.329 ns  u_regs.swap$_DFFE_PP0P_/Q -> u_ring_node.ring_out_data[1]$_DFF_PP0_/D
    final_eco1 at ff_n40C_1v95, hold
    into u_collect.sum                        0.331 ns  gen_bank[6].u_bank.completion_sum[29]$_DFFE_PP_/Q -> u_collect.sum[13]$_DFF_P_/D
    from u_sequencer.swap                     0.174 ns  u_sequencer.swap$_DFFE_PP0P_/Q -> gen_lane[0].u_lane.tap[3]$_DFF_P_/SCD
    from u_regs.swap                          0.218 ns  u_regs.swap$_DFFE_PP0P_/Q -> u_bridge.cmd_op[0]$_DFFE_PP_/SCD

The block's worst setup path is still the correction's phase multiplier,
from ``u_collect.sum[1]`` into ``u_correct.phase_product[30]``, whose
cone the change leaves alone. It lost 8 ps to the moved neighbours (0.844
to 0.836 ns), and the worst hold path, from ``scan_in[5]``, 2 ps.

Not checked
-----------

As for the base revision: the SRAMs are black boxes in DRC and LVS, and
the figures through them rest on their typical Liberty.
