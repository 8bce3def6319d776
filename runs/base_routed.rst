Routed base revision
====================

The base revision was taken from the placement through the clock trees,
global and detailed routing, antenna repair, filler and the GDS merge, and
then through a whole sign-off run. The flow is the one of the clock tree and
global route records: the tree bounded at 150 ps of skew and 160 ps of slew,
the south gaps at 90 um, the small layer adjustments, and the nets into SRAM
pins on met4 kept below met4 (see the final revision's record).

Three layouts were signed off on the way. The first, with the tree bounded at
250 ps, passed every check but the record of figures, which did not exist yet
(setup +0.610 ns, hold +0.105 ns). Its SRAM read clocks lay 24 ps inside the
clock window, so the tree was tightened (setup +0.772 ns, hold +0.126 ns,
passed). The routing hook that the final revision needed was then applied to
both revisions, and the layout below is the result.

Result
------

Slacks are sign-off's, on extracted wires with the calibre rules of each
corner (max RC at ss, min RC at ff), in the functional mode. The shift mode
has more setup slack at every corner (+3.92 ns at ss) and the same hold.

=============================================== ============ ============ ============
Figure                                          ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
=============================================== ============ ============ ============
Worst setup slack                               +0.950 ns    +4.490 ns    +4.937 ns
Total negative setup slack                      0            0            0
Worst hold slack                                +0.467 ns    +0.192 ns    +0.093 ns
Mean clock arrival at the registers, core_clk   2.571 ns     1.425 ns     0.948 ns
SRAM clock pins from the mean arrival           -0.072 to    -0.039 to    -0.041 to
                                                +0.197 ns    +0.111 ns    +0.058 ns
=============================================== ============ ============ ============

=============================================== =====================================
Figure                                          Value
=============================================== =====================================
Global-route overflow                           0
Router and KLayout DRC markers                  0 and 0
Antenna violations (OpenROAD and sign-off)      0
Standard-cell area (no taps or fill)            179,097 um2
Utilization, cells over placeable area          26.8% (668,238 um2 placeable)
Utilization, cells, taps and macros over core   75.1%
Core clock skew, registers                      0.193 ns
Port registers from the mean arrival            0.111 ns (window 0.5 ns)
Clock slew at the registers, typical            105 ps (limit 150 ps)
Power on the workload                           113.7 mW, of which 100.8 mW in the SRAMs
Static drop, fed at the met5 strap ends         0.80% (limit 3%)
Signal wire                                     1.31 m, 159,197 vias
=============================================== =====================================

::

    SIGNOFF PASS limpet_sfb-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at ss is bank 0's update loop, from its forwarding
select (select_memory) to its RAM's write data, the one path that the plan
keeps unpipelined. The worst hold path at ff runs from the port scan_in[1]
into the first register of its chain, with the input's minimum delay of 0.
The repairs at global route added 6,960 um2 of cells, against 921 um2 before
the nets into SRAM pins on met4 were kept below met4.

What is estimated or unchecked
------------------------------

Every path through the SRAMs rests on their typical-only views with a 10%
derate, and their power on the 8 mW per RAM of the limits. The drop is static
and does not judge current density. The crossing check verifies structure
only, and takes the shift-mode reset bypass on its reason. The GDS was checked
by sign-off's DRC and LVS with the SRAMs as black boxes.

The run used the RTL of commit 0f06635 and the flow of commit 1603a1b
(``make final handoff clock-report``, then
``signoff run signoff/limpet_sfb.toml -D variant=base -j 8 --record``).
