Release 4.0 run of commit b6aa60e
=================================

``make signoff THREADS=8`` was run on a fresh clone of commit b6aa60e with
an empty build folder, on 2026-12-24 and 25 from 23:18:10 to 01:59:10 UTC.
The run built ``base`` and ``final`` from the RTL to GDS and hand-off
views, made both ECO 1 and both ECO 2 layouts, laid out both fast grades
from their own netlists with their routed ECO stages, ran the sign-off
command on all eight revisions and every check of the project's own, the
bench checks beyond sign-off and all proofs of mutants. It took 2 hours 41
minutes 0 seconds of wall time and at most 4.83 GB of memory
(``/usr/bin/time -v``). Exit status 0: 156 steps passed, none failed, and
two stayed open as listed.

::

    [23:20:35] signoff@base             SIGNOFF PASS limpet_sfb-base: 31 passed; not applicable: lock, frozen, levels
    [23:32:54] signoff@final            SIGNOFF PASS limpet_sfb-final: 32 passed; not applicable: lock, levels
    [23:51:38] signoff@base_eco1        SIGNOFF PASS limpet_sfb-base_eco1: 31 passed; not applicable: lock, levels, faults
    [00:04:44] signoff@final_eco1       SIGNOFF PASS limpet_sfb-final_eco1: 31 passed; not applicable: lock, levels, faults
    [00:19:17] signoff@base_eco2        SIGNOFF PASS limpet_sfb-base_eco2: 31 passed; not applicable: lock, levels, faults
    [00:34:03] signoff@final_eco2       SIGNOFF PASS limpet_sfb-final_eco2: 31 passed; not applicable: lock, levels, faults
    [00:50:34] signoff@fast             SIGNOFF PASS limpet_sfb-fast: 32 passed; not applicable: lock, levels
               iq-swap-seeds@fast       OPEN  iq_swap of fast at seeds 1 to 40: 35 passed, 5 failed (seeds 9, 14, 18, 20, 33)
    [01:12:01] signoff@fast_lp          SIGNOFF PASS limpet_sfb-fast_lp: 32 passed; not applicable: lock, levels
               abstract-compare@fast_lp PASS: size, class and every pin equal the release abstract
               power-breakdown@fast_lp  Power breakdown PASS: 7 classes and 29 units add up to 90.491 mW
               fast-lp-rtl-equivalence  Verdict: EQUIVALENT (exit 0)
               fast-lp-enable-proof     Verdict: EQUIVALENT (exit 0)
               iq-swap-seeds-fast-lp    OPEN  iq_swap of fast_lp at seeds 1 to 40: 35 passed, 5 failed (seeds 9, 14, 18, 20, 33)
    [01:31:00] bench-clocks             Bench at other clock periods: 14 builds passed
    [01:42:26] hand-mutants             hand mutants: 27 passed, 0 failed
    [01:43:27] mutant-proofs            66 proofs passed
    [01:53:34] mutant-proofs-fast       15 proofs passed
    [01:56:24] mutant-proofs-fast-lp    15 proofs passed
    15 open results over the steps, under 4 of the 5 rows of signoff/pending: floorplan_aspect floorplan_utilization iq_swap_seeds iq_swap_seeds_fast_lp
    156 passed, 0 failed

The two open steps are the iq_swap runs of the fast grades at seeds 1 to
40, listed in signoff/pending. The fifth row of that list, the read-back
survivor of ``fast_lp``, has no step in the run: its proof from power-up
(``make mutant-proofs-open-fast-lp``) stays undecided and was not run.

Released revisions
------------------

The routed DEFs (``routed.def`` where the flow writes one, and
``final.def``) of the six 2.x revisions and of ``fast`` are byte for byte
those of the release 3.0 build, and every GDS has the same SHA-256 once
the date fields of its library and structure records are cleared (compared
against the release 3.0 build). All seven pass sign-off as before.

Low-power fast grade
--------------------

The routed and final DEFs of ``fast_lp`` are byte for byte those of the
layout recorded in runs/fast_lp_layout.rst, and its sign-off figures
equal the committed record: setup +0.471 ns, hold +0.125 ns, 50.000 Msps
in and out, latency 10 cycles, 14,778 cells, power 90.491 mW, drop 0.63%.
Its scan shift simulation passed on 9 chains of 2,718 flip-flops, the
reset X check found no unknown output, the view check passed in both modes,
and the spare check placed the ring output group 14.7 um from cluster 37.
Its port budgets at ss:

::

    West inputs    5.1 ns   ss_100C_1v60      1.880    0.650  in_valid to u_input.in_ready$_DFF_PP0_/D
    in_ready       5.1 ns   ss_100C_1v60      2.604    1.647  u_input.in_ready$_DFF_PP0_/Q to in_ready
    East outputs   6.6 ns   ss_100C_1v60      1.510    0.977  u_collect.out_i[7]$_DFFE_PP0P_/Q to out_i[7]
    Ring inputs    18 ns    ss_100C_1v60     19.259    0.598  ring_in_data[0] to u_ring_node.symbol_data[0]$_DFF_PP0_/D
    Ring outputs   18 ns    ss_100C_1v60     18.500    0.959  u_ring_node.ring_out_data[7]$_DFF_PP0_/Q to ring_out_data[7]

The release bars were then run on ``fast_lp`` (``signoff run
signoff/limpet_sfb_fast_lp.toml --release``) in a work tree of commit
b6aa60e beside the lock, on this run's build folder:

::

    SIGNOFF PASS limpet_sfb-fast_lp: 33 passed; not applicable: levels

A first release run of commit 84c346c was stopped about 11 minutes in,
because the project's checks of the first ``fast_lp`` layout had
found the spare rule and the view check failing (runs/fast_lp_layout.rst).
