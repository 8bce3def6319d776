Hand-off views of both revisions
================================

The abstract, the timing models and the constraints of both revisions
were read as chip integration reads them (``make view-check``) and timed
in a wrapper that registers every pin (``make wrapper-timing``). The
first reading failed on three faults of the views, all in how they were
written, none in the layouts.

Faults and fixes
----------------

Timing models from the layout tool's extraction. The functional models
gave ``core_clk`` an insertion delay 0.08 to 0.34 ns shorter than the
clock report of the same layout at the same corner:

::

    FAIL: ss_100C_1v60: core_clk insertion delay 2.708 to 3.207 ns in the Liberty, 2.936 to 3.530 ns in the clock report

Loading the hand-off SPEF into OpenROAD reproduced the model's range
exactly, so the model writer was right and the parasitics differed. On
the leaf clock nets the layout tool's extraction had 12 to 31% less
resistance and about 15% more capacitance than OpenROAD's with the same
rules files, and sign-off and the clock report use OpenROAD's. The
parasitics and models are now written by OpenROAD (tools/README.rst).

Driving cell in the clock report. The clock report read the functional
constraints with their ``sky130_fd_sc_hd__buf_4`` on every input, the
models were written without it, and the two then stood 0.12 ns apart at
ss. ``make clock-report`` now writes a second report without the driving
cells, against which the models are checked.

Supply pins in the timing models. OpenROAD's model writer gave ``VDD``
and ``VSS`` as signal inputs with no arcs and no capacitance, which a top
would see as unconstrained inputs. They are dropped from the models and
stay in the abstract.

Two more changes came from reading the views. The shift mode had no
model, so a top could time its scan paths only with the functional
arcs: each corner now has a shift model, written from the shift
constraints. And the abstract merged the met5 supply straps into one
obstruction over the block, which would have kept the top's met5 off the
whole block. The straps are the block's only met5 shapes, so that
obstruction is dropped and the straps stay as pins.

Result
------

``make view-check`` on the committed views of both revisions:

::

    ok: func ss_100C_1v60: core_clk insertion delay 2.817 to 3.411 ns in the Liberty, 2.817 to 3.411 ns in the clock report (-0.000, +0.000 ns), register mean 3.226 ns inside the Liberty's range, tolerance 0.10 ns
    ok: func ff_n40C_1v95: core_clk insertion delay 1.039 to 1.281 ns in the Liberty, 1.039 to 1.281 ns in the clock report (-0.000, -0.000 ns), register mean 1.205 ns inside the Liberty's range, tolerance 0.10 ns
    View check PASS: 6 views, 3 corners in each of 2 modes        (base)
    View check PASS: 6 views, 3 corners in each of 2 modes        (final)

================================= ================ ================
Figure                            Before           After
================================= ================ ================
Model against clock report, ss    -0.12 to -0.34   0.000 ns
Supply pins in the models         VDD, VSS         none
Shift-mode models                 none             3 per revision
met5 obstruction in the abstract  whole block      none
================================= ================ ================

Worst wrapper slack in ns (registers beside the pins, balanced to the
block's register mean):

======================= =============== =============== =============== ===============
Mode and corner         Base in         Base out        Final in        Final out
======================= =============== =============== =============== ===============
func, ss_100C_1v60      9.587 / 1.430   9.839 / 1.000   9.370 / 1.448   7.678 / 1.072
func, ff_n40C_1v95      11.465 / 0.477  11.506 / 0.295  11.328 / 0.424  10.783 / 0.321
shift, ss_100C_1v60     32.778 / 1.430  37.139 / 1.000  31.134 / 1.448  34.978 / 1.072
shift, ff_n40C_1v95     37.348 / 0.477  38.806 / 0.295  36.801 / 0.424  38.083 / 0.321
======================= =============== =============== =============== ===============

Each cell is setup / hold. ``make view-check-fails`` (a model without the
arcs of ``out_valid``, and a fast model holding the slow corner's values)
and ``make wrapper-timing-fails`` fail as they must. The sign-off
command's ``rebuilt`` check passed on both revisions (9 of 9 items)
against a fresh ``make handoff``.

The views were written by ``make views`` at commit 16eac8e from the
layouts of commit e17bfbc, and checked at that commit. They were written
again at commit 8c15369 without the layout tool's header line, and
passed the view check and the ``rebuilt`` check again. Not checked: the
models are read at one slew and load point, the wrapper's wires are those
of registers beside the pins, and the SRAM arcs inside the models rest on
their typical-only Liberty.
