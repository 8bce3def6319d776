ECO 1 synthesis of the patched RTL
==================================

The ECO revisions take the patched copy of the RTL (eco/rtl.patch, made by
``make eco-sources``), synthesized with the frozen settings, as the
reference netlist of their equivalence proof. Before the first edit of the
layouts, that netlist was compared with release 1.0's outside the cones of
the change, because two builds of a multiplier that differ in structure can
stall the proof.

Cause
-----

Run with the frozen script as it stands, synthesis built every operator of
the patched base revision anew and gave 11,135 cells against release 1.0's
11,020, although the change adds about 40 gates of logic. The synthesis
tool draws its gates anew after any change of the text, and its manual
names the choices file of an earlier run as the way to build the operators
of a small change as that run built them.

Fix
---

The release RTL is synthesized once more with the frozen script and its
choices are recorded. That run must give the release netlist again byte
for byte, or make stops. The patched copy is then synthesized with those
choices (tools/, the synthesis script of the ECO revisions). The settings of
the frozen script are otherwise unchanged.

============================== =========== =========== =========== ===========
Netlist                        Base cells  Operators   Final cells Operators
============================== =========== =========== =========== ===========
Release 1.0                    11,020      35          12,953      39
Patched RTL, frozen script     11,135      built anew  13,029      built anew
Patched RTL, release choices   11,038      35 of 35    13,029      39 of 39
============================== =========== =========== =========== ===========

Comparison
----------

``make synthesis-compare REV=base_eco1`` and ``REV=final_eco1``
(scripts/netlist_compare.py) compare the release netlist with the patched
one. Only 3,377 of the base revision's 11,029 cells (3,757 of 12,962 in the
final revision) keep an exact structural twin, because the bit-level
mapping is drawn anew. The size of every large cone stays within 2.9%
outside the change, so the arithmetic kept its structure:

====================================================== ============= =============
Register group, data pin (gates in its fan-in cones)   Base          Final
====================================================== ============= =============
``gen_lane[*].u_lane.upper_i[*]``                      2,151 → 2,117 2,139 → 2,124
``gen_lane[*].u_lane.upper_q[*]``                      2,101 → 2,119 2,127 → 2,142
``gen_bank[*].u_bank.recent_value[*]``                 2,085 → 2,079 2,108 → 2,131
``gen_bank[*].u_bank.completion_sum[*]``               1,793 → 1,794 1,835 → 1,864
``u_crossbar.bank_products[*]``                        576 → 568     576 → 592
``u_correct.gain_product[*]``                          (none)        606 → 595
``u_correct.phase_product[*]``                         (none)        583 → 600
``u_collect.sum[*]``, in the change                    167 → 214     178 → 213
====================================================== ============= =============

::

    PASS: outside the change every cone of 500 gates or more keeps its size within 5%

The comparison refuses the other revision's netlist, whose correction
registers are new (``make synthesis-compare-fails``). Cones under 500
gates, the control logic, are listed but not judged: 46 groups of 186 in
the base revision changed size by a few gates.

What the proof then took
------------------------

Sign-off's ``equiv`` check proved the routed ECO layout of the base
revision against this netlist in 75 to 90 seconds, and ``rtl`` against the
patched RTL in about 5 minutes, with 144 of 7,931 compare points resting on
its random runs as in release 1.0 (the lane multipliers). An earlier ECO
layout was also proved against the netlist of the frozen script alone, in
40 seconds, so the cone sizes above do not tell the two builds apart. The
release choices are kept because they build every operator as in release
1.0, which the proof does not have to take on trust.
