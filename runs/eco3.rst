ECO 3 on every revision
=======================

In every revision up to release 5.0 the ring learned of a core reset only
through ``u_bridge.u_core_reset_sync``, two flip-flops on ``ring_clk``
cleared by the ring reset alone, so ``core_in_reset`` rose at the second
``ring_clk`` edge after ``core_rst_n`` fell. A core-owned write whose
symbol 3 the node took at the first edge was checked against
``core_in_reset`` = 0 and acknowledged with status 0, while the core,
whose own reset synchronizer asserts at once, was already in reset and
never applied it. A ``COEF_READ`` met in that cycle moved ``COEF_ADDR``
and left ``COEF_RDATA`` with the previous word.

ECO 3 (eco/rtl_eco3.patch) resets both flip-flops by the AND of the ring
and core resets, and flow/eco3/ edits each routed layout with spare
cells in metal and vias only (doc/plan.rst, section ECO 3: the ring's
view of the core reset). The runs below were made on main from commit 603d6f9 on,
with the layouts of every revision rebuilt from a clean build folder
first; ``make final handoff`` and ``make eco handoff`` ran each revision
at 8 threads.

What failed on the way
----------------------

The first edit of ``fast_lp`` stopped:

::

    [ERROR ECO-0045] the two stages of u_bridge.u_core_reset_sync have different reset nets

In ``fast_lp`` the two stages sit on different branches of the ring
reset's buffer tree. Both reset pins move to the new net anyway, so the
edit now takes the first stage's branch as the ring reset input and
notes both nets.

Sign-off's crossings check on the edited ``base`` found the new reset
pins unlisted:

::

    FAIL  crossings    8 of 9 items passed, 28 s
        fail unlisted/func: 2 crossings with no [[crossing]] entry: u_core_reset.second_stage (core_clk) to u_bridge.u_core_reset_sync.second_stage (ring_clk).

signoff/limpet_sfb_block.toml now lists them as a reset crossing from
``u_core_reset.second_stage`` to the two stages, and the check passes 10
of 10 items.

The locked bench failed on the mended RTL, because it expected the ring
to see a core reset 1 to 3 ring cycles after the assertion and allowed
only status 0 for a write in between:

::

    fail run/test=core_reset,seed=8: BENCH FAIL, after: ERROR [269096.0 ns] ring_out_data 1d, expected 05 mask fd (packet 1031 symbol 2)
    fail run/test=ring_reset,seed=9: BENCH FAIL, after: ERROR [307901.2 ns] write of 0x0000 to register 0x08 acknowledged with status 1, allowed 00001

ECO 3 therefore has its own bench patches (eco/bench_eco3.patch and
eco/bench_eco3_eco2.patch), which time a core reset as the interface
specification now states. With them every revision passes the design
and bench checks on the mended RTL. The patched bench fails on the
frozen bridge, first with ``write of 0xf4f8 to register 0x07
acknowledged with status 0, allowed 00010``, and ``make
reset-write-test-fails`` sees status 0 where 1 is expected on
``base_eco2``, ``fast``, ``fast_lp`` and ``compact``.

Edit
----

Each revision uses a ``nand2_2`` and an ``inv_2`` of the cluster nearest
the two stages, and one ``buf_4`` beside the driver of the reset net that
stands more than 150 um away (``eco3/edit.rpt``).

========== ===================== ================================= ============
Revision   Gates (cluster, um)   Tapped net and distance           Nets touched
========== ===================== ================================= ============
base       20, at 413, 526       ring reset, 341.7 um              7
final      30, at 511, 687       ring reset, 340.5 um              7
base_eco1  20, at 413, 526       ring reset, 341.7 um              7
final_eco1 30, at 511, 687       ring reset, 340.5 um              7
base_eco2  20, at 413, 526       ring reset, 341.7 um              7
final_eco2 30, at 511, 687       ring reset, 340.5 um              7
fast       30, at 511, 687       core reset, 580.1 um              7
fast_lp    30, at 511, 687       core reset, 601.3 um              8
compact    28, at 781, 1021      core reset, 495.9 um              7
========== ===================== ================================= ============

The incremental route ended with no violation and no antenna fault in
every revision.

Results
-------

Sign-off's logic, timing, layout and decks checks (``signoff run ...
--only logic,timing,layout,decks``) passed 23 of 23 on every revision's
ECO 3 layout. Before is the figure that runs/signoff.csv held for the
release 5.0 layout, after the one of the ECO 3 layout. Power is at tt
on the workload run.

========== ================ ================ =================== ============ =============
Revision   Setup (ns)       Hold (ns)        Power (mW)          IR drop      Nets rerouted
========== ================ ================ =================== ============ =============
base       +0.775 / +0.773  +0.122 / +0.121  114.118 / 114.112   0.81%        43
final      +0.802 / +0.802  +0.132 / +0.132  114.344 / 114.306   0.80%        (against base)
base_eco1  +0.782 / +0.783  +0.115 / +0.114  114.158 / 114.149   0.81%        715 (ECO 1 and 3)
final_eco1 +0.808 / +0.808  +0.130 / +0.130  114.377 / 114.264   0.80%        571 (ECO 1 and 3)
base_eco2  +0.853 / +0.854  +0.114 / +0.114  114.184 / 114.175   0.81%        307 (ECO 2 and 3)
final_eco2 +0.805 / +0.805  +0.131 / +0.131  114.403 / 114.290   0.80%        354 (ECO 2 and 3)
fast       +0.406 / +0.406  +0.114 / +0.114  125.286 / 125.288   0.87%        (against base)
fast_lp    +0.471 / +0.470  +0.125 / +0.125  90.491 / 90.492     0.63%        (against base)
compact    +0.665 / +0.665  +0.131 / +0.131  not run / 56.705    0.33%        161
========== ================ ================ =================== ============ =============

The nets rerouted count against the ``[frozen]`` start: in ``base`` and
``compact`` the layout before ECO 3, in the ECO 1 revisions the release
layout that ECO 1 started from, and in the ECO 2 revisions the ECO 1
layout before ECO 3, within the bounds of 72, 200, 900 and 400 that
their configurations set. ``compact``'s 161 come from the core
reset's new wire, about 580 um from the channel to the bridge in the
north strip. The netlists of the mended RTL differ from the earlier ones by 0.1% to
1.5% in cells (``fast_lp`` 15,001 against 14,778), because each
revision's own synthesis runs again; sign-off proves each edited layout
equal to its netlist and to the RTL.

With the locked limits of ``compact`` now naming only the 2 kB SRAM,
sign-off's power and IR checks run on it for the first time: 56.705 mW
against the goal of 65.0 mW, recorded with ``--only power --record``,
and 0.33% IR drop. The project's own measurement of the release 5.0
layout read 55.653 mW, 1.9% low, as its notes on transitions through X
lead one to expect.

Reset window
------------

The review of ECO 3 (doc/design_review.rst, R2 and R3) found that the
fall of ``core_rst_n`` reaches the ring's registers at different times,
through clear arcs that no timing check follows. ``make reset-window``
times it from the pin through the second stage's clear to every register
behind the ring's view, with the clear arcs on and the workspace sign-off
parasitics of each ECO 3 layout. Every register sees a fall at an edge
when it comes more than the first figure before that edge, and none sees
it at that edge when it comes less than the second:

========== ========= =============== ===============
Revision   Registers ss (ns)         ff (ns)
========== ========= =============== ===============
base       81        9.019, 4.669    2.866, 1.478
final      145       14.357, 5.853   4.547, 1.917
base_eco1  82        9.237, 4.824    2.939, 1.534
final_eco1 146       14.420, 5.874   4.566, 1.925
base_eco2  83        9.420, 5.010    2.992, 1.588
final_eco2 147       14.548, 5.983   4.603, 1.960
fast       147       9.742, 2.614    3.037, 0.784
fast_lp    147       7.702, 2.464    2.317, 0.751
compact    147       8.300, 4.025    2.696, 1.341
========== ========= =============== ===============

The widest window, on ``final_eco2``, runs from 14.548 ns before the edge
at ss to 1.960 ns before it at ff; the latest register is in the
coefficient write data, behind the write check and the request. The
interface specification gives 15 ns as the bound. ``make
reset-window-fails`` runs the same script on the ``base`` layout before
ECO 3 and fails, because no path runs from ``core_rst_n`` through the
second stage's clear there.

Not checked
-----------

No test asserts ``core_rst_n`` inside the window above, where the ring's
registers may see the reset differently (doc/plan.rst, section ECO 3);
the bench runs without delays. The metal-only nature of the edit in
``final``, ``fast`` and ``fast_lp`` rests on the edit's report alone,
because their ``[frozen]`` tables compare them with the base layout.
