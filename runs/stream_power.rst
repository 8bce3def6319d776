Power of fast_lp in continuous streaming
========================================

The workload run loads the prototype over the ring for most of its length
and streams samples only at its end, so the sign-off power of `fast_lp`
(90.491 mW) is an average over mostly idle cycles. This run measures the
power of the stream alone, on the routed release 4.0 layout of `fast_lp`
(b6aa60e), in place of the estimate of about 107 mW that the integration
note gave.

Method
------

Sign-off can count a run's activity over a window whose ends are figures
that the run prints. ``signoff/limpet_sfb_fast_lp_stream.toml`` includes
the revision's own configuration and sets the window to the workload run's
``stream_start_ns`` and ``stream_end_ns``. ``make stream-power`` runs it
with ``--only power`` into its own output folder, so that the final netlist
is simulated with the locked testbench and the activity file covers the
window alone. The simulator's own activity option was not used. The
sign-off run gives the activity with sign-off's pin names, coverage and
clock handling, and its power figure for the window is a second result
that the project's script must match.

``scripts/stream_power.tcl`` then reads the final layout, the typical
parasitics, ``sky130_fd_sc_hd__tt_025C_1v80`` and the SRAM views of the
sign-off run of the whole workload, with that run's port loads and drivers
and no clocks, sets each pin's transition density and duty from the
activity file, runs ``report_power`` and writes the power of every
instance. It refuses an activity file that covers less than 95% of the
cell pins. ``scripts/stream_power.py`` sorts the instances into sign-off's
classes as ``make power-breakdown`` does, adds the 8 mW of each SRAM from
``[power.macro_mw]`` of the locked limits, and checks the window against
the stream figures. The same script is run on the whole workload's
activity, and both totals must match sign-off's ``power_mw`` within
0.01 mW.

The run was::

    make stream-power stream-power-fails REV=fast_lp THREADS=3 \
        SIGNOFF_OUT=/var/cache/limpet-sfb/release40/build/signoff/limpet_sfb-fast_lp \
        STREAM_FLOW=/var/cache/limpet-sfb/release40/build/flow

The window run took 98 s and gave ``PASS power 4 of 4 items passed``, and
the whole command took 2 min 27 s. Its
netlist equals the release run's, and its tt parasitics differ from the
release run's only in the date line.

Window
------

::

    note: activity is counted from 259625 to 321145 ns of the run's 322691
    Window counted: 259625.0 to 321145.0 ns (61520.0 ns)
    Stream figures of the activity run: 259625.0 to 321145.0 ns
    Sign-off bench_stream_start_ns of the whole run: 259625.0 ns
    Sign-off bench_stream_end_ns of the whole run: 321145.0 ns
    Activity set on 80042 of 80042 cell pins (100.00%) and 106 ports, 724 names not found

The window is 61.52 us of the 322.69 us run (19.1%), in which 3,072
samples leave at 50 Msps.

Results
-------

========================== ============= ================
Class (mW, tt_025C_1v80)   Stream window Whole workload
========================== ============= ================
SRAM fixed                 72.000        72.000
SRAM clock pins            20.858        4.555
SRAM outputs and leakage   0.363         0.149
Clock network              9.740         3.828
Sequential                 14.347        3.996
Combinational              29.212        5.962
Total                      146.520       90.491
========================== ============= ================

In the window each bank macro draws 1.92 mW of clock-pin power and the
coefficient macro 5.52 mW, which agrees with the 20.9 mW estimated from
the Liberty energies. The standard cells are what the estimate missed:
53.3 mW while every lane works, against their workload average of
13.8 mW. From the two runs' energies (29,200.6 nJ for the whole run,
9,013.9 nJ for the window), the block draws 77.3 mW outside the window.
The streaming figure exceeds the 100.0 mW that the workload meets by
46.5 mW. No goal applies to it.

Cross-check::

    Cross-check, whole workload: 90.491 mW here, 90.491 mW from sign-off, difference +0.0000 mW
    Cross-check, stream window: 146.520 mW here, 146.520 mW from sign-off, difference +0.0001 mW
    Stream power PASS: 146.520 mW from 259625.0 to 321145.0 ns, 90.491 mW on the whole workload

Refusals
--------

``make stream-power-fails`` gave each of six bad inputs to the scripts,
and each was refused:

======================================== =================================================================
Input                                    Message
======================================== =================================================================
Window's activity cut to half its lines  ``FAIL: activity covers 40286 of 80042 cell pins (50.33%), under 95%``
Whole workload's run as the window run   ``FAIL: .../activity/run.log.cmd: no +so_from_ns, so the activity covers the whole run``
Window ending where it starts            ``FAIL: the window from 259625.0 to 259625.0 ns is empty``
Window starting 1 us early               ``FAIL: the window counted is not the stream window that the run printed``
Window run's netlist cut by one line     ``FAIL: the window run's layout/final.v differs from the sign-off run's``
Window's table as the workload's table   ``FAIL: whole workload: 146.520 mW differs from sign-off's 90.491 mW``
======================================== =================================================================

These checks read files, so no simulated time applies to them.

Not covered
-----------

The activity comes from a run without cell delays, so glitch power is left
out, and the combinational figure is a lower bound. The SRAMs have typical
Liberty only, and their fixed 8 mW is the requirements' figure, so the
SRAM classes are estimates, as in every sign-off power figure of the
project. The window starts at the first sample taken and ends at the last
output, so the first and last frames fill and drain the pipeline inside
it. `compact` has no layout yet and was not run. Its window configuration
is ``signoff/limpet_sfb_compact_stream.toml``, and it was only validated.
