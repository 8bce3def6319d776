First placement of the base revision
====================================

The base revision went from synthesis through floorplan, scan replacement,
scan stitching, timing-driven global placement, repair, detailed placement
and setup repair at both corners. Setup is reported at ss_100C_1v60 with
placement parasitics, the flow constraints (test controls free, 380 ps setup
uncertainty, 5% derates and 10% on the SRAMs), scan flip-flops and the clock
gates of the RTL, with ideal clocks.

Result
------

===================================== ============ =============
Figure                                Target       Reached
===================================== ============ =============
Worst setup slack, ss_100C_1v60       -0.64 ns     +1.248 ns
Total negative setup slack                         0.000 ns
Worst hold slack, ideal clocks                     +0.322 ns
Global placement overflow                          0.10
Standard-cell area after placement                 168,719 um2
Scan chains (core, ring)              8 + 1        8 + 1
Core chain lengths                    equal        284 to 286
Ring chain length                                  177
===================================== ============ =============

No path misses, so nothing goes back to the RTL. The worst paths are the lane
multipliers, from the input operand register to the product registers, with
about 35 logic levels and under 1.2 mm of wire. Global placement alone gave
+0.610 ns, and repair and detailed placement added 0.64 ns.

::

       slack depth  wire_um  group       startpoint                                  endpoint
       1.248    35      912  core_clk    u_input.operand[19]$_DFFE_PP_/Q             gen_lane[0].u_lane.upper_q[15]$_DFF_P_/D
       1.281    30      424  core_clk    gen_bank[6].u_bank.select_memory$_DFF_P_/Q  gen_bank[6].u_bank.recent_value[9]$_DFF_P_/D
       1.305    27      712  core_clk    u_input.operand[18]$_DFFE_PP_/Q             gen_lane[2].u_lane.upper_q[16]$_DFF_P_/D
       1.325    36     1150  core_clk    u_input.operand[1]$_DFFE_PP_/Q              gen_lane[1].u_lane.upper_i[16]$_DFF_P_/D

The second group is the bank update loop (forwarding select to the held
write value), at 30 levels and 424 um.

Checks
------

The stage checks passed on the globally placed design: every constraint query
matched, every endpoint is constrained, the nine macros are fixed, unturned,
on the grid and apart, and VDD and VSS pass the power grid check. The placed
netlist is equivalent to the RTL with the shift enable held low. The early
sign-off run passed lock, constrained, sdc, exceptions and placement. The
floorplan check passed everything but the starting utilization (see the
outline record). The whole CI flow took 40 s on 8 threads from a clean build.

Not checked here: timing with a clock tree, hold after the tree, routing,
static drop. Figures through the SRAMs rest on their typical-only views and
are estimates.

The run used the RTL of commit 0f06635 and the flow of commit 71894c5
(``make ci-flow place timing-report``).
