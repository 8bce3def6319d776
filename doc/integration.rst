Limpet-SFB integration notes
============================

This note is for you if you place ``limpet_sfb`` in the chip. The block
is one flat hard macro in sky130hd with nine SRAMs inside. Both
revisions, base and final, have the same outline, the same pins in the
same places and the same supply pins, so either drops into the same
slot of the floorplan. The port behaviour is specified in the interface
specification (doc/interface.rst).

Views
-----

``make handoff REV=base`` (or ``REV=final``) builds the views of a
revision from its routed layout into ``build/flow/<revision>/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``limpet_sfb.gds``
   * - Abstract
     - ``limpet_sfb.lef``
   * - Timing model, one per corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95)
     - ``limpet_sfb_<corner>.lib``
   * - Netlist
     - ``limpet_sfb.v``
   * - Parasitics
     - ``limpet_sfb_<corner>.spef``
   * - Constraints, one per mode
     - ``limpet_sfb_func.sdc``, ``limpet_sfb_shift.sdc``

Each timing model is written in a session of its own with one corner
loaded, from the functional constraints without their driving cells, so
that the slow corner's clock-to-output and the driver's delay stay out of
the fast view. The SRAMs have typical Liberty only, so every timing figure
of a path through them is an estimate, timed with a 10% derate on the
macro.

Placement and pins
------------------

The input pins are on the west edge, the output pins on the east edge,
and the ring, test, clock and reset pins on the north edge. The south
edge has no pins. Put the channelizer's IFFT against the west edge, since
the input budget (5.1 ns of the 12.70 ns period at the IFFT's side)
assumes that the two blocks abut. The DAC interface may sit across the
die: the east outputs leave 6.6 ns for the wire and the receiver.

Every input goes straight to a register and every output comes straight
from one, so the budgets at the pins hold whatever the top does inside
its own share of the cycle.

Power
-----

The block's grid is met1 rails and met4 straps. Signals use met1 to met4
only. The top's met5 grid crosses the block: the block draws its own met5
straps, 3.1 um wide at a 90 um pitch, where the top's horizontal straps
cross it, and these straps are the block's ``VDD`` and ``VSS`` pins. The
first ``VSS`` strap lies 22.5 um above the die's south edge and the first
``VDD`` strap 67.5 um above it, alternating every 45 um. Place the block
so that your met5 straps lie on them. Sign-off feeds each strap at both
die edges, as a top strap that runs on through the block does, and the
block's own static drop is then within its 3% share. Your grid's drop comes
on top of that.

Clocks and resets
-----------------

``core_clk`` enters at the middle of the north edge. ``ring_clk`` is
asynchronous to it and needs no phase relation. Both resets are
asynchronous, active low, and must be held for at least 160 ns with both
clocks running. See the interface specification for what each reset
does alone.

Test
----

Nine scan chains run from ``scan_in[k]`` to ``scan_out[k]``: chains 0 to
7 on ``core_clk`` and chain 8 on ``ring_clk``. Hold ``scan_en`` and
``scan_mode`` high to shift, at 25 MHz on both clocks. Hold both low in
functional operation.
