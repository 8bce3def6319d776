Release 5.2 run
===============

``make signoff THREADS=16`` was started on a fresh clone of commit
6bd9165 with an empty build folder, on 2026-12-25 at 23:32:55 UTC, under
``/usr/bin/time -v``. It built all nine revisions with ECO 3 and its
sample register and ran the sign-off command on each, with the project's
own checks, in five lanes side by side: ``base`` and its ECO revisions,
``final`` and its ECO revisions, the two fast grades, ``compact`` with the
unit tests, benches and proofs from reset, and the proofs from power-up.
Nothing was taken into the clone's tree while it ran, and its tree was
clean at the end.

Two earlier release runs were stopped. The first, of commit b386f38, was
stopped after its first layouts, when the scan shift simulation of the
same layouts in the workspace found the ring's chain short. The second, of
commit db5955b, was stopped after 94 steps had passed and ``view-check``
had failed on four revisions (runs/eco3_sample.rst, section What failed
on the way).

Steps
-----

The sign-off steps, the steps that stayed open and the last lines::

    [23:50:10] base    PASS  signoff@base
    [23:50:43] final   PASS  signoff@final
    [23:50:53] compact PASS  signoff@compact
    [23:53:13] base    PASS  reset-window-fails@base
    [23:53:16] base    PASS  reset-window-netlist@base
    [23:53:47] grades  PASS  signoff@fast
    [23:59:15] compact OPEN  iq-swap-seeds-compact (listed in signoff/pending as iq_swap_seeds_compact)
    [00:01:38] grades  OPEN  iq-swap-seeds@fast (listed in signoff/pending as iq_swap_seeds)
    [00:06:13] base    PASS  signoff@base_eco1
    [00:07:34] final   PASS  signoff@final_eco1
    [00:21:57] grades  PASS  signoff@fast_lp
    [00:23:15] base    PASS  signoff@base_eco2
    [00:26:37] final   PASS  signoff@final_eco2
    [00:30:06] grades  OPEN  iq-swap-seeds-fast-lp (listed in signoff/pending as iq_swap_seeds_fast_lp)
    [00:40:16] reach   OPEN  mutant-proofs-reach (listed in signoff/pending as mutant_proofs_reach)
    [00:40:16] run     all lanes ended
    17 open results over the steps, under 6 of the 6 rows of signoff/pending: floorplan_aspect floorplan_utilization iq_swap_seeds iq_swap_seeds_compact iq_swap_seeds_fast_lp mutant_proofs_reach
    207 passed, 0 failed

The sign-off command's verdicts::

    SIGNOFF PASS limpet_sfb-base: 32 passed; not applicable: lock, levels
    SIGNOFF PASS limpet_sfb-final: 32 passed; not applicable: lock, levels
    SIGNOFF PASS limpet_sfb-base_eco1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS limpet_sfb-final_eco1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS limpet_sfb-base_eco2: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS limpet_sfb-final_eco2: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS limpet_sfb-fast: 32 passed; not applicable: lock, levels
    SIGNOFF PASS limpet_sfb-fast_lp: 32 passed; not applicable: lock, levels
    SIGNOFF PASS limpet_sfb-compact: 32 passed; not applicable: lock, levels

The lanes ended at 00:27:14 (``base``, 56 passed), 00:30:32 (``final``,
50 passed), 00:35:54 (grades, 50 passed and 2 open), 00:38:25
(``compact``, 49 passed and 1 open) and 00:40:16 (proofs from power-up, 1
open). ``/usr/bin/time -v`` gave 1:07:21 of wall time against the serial
release 5.1 run's 4:13:40, 1,241% of a CPU and at most 5.41 GB. The run's
exit status was 0.

The proofs from power-up
------------------------

The nine proofs that the response register's inverted load condition
changes no port ran five at a time, and each stayed undecided at the
limit of 1,800 s (``PROOF UNDECIDED`` after 1,888 to 2,069 s), so the step
is open as listed. A search on ``base`` with a limit of 14,400 s, outside
the run, found the invariant in 9,557 s (runs/eco3_sample.rst).

The layouts
-----------

Every final DEF of the run is byte for byte the work tree's build of the
same edit, so the workspace's scan shift simulations and partial sign-off
runs after the last edit (runs/eco3_sample.rst) are of these layouts. The window, at ss, runs from 2.730 ns
before the falling edge (``fast_lp``) to 5.891 ns (``final``).

The release bars on ``compact``
-------------------------------

``signoff run signoff/limpet_sfb_compact.toml --release`` in the work
tree of commit 2375658 beside the lock, on the same layout, after the
run::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  power        4 of 4 items passed, 724 s
    PASS  ir           2 of 2 items passed, 841 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       2 of 2 items passed, 117 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS limpet_sfb-compact: 33 passed; not applicable: levels

Sign-off judges ``compact``'s power (56.712 mW against the goal of 65.0
mW), IR drop and power goal, and nothing of it is open.
