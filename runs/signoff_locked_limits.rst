Sign-off under the locked outline and cell ceiling
==================================================

The locked limits gained the outline as a goal (die area at most
2,741,400 um2, the die frozen at 2,659.26 x 1,030.88 um) and a cell
ceiling of 26,000 in place of 70,000. Both revisions were signed off
again on the routed layouts that were already built, without rebuilding
them, at commit 3b898f9 (``signoff run signoff/limpet_sfb.toml -D
variant=base`` and ``variant=final``, 8 threads). The layouts' sources
are those of commit e17bfbc, unchanged since.

Verdicts
--------

::

    SIGNOFF PASS limpet_sfb-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS limpet_sfb-final: 31 passed; not applicable: rebuilt, levels, faults

The checks that the new limits touch:

::

    base   PASS  lock   2 of 2 items passed
    base   size   cells 11009 cells (at most 39000), buffers and ties aside; 26000 planned
    base   goals  die_area_um2 2.7414e+06 (at most 2.7414e+06)
    final  size   cells 12942 cells (at most 39000), buffers and ties aside; 26000 planned
    final  goals  die_area_um2 2.7414e+06 (at most 2.7414e+06)
    final  PASS  frozen  3 of 3 items passed

The die is 2,741,378 um2, 22 um2 under the goal.

Figures
-------

Every figure equals that of the earlier sign-off of the same layouts
(runs/signoff.csv), and the record check passed for both revisions.

=============================== ============ ============
Figure                          Base         Final
=============================== ============ ============
Setup slack, ss, func           +0.806 ns    +0.844 ns
Hold slack, worst corner        +0.132 ns    +0.125 ns
Synthesized cells               11,020       12,953
Cell area after layout          176,785 um2  201,093 um2
Power on the workload           113.86 mW    114.49 mW
Latency                         8 cycles     10 cycles
Throughput in and out           39.37 Msps   39.37 Msps
=============================== ============ ============
