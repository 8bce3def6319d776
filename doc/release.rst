Limpet-SFB release 1.0
======================

Release 1.0 delivers both revisions of ``limpet_sfb``, base and final,
from commit 2fc0a85. Both pass the sign-off command, in full and with
its release bars, and the project's own checks pass. The block is **not
signed off** as a whole, because two of the requirements' floorplan
targets, the starting utilization and the aspect ratio, are missed by
every outline tried. They stay open in signoff/pending with their best
figures, and the release goes on from the routed layouts that pass.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base
     - Final
   * - RTL
     - rtl/, frozen from commit 0f06635
     - rtl/ with ``SFB_FINAL`` defined
   * - Constraints
     - constraints/func.sdc and constraints/shift.sdc
     - the same files
   * - Abstract
     - views/base/limpet_sfb.lef
     - views/final/limpet_sfb.lef
   * - Timing models, functional and shift, at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - views/base/limpet_sfb_*.lib (6 files)
     - views/final/limpet_sfb_*.lib (6 files)
   * - Written constraints of each mode
     - views/base/limpet_sfb_func.sdc, limpet_sfb_shift.sdc
     - views/final/limpet_sfb_func.sdc, limpet_sfb_shift.sdc
   * - GDS, netlist, parasitics per corner
     - built by ``make handoff REV=base``
     - built by ``make handoff REV=final``

The GDS, the netlist and the parasitics are build products and are not
committed. ``make handoff`` writes them from the routed layout, which
every build of commit 2fc0a85 reproduces. The integration notes
(doc/integration.rst) describe the views and what the top must do.

Release run
-----------

``make signoff`` was run once on a fresh clone of commit 2fc0a85 with an
empty build folder, at 8 threads (runs/release_signoff.rst). It built both
revisions from the RTL to GDS and hand-off views, ran the sign-off command
on each, with the kit's density rules, and then every check of the
project's own. It took 29 minutes 12 seconds and at most 4.5 GB of
memory.

::

    SIGNOFF PASS limpet_sfb-base: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS limpet_sfb-final: 31 passed; not applicable: lock, levels, faults
    28 passed, 0 failed

The lock check has nothing to compare in a clone outside the project's
workspace. In the workspace, at the same commit and on layouts built
from the same files, the sign-off command was run again with its release
bars (``signoff run signoff/limpet_sfb.toml --release``), where the lock
check passed:

::

    signoff run signoff/limpet_sfb.toml -D variant=base --release
    SIGNOFF PASS limpet_sfb-base: 31 passed; not applicable: frozen, levels, faults

    signoff run signoff/limpet_sfb.toml -D variant=final --release
    SIGNOFF PASS limpet_sfb-final: 32 passed; not applicable: levels, faults

The ``rebuilt`` check of every run proves that the committed views equal
the ones just built. The ``record`` check holds the main figures within
2% of runs/signoff.csv, and the final revision's ``frozen`` check holds
its die, core, pins and pin order to the base layout.

Results
-------

================================ ==================== ====================
Figure                           Base                 Final
================================ ==================== ====================
Setup slack, ss, functional      +0.806 ns            +0.844 ns
Hold slack, worst corner         +0.132 ns            +0.125 ns
Setup slack, shift mode          +3.327 ns            +2.556 ns
Throughput in and out            39.37 Msps           39.37 Msps
Latency                          8 cycles             10 cycles
Synthesized cells                11,020               12,953
Die (um)                         2,659.26 x 1,030.88  2,659.26 x 1,030.88
Starting utilization             20.4% (open)         23.4%
Static IR drop                   0.80%                0.80%
Power on the workload            113.9 mW             114.5 mW
DRC, LVS, antennas               clean                clean
================================ ==================== ====================

The README's table gives every target with its figure.

Project checks
--------------

Each revision passed the port budget reading, the scan shift simulation
of all nine chains, the reset X check, the clock report, the view check
and the wrapper timing (each with its must-fail variant where it has
one), the floorplan check and the placement check. The outline attempts
and the region usage of the base passed with their must-fail variants.
CI (``make test``) runs the bench, coverage and mutants, the four-state
bench, the flow through global placement with its stage checks, the
equivalence proof, the early sign-off run, the floorplan check and the
scan and reset checks of the placed netlist, in about 2 minutes.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Target
     - Best figure
     - Cause
   * - Starting utilization, 44% (base)
     - 20.4% in the frozen outline. Three computed outlines gave 20.3%, 9.1% and 17.2% (runs/base_outline_attempts.rst).
     - The netlist has 11,020 cells, a third of the 35,000 estimated, and the strips, gaps and channel that nine SRAMs need leave more than twice the placeable area that 44% of it fills. No area is added to the netlist and no blockage is drawn to move the figure.
   * - Aspect ratio, about 2:1
     - 2.62:1 in the frozen outline. 2.00:1 for the same rows at 2:1, at 9.1% utilization and a die 30% over the die-area goal.
     - Five banks side by side set the width of the least two-row outline, and three rows of three give 1.19:1.

The final revision meets its own utilization limit (at most 48%) at
23.4%.

What was not checked
--------------------

- The SRAMs are black boxes in DRC and LVS, checked at their pins only.
- The kit's density deck bounds each metal from above over the whole die. It has no minimum and no windows, so no fill was needed or added.
- Capture-mode scan and fault coverage. Only shifting is simulated.
- The SRAMs have typical Liberty only. Every timing figure through them is an estimate with a 10% derate, and their power and the IR drop rest on the 8 mW per SRAM that the requirements give.
- Power is averaged over the whole workload run, whose activity comes from a simulation without cell delays, so glitch power is left out.
- Three mutant survivors (lost resets of ``streaming``, ``UNDERFLOW`` and ``slot_phase``) are argued equivalent at the ports in doc/verification.rst, not proved.
- ``CLEARING`` is not read while the core is held in reset.
- The 2:1 and three-row outlines were computed as floorplans only, not placed, routed or timed.
- The timing models are read by the view check at one slew and load point, and the wrapper times only registers beside the pins.
