Release 5.0 run of commit 83bbeff
=================================

``make signoff THREADS=8`` was run on a fresh clone of commit 83bbeff with
an empty build folder, on 2026-12-25 from 04:07:57 to 07:11:43 UTC. The
run built ``base`` and ``final`` from the RTL to GDS and hand-off views,
made both ECO 1 and both ECO 2 layouts, laid out both fast grades and the
compact derivative from their own netlists with their routed ECO stages,
ran the sign-off command on all nine revisions and every check of the
project's own, the stream power and the own power and IR checks, the unit
benches, the bench checks beyond sign-off and all proofs of mutants. It
took 3 hours 3 minutes 45 seconds of wall time and at most 5.40 GB of
memory (``/usr/bin/time -v``), with the landing checks running beside it
for 11 minutes. Exit status 0: 188 steps passed, none failed, and three
stayed open as listed.

::

    [04:15:35] signoff@base             SIGNOFF PASS limpet_sfb-base: 31 passed; not applicable: lock, frozen, levels
    [04:29:36] signoff@final            SIGNOFF PASS limpet_sfb-final: 32 passed; not applicable: lock, levels
    [04:42:27] signoff@base_eco1        SIGNOFF PASS limpet_sfb-base_eco1: 31 passed; not applicable: lock, levels, faults
    [04:54:18] signoff@final_eco1       SIGNOFF PASS limpet_sfb-final_eco1: 31 passed; not applicable: lock, levels, faults
    [05:06:17] signoff@base_eco2        SIGNOFF PASS limpet_sfb-base_eco2: 31 passed; not applicable: lock, levels, faults
    [05:20:09] signoff@final_eco2       SIGNOFF PASS limpet_sfb-final_eco2: 31 passed; not applicable: lock, levels, faults
    [05:36:43] signoff@fast             SIGNOFF PASS limpet_sfb-fast: 32 passed; not applicable: lock, levels
               iq-swap-seeds@fast       OPEN  iq_swap of fast at seeds 1 to 40: 35 passed, 5 failed (seeds 9, 14, 18, 20, 33)
    [05:58:43] signoff@fast_lp          SIGNOFF PASS limpet_sfb-fast_lp: 32 passed; not applicable: lock, levels
               iq-swap-seeds-fast-lp    OPEN  the same five seeds
               stream-power@fast_lp     Stream power PASS: 146.520 mW from 259625.0 to 321145.0 ns, 90.491 mW on the whole workload
               own-power@fast_lp        Own power PASS: 89.771 mW on the whole workload, 143.393 mW over the stream window
    [06:24:48] signoff@compact          SIGNOFF OPEN limpet_sfb-compact (not signed off): 28 passed; open: power, ir, goals;
                                        not applicable: lock, frozen, levels
               own-power@compact        Own power PASS: 55.653 mW on the whole workload, 104.399 mW over the stream window
               own-ir@compact           Worst static IR drop: 0.329% (5.926 mV) on VSS; VDD 0.226%, VSS 0.329%
               compact-enable-proof     Verdict: EQUIVALENT (exit 0)
               pin-compare@compact      Pin comparison passed: 106 signal pins on the same sides, in the same order and on the same layers
               pair-bench               bank pair bench: 12 passed, 0 failed
               pair-bench-fails         Bank pair bench refused the 6 faulty copies, as it must
               iq-swap-seeds-compact    OPEN  the same five seeds
    [06:52:32] hand-mutants             PASS
    [07:10:06] mutant-proofs-compact    PASS
    16 open results over the steps, under 5 of the 5 rows of signoff/pending: floorplan_aspect floorplan_utilization
        iq_swap_seeds iq_swap_seeds_compact iq_swap_seeds_fast_lp
    188 passed, 0 failed

The sign-off run of ``compact`` exits 0 with SIGNOFF OPEN, so its step
passed. Its three open items are the rows of signoff/pending for its
power, IR drop and power goal, which sign-off cannot judge because the
locked limits name the 1 KB bank SRAM. The project's own checks in the
same run stand in for them: 55.653 mW on the workload (goal 65.0 mW) and
0.329% of IR drop (runs/own_power.rst). On ``fast_lp`` in the same run the
own power reads 89.771 mW against sign-off's 90.491 mW and the own IR drop
0.625% against its 0.628%, within the tolerances that the targets hold.

Released revisions
------------------

The routed DEFs (``routed.def`` and ``route_eco.def`` where the flow
writes them, and ``final.def``) of the six 2.x revisions, ``fast`` and
``fast_lp`` are byte for byte those of the release 4.0 build, and every
GDS has the same SHA-256 once the date fields of its library and structure
records are cleared. All eight pass sign-off as before, with the figures
of their records.

Compact derivative
------------------

The final DEF of ``compact`` is byte for byte that of the layout recorded
in runs/compact_layout.rst, and its sign-off figures equal the committed
record: setup +0.665 ns, hold +0.131 ns, 50.000 Msps in and out, latency
10 cycles, 12,346 cells, die area 2,287,474 um2. Its scan shift
simulation passed on 9 chains of 1,962 flip-flops, the reset X check
found no unknown output, both view checks and the wrapper timing passed,
and the spare check placed the ring output group 17.1 um from cluster 29.
Its port budgets at ss::

    West inputs    5.1 ns   ss_100C_1v60      1.742    0.617  in_valid to u_sequencer.underflow$_DFF_PP0_/D
    in_ready       5.1 ns   ss_100C_1v60      2.049    2.176  u_input.in_ready$_DFF_PP0_/Q to in_ready
    East outputs   6.6 ns   ss_100C_1v60      1.799    0.840  u_collect.out_i[13]$_DFFE_PP0P_/Q to out_i[13]
    Ring inputs    18 ns    ss_100C_1v60     19.736    0.587  ring_in_data[7] to u_ring_node.symbol_data[7]$_DFF_PP0_/D
    Ring outputs   18 ns    ss_100C_1v60     19.524    0.921  u_ring_node.ring_out_data[0]$_DFF_PP0_/Q to ring_out_data[0]

The release bars were then run on ``compact`` (``signoff run
signoff/limpet_sfb_compact.toml --release``) in a work tree of commit
83bbeff beside the lock, on this run's build folder::

    PASS  lock         3 of 3 items passed, 1 s
    ERROR power        0 of 1 items passed, 222 s
    ERROR ir           0 of 1 items passed, 222 s
    ERROR goals        4 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL limpet_sfb-compact (not signed off): 29 passed; failed: power, ir, goals; not applicable: frozen, levels

The release bars take no pending row, so the three items that the locked
limits stop fail there. Every other check passes, the lock and the
committed record of ``compact`` included.
