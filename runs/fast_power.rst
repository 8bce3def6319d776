Fast grade power
================

The release 3.0 sign-off run of the fast grade reports 125.29 mW on its
workload (322,691 ns, 50 Msps streaming after the coefficient load). This
record splits that figure by class and by unit with
scripts/power_breakdown.py (`make power-breakdown REV=fast`), which reads the
run's instance power table, the routed netlist, the activity that the power
was computed with and the fixed macro power of the limits file. The figures
below are from the release 3.0 run folder build/signoff/limpet_sfb-fast, read
with `POWER_RUN` pointed at it.

By class
--------

The liberty of both SRAM macros places internal power on clk0 and clk1 alone,
and the same energy for every state of csb and web, so the macros' internal
power is exactly the power of their clock pins. Each macro pays it on every
edge of both pins, whether a port is selected or not.

==========================  ========  ======
Class                       mW        %
==========================  ========  ======
SRAM fixed (9 x 8 mW)         72.000   57.47
SRAM clock pins               36.210   28.90
SRAM outputs and leakage       0.341    0.27
Clock network                  4.142    3.31
Sequential                     4.206    3.36
Combinational                  8.388    6.70
Others (fill, taps, ties)      0.000    0.00
Total                        125.286  100.00
==========================  ========  ======

Each bank macro takes 3.836 mW at its clock pins and the coefficient macro
5.523 mW. The clock network and sequential figures equal the sign-off report's
`clock_power_mw` and `sequential_power_mw`, and the SRAM rows add up to its
`macro_power_mw` of 108.55 mW.

By unit
-------

The synthesized logic is flattened, so a cell without a hierarchical name is
charged to the unit whose registers, macros or output ports it feeds.

====================  ======  ======  =====  =====  =====
Unit                  Total   SRAM    Clock  Seq    Comb
====================  ======  ======  =====  =====  =====
u_coef                13.705  13.599  0.003  0.013  0.090
gen_bank[0].u_bank    13.042  11.872  0.007  0.217  0.947
gen_bank[4].u_bank    12.621  11.873  0.005  0.213  0.529
gen_bank[3].u_bank    12.605  11.873  0.006  0.214  0.512
gen_bank[1].u_bank    12.598  11.869  0.006  0.217  0.506
gen_bank[5].u_bank    12.558  11.863  0.005  0.217  0.474
gen_bank[7].u_bank    12.489  11.870  0.005  0.216  0.398
gen_bank[6].u_bank    12.443  11.865  0.006  0.214  0.358
gen_bank[2].u_bank    12.389  11.867  0.004  0.217  0.301
Clock tree             4.074  0.000   4.074  0.000  0.000
u_crossbar             0.929  0.000   0.006  0.340  0.583
gen_lane[1].u_lane     0.904  0.000   0.000  0.131  0.773
u_input                0.900  0.000   0.000  0.617  0.283
gen_lane[0].u_lane     0.810  0.000   0.000  0.128  0.683
u_correct              0.793  0.000   0.005  0.435  0.354
gen_lane[3].u_lane     0.765  0.000   0.000  0.111  0.654
gen_lane[2].u_lane     0.747  0.000   0.000  0.131  0.616
u_bridge               0.290  0.000   0.000  0.269  0.021
u_collect              0.236  0.000   0.006  0.080  0.150
u_sequencer            0.171  0.000   0.000  0.137  0.033
u_ring_node            0.107  0.000   0.000  0.055  0.052
Output ports           0.053  0.000   0.000  0.000  0.053
u_regs                 0.040  0.000   0.001  0.023  0.016
Resets, lane gate      0.016  0.000   0.004  0.012  0.000
Spares, fill, other    0.001  0.000   0.000  0.000  0.001
====================  ======  ======  =====  =====  =====

Standard cells
--------------

The standard cells take 16.74 mW. Their largest part that the register clock
gates leave is the repair buffers on the SRAM read data, 2.40 mW of the
8.39 mW combinational power (0.53 mW in bank 0 alone). The script finds them
by tracing each repair buffer back to its driver, and they lead the list of
switching drivers::

    0.0179 mW    54.4 M/s gen_bank[0].u_bank   rebuffer14219 (buf_12) to net11977
    0.0170 mW    54.9 M/s gen_bank[0].u_bank   rebuffer19016 (inv_12) to net15210
    0.0156 mW    54.9 M/s gen_bank[3].u_bank   load_slew7945 (buf_12) to net7936

These nets carry dout of the bank macros over the long wires to the banks'
`read_data` registers, and they toggle at 50 to 55 M/s although a port is
selected in only about one cycle in ten (duty 0.89 of csb0 and 0.90 of csb1 at
bank 0). The cause is the testbench's SRAM model, which drives a random word
on dout after every clock edge to stand for unknown data, selected or not.
The figure is therefore an estimate of the model's, not of the macro's.

The other parts are smaller:

=====================================  ======  ==================================
Part                                   mW      Cause
=====================================  ======  ==================================
core_clk tree before any gate          2.505   129 buffers, always running
  leaves feeding registers only        0.530   246 ungated registers
Lanes' synthesized logic               1.612   products and sums at 50 Msps
Other repair buffers                   3.175   spread over every unit
=====================================  ======  ==================================

The ungated registers are 112 in u_input, 64 in u_correct, 39 in u_bridge,
28 in u_sequencer and 3 in the resets and coefficient store. The rest of the
core_clk tree feeds the 14 clock gates and the 18 macro clock pins, so it
stays in any case.

Recommendation
--------------

The macro clock pins (36.21 mW) are the only large part that a change can
reach, and the clock gates of the low-power fast grade act on them. The same
gates should also cut most of the 2.40 mW on the read data, because the model
drives no new word in a cycle without an edge. You should read the
breakdown of the low-power grade's own sign-off run to confirm both.

No standard-cell change is recommended. Gating the 246 registers on the
ungated tree could save at most the 0.53 mW of their leaf buffers and part of
their own clock power (u_input samples every other cycle), under 1 mW in all.
The lanes' logic does the filter's work on every sample.

Checks and gaps
---------------

The script fails with a FAIL line on a missing file, on a line of the
instance table it cannot parse and when the classes miss `power_mw` or the
SRAM rows miss `macro_power_mw` by more than 0.01 mW.
`make power-breakdown-fails` cuts a copy of the table under build/ and
expects both refusals::

    FAIL: build/power_breakdown_cut/power/instances.tsv:50001: unparsed line 'FILLER_370_5311\tsky130_fd_sc_hd__fill_8\t0.0'
    FAIL: parts add up to 0.000 mW, sign-off power_mw is 125.286 mW

Unit attribution of the flattened logic is a vote of each cell's loads, so a
cell shared by two units is charged to one of them. The read data power
rests on the model's activity and was not checked against a macro.
