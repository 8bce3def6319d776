Routed final revision
=====================

The final revision (SFB_FINAL, with the I/Q pre-correction) was routed with
the base revision's flow in the base outline, with the same pins, and signed
off whole. The DEF of both revisions has the same die and the same pin
section, byte for byte.

Cause
-----

The first final layout, with the clock tree bounded at 250 ps, passed
sign-off. Made again with the tree of 150 ps, it failed sign-off's antenna
check on two write-data nets of bank 3, although the layout tool's own check
after routing had found none:

::

    FAIL  antenna  nets: 2 nets break an antenna rule: _01941_ on met4 at gen_bank[3].u_bank.u_ram.u_macro/din0[5]
          (ratio 1930.67, at most 400.00), _01971_ on met4 at gen_bank[3].u_bank.u_ram.u_macro/din0[14] (ratio 1364.80, at most 400.00)

Each net joins a bank register and the RAM's write data pin, which is drawn on
met4, and the router had taken a 71 um stretch of it onto met4 in the gap
between banks 2 and 3. OpenROAD's check, which sign-off runs, charges all met4
of such a net to the RAM pin's gate area of 0.06 um2 and gives that pin no
credit for the diffusion of the driver; the layout tool's check credits it
(allowed ratio 2,970). A diode placed at the RAM pin and routed did not
change OpenROAD's verdict (ratio 2,015, at most 400).

Fix
---

Every net into an SRAM pin on met4 (395 nets: write data, masks, the met4
address bits and the RAM clocks) is now routed on met1 to met3, but for the
way into its pin. The flow checks the routed layout with OpenROAD's antenna
check before it is copied out, so such a difference stops the flow instead of
sign-off. The same layout left one gcell edge 1 track over the adjusted
capacity after the repairs at global route (a free track remained), so the
final revision's global route keeps no layer reserve, which leaves no
overflow. The base revision keeps its 5% on met1 and routes clean with the
routing hook too.

Result
------

==================================== ============== ============== ==============
Figure                               250 ps tree    150 ps tree    150 ps, hook
==================================== ============== ============== ==============
Worst setup slack, ss (sign-off)     +0.860 ns      +0.569 ns      +0.616 ns
Worst hold slack, ff (sign-off)      +0.127 ns      +0.104 ns      +0.106 ns
Global-route overflow (tracks)       0              1              0
Sign-off antenna violations          0              2              0
Standard-cell area                   205,190 um2    203,260 um2    203,493 um2
Sign-off verdict                     pass           fail           pass
==================================== ============== ============== ==============

=============================================== ============ ============ ============
Figure (150 ps tree with the hook)              ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
=============================================== ============ ============ ============
Worst setup slack                               +0.616 ns    +4.503 ns    +4.935 ns
Total negative setup slack                      0            0            0
Worst hold slack                                +0.396 ns    +0.198 ns    +0.106 ns
Mean clock arrival at the registers, core_clk   2.878 ns     1.603 ns     1.067 ns
SRAM clock pins from the mean arrival           -0.277 to    -0.144 to    -0.101 to
                                                +0.123 ns    +0.064 ns    +0.030 ns
=============================================== ============ ============ ============

=============================================== =====================================
Figure                                          Value
=============================================== =====================================
Starting utilization, base outline              23.4% (156,531 um2, limit 48%)
Standard-cell area after routing                203,493 um2 (30.5% of the placeable area)
Router and KLayout DRC markers                  0 and 0
Core clock skew, registers                      0.219 ns
Port registers from the mean arrival            0.111 ns (window 0.5 ns)
Clock slew at the registers, typical            102 ps (limit 150 ps)
Power on the workload                           114.4 mW, of which 100.8 mW in the SRAMs
Static drop, fed at the met5 strap ends         0.80% (limit 3%)
Signal wire                                     1.45 m, 183,539 vias
=============================================== =====================================

::

    SIGNOFF PASS limpet_sfb-final: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at ss is again bank 0's update loop into its RAM's write
data. The worst hold path at ff runs from the port in_i[10] into the sample
register, with the input's minimum delay of 0.

The scanned final netlist is 15% larger than the base's (156,531 against
136,112 um2), more than the 9% that 48% over 44% allows, which only matters
while the base fills its outline as planned; it starts at 23.4% here.

What is estimated or unchecked
------------------------------

As for the base: SRAM paths rest on typical-only views with a 10% derate, the
drop is static, the crossing check is structural, and the SRAMs are black
boxes in DRC and LVS. Whether the layout tool's or OpenROAD's antenna model is
the better one for the SRAM pins was not settled; the layout now meets both.

The runs used the RTL of commit 0f06635 and the flows of commits df11f89,
57c6405 and 1603a1b (``make REV=final final handoff clock-report``, then
``signoff run signoff/limpet_sfb.toml -D variant=final -j 8 --record``).
