Equivalence of the low-power fast grade's RTL
=============================================

The fast_lp RTL is the fast RTL with a clock gate (``sfb_clock_gate``, one
``sky130_fd_sc_hd__sdlclkp_1``) in each SRAM wrapper, driving ``clk0`` and
``clk1`` of its macro. Two proofs carry the fast grade's function over to it.
With every SRAM gate's enable tied high the block is the fast block, register
by register and at every macro pin. The enable of each gate equals the OR of
its macro's selects, ``~(csb0 & csb1)``, so a macro gets a clock edge in
exactly the cycles in which a port is selected at its pins.

Set-up
------

``make fast-lp-rtl-equivalence`` copies the fast_lp RTL to
build/fast_lp_equivalence/enabled/, ties the ``.enable`` of ``u_gate`` in
``sfb_bank_ram`` and ``sfb_coef_ram`` to ``1'b1`` with sed, and proves the
copy against the fast RTL with the options of ``make fast-rtl-equivalence``
(both clocks, ``scan_en`` held low, no reset, registers paired).

The equivalence tool reads the gate by its Liberty function: a latch that is
open while CLK is low and holds GATE | SCE, and GCLK = CLK & latch. Each latch
is a store of its own that no store of the fast RTL pairs with. In trial runs
by hand in build/try/ the tied copy was refused three ways:

================================ ============================================
Job                              Verdict
================================ ============================================
registers paired                 INCONCLUSIVE (exit 2), unmatched-registers,
                                 9 clock gates without partner
mode strict, registers free      NOT-EQUIVALENT (exit 1) at
                                 ``u_coef.u_ram.u_macro.clk0`` in frame 1
mode settled                     INCONCLUSIVE (exit 2) after 504 s
================================ ============================================

The second verdict is the latch's power-up value. At the first frame it may
hold 0 while CLK is high. The same tool refused a lone gate with GATE tied
high against a wire as well, in mode settled at 1, 2 and 4 settle ticks.

The proof therefore holds one assumption. The nine gates whose GCLK drives an
SRAM clock pin, found by connection in the reference, are read as open latches,
GCLK = CLK & (GATE | SCE), and the target stops unless it finds nine. In
hardware a latch whose input is 1 holds 1 from the first low phase of its
clock on, which comes before the first rising edge that it can pass, so the
clock pins lose no edge. The latches' power-up and any glitch on GCLK are
not proved.

``make fast-lp-enable-proof`` writes the reference of the fast_lp RTL and
pairs every macro with the gate that drives both of its clock pins, by
connection, failing on fewer or more than nine pairs or on a macro whose
clock pins come from two gates. The nets of ``csb0`` and ``csb1`` are cut
after their drivers, so that the macro and the gate read free inputs. Two
copies get one more output for each pair, the gate's GATE in one and
``~(csb0 & csb1)`` in the other, and the tool compares them register by
register with no constant and no reset. Each new output is then an identity
over all inputs, register states and select values.

The cut is needed. On the whole block the coefficient RAM's enable without
its port 1 term passed, because ``port1_enable`` is ``tap_read`` and
``port0_enable`` is ``tap_read | load_access``. The cut also means that a
correct enable built again from the wrapper's inputs, and not from the
select nets, would be refused.

Results
-------

All runs used 2 threads at commit db57ac6. Times are make's whole target,
with the tool's own wall time in parentheses.

====================================== =============================== ================= ==========
Run                                    Compared                        Verdict           Time
====================================== =============================== ================= ==========
``make fast-lp-rtl-equivalence``       39 outputs, 515 SRAM pins,      EQUIVALENT,       3.7 s
                                       2,735 stores in each design,    exit 0, register  (1.6 s)
                                       596 points                      by register
``make fast-lp-enable-proof``          48 outputs (9 enables),         EQUIVALENT,       5.7 s
                                       515 SRAM pins, 2,744 stores,    exit 0, register  (0.9 s)
                                       6,483 points, no constant       by register
``make fast-lp-enable-proof-fails``    bank wrapper's enable tied      NOT-EQUIVALENT,   11.5 s
                                       high: 8 points differ.          exit 1, twice     (1.1 s,
                                       Coefficient RAM's enable        (the target       0.7 s)
                                       ``~port0_select_n``: 1 point    passes)
====================================== =============================== ================= ==========

In the first proof the fast_lp copy has 2,744 stores before the nine gates
are read as open latches. The refusals of the faulty copies:

::

    diagnosis: points that differ, with registers paired by name or behaviour (8):
      sram_enable_gen_bank_0_u_bank_u_ram_u_macro, sram_enable_gen_bank_1_u_bank_u_ram_u_macro,
      sram_enable_gen_bank_2_u_bank_u_ram_u_macro, sram_enable_gen_bank_3_u_bank_u_ram_u_macro and 4 more
    Verdict: NOT-EQUIVALENT (exit 1)

    diagnosis: points that differ, with registers paired by name or behaviour (1):
      sram_enable_u_coef_u_ram_u_macro
    Verdict: NOT-EQUIVALENT (exit 1)

The first proof was run once by hand on the fast_lp copy as it stands, with
the enables not tied. It failed in 10.1 s at the clock pins of all nine macros:

::

    diagnosis: points that differ, with registers paired by name or behaviour (24):
      u_coef.u_ram.u_macro.clk0, u_coef.u_ram.u_macro.clk1,
      gen_bank[0].u_bank.u_ram.u_macro.clk0, gen_bank[0].u_bank.u_ram.u_macro.clk1 and 20 more
    Verdict: NOT-EQUIVALENT (exit 1): unmatched-registers names do not pair all registers,
      and a trace differs whatever the designs power up in, by the prover's word

A formal check has no simulated time. The tool's trace of the first
difference is one frame long.

Not covered
-----------

- The power-up of the nine gate latches, and glitches on GCLK. The first
  proof assumes that each latch holds its input.
- The scan path (``scan_en`` low in the first proof, ``scan_out`` off in both).
- Glitches on clocks and resets, and the crossings between core_clk and
  ring_clk, since control_rule is off.
- The SRAMs are compared at their pins alone.
- The lowering to gate cells, the cut of the select nets and the added
  outputs are trusted, as is the reading of the RTL by one reference writer.
- The fast_lp netlist and layout are not proved here.
