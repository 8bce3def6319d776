ECO 3: the view of the core reset sampled once
==============================================

Release 5.1's ECO 3 cleared both stages of ``u_bridge.u_core_reset_sync``
at once when the core reset asserted, and every ring register read the
second stage directly. A fall of ``core_rst_n`` therefore reached the
write check, the status code, ``RING_FLAGS``, ``COEF_ADDR``, the ring's
copies and the bridge's request through paths of different delay, and a
fall shortly before the edge that decides a write could be seen at that
edge by some of them and not by others. ``make reset-window`` of release
5.1 measured that spread, up to 14.6 ns at ss on ``final_eco2``, and a
gate-level simulation of ``base_eco2`` with SDF at ss showed an
acknowledge of status 0 with ``REFUSED`` set, and status 1 with
``COEF_ADDR`` moved.

ECO 3 now samples the second stage's output in one register,
``u_bridge.core_running``, on the falling edge of ``ring_clk``, and every
ring register reads that register (eco/rtl_eco3.patch, doc/plan.rst,
section ECO 3: the ring's view of the core reset). The clock's inversion
sits behind its own wrapper, ``sfb_clock_invert``, which passes
``ring_clk`` itself while ``scan_mode`` is high, so that the register
shifts with the ring's chain. The edit of each routed layout takes a
spare ``sdfrtp_2``, ``xor2_2`` and ``inv_2`` beside the second stage and
moves the view's functional loads onto the new register (flow/eco3/).
The runs below were made on main, from layouts rebuilt from a clean
build folder, with ``make final handoff`` and ``make eco handoff`` at 2 to
4 threads and sign-off in the workspace with ``-j 2`` or ``-j 3``.

What failed on the way
----------------------

The first edit of ``base`` stopped, because ``scan_mode`` runs from its
pin to the two reset bypass multiplexers without an input buffer, and the
edit looked for one:

::

    [ERROR ECO-0046] port scan_mode has no input buffer

The edit then took the port's net itself, and its router ran a wire of
about 1,400 um from the pin in the north-east to the bridge. The antenna
repair put a new diode on it, which sign-off's ``frozen`` check refused,
together with the expected change to the clock tree:

::

    FAIL  frozen       3 of 5 items passed, 82 s
        fail base_layers: 4 changes: FILLER_369_2782 (sky130_fd_sc_hd__fill_8 gone from 1289.84 1014.56 MX), ANTENNA_2 (sky130_fd_sc_hd__diode_2 new at 1289.84 1014.56 MX), ...
        fail clock_tree: 2 changes: spare_20_sdfrtp_1 (was on spare_20_conb_0.LO, is on spare_20_xor2_1.X), spare_20_xor2_1 (added)

The edit now carries an unbuffered ``scan_mode`` through spare ``buf_4``
repeaters at most 350 um apart, as ECO 2 does with its long nets, and the
``[frozen]`` tables except the sample register and its ``xor2_2`` from
the clock tree, since they join it by design.

The first edit of ``compact`` failed sign-off's ``electrical`` check at
ss, because the spare ``sdfrtp_2`` drove the three loads of the view,
215 um away, where the second stage's wire had been shorter:

::

    fail slew/func/ss_100C_1v60: 5 pins over; worst rebuffer5656/A 0.861 ns (at most 0.75), rebuffer5655/A 0.8609 ns (at most 0.75)

Loads farther than 150 um from the sample register now take a spare
``buf_4`` beside it (``compact`` and ``base_eco2``).

The first edit of ``base_eco2`` failed the same check on the scan enable,
which it took from the second stage, 150 um from the sample register
there, since ECO 2 had used the spares of the nearer cluster:

::

    fail slew/func/ss_100C_1v60: 4 pins over; worst spare_30_sdfrtp_0/SCE 0.8476 ns (at most 0.75), u_bridge.u_core_reset_sync.first_stage$_DFF_PP0_/SCE 0.8472 ns (at most 0.75)

The register now takes the scan enable of the nearest scan flip-flop.

The sign-off of ``base`` then failed two items that the change moves
by design:

::

    fail nets_rerouted: 85 (at most 72)
    fail excepted_endpoints: 962, recorded as 960 (within 0.02)

The edit now touches up to 25 nets instead of nine, among them the four
hops of ``scan_mode``, so the bound of ``base`` is eight for each, 200, as
``compact`` had. The sample register's reset pin adds one excepted
endpoint in each mode, and the record was written again.

The scan shift simulation of the first complete set of layouts, run on
``base`` while the first release run was building, found the ring's chain
short:

::

    8  ring_clk       178       118  FAIL: short

That edit stitched the register after its nearest chain member and left
the second stage's scan path in place, but in ``base`` the second stage
drives its chain successor's scan input through ``rebuffer742``, the same
buffer that drives its functional loads. The buffer moved with the loads,
so the successor took the sample register's output, and the 60 members
between the two points dropped out of the chain. The release run was
stopped. The register now follows the second stage in its chain and
shifts in the view, and every load of the view moves to it, the scan
path with the rest, so the successor shifts in the register's output
whether it was fed through a buffer or not.

The second release run, of commit db5955b, failed ``make view-check`` on
each revision it reached (``base``, ``final``, ``fast``, ``compact``):

::

    FAIL: func ss_100C_1v60: ring_clk insertion delay 2.490 to 2.490 ns in the Liberty, 1.921 to 22.490 ns in the clock report (+0.569, -20.000 ns), register mean 2.104 ns outside the Liberty's range, tolerance 0.10 ns

The clock report took the arrival of the sample register's active edge,
half a ring period late, as its insertion delay, and the view check read
only the last of ``ring_clk``'s clock tree paths in the Liberty, the
negative-unate one that the sample register adds. The clock report now
counts a sink of the inverted clock from its clock's falling edge, and
the view check takes the earliest and the latest of all tree paths
(``ring_clk`` 1.921 to 2.490 ns at ss on ``base`` in both). That run was
stopped after 94 steps had passed and those four had failed.

The mutant proofs
-----------------

The proofs from power-up that the response register's inverted load
condition changes no port (``make mutant-proofs-reach``) found no
invariant within their limit of 1,800 s on ``base`` and ``final``:

::

    PROOF UNDECIDED: response_hold_inverted reach, 2207 s
    PROOF UNDECIDED: response_hold_inverted reach, 2065 s

``pdr`` was at frames 32 and 35 when the limit ran out. Before the sample
register the same proofs passed in 42 to 71 s. Three trials on ``base``
were each stopped after about six minutes with ``pdr`` still searching:
``scan_mode`` held at 0, ``scan_mode`` held at 1, and an added invariant
that the bridge's request and view are low from the third ring edge of a
core reset. The same invariant from the second edge failed at step 60 in
test mode, where the view is taken one edge later, which is what the
interface specification states. A search on ``base`` with a limit of 14,400 s, started in the workspace
on the same RTL, found the invariant after 9,557 s of ``pdr``:

::

    Property proved.  Time =  9557.45 sec
    PROOF PASS: response_hold_inverted reach, invariant found, 9736 s

So the mutant changes no port of ``base``. In the release run all nine
proofs stayed undecided at the limit of 1,800 s (1,888 to 2,069 s each,
five at a time). The proofs stay in the tree and
run in ``make signoff``, in a lane of their own, and the row
``mutant_proofs_reach`` of ``signoff/pending`` lists them as open. CI no
longer runs them, since each takes its whole limit; it keeps the proof
from power-up that must fail (``response_hold_bit0_flipped``, a trace at
step 115 in 15 s).

The window
----------

``make reset-window`` now fails unless the view reaches exactly one
register, taken on the falling edge, and gives the least time before that
edge at which a fall reaches it, with the setup slack left to the ring's
registers for a late resolution. ``make reset-window-fails`` runs it on
the layout before ECO 3 (no path through the clear) and on the final
layout with the view's loads given back to the second stage, as in
release 5.1:

::

    FAIL: no timed path from core_rst_n through u_bridge.u_core_reset_sync.second_stage$_DFF_PP0_/Q at ss_100C_1v60
    FAIL: window ss_100C_1v60: 80 registers take the view on the rising edge of ring_clk, so one fall can reach them at different edges (3.056 ns of spread, u_regs.coef_wdata_high[0]$_DFFE_PP0P_/D to u_regs.ring_flags[0]$_DFF_PP0_/D)

``make reset-window-netlist`` does the same on the synthesized netlist
with ECO 3, without a layout, and runs in CI:

::

    window ss_100C_1v60: the view is taken by one register on the falling edge of ring_clk (u_bridge.core_running$_DFF_PP0_/D); a fall more than 1.309 ns before the falling edge, 21.309 ns before the next rising edge, is seen by every ring register at that rising edge, and the sample leaves 16.493 ns of setup slack to settle
    FAIL: window ss_100C_1v60: 80 registers take the view on the rising edge of ring_clk, so one fall can reach them at different edges (3.346 ns of spread, u_bridge.cmd_addr[0]$_DFFE_PP_/DE to u_regs.ring_flags[1]$_DFF_PP0_/D)

On the routed layouts, with the parasitics of each revision's sign-off in
the release run (runs/release_5_2_signoff.rst):

============== ================ ================= ================ ================
Revision       Fall before the  Fall before the   Setup slack left Fall before the
               falling edge, ss deciding edge, ss at the ring's    falling edge, ff
============== ================ ================= ================ ================
``base``       4.288 ns         24.288 ns         13.139 ns        1.271 ns
``final``      5.891 ns         25.891 ns         9.539 ns         1.856 ns
``base_eco1``  4.397 ns         24.397 ns         13.059 ns        1.310 ns
``final_eco1`` 5.890 ns         25.890 ns         9.477 ns         1.856 ns
``base_eco2``  4.730 ns         24.730 ns         11.888 ns        1.408 ns
``final_eco2`` 5.882 ns         25.882 ns         9.402 ns         1.853 ns
``fast``       2.750 ns         22.750 ns         11.220 ns        0.727 ns
``fast_lp``    2.730 ns         22.730 ns         13.193 ns        0.723 ns
``compact``    3.632 ns         23.632 ns         13.023 ns        1.122 ns
============== ================ ================= ================ ================

In every revision the view reaches one register, the spare flip-flop on
the falling edge. The worst figure, 5.891 ns on ``final``, sets the
interface specification's 6 ns (26 ns before the deciding edge at the
nominal period); the workspace layouts before the last edit gave at most
5.940 ns. The setup slack that the sample register's output leaves at the
ring's registers, at least 9.40 ns at ss, is the time that a register
which the fall meets in its setup window has to resolve.

The reset write test
--------------------

``make reset-write-test`` now also sweeps the fall across the deciding
edge of a ``COEF_READ`` and a ``CONTROL`` write, from 0.5 to 39.5 ns before
it at four core phases, and checks that the acknowledge, ``REFUSED`` and
``COEF_ADDR`` agree on one outcome: refused for a fall more than half a
ring period before the edge, accepted and abandoned for a later one. All
nine revisions pass, 48 cases accepted and 48 refused each. The bridge of
release 5.1 fails 48 of those cases, refused where accepted is expected,
and so does a bridge whose sample register takes the rising edge. The
test runs without delays, so it checks the outcome on each side of the
falling edge and not the spread that the window measures.

Sign-off
--------

The first complete set of layouts (the edit of commit 536093b, which
stitched the sample register after its nearest chain member) was signed
off in the workspace, and every check passed in all nine revisions but
``record``, whose excepted endpoints the sample register's reset pin
raises by two in each revision (one in each mode). The record was written
again (commit b386f38). After the edit of commit 98c0492 the workspace ran
the scan shift simulation on all nine layouts and sign-off's
``parasitics``, ``corners``, ``slack``, ``electrical``, ``frozen`` and
``clocks`` on ``base``, ``base_eco2``, ``final`` and ``compact``, all of
which passed. The figures below are the release run's, on the final
edit, where every revision gave SIGNOFF PASS:

============== ====== ======= ================= ========= ========= ======== ======= ========
Revision       Spares Nets    Sample register   Setup, ss Hold      Power    IR drop Nets
               used   touched                                                        rerouted
============== ====== ======= ================= ========= ========= ======== ======= ========
``base``       10     22      spare_20_sdfrtp_1 +0.773 ns +0.121 ns 114.1 mW 0.81%   84
``final``      7      16      spare_30_sdfrtp_1 +0.800 ns +0.132 ns 114.3 mW 0.80%
``base_eco1``  10     22      spare_20_sdfrtp_1 +0.782 ns +0.114 ns 114.2 mW 0.81%   780
``final_eco1`` 7      16      spare_30_sdfrtp_1 +0.806 ns +0.130 ns 114.3 mW 0.80%   618
``base_eco2``  11     24      spare_30_sdfrtp_0 +0.857 ns +0.114 ns 114.2 mW 0.81%   430
``final_eco2`` 7      16      spare_30_sdfrtp_1 +0.804 ns +0.131 ns 114.3 mW 0.80%   400
``fast``       10     22      spare_30_sdfrtp_1 +0.409 ns +0.114 ns 125.3 mW 0.87%
``fast_lp``    10     23      spare_30_sdfrtp_1 +0.467 ns +0.125 ns 90.5 mW  0.63%
``compact``    7      15      spare_28_sdfrtp_0 +0.665 ns +0.131 ns 56.7 mW  0.33%   121
============== ====== ======= ================= ========= ========= ======== ======= ========

Nets rerouted count against each ``[frozen]`` start, so the ECO 1 and ECO 2
revisions include their own ECO's; ``final``, ``fast`` and ``fast_lp``
compare with the base layout and have no such figure. Against release
5.1, the worst setup slack moved by at most 3 ps, the hold slack by at
most 1 ps and the power by at most 0.01 mW. ``final`` and its ECO revisions take
``scan_mode`` from a buffer near the bridge and need no repeaters.

The CI of commit db19bfd, in a fresh clone with an empty home folder at
4 threads, passed 50 steps and failed none, with ``reset-window-netlist``
among them.
