Release 1.1 run of commit 96a83ec
=================================

``make signoff THREADS=8`` was run on a fresh clone of commit 96a83ec with
an empty build folder, on 2026-12-23 from 10:34:10 to 12:10:27 UTC. It
built both release 1.0 revisions from the RTL to GDS and hand-off views,
edited both routed layouts for ECO 1 (``make eco``), ran the sign-off
command on all four revisions, with the kit's density rules, and then
every check of the project's own. It took 1 hour 36 minutes 17 seconds of
wall time and at most 4.55 GB of memory (``/usr/bin/time -v``). Exit
status 0.

::

    [10:34:10] layout@base              PASS
    [10:39:13] signoff@base             PASS    SIGNOFF PASS limpet_sfb-base: 30 passed; not applicable: lock, frozen, levels, faults
    [10:56:01] layout@final             PASS
    [11:01:21] signoff@final            PASS    SIGNOFF PASS limpet_sfb-final: 31 passed; not applicable: lock, levels, faults
    [11:21:49] eco@base_eco1            PASS
    [11:24:40] signoff@base_eco1        PASS    SIGNOFF PASS limpet_sfb-base_eco1: 31 passed; not applicable: lock, levels, faults
    [11:45:11] eco@final_eco1           PASS
    [11:48:48] signoff@final_eco1       PASS    SIGNOFF PASS limpet_sfb-final_eco1: 31 passed; not applicable: lock, levels, faults
    [12:10:25] region-usage-fails@base  PASS
    7 open findings listed in signoff/pending
    62 passed, 0 failed

Every one of the 62 steps passed. For each of the four revisions: the
sign-off command, the port budget reading, the scan shift simulation of
all nine chains, the reset X check, the clock report, the view check and
the wrapper timing with their must-fail variants, and the placement
check. For base and final: the layout and the floorplan check. For each
ECO revision: the synthesis comparison, the ECO stages, the abstract
comparison and the report of the paths of the change, each with its
must-fail variant where it has one. For the base: the outline attempts
and the region usage with their must-fail variants.

The seven open findings are the two floorplan rows of signoff/pending,
printed by the checks that meet them: the aspect ratio 2.62:1 against 1.8
to 2.2:1 by the floorplan checks of base and final and the placement
checks of all four revisions, and the starting utilization 20.37%
against 43.0 to 45.0% by the floorplan check of the base.

Checks of note
--------------

::

    base_eco1   PASS  rebuilt      9 of 9 items passed
                PASS  frozen       6 of 6 items passed
                        note: clock_tree: frozen.except allows 2 changes
                PASS  equiv        6 of 6 items passed
                PASS  goals        9 of 9 items passed
                PASS  record       20 of 20 items passed
                PASS  lvs          11 of 11 items passed, 634 s
                PASS  drc          3 of 3 items passed, 886 s
    final_eco1  PASS  rebuilt      9 of 9 items passed
                PASS  frozen       6 of 6 items passed
                        note: clock_tree: frozen.except allows 2 changes
                PASS  equiv        6 of 6 items passed
                PASS  goals        9 of 9 items passed
                PASS  record       20 of 20 items passed
                PASS  lvs          11 of 11 items passed, 732 s
                PASS  drc          3 of 3 items passed, 950 s

The lock check is not applicable in a clone outside the project's
workspace, where there is no lock to compare. The ``rebuilt`` check
passed on all four revisions (9 of 9 items each), so the committed views
in views/base, views/final, views/base_eco1 and views/final_eco1 equal
the ones this run built. The ``record`` check passed on all four, so the
main figures lie within 2% of runs/signoff.csv. The final revision's
``frozen`` check (3 items) held its die, core, pins and pin order to the
base layout; each ECO revision's (6 items) held outline, pins, pin order,
placement and clock tree to its release 1.0 layout, with the two new
flip-flops as the allowed clock tree changes.

Figures
-------

Read from each revision's report.json and from the project's reports of
this run.

=============================== ============ ============ ============ ============
Figure                          base         final        base_eco1    final_eco1
=============================== ============ ============ ============ ============
Setup slack, ss, func           +0.806 ns    +0.844 ns    +0.803 ns    +0.836 ns
Hold slack, worst corner        +0.132 ns    +0.125 ns    +0.131 ns    +0.124 ns
Setup slack, shift, ss          +3.327 ns    +2.556 ns    +3.300 ns    +2.515 ns
Synthesized cells               11,020       12,953       11,038       13,029
Flip-flops on scan chains       2,457        2,714        2,459        2,716
Placed cells                    16,449       18,445       16,524       18,531
Cell area after layout          176,785 um2  201,093 um2  177,458 um2  201,822 um2
Wire length                     1,317,525 um 1,443,457 um 1,326,760 um 1,454,846 um
Cells added, removed                                      75, 0        86, 0
Cells resized, moved                                      0, 0         0, 0
Nets rerouted                                             515          690
Power on the workload           113.86 mW    114.49 mW    113.89 mW    114.53 mW
Static IR drop                  0.80%        0.80%        0.80%        0.80%
Clock skew at the registers     0.198 ns     0.198 ns     0.202 ns     0.201 ns
Throughput in and out           39.37 Msps   39.37 Msps   39.37 Msps   39.37 Msps
Latency                         8 cycles     10 cycles    8 cycles     10 cycles
=============================== ============ ============ ============ ============

The base and final figures equal those of release 1.0's run of commit
2fc0a85 (runs/release_signoff.rst), and the ECO figures equal those of
the sign-off runs of the ECO layouts of commit 865fa90 (runs/base_eco1.rst,
runs/final_eco1.rst). The port budgets of this run are those in the
README's table, and the paths of the change (``make eco-paths``) and the
synthesis comparison (``make synthesis-compare``) print the lines quoted
in those records.

Release bars
------------

In the workspace, at commit 96a83ec, ``signoff run signoff/limpet_sfb.toml
--release`` was run on each of the four revisions, on this run's build
folder copied into the workspace's, so that the lock check had the lock
to compare. Each run's lock check passed (2 of 2 items), nothing was
open, and each ended with exit status 0:

::

    signoff run signoff/limpet_sfb.toml -D variant=base --release
    SIGNOFF PASS limpet_sfb-base: 31 passed; not applicable: frozen, levels, faults

    signoff run signoff/limpet_sfb.toml -D variant=final --release
    SIGNOFF PASS limpet_sfb-final: 32 passed; not applicable: levels, faults

    signoff run signoff/limpet_sfb.toml -D variant=base_eco1 --release
    SIGNOFF PASS limpet_sfb-base_eco1: 32 passed; not applicable: levels, faults

    signoff run signoff/limpet_sfb.toml -D variant=final_eco1 --release
    SIGNOFF PASS limpet_sfb-final_eco1: 32 passed; not applicable: levels, faults

Afterwards, ``make picture-eco`` redid the patched copy, its synthesis
and both ECOs in the workspace, from the same release layouts. The ECO
layouts came out byte for byte equal to this run's (``final.def`` of
``base_eco1`` sha256 888d4812..., of ``final_eco1`` 4f9024f7...).

An earlier run of the same command on the same commit, on the same day,
also ended with 62 passed and 0 failed in 48 minutes 41 seconds, with the
same figures; its logs were not kept, so this run is the record. The
two runs' step times were not compared.
