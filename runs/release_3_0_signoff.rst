Release 3.0 run of commit b43cfdc
=================================

``make signoff THREADS=8`` was run on a fresh clone of commit b43cfdc with
an empty build folder, on 2026-12-24 from 16:29:15 to 18:44:06 UTC. The
run built ``base`` and ``final`` from the RTL to GDS and hand-off views,
made both ECO 1 and both ECO 2 layouts, laid out the fast grade from its
own netlist with its routed ECO stage, ran the sign-off command on all
seven revisions and every check of the project's own, the bench checks
beyond sign-off and all proofs of mutants. It took 2 hours 14 minutes 50
seconds of wall time and at most 4.83 GB of memory (``/usr/bin/time -v``).
Exit status 2: 128 steps passed, one failed and one stayed open.

::

    [16:31:56] signoff@base          SIGNOFF PASS limpet_sfb-base: 31 passed; not applicable: lock, frozen, levels
    [16:46:30] signoff@final         SIGNOFF PASS limpet_sfb-final: 32 passed; not applicable: lock, levels
    [17:00:41] signoff@base_eco1     SIGNOFF PASS limpet_sfb-base_eco1: 31 passed; not applicable: lock, levels, faults
    [17:12:33] signoff@final_eco1    SIGNOFF PASS limpet_sfb-final_eco1: 31 passed; not applicable: lock, levels, faults
    [17:27:00] signoff@base_eco2     SIGNOFF PASS limpet_sfb-base_eco2: 31 passed; not applicable: lock, levels, faults
    [17:42:23] signoff@final_eco2    SIGNOFF PASS limpet_sfb-final_eco2: 31 passed; not applicable: lock, levels, faults
    [17:59:46] signoff@fast          SIGNOFF PASS limpet_sfb-fast: 32 passed; not applicable: lock, levels
    [18:15:24] abstract-compare@fast PASS: size, class and every pin equal the release abstract
    [18:16:28] iq-swap-seeds@fast    OPEN  iq_swap of fast at seeds 1 to 40: 35 passed, 5 failed (seeds 9, 14, 18, 20, 33)
    [18:19:40] bench-clocks          PASS  Bench at other clock periods: 13 builds passed
    [18:29:26] hand-mutants          PASS  hand mutants: 20 passed, 0 failed
    [18:29:58] mutant-proofs         PASS  66 proofs passed
    [18:40:42] mutant-proofs-fast    PASS  15 proofs passed
               fast-rtl-equivalence-fails  FAIL (see below)
    12 open results over the steps, under 3 of the 3 rows of signoff/pending: floorplan_aspect floorplan_utilization iq_swap_seeds
    128 passed, 1 failed

The open step is the fast grade's iq_swap run at seeds 1 to 40, listed in
signoff/pending (doc/verification.rst). The failed step is
``fast-rtl-equivalence-fails``. The checker refused the faulty adder as
it must (exit 2, 772 points that differ, the first bank 0's ``din0[31]``),
but at 8 threads its verdict named unmatched registers, where at 4
threads it had named the differing write data, and the step's pattern
looked for the latter alone:

::

    diagnosis: points that differ, with registers paired by name or behaviour (772): gen_bank[0].u_bank.u_ram.u_macro.din0[31], ...
    Verdict: INCONCLUSIVE (exit 2): unmatched-registers a port or a register's pin rests on a register that has no partner, ...

Commits 9ca316f to d393bf4 match the refusal by the verdict's exit code
and by the bank points that the diagnosis lists. On this run's build, in
the clone pulled to d393bf4, ``make fast-rtl-equivalence-fails
THREADS=8`` and ``make fast-rtl-equivalence THREADS=8`` then both passed.
Those commits change only that step's pattern, so no other step of the run
depends on them.

Released revisions
------------------

Every routed DEF of the six released revisions has the SHA-256 of release
2.1's, and every GDS the same hash once its date fields are cleared
(compared by hand against the release 2.1 build). Their sign-off figures
and the ``record`` check are those of release 2.1.

Fast grade
----------

The fast grade's routed DEF has the SHA-256 of the layout of the session's
runs (runs/fast_routed.rst), and its sign-off figures equal the committed
record: setup +0.406 ns, hold +0.114 ns, 50.000 Msps in and out, latency
10 cycles, 14,958 cells, power 125.3 mW, drop 0.87%. Its port budgets at
ss:

::

    West inputs    5.1 ns   ss_100C_1v60      2.256    0.603  in_q[2] to u_input.sample[18]$_DFF_P_/D
    in_ready       5.1 ns   ss_100C_1v60      2.523    1.669  u_input.in_ready$_DFF_PP0_/Q to in_ready
    East outputs   6.6 ns   ss_100C_1v60      1.487    1.024  u_collect.out_q[4]$_DFFE_PP0P_/Q to out_q[4]
    Ring inputs    18 ns    ss_100C_1v60     19.264    0.621  ring_in_data[5] to u_ring_node.symbol_data[5]$_DFF_PP0_/D
    Ring outputs   18 ns    ss_100C_1v60     19.308    1.263  u_ring_node.ring_out_data[1]$_DFF_PP0_/Q to ring_out_data[1]

The release bars were then run on the fast grade (``signoff run
signoff/limpet_sfb_fast.toml --release``) in a work tree of commit d393bf4
beside the lock, on this run's build folder:

::

    SIGNOFF PASS limpet_sfb-fast: 33 passed; not applicable: levels

A first release run of commit 4423fbf was stopped during the checks of
its ``final`` revision, to add the iq_swap seeds and the fast grade's
abstract comparison to the run; ``base`` and ``final`` had passed sign-off
in it as above.
