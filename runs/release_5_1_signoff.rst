Release 5.1 run
===============

``make signoff THREADS=8`` was started on a fresh clone of commit 48837dd
with an empty build folder, on 2026-12-25 at 14:50:56 UTC, under
``/usr/bin/time -v``. It built all nine revisions with ECO 3 and ran the
sign-off command on each, with the project's own checks. Two findings
changed the clone's tree while it ran, both outside what the steps build
from:

- signoff@base and signoff@final failed only their record check, 960
  and 1,476 excepted endpoints against the 952 and 1,468 recorded, which
  the record compares exactly. ECO 3 adds eight in each revision, the two
  stages' reset pins. The record was renewed on main (commit b068587,
  ``signoff run ... --only exceptions --record``) and pulled into the
  clone at 15:42, while signoff@base_eco1 ran, so every later sign-off
  step compared against it. base and final were then signed off again in
  the same tree and build (``build/signoff_again/``).
- The release bars on ``compact`` in the work tree found its two faults
  uncaught, because their build step remade every copy in sign-off's
  project copy and so removed the fault planted in ``build/compact/``.
  The fault entries and patches of ``fast``, ``fast_lp`` and ``compact``
  from commit 3b8a129, which plant the faults in ECO 3's copies, were
  checked out into the clone at 16:15, before signoff@fast.

Steps
-----

The sign-off steps, the steps that did not pass and the last lines::

    [14:56:49] signoff@base             SIGNOFF FAIL limpet_sfb-base (not signed off): 31 passed; failed: record; not applicable: lock, levels
    [15:22:01] signoff@final            SIGNOFF FAIL limpet_sfb-final (not signed off): 31 passed; failed: record; not applicable: lock, levels
    [15:38:45] signoff@base_eco1        SIGNOFF PASS limpet_sfb-base_eco1: 31 passed; not applicable: lock, levels, faults
    [15:56:51] signoff@final_eco1       SIGNOFF PASS limpet_sfb-final_eco1: 31 passed; not applicable: lock, levels, faults
    [16:16:34] signoff@base_eco2        SIGNOFF PASS limpet_sfb-base_eco2: 31 passed; not applicable: lock, levels, faults
    [16:35:28] signoff@final_eco2       SIGNOFF PASS limpet_sfb-final_eco2: 31 passed; not applicable: lock, levels, faults
    [17:10:55] signoff@fast             SIGNOFF PASS limpet_sfb-fast: 32 passed; not applicable: lock, levels
    [17:33:25] iq-swap-seeds@fast       OPEN
    [17:41:45] signoff@fast_lp          SIGNOFF PASS limpet_sfb-fast_lp: 32 passed; not applicable: lock, levels
    [18:02:33] iq-swap-seeds-fast-lp    OPEN
    [18:13:17] signoff@compact          SIGNOFF PASS limpet_sfb-compact: 32 passed; not applicable: lock, levels
    [18:29:07] reset-write-test         PASS
    [18:29:20] reset-write-test-fails   PASS
    [18:29:28] iq-swap-seeds-compact    OPEN
    [18:45:51] hand-mutants             PASS
    [19:03:23] mutant-proofs-compact    PASS
    16 open results over the steps, under 5 of the 5 rows of signoff/pending: floorplan_aspect floorplan_utilization iq_swap_seeds iq_swap_seeds_compact iq_swap_seeds_fast_lp
    192 passed, 2 failed

The second sign-off of ``base`` and ``final`` in the same tree and build,
after the record was renewed::

    again  signoff@base              SIGNOFF PASS limpet_sfb-base: 32 passed; not applicable: lock, levels
    again  signoff@final             SIGNOFF PASS limpet_sfb-final: 32 passed; not applicable: lock, levels

``/usr/bin/time -v`` gave 4:13:40 of wall time and at most 5.41 GB. The
run's exit status was 2, from the two failed steps.

The layouts
-----------

The final and the pre-ECO 3 DEFs of every revision are byte for byte
those that the work tree built on main for runs/eco3.rst, so the
workspace figures there, and ``make reset-window``, are of these
layouts.

The release bars on ``compact``
-------------------------------

``signoff run signoff/limpet_sfb_compact.toml --release`` in the work
tree of commit 3b8a129 beside the lock, on that layout::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  power        4 of 4 items passed, 280 s
    PASS  ir           2 of 2 items passed, 630 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       2 of 2 items passed, 178 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS limpet_sfb-compact: 33 passed; not applicable: levels

With the locked limits mended, sign-off judges the power (56.705 mW
against the goal of 65.0 mW), the IR drop (0.33%) and the power goal of
``compact``, and nothing of it is open.
