Parasitic estimates of the fast grade
=====================================

The fast grade's detailed route left 65 pins over the 0.75 ns slew limit,
although placement and global route repair kept 20% of the limit in hand
(runs/fast_routed.rst). This run compares the estimates that those repairs
use with the extraction of the routed wires, on the release 3.0 build of
fast, to find the cause and to decide whether `fast_lp` should estimate
with other layer values.

The comparison was made with ``make rc-correlation REV=fast THREADS=3``,
with ``FLOW_ROOT`` and ``SIGNOFF_OUT`` naming the release 3.0 build of fast
(1 min 25 s). It extracts the detailed route before the routed ECO with the
max rules and sign-off's cut resistances, which gives the same count of 65
pins as sign-off did (worst 1.660 ns, where sign-off read 1.662 ns). It
fits the layer values to sign-off's own ss extraction of the final layout,
estimates
the saved global route database with the platform's values and with the
fitted ones, and replays the repairs of the global route stage from the
clock tree database. The results are in build/rc/fast/.

Layer values
------------

Each net's extracted wire capacitance (the SPEF carries no pin capacitance)
and summed resistance were fitted by least squares to its routed length on
each layer, and the resistance also to its via count on each cut layer. The
fit covers 25,285 signal nets of the final layout. The 30 nets with a
non-default rule and 434 nets under 1 um were left out. The capacitance fit
has no term for vias or pins, as the estimate has none.

======== =========== ================= ================= ====================
Layer    Routed um   C stock, fF/um    C fitted, fF/um   R stock / fitted
======== =========== ================= ================= ====================
met1     585,554     0.1724            0.2016 (1.17)     0.893 / 1.669 ohm/um
met2     463,423     0.1362            0.1762 (1.29)     0.893 / 1.668 ohm/um
met3     437,555     0.2150            0.2375 (1.11)     0.157 / 0.230 ohm/um
met4     214,366     0.1481            0.2086 (1.41)     0.157 / 0.229 ohm/um
mcon     82,258                                          9.25 / 9.45 ohm
via      95,385                                          4.50 / 4.85 ohm
via2     30,902                                          3.37 / 3.65 ohm
via3     13,441                                          0.38 / 3.53 ohm
======== =========== ================= ================= ====================

Over the routed lengths the stock values give 289.9 pF where the extraction
has 352.8 pF (fitted 348.4 pF). The residual per net is 6.63 fF rms with the
stock values and 4.13 fF with the fitted ones (23.5% and 15.8% rms relative
error). The resistance fit leaves 0.80 ohm rms, so the via values only
return the cut resistances that sign-off gives its extraction. The same fit
on the detailed route before the ECO, against its own extraction, lands
within 4% of these values. The stock capacitances are close to the min
rules, whose fit gives 0.170, 0.142, 0.194 and 0.176 fF/um.

Nets over the slew limit
------------------------

The 65 pins lie on 26 nets. Lengths are in um. Vias are counted in the
global route and in the detailed route. Each estimate and the extraction
give the net's wire capacitance in fF and the worst slew on it in ns, at ss.

====================================== ==== ====== ====== ======= ========== ========== ============= ==============
Net                                    HPWL Global Routed Vias    Extracted  Placement  Global, stock Global, fitted
====================================== ==== ====== ====== ======= ========== ========== ============= ==============
``net1108``                            275  2132   1900   40 / 66 364 / 1.66 48 / 0.25  466 / 1.99    568 / 2.49
``net5558``                            376  2070   1881   37 / 63 296 / 1.58 65 / 0.35  349 / 1.58    435 / 2.17
``net17527``                           309  2128   1797   49 / 71 326 / 1.56 53 / 0.28  365 / 1.68    453 / 2.26
``net1305``                            368  1766   1678   28 / 76 306 / 1.53 64 / 0.34  345 / 1.52    432 / 1.94
``gen_bank[0].u_bank.recent_value[1]`` 181  2098   1749   44 / 28 284 / 1.51 31 / 0.19  381 / 1.77    460 / 2.29
``net1386``                            352  1773   1640   24 / 34 280 / 1.51 59 / 0.30  361 / 1.65    437 / 2.28
``net12298``                           237  2369   2063   53 / 52 437 / 1.49 45 / 0.24  501 / 1.67    632 / 2.25
``net15391``                           360  1732   1602   22 / 38 278 / 1.40 62 / 0.33  387 / 1.68    461 / 2.04
``_01009_``                            901  1900   1551   50 / 41 296 / 1.35 83 / 0.40  362 / 1.65    428 / 2.02
``net1356``                            425  1942   1831   30 / 78 320 / 1.34 73 / 0.24  418 / 1.35    498 / 1.79
``net17510``                           233  2245   1904   46 / 82 339 / 1.29 40 / 0.15  395 / 1.32    483 / 1.82
``net4268``                            439  2291   2005   53 / 75 359 / 1.28 75 / 0.23  437 / 1.13    530 / 1.82
``net17532``                           743  2093   1889   40 / 64 348 / 1.28 53 / 0.19  415 / 1.37    493 / 1.82
``net12180``                           311  2121   1904   36 / 52 362 / 1.25 54 / 0.20  430 / 1.43    526 / 1.96
``net2886``                            430  1831   1695   34 / 94 288 / 1.25 74 / 0.32  354 / 1.27    445 / 1.69
``net5826``                            372  1739   1702   14 / 38 243 / 1.05 64 / 0.18  325 / 0.94    397 / 1.62
``_00742_``                            483  1856   1559   38 / 88 272 / 1.01 83 / 0.26  375 / 1.00    456 / 1.28
``net7438``                            355  1697   1602   16 / 32 236 / 0.99 61 / 0.18  305 / 0.85    373 / 1.44
``net6281``                            288  2249   1909   46 / 70 308 / 0.96 50 / 0.15  352 / 1.00    432 / 1.59
``net1156``                            657  1659   1514   26 / 92 270 / 0.93 113 / 0.32 302 / 0.87    367 / 1.22
``net1818``                            445  1877   1761   30 / 53 266 / 0.91 77 / 0.26  387 / 1.24    471 / 1.65
``net6229``                            412  1973   1644   46 / 74 274 / 0.90 71 / 0.14  328 / 0.71    401 / 1.17
``net1318``                            259  1835   1617   30 / 30 305 / 0.86 45 / 0.13  387 / 0.98    481 / 1.38
``net17548``                           212  1828   1718   20 / 16 251 / 0.83 36 / 0.10  348 / 0.78    423 / 1.26
``net17546``                           229  1863   1744   20 / 20 255 / 0.83 38 / 0.10  361 / 0.72    431 / 1.16
``net2505``                            493  1960   1830   32 / 75 269 / 0.81 87 / 0.29  325 / 0.91    403 / 1.17
====================================== ==== ====== ====== ======= ========== ========== ============= ==============

Every one of these nets is routed 1.5 to 2.1 mm between pins that lie 0.2 to
0.9 mm apart (4.6 times the half perimeter at the median). The global route
already takes that way and is 2% to 22% longer than the detailed route. The
placement estimate misses the detour and gives 79% too little capacitance.
The global route estimate with the stock values gives 25% too much
capacitance and the slew within 0.07 ns on average (0.16 ns rms), and it
puts 24 of the 26 nets over the limit. With the fitted values it gives 53%
too much and the slew 0.55 ns too high.

Vias take 3% to 24% of a net's extracted resistance, and pin capacitance is
at most 6.4% of a net's load, so neither vias nor pin access explains a
slew of twice the limit.

Whole layout
------------

==================================== ============= =========================
Wires of the layout                  Wire cap, pF  Pins over 0.75 ns (worst)
==================================== ============= =========================
Extracted detailed route, ss         354.7         65 (1.660 ns)
Global route estimate, stock         396.7         79 (2.790 ns)
Global route estimate, fitted        476.0         90 (3.670 ns)
Placement estimate, stock            271.4         0
Placement estimate, fitted           317.6         0
==================================== ============= =========================

The global route runs 2,276,653 um against 1,710,607 um of detailed route
over the 25,391 nets in both (met1 0.79, met2 0.62, met3 0.80 and met4 0.92
of the global length), so the global route estimate is pessimistic with the
stock values and more so with the fitted ones.

Where the detours come from
---------------------------

The saved global route database is already over the limit on these nets
with the platform's own values, after a repair that had cleared every slew
with the margin in hand. The replay shows the sequence. Its lengths after
the setup repair equal those of the saved database (51,030 um).

====================================== ============ ============== =============
Step of the global route stage         Listed nets  Their pins     All pins over
                                       routed, um   over the limit the limit
====================================== ============ ============== =============
First route (21 of the 26 nets exist)  15,510       6              121
Slew repair, then rerouted             39,305       48             83
Setup repair, then rerouted            51,030       67             84
A second slew repair, then rerouted    11,871       7              77
====================================== ============ ============== =============

The slew repair fixes the 109 slews it finds, but the incremental route that
follows sends the changed nets round the congested area (10% of the die is
asked for more than the detailed router can fill), and the setup repair's
reroute does the same. No slew repair comes after these reroutes. A second
slew repair clears most of the listed nets but leaves 77 pins over the
limit, 7 of them on the listed nets. Replayed with the fitted values, the repair finds 333 slews and adds 323
buffers, and 104 pins are still over the limit at the end by the stock
estimate, against 84 in the replay with the stock values throughout.

Flow run with the fitted values
-------------------------------

The fast grade was laid out twice from its netlist to the detailed route in
this worktree (``make route REV=fast THREADS=3``), once as it stands and once
with ``LAYER_PARASITICS_FILE`` naming the fitted values in the environment
and a build folder of its own. For this run only, the flow and its
reports were changed to read that file wherever they would read the
platform's layer values, and again after detailed placement, whose stage
reads the platform's values after its first hook. That change was not kept,
since the values stay. Each detailed route
was extracted with ``make rc-routed`` as above. The first reproduced the release 3.0 build's
detailed route exactly (the DEF differs only in the tool's stamp line).

==================================== ============== ==============
Figure after the detailed route      Stock values   Fitted values
==================================== ============== ==============
Pins over 0.75 ns at ss (worst)      65 (1.660 ns)  75 (2.830 ns)
Slews found at placement resizing    517            707
Buffers added at placement resizing  366            517
Slews found at global route repair   109            156
Buffers added at global route repair 105            173
Nets                                 25,670         26,951
Wire capacitance, extracted          354.7 pF       363.4 pF
Wire length                          1,710,615 um   1,744,948 um
==================================== ============== ==============

The fitted values make every repair before routing find and buffer more,
and the detailed route still leaves more pins over the limit.

Cause and decision
------------------

Detours dominate. They come from congestion in the incremental global routes
that follow the last slew repair of the global route stage. The layer values
are not a material part of it, because the global route estimate with the
stock values already overstates these nets' capacitance and gets their
slews about right. The fitted values make it more pessimistic still, and in
a flow run they left 75 pins over the limit where the stock values left 65.
`fast_lp` therefore keeps the platform's layer values, and no layer
parasitics file is written for it. A slew repair after the last incremental
global route, or less congestion where these nets run, is the direction to
try, and neither was tried here.

The low-power fast grade
------------------------

`fast_lp` was laid out with the platform's values, as decided above, twice
(runs/fast_lp_layout.rst). The detailed route of each, extracted with
``make rc-routed REV=fast_lp`` as for `fast`, has no pin over the slew
limit. The routed ECO found one or two slews with its tenth of the limit in
hand, and most of its work was on nets that switching neighbours could
flip (route_eco.log, ``RSZ-9970``).

============================================ ============== ============== ==============
Figure                                       `fast`         `fast_lp`,     `fast_lp`,
                                                            first layout   released
============================================ ============== ============== ==============
Pins over 0.75 ns at ss after detailed route 65 (1.660 ns)  0              0
Slews found by the routed ECO (10% margin)   37             1              2
Cells resized by the routed ECO              37             22             31
Buffers inserted by the routed ECO           61 in 40 nets  27 in 22 nets  37 in 31 nets
============================================ ============== ============== ==============

The difference comes from where the congested detours fall in each
placement, not from the layer values, which are the same in every run.

Not checked
-----------

- No sign-off run, and no routed ECO or setup and hold figures for the flow
  run with the fitted values. The flow runs are of `fast`, not `fast_lp`.
  The replay leaves out the stage's power recovery and antenna repair.
- The net table compares the global route database with the detailed route
  that followed it, which the route stage changed slightly (25,669 nets
  against 25,670). The fit uses the final layout after the routed ECO.
- The detailed route was extracted with OpenROAD's extractor and the
  sign-off rules, not by the sign-off command.
- The first global route itself changes with the layer values (15,510 um
  on the listed nets with the stock values, 19,671 um with the fitted
  ones), so the two replays do not start from the same routes.
- The route hook sets the global variables ``block``, ``nets`` and
  ``layers`` in any script that sources the global route settings, so a
  caller's variable of the same name is overwritten.
