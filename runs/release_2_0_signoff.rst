Release 2.0 run of commit 4bc4127
=================================

``make signoff THREADS=8`` was run on a fresh clone of commit 4bc4127 with
an empty build folder, on 2026-12-23 from 21:53:41 to 23:14:41 UTC. It
built ``base`` and ``final`` with their spare cells from the RTL to GDS
and hand-off views, edited both routed layouts for ECO 1 (``make eco``),
edited both ECO 1 layouts for ECO 2 in metal only, ran the sign-off
command on all six revisions, with the kit's density rules, and then
every check of the project's own. It took 1 hour 21 minutes 0 seconds of
wall time and at most 4.59 GB of memory (``/usr/bin/time -v``). Exit
status 0.

::

    [21:53:41] layout@base              PASS
    [21:56:46] signoff@base             PASS    SIGNOFF PASS limpet_sfb-base: 30 passed; not applicable: lock, frozen, levels, faults
    [22:08:19] layout@final             PASS
    [22:11:41] signoff@final            PASS    SIGNOFF PASS limpet_sfb-final: 31 passed; not applicable: lock, levels, faults
    [22:23:38] eco@base_eco1            PASS
    [22:25:22] signoff@base_eco1        PASS    SIGNOFF PASS limpet_sfb-base_eco1: 31 passed; not applicable: lock, levels, faults
    [22:37:18] eco@final_eco1           PASS
    [22:39:04] signoff@final_eco1       PASS    SIGNOFF PASS limpet_sfb-final_eco1: 31 passed; not applicable: lock, levels, faults
    [22:50:41] eco@base_eco2            PASS
    [22:52:31] signoff@base_eco2        PASS    SIGNOFF PASS limpet_sfb-base_eco2: 31 passed; not applicable: lock, levels, faults
    [23:02:42] eco@final_eco2           PASS
    [23:04:31] signoff@final_eco2       PASS    SIGNOFF PASS limpet_sfb-final_eco2: 31 passed; not applicable: lock, levels, faults
    [23:14:40] region-usage-fails@base  PASS
    9 open findings listed in signoff/pending
    94 passed, 0 failed

Every one of the 94 steps passed. For each of the six revisions: the
sign-off command, the port budget reading, the scan shift simulation of
all nine chains, the reset X check, the clock report, the view check and
the wrapper timing with their must-fail variants, and the placement
check. For ``base`` and ``final``: the layout, the floorplan check and
the spare checks on seven faulty copies of the placement. For each ECO 1
revision: the synthesis comparison, the ECO stages, the abstract
comparison and the report of the paths of the change, each with its
must-fail variant. For each ECO 2 revision: the metal-only ECO stages,
the abstract comparison and the paths of the change, with their must-fail
variants. For the base: the outline attempts and the region usage with
their must-fail variants.

The nine open findings are the two floorplan rows of signoff/pending,
printed by the checks that meet them: the aspect ratio 2.62:1 against 1.8
to 2.2:1 by the floorplan checks of ``base`` and ``final`` and the
placement checks of all six revisions, and the starting utilization
20.37% against 43.0 to 45.0% by the floorplan check of the base.

Before this run, a first clean-clone run of commit f2a5f6b failed
``scan-sim@base``: the scan simulation counted the 84 tied spare
flip-flops as scan flip-flops that no chain listed (2,541 against 2,457).
It was stopped, the census was fixed (eeb2a17), and CI's stage checks and
spare faults were fixed in the same way (66ab169) before this run.

Release bars
------------

In a checkout of commit 4bc4127 in the project's workspace, whose build
folder was a link to this run's, ``signoff run signoff/limpet_sfb.toml
--release`` was run on each of the six revisions, each with its own
``--out``, so that the lock check had the lock to compare. Each run's
lock check passed, nothing was open, and each ended with exit status 0:

::

    signoff run signoff/limpet_sfb.toml -D variant=base --release
    SIGNOFF PASS limpet_sfb-base: 31 passed; not applicable: frozen, levels, faults

    signoff run signoff/limpet_sfb.toml -D variant=final --release
    SIGNOFF PASS limpet_sfb-final: 32 passed; not applicable: levels, faults

    signoff run signoff/limpet_sfb.toml -D variant=base_eco1 --release
    SIGNOFF PASS limpet_sfb-base_eco1: 32 passed; not applicable: levels, faults

    signoff run signoff/limpet_sfb.toml -D variant=final_eco1 --release
    SIGNOFF PASS limpet_sfb-final_eco1: 32 passed; not applicable: levels, faults

    signoff run signoff/limpet_sfb.toml -D variant=base_eco2 --release
    SIGNOFF PASS limpet_sfb-base_eco2: 32 passed; not applicable: levels, faults

    signoff run signoff/limpet_sfb.toml -D variant=final_eco2 --release
    SIGNOFF PASS limpet_sfb-final_eco2: 32 passed; not applicable: levels, faults

Checks of note
--------------

The ``rebuilt`` check passed on all six revisions, so the committed views
in views/ equal the ones this run built, and the ``record`` check passed
on all six, so the main figures lie within 2% of runs/signoff.csv. The
final revision's ``frozen`` check held its die, core, pins and pin order
to the base layout. Each ECO 1 revision's held outline, pins, pin order,
placement and clock tree to its spared layout, with its two new
flip-flops as the allowed clock tree changes. Each ECO 2 revision's held
outline, pins, pin order, base layers and clock tree to its ECO 1 layout,
with the two spare flip-flops that became clock sinks excepted:

::

    base_eco2   PASS  rebuilt      9 of 9 items passed, 1 s
                PASS  antenna      1 of 1 items passed, 64 s
                PASS  frozen       6 of 6 items passed, 97 s
                        note: clock_tree: frozen.except allows 2 changes
                PASS  equiv        6 of 6 items passed, 140 s
                PASS  lvs          11 of 11 items passed, 308 s
                PASS  drc          3 of 3 items passed, 452 s
                PASS  goals        9 of 9 items passed, 0 s
                PASS  record       20 of 20 items passed, 0 s
    final_eco2  PASS  rebuilt      9 of 9 items passed, 0 s
                PASS  antenna      1 of 1 items passed, 43 s
                PASS  equiv        6 of 6 items passed, 86 s
                PASS  frozen       6 of 6 items passed, 91 s
                        note: clock_tree: frozen.except allows 2 changes
                PASS  lvs          11 of 11 items passed, 295 s
                PASS  drc          3 of 3 items passed, 440 s
                PASS  goals        9 of 9 items passed, 0 s
                PASS  record       20 of 20 items passed, 0 s

The goals of both ECO 2 revisions (report.json): 0 cells added, removed,
resized and moved against bounds of 0, and 294 (``base_eco2``) and 348
(``final_eco2``) nets rerouted against a bound of 400. ``equiv`` proved
2,461 and 2,718 registers' next states, clocks and resets, all 39
outputs and 515 macro inputs equal to the twice-patched RTL's netlist.

Figures
-------

Read from each revision's report.json and from the project's reports of
this run. Hold is the worst over ss, tt and ff.

=============================== ============ ============ ============ ============ ============ ============
Figure                          base         final        base_eco1    final_eco1   base_eco2    final_eco2
=============================== ============ ============ ============ ============ ============ ============
Setup slack, ss, func           +0.775 ns    +0.802 ns    +0.782 ns    +0.808 ns    +0.853 ns    +0.805 ns
Hold slack, worst corner        +0.122 ns    +0.132 ns    +0.115 ns    +0.130 ns    +0.114 ns    +0.131 ns
Setup slack, shift, ss          +3.301 ns    +3.060 ns    +3.294 ns    +3.055 ns    +3.290 ns    +3.052 ns
Synthesized cells               11,020       12,953       11,038       13,029       11,066       13,036
Flip-flops on scan chains       2,457        2,714        2,459        2,716        2,461        2,718
Placed cells                    17,119       19,131       17,229       19,246       17,229       19,246
Cell area after layout (um2)    186,200      208,580      187,102      209,503      187,102      209,503
Wire length (um)                1,331,705    1,426,606    1,341,952    1,436,385    1,347,892    1,442,252
Cells added, removed                                      110, 0       115, 0       0, 0         0, 0
Cells resized, moved                                      0, 0         0, 0         0, 0         0, 0
Nets rerouted                                             709          562          294          348
Power on the workload           114.12 mW    114.34 mW    114.16 mW    114.38 mW    114.18 mW    114.40 mW
Static IR drop                  0.80%        0.80%        0.81%        0.80%        0.81%        0.80%
core_clk skew, ff (clock rpt)   0.198 ns     0.150 ns     0.198 ns     0.150 ns     0.198 ns     0.150 ns
Throughput in and out           39.37 Msps   39.37 Msps   39.37 Msps   39.37 Msps   39.37 Msps   39.37 Msps
Latency                         8 cycles     10 cycles    8 cycles     10 cycles    8 cycles     10 cycles
=============================== ============ ============ ============ ============ ============ ============

The placed cells and cell area of ``base`` and ``final`` include the 714
spare cells (7,410 um2). Those of each ECO 2 revision equal its ECO 1
revision's, since ECO 2 changed only metal and vias. The synthesized
netlist of an ECO 2 revision is the twice-patched RTL's, against which
``equiv`` proved the edited layout. The figures of ``base`` and ``final``
equal those of the workspace layouts with spares (runs/spare_cells.rst),
and the ECO figures those of runs/eco2.rst and runs/signoff.csv.

The floorplan checks of this run give the spare figures:

::

    Spares: 42 clusters of 17 cells, 714 cells, 672 unused and tied
    Spare spread: every flip-flop within 191.1 um of a cluster (gen_lane\[1\].u_lane.upper_q\[9\]$_DFF_P_ the farthest), reach 200 um
    Spare spread: every flip-flop within 189.2 um of a cluster (gen_bank\[6\].u_bank.read_data\[10\]$_DFF_P_ the farthest), reach 200 um
    Starting utilization: 136112 um2 of cells over 668238 um2 placeable, 20.37% (allowed 43.0 to 45.0%)
    Spare cells, apart from it: 7410 um2, 1.11% of the placeable area, 5.44% of the cell area
    Starting utilization: 156531 um2 of cells over 668238 um2 placeable, 23.42% (allowed 0.0 to 48.0%)
    Spare cells, apart from it: 7410 um2, 1.11% of the placeable area, 4.73% of the cell area

(The first spread and utilization lines are the base's, the others the
final revision's.)

Not run here: the mutant draws beyond the default, the four-state bench
and CI's checks, which ran in CI on commit 66ab169 (doc/verification.rst).
