First placement of the final revision
=====================================

The final revision (SFB_FINAL, with the I/Q pre-correction) went through the
same flow in the base revision's outline, to see whether it fits the 48%
limit and what its correction stage costs.

Result
------

====================================== ============ ============ ============
Figure                                 Base         Final        Limit
====================================== ============ ============ ============
Cells                                  11,315       13,070
Logic cells (buffers and ties aside)   11,304       12,963
Flip-flops                             2,457        2,714
Area after scan replacement            137,396 um2  157,599 um2
Growth over the base                                 14.7%        9% (48/44)
Starting utilization, same outline     20.6%        23.6%        48%
Worst setup slack, ss_100C_1v60        +1.248 ns    +1.102 ns    -0.64 ns
Total negative setup slack             0.000 ns     0.000 ns
====================================== ============ ============ ============

The final revision places well inside 48% of the base outline, and its
setup slack at the slow corner is positive. Its scanned area, however,
exceeds the base's by 14.7%, where the plan allows 48/44 (about 9%). Because
the base fills only 20.6% of the outline, the utilization limit still holds
with a wide margin, but the growth figure itself is over its budget and
belongs to the correction stage in the RTL.

The worst final paths are the bank update loop of bank 5 and the collector
into the gain product of the correction stage:

::

       slack depth  wire_um  group       startpoint                                    endpoint
       1.102    22      792  core_clk    gen_bank[5].u_bank.select_older$_DFF_P_/Q      gen_bank[5].u_bank.completion_sum[6]$_DFFE_PP_/D
       1.128    28      990  core_clk    gen_bank[5].u_bank.select_older$_DFF_P_/Q      gen_bank[5].u_bank.u_ram.u_macro/din0[5]
       1.154    22      467  core_clk    u_collect.sum[18]$_DFF_P_/Q                    u_correct.gain_product[30]$_DFF_P_/D

The CI flow of the final revision passed its stage checks, equivalence,
early sign-off and floorplan check. The run used the RTL of commit 0f06635
and the flow of commit b1c4d34 (``make REV=final ci-flow place timing-report``).
