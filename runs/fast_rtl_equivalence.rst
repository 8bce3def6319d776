Equivalence of the fast grade's RTL
===================================

The fast grade's RTL is the final_eco2 copy with one change in each bank.
The two saturating adds of I and Q are built by module
``sfb_saturating_add``, a Kogge-Stone prefix adder of four levels whose
overflow test compares the sign bits of the operands and of the wrapped sum.
Every register is kept, so the whole block is proved equal to the final_eco2
RTL register by register, with both copies read under ``SFB_FINAL``.

Set-up
------

``make fast-rtl-equivalence`` writes a reference of each copy with the same
options (the slow cell library and the SRAM views, ``scan_out`` taken off)
and proves the fast copy against the final_eco2 copy. Both clocks are listed,
``scan_en`` is held low as in the netlist proof, glitches and crossings are
not judged, and the run is bounded at 600 s.

The two references could not be compared as written. In two trial runs by
hand in build/try/ at commit 9e541a8 the equivalence tool refused the fast
reference as a candidate, because it holds word-level cells with parameters,
and it refused the same design lowered to gate cells while two x constants
remained in it (the default arms of the register file's coefficient address
and of the input stage's streaming flag, in text that both copies share).
The fast reference is therefore lowered to Yosys's gate cells with
``techmap``, each x tied to 0, and every flip-flop is kept, unread ones too.
Synthesizing the fast copy was not needed, and it would have put the
synthesis tool's optimizations between the two texts. The final_eco2
reference keeps its x, and the proof requires agreement whatever value an x
takes, so no compared point depends on one.

Results
-------

All runs used 4 threads. The proofs ran at commit 22181b8, and the placement
at be79a15, whose flow inputs are the same. The 2,735 stores are the 2,721
flip-flop bits and the latches of the 14 clock gates.

====================================== ============================== ================= ==========
Run                                    Compared                       Verdict           Time
====================================== ============================== ================= ==========
``make fast-rtl-equivalence``          39 outputs, 515 SRAM pins,     EQUIVALENT,       3.2 s
                                       2,735 stores in each design,   exit 0, register  (proof
                                       596 points                     by register       1.6 s)
``make fast-rtl-equivalence-fails``    772 points differ, 192         INCONCLUSIVE,     13.5 s
                                       undecided                      exit 2 (the       (proof
                                                                      target passes)    11.3 s)
``make place-gp REV=fast``             14,967 cells, 2,718 registers  placed, 9 scan    13.8 s
                                       on 9 scan chains               chains stitched
``make equivalence REV=fast``          39 outputs, 515 SRAM pins,     EQUIVALENT,       8.8 s
                                       596 points, 84 load-only cells exit 0, registers (proof
                                       let off                        free              8.5 s)
====================================== ============================== ================= ==========

The last proof is the project's netlist proof, the placed and stitched fast
netlist against the fast RTL. With the first it carries the final_eco2
function down to the fast grade's placed netlist.

Faulty copy
-----------

``make fast-rtl-equivalence-fails`` copies the fast RTL into
build/fast_rtl_equivalence/bad_adder/ and changes the overflow test of
``sfb_saturating_add`` to take ``augend[14]`` in place of ``augend[15]``.

::

    wire overflow = (augend[14] == addend[15]) & (wrapped[15] != augend[14]);

The proof failed with exit 2 and named
``gen_bank[0].u_bank.u_ram.u_macro.din0[31]`` as the first of 772 points
that differ, with ``u_add_q.overflow`` and ``u_add_q.wrapped[15]`` of bank 0
among the suspects. The verdict lines are kept in the tool notes (Tools,
Notes). The target greps the verdict for a point inside a bank. The tool
gave no answer rather than a difference, because the lowered registers pair
with the reference's by behaviour and not by name, and it found no run from
reset that reaches the fault. The fault shows only when bits 15 and 14 of
the previous sum differ (a sum of 16,384 or more, or below -16,384), which
takes several accumulations through the bank memory. No simulated time of a
first failure exists for this check. Only exit 0 counts as a pass, so the
faulty copy fails the proof.

Not covered
-----------

- Glitches on clocks and resets, and the crossings between core_clk and
  ring_clk, are unchecked, since control_rule is off.
- The scan path is unchecked (``scan_en`` low, ``scan_out`` off).
- The nine SRAMs are compared at their pins alone.
- Three register bits that nothing reads (``u_correct.corrected_i[0]``,
  ``corrected_q[0]`` and ``result_i[0]``) keep no partner by name. They
  cannot change a port or a macro pin.
- The lowering to gate cells is trusted, as is the reading of both texts by
  one reference writer.
- Neither target is in CI, and no run from reset shows the faulty copy's
  difference at a port.
