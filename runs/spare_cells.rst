Spare cells in the base and final layouts
=========================================

The spare step (flow/spares.tcl) places 42 clusters after the taps and
before global placement, the same in both revisions: 714 cells, 7,410 um2,
5.44% of the base's cell area and 4.73% of the final's (floorplan check).
The derivation of the count is in doc/plan.rst, section Spare cells. The
layouts were built with ``make final handoff`` at 8 threads and signed off
in the workspace with ``--record``:

::

    SIGNOFF PASS limpet_sfb-base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS limpet_sfb-final: 31 passed; not applicable: levels, faults, record

The floorplan check on the detailed placements:

::

    Spares: 42 clusters of 17 cells, 714 cells, 672 unused and tied
    Spare protection: every spare and tie net dont_touch
    Spare spread: every flip-flop within 191.1 um of a cluster (gen_lane\[1\].u_lane.upper_q\[9\]$_DFF_P_ the farthest), reach 200 um
    Spare spread: outputs, 29 registers, cluster 18 35.5 um from u_collect.out_valid$_DFF_PP0_ ...
    Spare spread: sequencer, 65 registers, cluster 20 14.2 um from u_bridge.response_hold\[29\]$_DFFE_PP_ ...
    Spare spread: registers, 78 registers, cluster 20 20.9 um from u_regs.coef_rdata\[24\]$_DFFE_PP0P_ ...
    Spare spread: ring_outputs, 9 registers, cluster 37 55.2 um from u_ring_node.ring_out_data\[5\]$_DFF_PP0_ ...
    Starting utilization: 136112 um2 of cells over 668238 um2 placeable, 20.37% (allowed 43.0 to 45.0%)
    Spare cells, apart from it: 7410 um2, 1.11% of the placeable area, 5.44% of the cell area

(base; the final revision's farthest flip-flop stands 189.2 um away and
its groups 54.5, 13.4, 20.3 and 72.6 um.) The four groups' distances were
measured from the placements above and are not built into the step; the
second line of each group in the check's output also gives the distance
from the group's middle register.

First attempts
--------------

The first layouts with spares failed three checks, each on a fault that
the spares only brought out:

- The final revision's core chains ranged from 308 to 311 flip-flops, and
  the floorplan check allows two. The stitch cut the core flip-flops into
  chains by units, and a synchronizer's two stages make one unit. It now
  cuts by flip-flops, and a chain that takes a register with a reset from
  another to end on hands its first register back. Chains are 285 (base)
  and 309 or 310 (final).
- Sign-off's DRC failed the final revision on ``ct.1_b`` (mcon longer
  than 0.17 um) at (1303.6, 1013.29): the router's via on ``SET_B`` of a
  ``sdfstp_2`` overlapped a contact that the cell's layout draws and its
  abstract leaves out. Every ``sdf*``/``df*`` flip-flop with a reset or
  set, and ``xor2_2``, has such a contact (23 in all). The flow now reads
  a run-time copy of the cell abstracts with those contacts added as
  obstructions (scripts/cell_lef.py).
- The final revision missed recovery in shift mode by 1.47 ns at ss,
  from ``core_rst_n`` through the scan bypass of the reset synchronizer to
  29 output registers. The flow's constraints hold ``scan_mode`` at 0, so
  no repair saw that path: it runs from the pin to the bypass multiplexer
  (3.2 ns) and then down the whole reset tree. The clock tree stage now
  repairs it with ``scan_mode`` at 1 and the reset bound 1.5 ns tighter.
  Recovery in shift mode then reads +3.30 ns (base) and +3.06 ns (final).
  A first fix that bounded the resets by the shift clock's period in the
  shift constraints was withdrawn: the locked limits hold every maximum
  delay to 12.7 ns.

The first full run also tried ``[[allow]]`` with ``constant_output`` for
``spare_*``. ``structure`` fails such an entry as matching no finding: it
reports no constant output for the tied spares, so they need no entry
(signoff/limpet_sfb.toml says so).

The checks that a layout with unloaded spares could upset were also run
alone on the routed base with spares, built in the workspace from the
flow files of commit 4bc4127 (its ``final.def`` is byte for byte the
release run's), with its own ``--out``:

::

    signoff run signoff/limpet_sfb.toml -D variant=base --only design,size,structure,equiv,rtl,lvs -j 8
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  structure    6 of 6 items passed, 8 s
    PASS  equiv        6 of 6 items passed, 30 s
    PASS  rtl          7 of 7 items passed, 188 s
    PASS  lvs          11 of 11 items passed, 195 s

The tied spares need no entry in the configuration for any of them:
``equiv`` and ``rtl`` compare the design's registers and outputs, which
the spares do not reach, and LVS compares them as the layout draws them.

Results against release 1.1
---------------------------

================================== ================ ================ ================ ================
Figure                             Base, 1.1        Base, spares     Final, 1.1       Final, spares
================================== ================ ================ ================ ================
Worst setup slack, ss              +0.806 ns        +0.775 ns        +0.844 ns        +0.802 ns
Worst hold slack                   +0.132 ns        +0.122 ns        +0.125 ns        +0.132 ns
Cell area (sign-off)               176,785 um2      186,200 um2      201,093 um2      208,580 um2
Wire length                        1,317,520 um     1,331,705 um     1,443,460 um     1,426,606 um
Power, workload                    113.9 mW         114.1 mW         114.5 mW         114.3 mW
Scan chains, core                  284 to 286       285              308 to 310       309 to 310
================================== ================ ================ ================ ================

The cell area gains the 7,410 um2 of spares and the buffers of the shift
reset repair. Setup slack loses 31 and 42 ps, and the release's figures
come from runs/release_1_1_signoff.rst and runs/signoff.csv of commit
f729937.

Not checked here: the spares' own timing and power while unused (they
are tied and draw only leakage), and a spare's reach in a revision whose
placement moved a group further than the check's 100 um.
