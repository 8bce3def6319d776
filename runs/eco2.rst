ECO 2 on both ECO 1 revisions
=============================

``make eco handoff REV=base_eco2`` and ``REV=final_eco2`` edited the
routed ECO 1 layouts with spare cells alone (flow/eco2/, reference netlist
from the twice-patched RTL), and the sign-off command passed both in full
with ``--record``, each with its ``[frozen]`` table (outline, pins, pin
order, base layers and clock tree of its ECO 1 layout) and goals of zero
cells added, removed, resized and moved:

::

    SIGNOFF PASS limpet_sfb-base_eco2: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS limpet_sfb-final_eco2: 31 passed; not applicable: levels, faults, record

These were workspace runs of the layouts built on main after commit
2a7edb3. The release run of commit 4bc4127 (runs/release_2_0_signoff.rst)
built the same ECO 2 layouts from a clean clone and gave the same
figures, which the tables below give.

Edit
----

Spares used, by kind (``eco_edit.rpt`` lists each with its function,
place and nets):

============ ========= ==========
Spare        base_eco2 final_eco2
============ ========= ==========
sdfrtp_2     2         2
mux2_2       5         5
xor2_2       2         2
nand2_2      1         1
inv_2        1         1
buf_4        9         10
Total        20        21
============ ========= ==========

- The core's format register takes ``spare_20_sdfrtp_1`` (base) or
  ``spare_20_sdfrtp_0`` (final) beside ``u_sequencer.swap``, on the
  ungated leaf ``clknet_leaf_37_core_clk`` (0.076 ns of slew before) or
  ``clknet_leaf_27_core_clk`` (0.099 ns). The ring's copy takes the other
  flip-flop of cluster 20, on the register file's gated clock.
- The format bit crosses the channel from x = 404 um to the output
  registers at x = 1,990 (base) or 2,255 um (final) through a buffer
  beside the register and 5 or 6 spare ``buf_4`` repeaters.
- ``u_bridge.cmd_data[2]`` (base) and the collector's ``sum_valid``
  (final) are tapped through a spare buffer beside their drivers; the
  reset level ``u_bridge.u_core_reset_sync.second_stage`` in the base.
- The core register joins chain 1 (271 um and 452 um from its neighbour,
  the latter through a buffer and a repeater); chains 0 and 3 are among
  the longest. The ring copy joins chain 8.
- 48 nets touched in each revision. The largest slew on them, estimated
  from the placement at ss, was 0.436 ns (base) and 0.503 ns (final).

Results
-------

======================================== ============ ============ ============ ============
Figure                                   base_eco1    base_eco2    final_eco1   final_eco2
======================================== ============ ============ ============ ============
Cells added, removed, resized, moved     (start)      0, 0, 0, 0   (start)      0, 0, 0, 0
Nets with other wires (sign-off)         (start)      294          (start)      348
Wire length                              1,341,952 um 1,347,892 um 1,436,385 um 1,442,252 um
Worst setup slack, ss, functional        +0.782 ns    +0.853 ns    +0.808 ns    +0.805 ns
Worst hold slack                         +0.115 ns    +0.114 ns    +0.130 ns    +0.131 ns
Worst setup slack, ss, shift             +3.995 ns    +3.980 ns    +3.232 ns    +3.228 ns
Slew over the limit                      0 pins       0 pins       0 pins       0 pins
Power, workload                          114.2 mW     114.2 mW     114.4 mW     114.4 mW
Router DRC and antenna faults            0            0            0            0
======================================== ============ ============ ============ ============

Sign-off's DRC, LVS, antenna, equivalence (against the twice-patched RTL's
netlist) and gate-level bench pass on both. The router's own checks after
the ECO route found nothing (``eco_route_drc.rpt`` is empty), and the
antenna check of the final layout:

::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Sign-off's ``electrical`` check found no pin over its slew, capacitance or
fanout limit at any corner on either revision. Its worst slew at ss lies
on SRAM address pins (0.538 ns in ``base_eco2``, 0.559 ns in
``final_eco2``, against 0.75), not on a net of the change.

Paths of the change
-------------------

``make eco-paths`` times the groups of the change on the ECO 1 and the
ECO 2 layout with each layout's sign-off parasitics, setup at ss and
hold at ff (release run, ``base_eco2``):

::

    base_eco1 at ss_100C_1v60, setup, with the sign-off parasitics
    into u_collect.out_i[13]                  6.278 ns  u_collect.sum[2]$_DFF_P_/Q -> u_collect.out_i[13]$_DFFE_PP0P_/D
    from a spare flip-flop                  untimed
    base_eco2 at ss_100C_1v60, setup, with the sign-off parasitics
    into u_collect.out_i[13]                  5.609 ns  spare_20_sdfrtp_1/Q -> u_collect.out_i[13]$_DFFE_PP0P_/D
    into u_collect.out_q[13]                  5.558 ns  spare_20_sdfrtp_1/Q -> u_collect.out_q[13]$_DFFE_PP0P_/D
    into a spare flip-flop                    8.993 ns  u_bridge.cmd_op[0]$_DFFE_PP_/Q -> spare_20_sdfrtp_1/D
    base_eco2 at ff_n40C_1v95, hold, with the sign-off parasitics
    into u_collect.out_i[13]                  0.548 ns  u_collect.out_i[13]$_DFFE_PP0P_/Q -> u_collect.out_i[13]$_DFFE_PP0P_/D
    into a spare flip-flop                    0.425 ns  spare_20_sdfrtp_1/Q -> spare_20_sdfrtp_1/D

In ``final_eco2`` the format register reaches ``out_i[13]`` with 5.977 ns
of setup slack and takes its next state with 8.593 ns. The worst new path
is thus the format bit's run across the channel, 1.6 mm (base) or
1.9 mm (final) through a buffer beside the register and five or six
repeaters, with more than 5.5 ns in hand. Neither ECO 2 path is the
worst of its layout (+0.853 and +0.805 ns, on paths that the change does
not touch).

First attempts
--------------

- The first final_eco2 failed ``electrical``: the spare register drove the
  first format repeater 270 um away and the next scan flip-flop 452 um
  away from its own output, 0.937 ns of slew against 0.75. A register now
  drives only short wires, with a spare buffer beside it for the long
  ones.
- The second failed ``clocks``: the new sink on the swap register's own
  leaf raised that leaf's slew to 153.7 ps at tt against 150 on 11 pins.
  The register now takes the ungated leaf within 300 um with the lowest
  slew.

Open and not checked
--------------------

- Antenna repair with the clusters' spare diodes is not scripted: the
  route stops on any antenna fault, and none arose.
- The format change's exact cycle is checked only through the bench's
  window (doc/verification.rst); a one-cycle shift in the RTL passed every
  run of a hand mutant.
