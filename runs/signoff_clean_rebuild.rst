Sign-off from a clean checkout
==============================

``make signoff`` was run on a fresh clone of commit a5ee271 with an empty
build folder, at 6 threads. It built both revisions from the RTL to GDS
and hand-off views, ran the sign-off command on each, and then the
project's own checks on each routed netlist. The whole run took 18
minutes, of which the two sign-off runs took 6.5 and 7.5 minutes.

::

   SIGNOFF PASS limpet_sfb-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS limpet_sfb-final: 31 passed; not applicable: rebuilt, levels, faults
   14 passed, 0 failed

The record check passed on both revisions, so the rebuilt layouts give
the figures recorded in runs/signoff.csv within 2%. The final revision's
frozen check holds its die, core, pins and pin order to the rebuilt base.

An earlier run of the same target, on commit 011ce92, failed two steps:
the final revision's reset X check (scan chain 1 still ended on a register
without a reset) and its record check (setup +0.337 ns against +0.616 ns
recorded). Both were fixed and recorded as runs/scan_chain_ends.rst
describes.

What stays open: the floorplan check passes only because the starting
utilization (20.4% against 44%) and the aspect ratio (2.62:1 against
about 2:1) are listed in signoff/pending. The DRC deck's density rules
were not checked, and the SRAMs are black boxes in DRC and LVS.
