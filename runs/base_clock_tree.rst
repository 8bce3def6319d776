Clock trees of the base revision
================================

The clock trees of the base revision are built on the placement of the
previous record, one tree for each clock. The registers, the 13 clock gates
and the 18 SRAM clock pins of core_clk hang on one tree. After the tree, the
flow reads the constraints again, so that the port delays count from the mean
arrival of the built tree, and repairs setup and hold at the slow and the fast
corner with a hold margin of 0.15 ns.

Cause
-----

Left unbounded, the tree builder spends skew on setup. It clocked some
registers 1.85 ns after others, which moves the port registers away from the
mean arrival that their budgets count from and leaves the SRAMs far from the
registers that feed them.

::

    [INFO CTS-0901]  Latency 1400.7 - 3248.2 ps, skew 1847.5 ps, largest slew at a register 164.4 ps

A bound of 250 ps gave a tree of 48 ps by the tree builder's own estimate,
and sign-off passed on the routed layout. The clock report on extracted wires
showed, however, that the read clocks of banks 6 and 7 (clk1, in the south
access strip) came 0.48 and 0.43 ns before the register mean at ss, inside the
sign-off window of 0.5 ns by only 24 ps and outside 3% of the period.

Fix
---

The tree is now bounded at 150 ps of skew and 160 ps of clock slew at the slow
corner (tools/tools.mk). The slew bound is needed because the tighter skew
alone let the clock edges at the registers reach 150.4 ps at the typical
corner, over sign-off's 150 ps.

::

    [INFO CTS-0901]  Latency 2442.0 - 2483.4 ps, skew 41.4 ps, largest slew at a register 147.7 ps, wire 48705 um
    [INFO FLW-0931] Clock gates: 13 branches, 0 given a buffer of their own.

Every clock gate drives a tree of its own, so the check after the tree adds
no buffer.

Result
------

The tree figures are the tree builder's, the slacks those of the repair after
the tree on placement wires, and the rest sign-off's and the clock report's
(``make clock-report``) on the routed, extracted layout.

================================================ ============ ============ ===============
Figure                                           Unbounded    250 ps       150 ps, 160 ps
================================================ ============ ============ ===============
core_clk tree skew (tree builder)                1,847 ps     48 ps        41 ps
Worst setup slack after repair, ss               +0.67 ns     +1.19 ns     +1.11 ns
Worst hold slack after repair                    +0.15 ns     +0.15 ns     +0.15 ns
Farthest SRAM clock pin from the mean, ss                     -0.476 ns    +0.206 ns
core_clk skew at the registers, ss (extracted)                0.226 ns     0.175 ns
Clock slew at the registers, tt (sign-off)                    112 ps       107 ps
Worst setup slack, ss (sign-off)                              +0.610 ns    +0.772 ns
Worst hold slack, ff (sign-off)                               +0.105 ns    +0.126 ns
================================================ ============ ============ ===============

====================================== ============ ============ ============
Routed clock figures (150 ps)          ss_100C      tt_025C      ff_n40C
====================================== ============ ============ ============
core_clk register mean arrival         2.561 ns     1.415 ns     0.939 ns
core_clk skew, registers               0.175 ns     0.139 ns     0.092 ns
core_clk skew, with SRAM clock pins    0.286 ns     0.177 ns     0.114 ns
SRAM clock pins from the mean          -0.039 to    -0.018 to    -0.030 to
                                       +0.206 ns    +0.112 ns    +0.066 ns
Farthest port register from the mean   +0.095 ns    +0.074 ns    -0.047 ns
ring_clk skew                          0.077 ns     0.043 ns     0.027 ns
====================================== ============ ============ ============

Every SRAM clock pin and every port register now lies within 3% of the period
(0.38 ns) of the register mean at every corner. The tree builder judges the
tree by its own wire models, so its skew figures stay far below the extracted
ones.

The unbounded run also carried a buffer behind each clock gate, put there by a
first version of the branch check that took the tree's buffers (buf and inv
cells) for no tree at all. The check now counts every buffer and inverter.
The first version of the clock report timed the extracted layout on ideal
wires, because the extraction was not handed to the timer, and gave means
about 1.3 ns too early at ss. It now reads the extraction back as SPEF, and
its means agree with sign-off's to 5 ps.

The runs used the RTL of commit 0f06635 and the flow of commit b12b88c with the
bounds of commits d4332aa and 2fac4d7 (``make cts``, ``make clock-report``).
