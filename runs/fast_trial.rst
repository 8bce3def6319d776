Fast grade trial at 10 ns
=========================

Before any change of the RTL, the unchanged function of `final_eco2` (the
ECO 2 copy of the RTL, `make place REV=fast FAST_RTL_PATCH=`) was
synthesized with the fast grade's constraints (core_clk 10.00 ns, 380 ps
setup uncertainty, 5% derates, 10% on the SRAMs) and placed in the base
floorplan with scan flip-flops, the RTL's clock gates, the spare clusters
and the base layout's pins. At that point the flow had no region for the
output registers and no slew margin. The worst path of each class was then
read with `make path-classes` (functional constraints, ss_100C_1v60,
placement parasitics, ideal clocks).

Synthesis at 10 ns gave 14,679 cells, 1,643 more than the 13,036 of
`final_eco2` at 12.7 ns, with every register kept. The synthesis tool
already builds the bank's 17-bit adders as fast adders at this period, so
the bank loop was not the ripple-carry chain that the plan had estimated
from the 12.7 ns layouts (about 11 ns of logic): it met 10 ns at
placement with +0.664 ns.

Fast grade placed
-----------------

The fast grade's own patch (fast/rtl.patch) then replaced each half's
saturating add with a Kogge-Stone prefix adder (module `sfb_saturating_add`,
saturation from the operands' and the sum's sign bits), which keeps every
register and the latency of 10 cycles. The flow fenced the collector's 29
output registers in a strip 40 um wide at the east core edge, spanning the
`out_*` pins' height plus 40 um either side (flow/fast/output_region.tcl).
The second column below is that first placement. The third is the
placement of the final flow settings (commit f2323f9), which adds a slew
margin of 20% to the placement and global route repair (runs/fast_routed.rst).

Results
-------

Worst setup slack of each class at placement, in ns:

================================== ============= ============= =============
Class                              Trial         Adder, fence  f2323f9
================================== ============= ============= =============
Bank loop, into `din0`             +0.707        +0.816        +1.162
Bank loop, into `recent_value`     +0.761        +0.795        +1.373
Bank loop, into `completion_sum`   +0.664        +1.297        +1.388
SRAM reads, bank `dout1`           +2.291        +2.088        +2.667
SRAM reads, coefficient `dout1`    +3.207        +3.257        +3.255
SRAM inputs                        +2.678        +1.910        +2.053
Lanes                              +0.673        +0.613        +0.946
Correction                         +0.682        +0.643        +0.972
Crossbar, into `bank_products`     +4.926        +5.653        +5.886
Collection, into `u_collect`       +1.413        +3.362        +3.168
East outputs                       +0.667        +1.733        +1.503
West inputs                        +2.525        +2.693        +2.748
`in_ready`                         +2.475        +2.210        +2.623
Ring crossings, core to ring       +5.795        +5.326        +5.363
Ring crossings, ring to core       +4.595        +3.584        +3.597
Worst of all                       +0.664        +0.613        +0.946
Cells after synthesis              14,679        14,967        14,967
Standard-cell area, placed         211,990 um2   \-            218,909 um2
================================== ============= ============= =============

The trial's worst paths (from its class report):

::

    class                                 slack depth  wire_um  startpoint                                   endpoint
    bank loop, into din0                  0.707    29     1778  gen_bank[0].u_bank.select_older$_DFF_P_/Q    gen_bank[0].u_bank.u_ram.u_macro/din0[6]
    bank loop, into completion_sum        0.664    28      832  gen_bank[1].u_bank.select_recent$_DFF_P_/Q   gen_bank[1].u_bank.completion_sum[16]$_DFFE_PP_/D
    lanes                                 0.673    25      740  u_input.operand[2]$_DFFE_PP_/Q               gen_lane[3].u_lane.upper_i[12]$_DFF_P_/D
    east outputs                          0.667     5     1077  u_collect.out_q[9]$_DFFE_PP0P_/Q             out_q[9]

The prefix adder gained 0.1 to 0.6 ns in the bank loop, and the fence
moved the output registers from about 1 mm to under 0.1 mm from their
pins, which took the east outputs from +0.667 to +1.733 ns and the
collection into the output registers from +1.413 to +3.362 ns. No class
missed 10 ns at placement, so no pipeline stage was added, the read word
is not registered again at the bank (the fallback of the plan), and the
latency stays at 10 cycles. The 5% criterion for routing (worst slack no
worse than -0.5 ns) was met at the first placement.

Not checked here: these are placement figures with ideal clocks. The
routed figures, with the clock tree, are in runs/fast_routed.rst.
