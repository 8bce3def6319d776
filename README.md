# Limpet-SFB

Limpet-SFB is the overlap-add accumulator of the polyphase synthesis
filter bank in a multi-carrier satellite gateway transmitter. It takes
256-point complex frames from the channelizer's IFFT, multiplies each
sample by the eight taps of its branch of a 2,048-tap symmetric
prototype in four MAC lanes, accumulates the products in eight 256 x 32
SRAM banks through a commutating crossbar, and sends the completed sums
to the DAC interface as rounded 14-bit I/Q samples at 39.375 Msps. A
daisy-chained 8-bit register ring on its own 25 MHz clock controls it
and loads the prototype into a 512 x 32 coefficient SRAM.

The block is hardened flat in sky130hd at 78.75 MHz, with nine SRAMs, in
two revisions that share one outline and pin placement: `base`, and
`final`, which adds I/Q gain-phase and DC pre-correction on the output
path.

![Placed base revision](doc/images/placed_base.png)

The block is **not signed off**. The open items are listed in
`signoff/pending`.

## Targets and results

| Target | Required | Base | Final | From |
|---|---|---|---|---|
| Clock at ss_100C_1v60 | 12.70 ns | +1.248 ns setup slack, placed | +1.102 ns, placed | runs/base_placement_first.rst, runs/final_placement_first.rst |
| Throughput in and out | 39.37 Msps | 39.37 / 39.37 Msps | 39.37 / 39.37 Msps | bench run `workload` (sign-off `bench`) |
| Latency | at most 14 cycles | 8 cycles | 10 cycles | bench, all runs |
| Size | about 35,000 cells, at most 70,000 | 11,304 logic cells | 12,963 logic cells | runs/base_synthesis_first.rst |
| Starting utilization | 44% (base), at most 48% (final) | 20.6% (open) | 23.6% | runs/base_floorplan_fit.rst |
| Outline | about 2:1, west to east | 2,659 x 1,031 um die, 2.62:1 (open) | same | runs/base_floorplan_fit.rst |
| Mutants caught | 26 of 30, 14 of 20 in control | passed | | sign-off `mutants` on the RTL |
| Coverage | 90% of lines and branches | passed | | sign-off `coverage` on the RTL |

Figures at placement use placement wires and the SRAMs' typical
Liberty with a 10% derate, so they are estimates.

## Using the repository

The project needs the sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, the sky130A PDK in
`$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`, Python 3 and
GNU make. The synthesis, place-and-route, simulation and equivalence
tools that the flow calls, their versions and which one runs each step
are listed in [tools/README.rst](tools/README.rst); only the files in
tools/ name them.

The test command, which CI runs, is:

    make test

It runs the bench, the mutants and the design rules of both revisions on
the RTL, the flow of the base revision through global placement with its
stage checks, the equivalence proof, the early sign-off run and the
floorplan check, and the scan shift and reset checks of the placed
netlist. It ends with a line `N passed, N failed`.

Other targets take `REV=base` or `REV=final`:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist |
| `make fit` | fit report and outline |
| `make floorplan`, `make place-gp`, `make place` | floorplan with scan flip-flops, stitched global placement, detailed placement |
| `make picture` | placed layout picture |
| `make scan-sim`, `make reset-xcheck` | scan shift simulation and reset X check of a netlist |

## Documents

- doc/interface.rst: the interface specification, from which the bench
  and the model are written.
- doc/plan.rst: the design plan, with the schedule, units, floorplan and
  clocking.
- doc/design_review.rst: the review of the plan and what covers each case.
- doc/verification.rst and doc/test_scripts.rst: the testbench, its
  runs, and the scan and reset netlist checks.
- runs/: the table of runs (`runs/runs.csv`) and a record of each run that
  decided something.
