Release run of commit 219ee49
=============================

``make signoff THREADS=8`` was run once on a fresh clone of commit
219ee49 with an empty build folder. It built both revisions from the RTL
to GDS and hand-off views, ran the sign-off command on each, and then the
project's own checks. It took 25 minutes 51 seconds of wall time and at
most 4.5 GB of memory.

::

    [03:08:07] layout@base            PASS
    [03:10:31] signoff@base           PASS    SIGNOFF PASS limpet_sfb-base: 30 passed; not applicable: lock, frozen, levels, faults
    [03:21:01] layout@final           PASS
    [03:23:42] signoff@final          PASS    SIGNOFF PASS limpet_sfb-final: 31 passed; not applicable: lock, levels, faults
    [03:33:57] region-usage-fails@base PASS
    5 open findings listed in signoff/pending
    28 passed, 0 failed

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

In the workspace, at commit 219ee49 and on layouts built from the same
files at 8 threads, ``signoff run signoff/limpet_sfb.toml --release`` was
run on each revision after the full runs:

::

    signoff run signoff/limpet_sfb.toml -D variant=base --release
    SIGNOFF PASS limpet_sfb-base: 31 passed; not applicable: frozen, levels, faults

    signoff run signoff/limpet_sfb.toml -D variant=final --release
    SIGNOFF PASS limpet_sfb-final: 32 passed; not applicable: levels, faults

With the lock check now run, base passed 31 checks and final 32, the
final revision's ``frozen`` check among them, and nothing was open. The
figures equal those of the release run.
