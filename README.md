# Limpet-SFB

Limpet-SFB is the overlap-add accumulator of the polyphase synthesis
filter bank in a multi-carrier satellite gateway transmitter, hardened
flat in sky130hd at 78.75 MHz with nine SRAMs. The last release is 1.1,
from commit 96a83ec (doc/release.rst), with four revisions: `base` and
`final`, and the ECO revisions `base_eco1` and `final_eco1`, which add an
I/Q swap control (`CONTROL.IQ_SWAP`) as a scripted functional ECO on the
routed layouts. The table below gives release 1.1's figures.

This commit carries release 2.0's work, which is not yet released: spare
cell clusters in every layout (doc/plan.rst, section Spare cells), and the
ECO 2 revisions `base_eco2` and `final_eco2`, which add a DAC format
select (`CONTROL.OFFSET_BINARY`) to the ECO 1 revisions as a metal-only
change made of those spares (flow/eco2/). In the workspace, `base`,
`final`, `base_eco1` and `final_eco1` rebuilt with spares pass the
sign-off command (runs/spare_cells.rst), and the ECO 2 revisions' state
is in runs/eco2.rst. The clean-clone `make signoff` of all six revisions
that makes a release has not been run for this commit.

The block is **not signed off** as a whole: two of the requirements'
floorplan targets, the starting utilization (20.4% against 44%) and the
aspect ratio (2.62:1 against about 2:1), are missed by every one of three
computed outlines and stay open in `signoff/pending`
(runs/base_outline_attempts.rst). The ECOs and the spares keep that
floorplan, so they leave both as they were.

The block takes 256-point complex frames from the channelizer's IFFT,
multiplies each sample by the eight taps of its branch of a 2,048-tap
symmetric prototype in four MAC lanes, accumulates the products in eight
256 x 32 SRAM banks through a commutating crossbar, and sends the
completed sums to the DAC interface as rounded 14-bit I/Q samples at
39.375 Msps. A daisy-chained 8-bit register ring on its own 25 MHz clock
controls it and loads the prototype into a 512 x 32 coefficient SRAM. The
two revisions share one outline and pin placement, and `final` adds I/Q
gain-phase and DC pre-correction on the output path. The ECO revisions
can exchange the I and Q of each completed sample before the output path
(doc/interface.rst, section I/Q swap).

![Routed base revision](doc/images/routed_base.png)

The netlist is a third of the 35,000 cells that the requirements
estimate, and the nine SRAMs alone set a larger outline than 44% allows
(doc/plan.rst, section Floorplan). The RTL is frozen from commit
0f06635, with the outline: a die of 2,659.26 x 1,030.88 um and a core of
2,639.02 x 1,009.12 um (2.62:1), in flow/outline.mk for both revisions.
The ECO revisions leave rtl/ as it is: the change is a patch in eco/,
applied to a copy, and the ECO's layout stages in flow/eco1/ edit the
release layouts (doc/plan.rst, section ECO 1: I/Q swap). The views for chip
integration are in views/, one folder for each revision
(doc/integration.rst).

## Targets and results

Figures come from the release 1.1 run, `make signoff` on a clean clone of
commit 96a83ec at 8 threads (runs/release_1_1_signoff.rst), unless the
last column names another source. The base and final figures equal those
of release 1.0's run (runs/release_signoff.rst). Port slacks are the
worst over the three corners, read from that run's timing tables by
`make port-budgets`.

| Target | Required | Base | Final | Base ECO 1 | Final ECO 1 | From |
|---|---|---|---|---|---|---|
| Setup, `core_clk` at ss_100C_1v60, 12.70 ns, 380 ps uncertainty | no negative slack | +0.806 ns | +0.844 ns | +0.803 ns | +0.836 ns | sign-off `slack` |
| Hold at ss, tt and ff, 50 ps uncertainty | no negative slack | +0.132 ns | +0.125 ns | +0.131 ns | +0.124 ns | sign-off `slack` |
| `ring_clk` at 25 MHz, asynchronous to `core_clk` | every crossing synchronized or qualified | 9 of 9 crossing items | 9 of 9 | 9 of 9 | 9 of 9 | sign-off `crossings` |
| Scan shift at 25 MHz on both clocks | no negative slack | setup +3.327 ns, hold +0.132 ns | +2.556 ns, +0.125 ns | +3.300 ns, +0.131 ns | +2.515 ns, +0.124 ns | sign-off `slack`, shift mode |
| West inputs, input delay 5.1 ns | no negative slack | setup +4.836 ns, hold +0.132 ns | +5.073 ns, +0.130 ns | +4.847 ns, +0.131 ns | +5.083 ns, +0.130 ns | `make port-budgets` |
| `in_ready`, output delay 5.1 ns | no negative slack | setup +5.492 ns, hold +0.446 ns | +5.539 ns, +0.435 ns | +5.485 ns, +0.447 ns | +5.533 ns, +0.436 ns | `make port-budgets` |
| East outputs, output delay 6.6 ns | no negative slack | setup +3.316 ns, hold +0.377 ns | +3.800 ns, +0.409 ns | +3.317 ns, +0.377 ns | +3.793 ns, +0.410 ns | `make port-budgets` |
| Ring inputs, input delay 18 ns | no negative slack | setup +19.861 ns, hold +0.176 ns | +19.859 ns, +0.144 ns | +19.855 ns, +0.178 ns | +19.853 ns, +0.145 ns | `make port-budgets` |
| Ring outputs, output delay 18 ns | no negative slack | setup +19.759 ns, hold +0.255 ns | +19.865 ns, +0.271 ns | +19.759 ns, +0.255 ns | +19.868 ns, +0.271 ns | `make port-budgets` |
| Throughput in and out | 39.4 Msps (4 lanes) | 39.37 / 39.37 Msps | 39.37 / 39.37 Msps | 39.37 / 39.37 Msps | 39.37 / 39.37 Msps | bench run `workload` |
| Latency | at most 14 cycles | 8 cycles | 10 cycles | 8 cycles | 10 cycles | bench, every run |
| Size | about 35,000 cells, at most 26,000 (locked ceiling) | 11,020 cells | 12,953 cells | 11,038 cells | 13,029 cells | sign-off `size` |
| Starting utilization | 44% (base), at most 48% (final) | 20.4% (open; best of three outlines) | 23.4% | release 1.0's floorplan | release 1.0's floorplan | floorplan check, `make outline-attempts` |
| Outline | about 2:1, long axis west-east | 2.62:1 (open; 2:1 only at 9.1% utilization) | base outline | base outline | base outline | floorplan check, `make outline-attempts` |
| Die area (locked goal) | at most 2,741,400 um2 | 2,741,378 um2 | 2,741,378 um2 | 2,741,378 um2 | 2,741,378 um2 | sign-off `goals` |
| Final outline and pins equal to the base | exactly | | outline, pins and pin order equal | | | sign-off `frozen` |
| ECO layout kept from release 1.0 | outline, pins, pin order, placement and clock tree | | | all kept; the two new flip-flops excepted | the same | sign-off `frozen` |
| ECO goals (signoff/base_eco1.toml, final_eco1.toml) | cells added at most 95; none removed, resized or moved; at most 900 nets rerouted | | | 75 added; 0, 0, 0; 515 nets | 86 added; 0, 0, 0; 690 nets | sign-off `goals` |
| Pin edges | input west, output east, ring north, nothing south | 108 ports on their edges | 108 ports on their edges | release 1.0's pins | release 1.0's pins | floorplan check; sign-off `frozen` |
| Routing layers | signals on met1 to met4, met5 only for the top's grid | 0 nets above met4; met5 holds only the `VDD` and `VSS` straps | same | 0 nets above met4 | 0 nets above met4 | sign-off `routing`, floorplan check |
| Static IR drop | at most 3% per rail, 8 mW per SRAM | 0.80% | 0.80% | 0.80% | 0.80% | sign-off `ir` |
| Full scan | every flip-flop on a chain | 2,457 on 9 chains | 2,714 on 9 chains | 2,459 on 9 chains | 2,716 on 9 chains | scan shift simulation; floorplan check (release 1.0) |
| Clock gating | throughout | 13 clock gates | 14 clock gates | 13 clock gates | 14 clock gates | synthesized netlist |
| Power (workload) | | 113.9 mW | 114.5 mW | 113.9 mW | 114.5 mW | sign-off `power` |
| Clock skew at the registers | within the sign-off window | 0.198 ns | 0.198 ns | 0.202 ns | 0.201 ns | sign-off `clocks` |
| DRC with the density rules, LVS, antennas | clean | clean | clean | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches | 100%, 99.5% | 100%, 99.5% | 100%, 99.5% | sign-off `coverage` |
| Outputs after reset | none unknown | none | none | none | none | reset X check |
| Hand-off views | read as integration reads them | every port with its arcs, insertion delay equal to the clock report | same | same | same | `make view-check`, `make wrapper-timing` |

The setup, hold, shift, power and IR-drop rows rest on the SRAMs'
typical-only Liberty (timed with a 10% derate) and on the 8 mW per SRAM
that the limits give, so they are estimates; no port budget path passes
through an SRAM.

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

It runs the lock check (the RTL and the limits against the locked
copies), the bench, coverage and design rules of all six revisions, the
ECO revisions' on the patched copies of the RTL (`make eco-sources`,
`make eco2-sources`), the mutants of `base`, `base_eco1` and `base_eco2`,
the bench of all six in the four-state simulator, the flow of the base
revision through global placement with its stage checks, the equivalence
proof, the early sign-off run and the floorplan check, the scan shift and
reset checks of the placed netlist, and the placement check with the
spare checks' faulty copies on the detailed placement. It ends with a
line `N passed, N failed`.

Other targets take `REV=base` or `REV=final`, those of the ECO 1
revisions `REV=base_eco1` or `REV=final_eco1`, and those of the ECO 2
revisions `REV=base_eco2` or `REV=final_eco2`:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist |
| `make fit` | fit report and outline |
| `make floorplan`, `make place-gp`, `make place` | floorplan with scan flip-flops, stitched global placement, detailed placement |
| `make cts`, `make route`, `make final` | clock tree, routing, filled layout and GDS |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode |
| `make signoff` | `base` and `final` from a clean build, then both ECO 1 revisions from their layouts, then both ECO 2 revisions from the ECO 1 layouts, through the sign-off command and the project's own checks |
| `make eco-sources`, `make eco2-sources` | the patched copies of the RTL, model and bench for the ECO 1 revisions (build/eco1/) and the ECO 2 revisions (build/eco2/) |
| `make eco-edit`, `make eco-route`, `make eco` | the ECO's edit of the layout it starts from, its incremental routing, and the ECO layout and GDS; for ECO 2 in metal and vias alone (flow/eco2/) |
| `make check-spares-fails`, `make picture-spares` | the spare checks on seven faulty copies of the placement, and a picture with the spare clusters highlighted |
| `make synthesis-compare` | the ECO revision's synthesized netlist compared with release 1.0's outside the changed cones |
| `make picture-eco` | picture of the ECO layout with the added cells and the touched nets highlighted |
| `make abstract-compare`, `make eco-paths` | the ECO abstract compared with release 1.0's, and the worst paths of the change before and after |
| `make picture`, `make picture-routed` | layout pictures |
| `make scan-sim`, `make reset-xcheck` | scan shift simulation and reset X check of a netlist |
| `make views` | hand-off views copied into views/<rev>/, where sign-off compares them with each build |
| `make view-check`, `make wrapper-timing` | the views read as integration reads them, and timed in a registered wrapper |
| `make clock-report`, `make port-budgets` | clock insertion delay per corner, and the port slacks of the last sign-off run |
| `make outline-attempts`, `make region-usage` | the three computed outlines, and the routed usage of each strip, gap and channel |
| `make equivalence` | equivalence proof of the placed netlist against the RTL |
| `make bench-4state` | the bench's runs in the four-state simulator |

## Documents

- doc/interface.rst: the interface specification, from which the bench
  and the model are written.
- doc/plan.rst: the design plan, with the schedule, units, floorplan and
  clocking.
- doc/design_review.rst: the review of the plan and what covers each case.
- doc/verification.rst and doc/test_scripts.rst: the testbench, its
  runs, and the scan and reset netlist checks.
- doc/integration.rst: notes for placing the block in the chip, and the
  hand-off views, which stand in views/.
- doc/release.rst: what releases 1.1 and 1.0 hold, their sign-off
  verdicts and their open items.
- eco/: the ECO's change to the RTL, the model and the bench, as patches
  that make applies to a copy.
- runs/: the table of runs (`runs/runs.csv`) and a record of each run that
  decided something.
