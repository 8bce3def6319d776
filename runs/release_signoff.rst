Release run of commit 2fc0a85
=============================

``make signoff THREADS=8`` was run once on a fresh clone of commit
2fc0a85 with an empty build folder. It built both revisions from the RTL
to GDS and hand-off views, ran the sign-off command on each, with the
kit's density rules, and then the project's own checks. It took 29
minutes 12 seconds of wall time and at most 4.5 GB of memory.

::

    [04:10:40] layout@base            PASS
    [04:13:21] signoff@base           PASS    SIGNOFF PASS limpet_sfb-base: 30 passed; not applicable: lock, frozen, levels, faults
    [04:25:32] layout@final           PASS
    [04:28:05] signoff@final          PASS    SIGNOFF PASS limpet_sfb-final: 31 passed; not applicable: lock, levels, faults
    [04:39:51] region-usage-fails@base PASS
    5 open findings listed in signoff/pending
    28 passed, 0 failed

    PASS  drc          3 of 3 items passed, 588 s      (base)
            note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows

Every step passed: for each revision the layout, sign-off, port budgets,
scan shift simulation, reset X check, clock report, view check and its
must-fail variant, wrapper timing and its must-fail variant, floorplan
check and placement check, and for the base the outline attempts and the
region usage with their must-fail variants. The five open findings are
the two floorplan targets, printed by each floorplan and placement check
that meets them (starting utilization 20.37% against 43 to 45%, aspect
ratio 2.62:1 against 1.8 to 2.2:1).

The lock check is not applicable in a clone outside the project's
workspace, where there is no lock to compare. The ``rebuilt`` check passed
(9 of 9 items on each revision), so the committed views equal the ones
this run built, and the ``record`` check passed, so the figures lie within
2% of runs/signoff.csv.

Figures
-------

Every figure equals that of the sign-off of the same layouts at commit
3b898f9 (runs/signoff_locked_limits.rst). The port budgets, clock reports
and wrapper tables of this run equal those of the workspace.

=============================== ============ ============
Figure                          Base         Final
=============================== ============ ============
Setup slack, ss, func           +0.806 ns    +0.844 ns
Hold slack, worst corner        +0.132 ns    +0.125 ns
Synthesized cells               11,020       12,953
Cell area after layout          176,785 um2  201,093 um2
Power on the workload           113.86 mW    114.49 mW
Scan chains, all measured       2,457        2,714
=============================== ============ ============

Release bars
------------

In the workspace, at commit 2fc0a85 and on layouts built from the same
files at 8 threads, ``signoff run signoff/limpet_sfb.toml --release`` was
run on each revision after the full runs:

::

    signoff run signoff/limpet_sfb.toml -D variant=base --release
    SIGNOFF PASS limpet_sfb-base: 31 passed; not applicable: frozen, levels, faults

    signoff run signoff/limpet_sfb.toml -D variant=final --release
    SIGNOFF PASS limpet_sfb-final: 32 passed; not applicable: levels, faults

With the lock check now run, base passed 31 checks and final 32, the
final revision's ``frozen`` check among them, and nothing was open. The
density rules passed on both revisions, and the figures equal those of
the release run.

A first release run, of commit 219ee49, passed the same way (28 passed,
0 failed, 25 minutes 51 seconds), as did ``--release`` on both revisions
(31 and 32 passed). The kit's density rules were then found to pass on
the base layout and were added to the sign-off configuration (commit
2fc0a85), so the release was run again with them. The figures of both
runs are equal.
