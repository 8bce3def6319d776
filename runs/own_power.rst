Own power and IR drop of compact
================================

Sign-off cannot give the power or the IR drop of `compact`. Its power and
ir checks stop at the locked limits' ``[power.macro_mw]`` table, which names
``sky130_sram_1kbyte_1rw1r_32x256_8``, a macro that the derivative's five
``sky130_sram_2kbyte_1rw1r_32x512_8`` do not include::

    power.macro_mw: sky130_sram_1kbyte_1rw1r_32x256_8 must be a macro of the layout, with a power above zero

So no ``power_mw`` figure exists, and the power goal of 65.0 mW is not
judged. ``make own-power`` and ``make own-ir`` measure both without
sign-off's power check. They were first run on the release 4.0 layout of
`fast_lp`, where sign-off works, and held to its figures.

Method
------

Activity comes from the simulator. ``scripts/own_activity.py`` writes the
Verilog of the final DEF with OpenROAD and runs the locked bench's workload
entry of the design file (``+test=workload +seed=1``, the bench's defines,
``+period_ns=10``) on it, with the kit's cell models (``FUNCTIONAL``,
``UNIT_DELAY`` empty) and the bench's SRAM models, in four states from X.
The bench holds ``scan_en`` and ``scan_mode`` at 0. The simulator writes
SAIF of ``limpet_sfb_tb.dut`` twice (tools/README.rst): over the whole run,
which must end with BENCH PASS at the bench's ``$finish``, and over the
stream window between the ``stream_start_ns`` and ``stream_end_ns`` figures
of that run, counted from the window's start and cut by a time-out at its
end. The bench prints its figures after the window, so the cut run is
matched to the whole run by its progress lines.

An activity file is taken as good when all of these hold:

- The simulator's status gives the expected end: the bench's ``$finish``
  for the whole run, the time-out at exactly ``stream_end_ns`` for the
  window, with no error line before it.
- Its ``DURATION`` equals the window in ticks of 1 ps.
- ``core_clk`` toggled twice per period over the whole window, within two
  edges.
- Every net's times at 0, 1 and X add up to the duration.
- At most 5% of the window's net time is X. The load phase, where most of
  the data path has never been written, is 64% X, and the stream window of
  `fast_lp` 3.4% (read-back registers that the workload never writes, and
  completion sums before their first frame).

The SAIF holds nets and no instance of a kit cell, so ``scripts/stream_power.tcl``
sets each net's density and duty on all of its cell pins and its input port.
It now reads the final DEF with the kit and SRAM LEFs, or an ODB as before,
and a net table, or sign-off's activity file as before. It refuses
an activity that covers under 95% of the cell pins. The power is computed at
``tt_025C_1v80`` on the typical parasitics that sign-off extracted, with the
macros' typical Liberty from the kit and the loads and drivers of
``constraints/fast/func.sdc`` without its clocks. ``scripts/own_power.py``
sorts the instances into sign-off's classes as ``make power-breakdown``
does, adds each SRAM's fixed 8 mW from the locked limits, and marks the
``power_mw`` goal met or not.

``scripts/own_ir.py`` gives every instance of the layout its power from the
whole workload's table, SRAMs with their fixed 8 mW, and runs OpenROAD's
``analyze_power_grid -vsrc`` on VDD and on VSS (``scripts/own_ir.tcl``).
The sources are those of ``signoff/limpet_sfb_supply.toml`` for the base
outline and of the ``[power]`` section of ``signoff/limpet_sfb_compact.toml``
for `compact`. Each source is placed on the met5 strap of its net under it,
with the strap's width as its size, and a source on no such strap is
refused. The platform's technology LEF gives no via resistance, so those of
the kit's nominal technology LEF are set (mcon 9.3, via 4.5, via2 and via3
3.41, via4 0.38 ohm). The worst drop is read from the voltage of every
instance terminal. The stream window's powers are run as well, for
information. No Liberty is read by the IR script. With the cell libraries
loaded the solver's currents doubled at the same total power (`fast_lp`,
VDD: 1.07% of 1.8 V and 9.27e-05 A per resistor on average, against 0.42%
and 4.29e-05 A without them).

Validation on fast_lp
---------------------

The run on the release 4.0 layout of `fast_lp`, on commit 78110cf, was::

    make own-power own-power-fails own-ir own-ir-fails REV=fast_lp THREADS=4 \
        OWN_DEF=/var/cache/limpet-sfb/release40/build/flow/fast_lp/final.def \
        OWN_SIGNOFF=/var/cache/limpet-sfb/release40/build/signoff/limpet_sfb-fast_lp

It took 2 min 58 s. The whole run passed the bench on the netlist in 19 s
(``run workload seed 1: 104852 checks, 0 errors``, ``BENCH PASS``), and the
window run stopped at 321,145.0 ns after 21 s. The window equals sign-off's
``bench_stream_start_ns`` and ``bench_stream_end_ns``. Activity was set on
80,042 of 80,042 cell pins.
The sign-off figures are the release run's ``power_mw`` and its
``instances.tsv`` for the whole workload, and the 146.520 mW of the stream
window and its classes in runs/stream_power.rst.

========================== ========= ========= ======= ========= ========= =======
Class (mW, tt_025C_1v80)   Workload  Sign-off  Diff.   Stream    Sign-off  Diff.
========================== ========= ========= ======= ========= ========= =======
SRAM fixed                 72.000    72.000    0.000   72.000    72.000    0.000
SRAM clock pins            4.551     4.555     -0.004  20.858    20.858    0.000
SRAM outputs and leakage   0.094     0.149     -0.055  0.094     0.363     -0.269
Clock network              3.827     3.828     -0.001  9.740     9.740     0.000
Sequential                 3.962     3.996     -0.035  14.242    14.347    -0.105
Combinational              5.337     5.962     -0.625  26.459    29.212    -2.753
Total                      89.771    90.491    -0.720  143.393   146.520   -3.127
========================== ========= ========= ======= ========= ========= =======

The totals are 0.80% and 2.13% under sign-off's. The clock network and the
SRAM clock pins agree to 0.004 mW, so the gated SRAM clocks and their
latches toggle alike in both simulators. The whole difference lies in the
SRAM read data and the logic that it feeds, and comes from four states
against two. After each rising clock edge the bench's SRAM models drive
their read ports with an unknown word until the access time after the
falling edge. Verilator draws that word at random, so each read bit makes
two extra transitions half the time, while the four-state simulator gives X,
and a transition through X is not counted. The SRAM outputs then show
leakage alone, and the nets that follow lose their transitions. On the
whole workload, the 662 nets that were never X have the same transition
density in both runs (19.817 per ns in all), the 22,309 nets that were X
for a while lose 1.4% (152.925 against 155.049 per ns), and the 493 nets
that change only through X, the SRAM read data and their buffers, lose all
of theirs (0 against 5.766 per ns). The true figure lies between the two,
because silicon makes one transition where the word changes. Glitches are
missing from both, since neither run has cell delays.

Both totals are held to sign-off's within 3%, and the SRAM fixed, SRAM
clock and clock network classes of the whole workload within 0.5%
(``OWN_COMPARE=yes``, the default for `fast_lp`). Because the four-state
count is low by construction, a figure of the own check should be read as
up to about 2% under sign-off's in streaming and 1% on the workload.

=========================== ========== ========== ========== ========== ============
IR drop (% of 1.8 V)        VDD        VSS        Worst      Sign-off   Difference
=========================== ========== ========== ========== ========== ============
Whole workload, 89.771 mW   0.424      0.625      0.625      0.628      -0.003
Stream window, 143.393 mW   0.876      1.043      1.043
=========================== ========== ========== ========== ========== ============

Sign-off gave 7.68 mV on VDD and 11.30 mV on VSS (0.628%) at 90.5 mW, and
the own check 7.64 and 11.25 mV at 89.8 mW. The difference is held within
0.05 points. The worst drop lies at the bank macros near the middle of the
die, where the straps are fed from both ends.

Refusals
--------

``make own-power-fails`` and ``make own-ir-fails`` on `fast_lp` refused every
bad input:

===================================================== ==============================================================================
Input                                                 Message
===================================================== ==============================================================================
Stream window's net table cut to half its lines       ``FAIL: activity covers 32518 of 80042 cell pins (40.63%), under 95%``
Whole run's activity file checked as the window's     ``FAIL: workload.saif: DURATION 322690564 ps, not the window's 61520000 ps``
Netlist with ``u_collect.out_i[0]``'s D tied to 0     ``FAIL: the workload run on the netlist ended without BENCH PASS (['BENCH FAIL'])``
Whole workload's table given as the window's          ``FAIL: stream window: 89.771 mW differs from sign-off's 146.520 mW by -38.73%, over 3.0%``
First VDD source moved 20 um off its strap            ``FAIL: source VDD met5 (1.0, 87.5) lies on no met5 shape of VDD``
===================================================== ==============================================================================

The tied netlist failed the bench first at 259,770.0 ns, in the stream
(``ERROR [259770.0 ns] output of position 2 (c=0, taken at core edge
25967): got I=-8 Q=79, expected I=-7 Q=79``). The other four checks read
files, so no simulated time applies to them.

Compact
-------

The final layout of `compact` was used once a sign-off run of it had
written ``report.json`` (03:46:39, against 03:21:30 for ``final.def``). That run's
verdict is OPEN, with the power and ir checks stopped as above, and its
bench figures give the same stream window, 259,625.0 to 321,145.0 ns. The
run, on commit 78110cf, was::

    make own-power own-power-fails own-ir own-ir-fails REV=compact THREADS=4 \
        OWN_DEF=/var/cache/limpet-sfb/build/flow/compact/final.def \
        OWN_SIGNOFF=/var/cache/limpet-sfb/build/signoff/limpet_sfb-compact

It took 2 min 16 s. The bench passed on the netlist (104,852 checks, 0
errors), the window run stopped at 321,145.0 ns, 3.42% of the window's net
time was X, and activity was set on 69,076 of 69,076 cell pins.

========================== ========= ========= ========= =========
Class (mW, tt_025C_1v80)   Workload            Stream
-------------------------- ------------------- -------------------
\                           compact   fast_lp   compact   fast_lp
========================== ========= ========= ========= =========
SRAM fixed                 40.000    72.000    40.000    72.000
SRAM clock pins            5.346     4.551     27.581    20.858
SRAM outputs and leakage   0.089     0.094     0.089     0.094
Clock network              2.953     3.827     6.529     9.740
Sequential                 3.184     3.962     10.383    14.242
Combinational              4.081     5.337     19.818    26.459
Total                      55.653    89.771    104.399   143.393
========================== ========= ========= ========= =========

Every figure of the table comes from the own check, so all share its four-state count.
On the whole workload `compact` draws 55.653 mW, and the goal of at most
65.0 mW is met with 9.3 mW to spare, far more than the 0.8% by which the
check ran under sign-off on `fast_lp`. In the stream it draws 104.399 mW,
39.0 mW less than `fast_lp` by the same count. The four fixed SRAM powers
saved (32.0 mW) are most of it. Each pair macro is clocked in every cycle
of the stream (12,288 edges in the window), where a bank macro of `fast_lp`
was clocked in every other (6,152), and a 2 KB macro draws 5.516 mW of
clock-pin power in the stream against 1.918 mW for a 1 KB bank, so the
SRAM clock pins rise by 6.7 mW. The standard cells fall from 50.441 to
36.730 mW with four pair units in place of eight bank units.

=========================== ========== ========== ========== ========
IR drop (% of 1.8 V)        VDD        VSS        Worst      Limit
=========================== ========== ========== ========== ========
Whole workload, 55.653 mW   0.226      0.329      0.329      3.0
Stream window, 104.399 mW   0.453      0.524      0.524      3.0
=========================== ========== ========== ========== ========

The worst drop on the workload lies at the pair 1 macro,
``gen_pair[1].u_pair.u_ram.u_macro`` (1,095.03, 793.03 um), on both nets.
The 22 VDD and 24 VSS sources of ``signoff/limpet_sfb_compact.toml`` each
lay on their strap. All four refusals of `fast_lp` were repeated on
`compact` with the same messages but for the coverage (29,801 of 69,076 cell
pins, 43.14%). The tied netlist failed first at 259,770.0 ns with the same
error. The comparison of the tables with sign-off is not run, since
sign-off gives no power for `compact`.

Not covered
-----------

- No figure of sign-off's checks stands behind the `compact` results; only
  the method is validated, on `fast_lp`. Sign-off's power and ir items of
  `compact` stay open.
- The SRAM classes rest on the typical-only Liberty of the macros and the
  requirements' fixed 8 mW per SRAM, as every power figure of the project.
- The four-state count misses the transitions of the SRAM read data and
  their fanout (above), and neither simulation has cell delays, so glitches
  are left out. The combinational class is a lower bound.
- The IR drop is static, at the typical corner, with the supply sources at
  the strap ends that the configurations give. The package, the top's grid
  and dynamic drop are not modelled.
- The targets are not in ``make test``, since they need a layout and a
  sign-off run's parasitics.
