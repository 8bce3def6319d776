Release 2.1 run of commit ba63069
=================================

``make signoff THREADS=8`` was run on a fresh clone of commit ba63069 with
an empty build folder, on 2026-12-24 from 07:43:17 to 09:05:00 UTC. This
commit adds three SRAM usage rules to the bench's SRAM models, the proofs
of the collector's lost resets in every revision, and the proof from
power-up of the response register's load condition to the release
commit a4cfa87 of the first run below. rtl/, the flow and the views are
unchanged. The run built ``base`` and ``final`` from the RTL to GDS and
hand-off views, made both ECO 1 and both ECO 2 layouts, ran the sign-off
command on all six revisions and every check of the project's own, the
bench checks beyond sign-off and all proofs of mutants. It took 1 hour 21
minutes 43 seconds of wall time and at most 4.59 GB of memory
(``/usr/bin/time -v``). Exit status 0.

::

    [07:45:17] signoff@base          SIGNOFF PASS limpet_sfb-base: 31 passed; not applicable: lock, frozen, levels
    [07:55:01] signoff@final         SIGNOFF PASS limpet_sfb-final: 32 passed; not applicable: lock, levels
    [08:05:36] signoff@base_eco1     SIGNOFF PASS limpet_sfb-base_eco1: 31 passed; not applicable: lock, levels, faults
    [08:15:26] signoff@final_eco1    SIGNOFF PASS limpet_sfb-final_eco1: 31 passed; not applicable: lock, levels, faults
    [08:25:23] signoff@base_eco2     SIGNOFF PASS limpet_sfb-base_eco2: 31 passed; not applicable: lock, levels, faults
    [08:36:10] signoff@final_eco2    SIGNOFF PASS limpet_sfb-final_eco2: 31 passed; not applicable: lock, levels, faults
    [08:46:45] bench-clocks          PASS  Bench at other clock periods: 12 builds passed
    [08:54:35] hand-mutants          PASS  hand mutants: 18 passed, 0 failed
    [08:55:07] mutant-proofs         PASS  66 proofs passed, none failed or undecided
    [09:02:56] mutant-proofs-fail    PASS
    9 open findings listed in signoff/pending
    106 passed, 0 failed

Every one of the 106 steps passed, the 104 of the first run and the two
proof steps. The ``mutant-proofs`` step now holds the proofs from reset
of all six revisions (bank 4's ``completion_valid`` among them) and the
proofs from power-up of the response register in all six. In every bench
run of sign-off (the ``bench``, ``gatesim`` and ``faults`` checks) the
SRAM usage rules reported 0 violations, and each run's check count is the
same as in the first run. Coverage is 100% of lines and branches, the
default mutant draw catches 30 of 30 and 19 of 20 in control in every
revision, and the ``record`` check passed against runs/signoff.csv
without a new record.

The release bars were then run on each revision (``signoff run
signoff/limpet_sfb.toml -D variant=REV --release``) in the project's
workspace at the same commit, on this run's build folder, with the lock
check present:

::

    SIGNOFF PASS limpet_sfb-base: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS limpet_sfb-final: 33 passed; not applicable: levels
    SIGNOFF PASS limpet_sfb-base_eco1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS limpet_sfb-final_eco1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS limpet_sfb-base_eco2: 32 passed; not applicable: levels, faults
    SIGNOFF PASS limpet_sfb-final_eco2: 32 passed; not applicable: levels, faults

Every routed DEF has the SHA-256 of release 2.0's, and every GDS the same
hash once its date fields are cleared (compared by hand, as below). Setup,
hold, power and area are the first run's to the last digit shown in its
table below.

The 30 mutant draws of doc/verification.rst were run on commit 6534847,
whose bench is this one, and not in this run.

First run, of commit a4cfa87
----------------------------

``make signoff THREADS=8`` was run on a fresh clone of commit a4cfa87 with
an empty build folder, on 2026-12-24 from 03:41:24 to 05:14:58 UTC. It
built ``base`` and ``final`` from the RTL to GDS and hand-off views, made
both ECO 1 and both ECO 2 layouts, ran the sign-off command on all six
revisions and every check of the project's own, and then the bench checks
that this release adds: the four-state bench of every revision, the bench
at two other clock ratios, the hand mutants and the SRAM model check. It
took 1 hour 33 minutes 33 seconds of wall time and at most 4.59 GB of
memory (``/usr/bin/time -v``). Exit status 0. Other runs shared the
machine for most of that time (the release bars below, a landing check and
proofs), so the time is longer than release 2.0's 1 hour 21 minutes.

::

    [03:43:50] signoff@base             PASS    SIGNOFF PASS limpet_sfb-base: 31 passed; not applicable: lock, frozen, levels
    [03:56:14] signoff@final            PASS    SIGNOFF PASS limpet_sfb-final: 32 passed; not applicable: lock, levels
    [04:12:50] signoff@base_eco1        PASS    SIGNOFF PASS limpet_sfb-base_eco1: 31 passed; not applicable: lock, levels, faults
    [04:27:22] signoff@final_eco1       PASS    SIGNOFF PASS limpet_sfb-final_eco1: 31 passed; not applicable: lock, levels, faults
    [04:41:04] signoff@base_eco2        PASS    SIGNOFF PASS limpet_sfb-base_eco2: 31 passed; not applicable: lock, levels, faults
    [04:53:47] signoff@final_eco2       PASS    SIGNOFF PASS limpet_sfb-final_eco2: 31 passed; not applicable: lock, levels, faults
    [05:06:23] bench-clocks             PASS    12 builds, 140 runs passed
    [05:14:33] hand-mutants             PASS    hand mutants: 11 passed, 0 failed
    9 open findings listed in signoff/pending
    104 passed, 0 failed

Every one of the 104 steps passed: the 94 of release 2.0 and the ten new
ones. Against release 2.0, ``base`` and ``final`` now pass sign-off's
``faults`` check, which plants a fault in a copy of the project and sees
the bench fail on it (a lost reset of the streaming state in ``base``,
caught by the core_reset run, and an ``IQ_*`` write one cycle late in
``final``, caught by the iq run). The ``record`` check passed on every
revision against runs/signoff.csv, whose bench figures were renewed with
``signoff run --record --only bench,coverage,mutants`` before the release
commit, because the bench's streams now start 5.08 us later.

The release bars were then run on each revision (``signoff run
signoff/limpet_sfb.toml -D variant=REV --release``) in a checkout of the
same commit in the project's workspace, on this run's build folder, with
the lock check present:

::

    SIGNOFF PASS limpet_sfb-base: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS limpet_sfb-final: 33 passed; not applicable: levels
    SIGNOFF PASS limpet_sfb-base_eco1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS limpet_sfb-final_eco1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS limpet_sfb-base_eco2: 32 passed; not applicable: levels, faults
    SIGNOFF PASS limpet_sfb-final_eco2: 32 passed; not applicable: levels, faults

Same layouts as release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed DEF of every revision (``build/flow/REV/final.def``) is byte
for byte the one of the release 2.0 run (commit 4bc4127), by SHA-256. The
GDS files differ only in the date fields of their library and structure
records: with those fields cleared, each GDS hashes to the same value as
release 2.0's. The comparison was made by hand and is not a script of the
project. Setup and hold slack, IR drop and the port budgets are therefore
those of release 2.0; the power figures move by at most 0.1 mW because
the workload run's activity changed with the new start of the bench.

============== ================ ================ =============
Revision       Setup, ss (ns)   Hold, worst (ns) Power (mW)
============== ================ ================ =============
``base``       +0.775           +0.122           114.11
``final``      +0.802           +0.132           114.31
``base_eco1``  +0.782           +0.115           114.15
``final_eco1`` +0.808           +0.130           114.26
``base_eco2``  +0.853           +0.114           114.17
``final_eco2`` +0.805           +0.131           114.29
============== ================ ================ =============

Bench figures
~~~~~~~~~~~~~

Coverage is 100% of lines and branches in every revision (345 and 181 in
``base``, 429 and 229 in ``final_eco2``), against 100% and 99.4 to 99.6%
in release 2.0, where the test-mode arm of the reset synchronizer was
never taken. The default mutant draw catches 30 of 30 and 19 of 20 in
control in every revision (28 of 30 and 19 of 20 in release 2.0). Its one
survivor, the lost reset of the sequencer's slot phase, is proved
equivalent at the ports from reset (proofs/README.rst), by proofs that
were added after the release commit and are not part of this run.

Not run
~~~~~~~

The 30 mutant draws of doc/verification.rst were run on commit 3e81627
(``make mutant-draws``), whose bench is this release's, not in this run.
The proofs from reset (``make mutant-proofs``, ``make mutant-proofs-eco``)
came after the release commit and ran on commits 2a2a6f2, c5c7eb1 and
18a81de.
