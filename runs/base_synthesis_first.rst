First synthesis of the base revision
====================================

The first complete RTL of the base revision (four lanes, eight banks) was
synthesized at the slow corner against the flow constraints, with every
register kept under its own name and polarity. The cell count decides the
lane count, which the plan leaves at three or four after trial synthesis.

Figures
-------

========================================== ==================
Figure                                     Value
========================================== ==================
Cells                                      11,315
Logic cells (buffers and ties aside)       11,304
Flip-flops                                 2,457
Standard-cell area                         122,020 um2
Area after scan replacement                137,396 um2
Macro area (nine SRAMs)                    1,810,239 um2
Planned size                               35,000 cells
Ceiling of the specification               70,000 cells
========================================== ==================

The netlist is about a third of the planned 35,000 cells, so four lanes fit
the cell budget with a wide margin. Scan replacement adds 6.3 um2 on each
flip-flop, 12.6% of the synthesized area.

Synthesis estimates the clock as missed by 0.60 ns with its own wire and
clock-tree model. The placed design meets it (see the placement record),
so the estimate did not call for an RTL change.

::

    Note: [FLOW-040] 11324 cells, 2457 of them registers, area 1932258.4;
    the clock of 12.70 ns is missed by 0.60 ns, by an estimate of the layout

Lane count
----------

The lane count stays at four. Four lanes give 11,300 cells, the in-range
value nearest the planned 35,000. Three lanes would remove one lane's two
multipliers (about 1,300 cells), move the count further from the plan,
and give 3/8 sample per cycle, 29.5 Msps, which misses the 39.37 Msps
throughput goal.

The run used the RTL of commit 0f06635 and the flow of commit 71894c5
(``make synth``).
