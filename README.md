# Limpet-SFB

Limpet-SFB is the overlap-add accumulator of the polyphase synthesis
filter bank in a multi-carrier satellite gateway transmitter, hardened
flat in sky130hd. This is release 5.2 (doc/release.rst). It completes
ECO 3 in all nine revisions: the ring takes its view of the core reset in
one register, on the falling edge of `ring_clk`, and every ring register
reads that register. A core-owned write that meets a core reset is refused
with status 1 when `core_rst_n` falls at least 26 ns before the ring edge
that decides it, and accepted with status 0 and then abandoned by the
reset when it falls after the falling edge before that edge (less than
20 ns before it at the nominal period). A fall in between can have either outcome. Either way the
acknowledge, `RING_FLAGS` and `COEF_ADDR` agree. ECO 3's patch of the register bridge (eco/rtl_eco3.patch) and of
the bench's timing of a core reset (eco/bench_eco3.patch) are applied last
to a copy of every revision's sources, and each routed layout is edited
in metal and vias alone with seven to eleven of its spare cells
(flow/eco3/, runs/eco3.rst, runs/eco3_sample.rst). `make reset-window`
shows on each final layout that a fall of `core_rst_n` reaches exactly
one register through the view, on the falling edge, and refuses the
layout without it. `make reset-write-test` sweeps the fall over the ring
cycle before symbol 3 and across the deciding edge on all nine revisions.
The edit of release 5.1, without the sample register, is that of commit
85c12b6.

In a `make signoff THREADS=16` from a clean clone of commit 6bd9165
(runs/release_5_2_signoff.rst), 207 steps passed and none failed in 1
hour 7 minutes at most 5.41 GB, in five lanes side by side, and four
stayed open as listed. The sign-off command passed all nine revisions
(SIGNOFF PASS). The proofs from power-up that the response register's
inverted load condition changes no port now stay undecided at their limit
of 30 minutes in every revision and are listed open; on `base` a search of
up to 4 hours found the invariant after 2 hours 39 minutes
(proofs/README.rst).

Release 5.0 added `compact`: the function, clocks, ports, registers and
latency of the low-power fast grade `fast_lp` in five SRAMs instead of
nine, in an outline of its own. Logical banks b and b + 4 share one 512
x 32 SRAM, the bank clear is logical (a high-water mark for each bank,
reads above it give zero), and its patch (compact/rtl.patch, applied
after `fast_lp`'s) replaces the bank unit and its RAM wrapper by a bank
pair unit and its wrapper. Its die is 2,190.06 x 1,044.48 um, 2,287,474
um2 against the locked goal of 2,300,000 um2 and the other revisions'
2,741,378 um2, at 2.10:1. On the sustained workload it draws 56.7 mW by
sign-off's power check against the goal of 65.0 mW and `fast_lp`'s 90.5
mW, and 104.4 mW in continuous streaming by the project's own
measurement against `fast_lp`'s 143.4 mW by the same method. Its bench
passes at 50.000 Msps with a latency of 10 cycles, and a unit bench of
the pair unit refuses six faulty copies. Its locked limits now name only
its own SRAM for power, so sign-off judges its power, IR drop and power
goal.

Release 4.0 added `fast_lp`, the fast grade with the clock of each SRAM
gated to the cycles in which one of its ports is selected. On the
sustained workload it draws 90.5 mW against the fast grade's 125.3 mW
(runs/fast_lp_layout.rst), and 146.5 mW in continuous streaming,
measured over the workload run's stream window (runs/stream_power.rst).

The other revisions are `fast_lp`, the fast grade `fast` of release 3.0,
the function of `final_eco2` with `core_clk` at 100 MHz (10.00 ns), and
the six revisions of release 2.1 at 78.75 MHz, `base` and `final`, the
ECO 1 revisions `base_eco1` and `final_eco1`, which add an I/Q swap
control (`CONTROL.IQ_SWAP`) as a scripted functional ECO on those
layouts, and the ECO 2 revisions `base_eco2` and `final_eco2`, which add
a DAC format select (`CONTROL.OFFSET_BINARY`) in metal and vias alone,
made of the spare cells. Every one of them carries ECO 3 on top.

The iq_swap run's check that an `IQ_SWAP` change shows at the outputs
fails all three 10 ns revisions (`fast`, `fast_lp`, `compact`) at 5 of 40
seeds (9, 14, 18, 20 and 33), where the gaps of the source hide the
change. The committed seed passes, the bench is locked, and the miss is
listed in `signoff/pending`. The drawn mutant of `fast_lp` that release
4.0 left open (the coefficient store's read-back load held on) is now
caught by a unit test of the coefficient store on the `fast_lp` and
`compact` copies (`make coef-store-test-fails`). The block is **not
signed off** as a whole: two of the requirements' floorplan targets, the
starting utilization (20.4% against 44%) and the aspect ratio (2.62:1
against about 2:1), are missed by every one of three computed outlines of
the nine-SRAM revisions and stay open in `signoff/pending`
(runs/base_outline_attempts.rst). `compact` meets the aspect ratio
(2.10:1) and starts at 19.5% utilization in its own outline
(runs/compact_outline.rst).

The block takes 256-point complex frames from the channelizer's IFFT,
multiplies each sample by the eight taps of its branch of a 2,048-tap
symmetric prototype in four MAC lanes, accumulates the products in eight
256 x 32 SRAM banks through a commutating crossbar, and sends the
completed sums to the DAC interface as rounded 14-bit I/Q samples at
39.375 Msps (50 Msps in the fast grade). A daisy-chained 8-bit register ring on its own 25 MHz clock
controls it and loads the prototype into a 512 x 32 coefficient SRAM. The
revisions share one outline and pin placement, and `final` adds I/Q
gain-phase and DC pre-correction on the output path. The ECO 1 revisions
can exchange the I and Q of each completed sample before the output path
(doc/interface.rst, section I/Q swap), and the ECO 2 revisions can send
the samples in offset binary (section Offset binary).

![Routed base revision](doc/images/routed_base.png)

![Routed fast grade](doc/images/routed_fast.png)

![Routed low-power fast grade](doc/images/routed_fast_lp.png)

![Routed compact derivative](doc/images/routed_compact.png)

The netlist is a third of the 35,000 cells that the requirements
estimate, and the nine SRAMs alone set a larger outline than 44% allows
(doc/plan.rst, section Floorplan). The RTL is frozen from commit
0f06635, with the outline: a die of 2,659.26 x 1,030.88 um and a core of
2,639.02 x 1,009.12 um (2.62:1), in flow/outline.mk for every revision.
The ECO revisions leave rtl/ as it is: each change is a patch in eco/,
applied to a copy, and the ECO's layout stages in flow/eco1/ and
flow/eco2/ edit the layouts (doc/plan.rst, sections ECO 1: I/Q swap and
ECO 2: offset binary). The fast grade's patch is applied after ECO 2's,
and its constraints and flow settings are in constraints/fast/ and
flow/fast/ (doc/plan.rst, section Fast grade). The low-power grade's patch
follows the fast grade's, it shares the fast constraints, and its flow
settings are in flow/fast_lp/ (doc/plan.rst, section Power recovery). The views for chip integration are in views/, one
folder for each revision (doc/integration.rst).

## Targets and results

The first table gives every revision's sign-off with ECO 3, from the
release 5.2 run (runs/release_5_2_signoff.rst). Nets rerouted count
against each `[frozen]` start: the layout before ECO 3 in `base` and
`compact`, the release layout in the ECO 1 revisions and the ECO 1 layout
in the ECO 2 revisions, so they include ECO 1's or ECO 2's own. The
tables after it give each revision's fuller figures from the runs that
they name, which were made on the layouts before ECO 3. ECO 3's sample
register moved no setup slack by more than 3 ps, no hold slack by more
than 1 ps and no power by more than 0.01 mW against release 5.1
(runs/eco3_sample.rst), whose edit had moved them by at most 2 ps and
0.12 mW (runs/eco3.rst), so those tables hold within that; the crossing,
power and IR rows of `compact` and the crossing rows of the others give
the release 5.2 run.

| Revision | Sign-off | Setup at ss | Hold | Power, workload (tt) | IR drop | Cells | Crossings | Nets rerouted by the ECOs |
|---|---|---|---|---|---|---|---|---|
| `base` | PASS | +0.773 ns | +0.121 ns | 114.1 mW | 0.81% | 11,077 | 10 of 10 | 84 |
| `final` | PASS | +0.800 ns | +0.132 ns | 114.3 mW | 0.80% | 13,027 | 10 of 10 |  |
| `base_eco1` | PASS | +0.782 ns | +0.114 ns | 114.2 mW | 0.81% | 11,093 | 10 of 10 | 780 |
| `final_eco1` | PASS | +0.806 ns | +0.130 ns | 114.3 mW | 0.80% | 13,035 | 10 of 10 | 618 |
| `base_eco2` | PASS | +0.857 ns | +0.114 ns | 114.2 mW | 0.81% | 11,110 | 10 of 10 | 430 |
| `final_eco2` | PASS | +0.804 ns | +0.131 ns | 114.3 mW | 0.80% | 12,995 | 10 of 10 | 400 |
| `fast` | PASS | +0.409 ns | +0.114 ns | 125.3 mW | 0.87% | 14,801 | 10 of 10 |  |
| `fast_lp` | PASS | +0.467 ns | +0.125 ns | 90.5 mW | 0.63% | 14,776 | 10 of 10 |  |
| `compact` | PASS | +0.665 ns | +0.131 ns | 56.7 mW | 0.33% | 12,451 | 10 of 10 | 121 |

Figures come from the release 3.0 run, `make signoff` on a clean clone of
commit b43cfdc at 8 threads (runs/release_3_0_signoff.rst), unless the last
column names another source. The release 4.0 run gave the same layouts
(runs/release_4_0_signoff.rst). The six released layouts are those of
release 2.0 and 2.1, so their layout figures are the same as in those
releases. Port slacks are the worst over the three corners, read from
that run's timing tables by `make port-budgets`, and give setup, then
hold. The first table holds `base` and `final`, the second the four ECO
revisions, the third the fast grade. The fourth holds `fast_lp`, from its
sign-off run with `--record` on commit 9b26e6e and the project's checks on
that layout (runs/fast_lp_layout.rst). The fifth holds `compact`, from its
sign-off run with `--record` on commit 7da0405, the project's checks on
that layout and its own power and IR checks (runs/compact_layout.rst,
runs/own_power.rst).

| Target | Required | Base | Final | From |
|---|---|---|---|---|
| Setup, `core_clk` at ss_100C_1v60, 12.70 ns, 380 ps uncertainty | no negative slack | +0.775 ns | +0.802 ns | sign-off `slack` |
| Hold at ss, tt and ff, 50 ps uncertainty | no negative slack | +0.122 ns | +0.132 ns | sign-off `slack` |
| `ring_clk` at 25 MHz, asynchronous to `core_clk` | every crossing synchronized or qualified | 10 of 10 crossing items (release 5.2) | 10 of 10 | sign-off `crossings` |
| Scan shift at 25 MHz on both clocks | no negative slack | setup +3.301 ns, hold +0.122 ns | +3.060 ns, +0.132 ns | sign-off `slack`, shift mode |
| West inputs, input delay 5.1 ns | no negative slack | +4.917 ns, +0.123 ns | +4.898 ns, +0.136 ns | `make port-budgets` |
| `in_ready`, output delay 5.1 ns | no negative slack | +5.373 ns, +0.511 ns | +5.239 ns, +0.535 ns | `make port-budgets` |
| East outputs, output delay 6.6 ns | no negative slack | +3.362 ns, +0.393 ns | +3.598 ns, +0.414 ns | `make port-budgets` |
| Ring inputs, input delay 18 ns | no negative slack | +19.881 ns, +0.160 ns | +19.281 ns, +0.157 ns | `make port-budgets` |
| Ring outputs, output delay 18 ns | no negative slack | +19.707 ns, +0.232 ns | +18.877 ns, +0.282 ns | `make port-budgets` |
| Throughput in and out | 39.4 Msps (4 lanes) | 39.37 / 39.37 Msps | 39.37 / 39.37 Msps | bench run `workload` |
| Latency | at most 14 cycles | 8 cycles | 10 cycles | bench, every run |
| Size | about 35,000 cells, at most 26,000 (locked ceiling) | 11,020 cells | 12,953 cells | sign-off `size` |
| Starting utilization, the design's own cells | 44% (base), at most 48% (final) | 20.4% (open; best of three outlines) | 23.4% | floorplan check, `make outline-attempts` |
| Spare cells, apart from the utilization | a cluster within 200 um of every flip-flop | 42 clusters, 714 cells, 7,410 um2 (5.44%); farthest flip-flop 191.1 um | the same clusters (4.73%); 189.2 um | floorplan and placement checks |
| Outline | about 2:1, long axis west-east | 2.62:1 (open; 2:1 only at 9.1% utilization) | base outline | floorplan check, `make outline-attempts` |
| Die area (locked goal) | at most 2,741,400 um2 | 2,741,378 um2 | 2,741,378 um2 | sign-off `goals` |
| Final outline and pins equal to the base | exactly | | outline, pins and pin order equal | sign-off `frozen` |
| Pin edges | input west, output east, ring north, nothing south | 108 ports on their edges | 108 ports on their edges | floorplan check |
| Routing layers | signals on met1 to met4, met5 only for the top's grid | 0 nets above met4; met5 holds only the `VDD` and `VSS` straps | same | sign-off `routing`, floorplan check |
| Static IR drop | at most 3% per rail, 8 mW per SRAM | 0.80% | 0.80% | sign-off `ir` |
| Full scan | every flip-flop on a chain | 2,457 on 9 chains | 2,714 on 9 chains | scan shift simulation; floorplan check |
| Clock gating | throughout | 13 clock gates | 14 clock gates | synthesized netlist |
| Power (workload) | | 114.1 mW | 114.3 mW | sign-off `power` |
| `core_clk` skew at the registers, ff | within the sign-off window | 0.198 ns | 0.150 ns | `make clock-report` |
| DRC with the density rules, LVS, antennas | clean | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| Mutants caught, default draw | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | 100%, 100% | sign-off `coverage` |
| Outputs after reset | none unknown | none | none | reset X check |
| Hand-off views | read as integration reads them | every port with its arcs, insertion delay equal to the clock report | same | `make view-check`, `make wrapper-timing` |

| Target | Required | Base ECO 1 | Final ECO 1 | Base ECO 2 | Final ECO 2 | From |
|---|---|---|---|---|---|---|
| Setup, `core_clk` at ss | no negative slack | +0.782 ns | +0.808 ns | +0.853 ns | +0.805 ns | sign-off `slack` |
| Hold at ss, tt and ff | no negative slack | +0.115 ns | +0.130 ns | +0.114 ns | +0.131 ns | sign-off `slack` |
| `ring_clk` crossings | every crossing synchronized or qualified | 10 of 10 (release 5.2) | 10 of 10 | 10 of 10 | 10 of 10 | sign-off `crossings` |
| Scan shift, setup and hold | no negative slack | +3.294, +0.115 ns | +3.055, +0.130 ns | +3.290, +0.114 ns | +3.052, +0.131 ns | sign-off `slack`, shift mode |
| West inputs, 5.1 ns | no negative slack | +4.916, +0.115 ns | +4.885, +0.136 ns | +4.917, +0.114 ns | +4.884, +0.135 ns | `make port-budgets` |
| `in_ready`, 5.1 ns | no negative slack | +5.321, +0.525 ns | +5.203, +0.542 ns | +5.317, +0.525 ns | +5.207, +0.542 ns | `make port-budgets` |
| East outputs, 6.6 ns | no negative slack | +3.362, +0.392 ns | +3.596, +0.414 ns | +3.363, +0.392 ns | +3.598, +0.414 ns | `make port-budgets` |
| Ring inputs, 18 ns | no negative slack | +19.869, +0.163 ns | +19.285, +0.156 ns | +19.862, +0.165 ns | +19.284, +0.156 ns | `make port-budgets` |
| Ring outputs, 18 ns | no negative slack | +19.717, +0.229 ns | +18.879, +0.283 ns | +19.725, +0.227 ns | +18.880, +0.283 ns | `make port-budgets` |
| Throughput in and out | 39.4 Msps | 39.37 / 39.37 Msps | 39.37 / 39.37 Msps | 39.37 / 39.37 Msps | 39.37 / 39.37 Msps | bench run `workload` |
| Latency | at most 14 cycles | 8 cycles | 10 cycles | 8 cycles | 10 cycles | bench, every run |
| Size | at most 26,000 (locked ceiling) | 11,038 cells | 13,029 cells | 11,066 cells | 13,036 cells | sign-off `size` |
| Layout kept | ECO 1: outline, pins, pin order, placement and clock tree of its release layout; ECO 2: the same with base layers, of its ECO 1 layout | all kept; the two new flip-flops excepted | the same | all kept; the two used spare flip-flops excepted | the same | sign-off `frozen` |
| ECO goals (signoff/&lt;rev&gt;.toml) | ECO 1: at most 123 added, none removed, resized or moved, at most 900 nets rerouted; ECO 2: no cell added, removed, resized or moved, at most 400 nets rerouted | 110 added; 0, 0, 0; 709 nets | 115 added; 0, 0, 0; 562 nets | 0 added; 0, 0, 0; 294 nets | 0 added; 0, 0, 0; 348 nets | sign-off `goals` |
| Die, core and pins | release 1.0's | kept | kept | kept | kept | sign-off `frozen`; `make abstract-compare` |
| Static IR drop | at most 3% per rail | 0.81% | 0.80% | 0.81% | 0.80% | sign-off `ir` |
| Full scan | every flip-flop on a chain | 2,459 on 9 chains | 2,716 on 9 chains | 2,461 on 9 chains | 2,718 on 9 chains | scan shift simulation |
| Power (workload) | | 114.1 mW | 114.3 mW | 114.2 mW | 114.3 mW | sign-off `power` |
| DRC with the density rules, LVS, antennas | clean | clean | clean | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| Mutants caught, default draw | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Outputs after reset | none unknown | none | none | none | none | reset X check |
| Hand-off views | read as integration reads them | as for `base` | same | same | same | `make view-check`, `make wrapper-timing` |

| Target | Required | Fast | From |
|---|---|---|---|
| Setup, `core_clk` at ss_100C_1v60, 10.00 ns, 380 ps uncertainty | no negative slack | +0.406 ns (a clock gate's enable; the bank loop into `din0` +0.424 ns) | sign-off `slack`, `make path-classes` |
| Hold at ss, tt and ff, 50 ps uncertainty | no negative slack | +0.114 ns | sign-off `slack` |
| `ring_clk` at 25 MHz, crossings bounded by 10.0 ns | every crossing synchronized or qualified | 10 of 10 crossing items (release 5.2) | sign-off `crossings` |
| Scan shift at 25 MHz on both clocks | no negative slack | setup +2.806 ns, hold +0.114 ns | sign-off `slack`, shift mode |
| West inputs, input delay 5.1 ns (4.52 ns inside) | no negative slack | +2.256 ns, +0.173 ns | `make port-budgets` |
| `in_ready`, output delay 5.1 ns | no negative slack | +2.523 ns, +0.507 ns | `make port-budgets` |
| East outputs, output delay 6.6 ns (3.02 ns inside) | no negative slack | +1.487 ns, +0.302 ns (+0.835 ns without the output register region) | `make port-budgets`, runs/fast_routed.rst |
| Ring inputs and outputs, 18 ns | no negative slack | +19.264 ns, +0.172 ns; +19.308 ns, +0.408 ns | `make port-budgets` |
| Throughput in and out | at least 49.999 Msps (locked goal) | 50.000 / 50.000 Msps | bench run `workload`, sign-off `goals` |
| Latency | at most 14 cycles | 10 cycles | bench, every run |
| Size | at most 30,000 cells (locked ceiling) | 14,958 cells | sign-off `size` |
| Function | that of `final_eco2` | RTL proved equal register by register | `make fast-rtl-equivalence` |
| Outline, pins and pin order | the base layout's | equal | sign-off `frozen` |
| Die area (locked goal) | at most 2,741,400 um2 | 2,741,378 um2 | sign-off `goals` |
| Static IR drop | at most 3% per rail | 0.87% (`final_eco2` 0.80%) | sign-off `ir` |
| Power (workload) | | 125.3 mW (`final_eco2` 114.3 mW) | sign-off `power` |
| Full scan | every flip-flop on a chain | 2,718 on 9 chains | scan shift simulation |
| `core_clk` skew at ff | within the sign-off window | 0.073 ns at the registers, 0.104 ns with the RAM pins; bank loop launch at most 0.207 ns after its RAM's write clock (ss) | `make clock-report` |
| SRAM reads, half a period | estimate | at least 3.204 ns of access time tolerated at 10 ns | `make sram-reads` |
| DRC with the density rules, LVS, antennas | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| Mutants caught, default draw | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100%, 100% | sign-off `coverage` |
| Outputs after reset | none unknown | none | reset X check |
| Hand-off views | read as integration reads them | as for `base` | `make view-check`, `make wrapper-timing` |

| Target | Required | Low-power fast | From |
|---|---|---|---|
| Power (workload, tt_025C_1v80) | at most 100.0 mW (locked goal) | 90.5 mW: SRAM fixed 72.0, SRAM clock pins 4.6, other SRAM 0.1, cells 13.8 (`fast` 125.3 mW: 72.0, 36.2, 0.3, 16.7) | sign-off `power`, `make power-breakdown` |
| Power, continuous streaming | | 146.5 mW: SRAM fixed 72.0, SRAM clock pins 20.9, cells 53.3 | `make stream-power`, runs/stream_power.rst |
| Setup, `core_clk` at ss_100C_1v60, 10.00 ns, 380 ps uncertainty | no negative slack | +0.471 ns (correction; the bank loop into `din0` +0.635 ns, the SRAM gate enables +2.409 ns) | sign-off `slack`, `make path-classes` |
| Hold at ss, tt and ff, 50 ps uncertainty | no negative slack | +0.125 ns; at the macro inputs at least +0.168 ns at ff | sign-off `slack`, `make clock-report` |
| `ring_clk` at 25 MHz, crossings bounded by 10.0 ns | every crossing synchronized or qualified | 10 of 10 crossing items (release 5.2) | sign-off `crossings` |
| Scan shift at 25 MHz on both clocks | no negative slack | setup +2.196 ns, hold +0.125 ns | sign-off `slack`, shift mode |
| West inputs, input delay 5.1 ns (4.52 ns inside) | no negative slack | +1.880 ns, +0.181 ns | `make port-budgets` |
| `in_ready`, output delay 5.1 ns | no negative slack | +2.604 ns, +0.511 ns | `make port-budgets` |
| East outputs, output delay 6.6 ns (3.02 ns inside) | no negative slack | +1.510 ns, +0.273 ns | `make port-budgets` |
| Ring inputs and outputs, 18 ns | no negative slack | +19.259 ns, +0.161 ns; +18.500 ns, +0.310 ns | `make port-budgets` |
| Throughput in and out | at least 49.999 Msps (locked goal) | 50.000 / 50.000 Msps | bench run `workload`, sign-off `goals` |
| Latency | at most 14 cycles | 10 cycles | bench, every run |
| Size | at most 30,000 cells (locked ceiling) | 14,778 cells | sign-off `size` |
| Function | that of `fast` | RTL with the gates held open proved equal register by register and at every macro pin; each gate's enable proved equal to its macro's selects | `make fast-lp-rtl-equivalence`, `make fast-lp-enable-proof` |
| Outline, pins and pin order | the base layout's | equal | sign-off `frozen` |
| Die area (locked goal) | at most 2,741,400 um2 | 2,741,378 um2 | sign-off `goals` |
| Static IR drop | at most 3% per rail | 0.63% (`fast` 0.87%) | sign-off `ir` |
| Full scan | every flip-flop on a chain | 2,718 on 9 chains | scan shift simulation |
| `core_clk` skew at ff | within the sign-off window | 0.101 ns at the registers, 0.204 ns with the RAM pins; the gated RAM clocks up to 0.425 ns after the bank loop's launch (ss) | `make clock-report` |
| SRAM reads, half a period | estimate | at least 3.192 ns of access time tolerated at 10 ns | `make sram-reads` |
| Slew after detailed route | | no pin over 0.75 ns (`fast`: 65) | `make rc-routed`, runs/fast_parasitics.rst |
| DRC with the density rules, LVS, antennas | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| Mutants caught, default draw | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100%, 100% | sign-off `coverage` |
| Outputs after reset | none unknown | none | reset X check |
| Hand-off views | read as integration reads them | as for `base` | `make view-check`, `make wrapper-timing` |

| Target | Required | Compact | From |
|---|---|---|---|
| Power (workload, tt_025C_1v80) | at most 65.0 mW (locked goal) | 56.712 mW (release 5.2). The project's own measurement of the release 5.0 layout: 55.653 mW, SRAM fixed 40.000, SRAM clock pins 5.346, clock network 2.953, sequential 3.184, combinational and other SRAM 4.170 | sign-off `power` and `goals`; `make own-power`, runs/own_power.rst |
| Die area (locked goal) | at most 2,300,000 um2 | 2,287,474 um2 (2,190.06 x 1,044.48 um) | sign-off `goals` |
| Power, continuous streaming | | 104.399 mW: SRAM fixed 40.000, SRAM clock pins 27.581, cells and other SRAM 36.819 (`fast_lp` 143.393 mW by the same method) | `make own-power`, runs/own_power.rst |
| Outline | about 2:1 (1.8 to 2.2), long axis west-east | 2.10:1 | floorplan check, runs/compact_outline.rst |
| Starting utilization | reported | 19.5% of the core less macros and halos; 24.8% of the channel and slot | `make fit`, runs/compact_outline.rst |
| Setup, `core_clk` at ss_100C_1v60, 10.00 ns, 380 ps uncertainty | no negative slack | +0.665 ns (each pair's loop into `din0` at least +1.065 ns with at most 707 um of wire) | sign-off `slack`, `make path-classes` |
| Hold at ss, tt and ff, 50 ps uncertainty | no negative slack | +0.131 ns; at the macro inputs at least +0.431 ns at ff | sign-off `slack`, `make clock-report` |
| `ring_clk` at 25 MHz, crossings bounded by 10.0 ns | every crossing synchronized or qualified | 10 of 10 crossing items (release 5.2) | sign-off `crossings` |
| Scan shift at 25 MHz on both clocks | no negative slack | setup +2.499 ns, hold +0.133 ns | sign-off `slack`, shift mode |
| West inputs, input delay 5.1 ns | no negative slack | +1.742 ns, +0.146 ns | `make port-budgets` |
| `in_ready`, output delay 5.1 ns | no negative slack | +2.049 ns, +0.680 ns | `make port-budgets` |
| East outputs, output delay 6.6 ns | no negative slack | +1.799 ns, +0.239 ns | `make port-budgets` |
| Ring inputs and outputs, 18 ns | no negative slack | +19.736 ns, +0.133 ns; +19.524 ns, +0.296 ns | `make port-budgets` |
| Throughput in and out | at least 49.999 Msps (locked goal) | 50.000 / 50.000 Msps | bench run `workload`, sign-off `goals` |
| Latency | at most 14 cycles | 10 cycles (the fallback of latency 11 not needed) | bench, every run |
| Size | at most 30,000 cells (locked ceiling) | 12,346 cells | sign-off `size` |
| Function | that of `fast_lp` | the locked bench passes every run with `fast_lp`'s check counts; the pair unit bench passes and refuses six faulty copies; each SRAM gate's enable proved equal to its macro's selects | sign-off `bench`, `make pair-bench-fails`, `make compact-enable-proof` |
| Pins | the sides, order and layers of `fast_lp` | 106 signal pins equal | `make pin-compare` |
| Static IR drop | at most 3% per rail | 0.33% (release 5.2); by the project's own check 0.329% on the release 5.0 layout (0.524% in streaming) | sign-off `ir`; `make own-ir`, runs/own_power.rst |
| Full scan | every flip-flop on a chain | 1,962 on 9 chains | scan shift simulation |
| `core_clk` skew at ff | within the sign-off window | 0.082 ns at the registers, 0.153 ns with the RAM pins; the gated RAM clocks at most 0.401 ns after the register mean (ss) | `make clock-report` |
| SRAM reads, half a period | estimate | at least 2.898 ns of access time tolerated at 10 ns | `make sram-reads` |
| DRC with the density rules, LVS, antennas | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| Mutants caught, default draw | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100%, 100% | sign-off `coverage` |
| Outputs after reset | none unknown | none | reset X check |
| Hand-off views | read as integration reads them | as for `base` | `make view-check`, `make wrapper-timing` |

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

It runs the lock check (the RTL, the testbench and the limits against
the locked copies), the bench, coverage and design rules of all nine
revisions, the ECO revisions', both fast grades' and the compact
derivative's on the patched copies of the RTL (`make eco-sources`, `make
eco2-sources`, `make fast-sources`, `make fast-lp-sources`, `make
compact-sources`, and ECO 3's copies of them all, `make eco3-sources`),
the mutants of `base`, `base_eco1`, `base_eco2`,
`fast`, `fast_lp` and `compact`, the bench of the seven earlier revisions
and of `compact` in the four-state simulator, the unit benches of the
bank pair and the coefficient store with their faulty copies, the reset
write test on all nine revisions with its refusal of the frozen bridge, the
reset window of the base revision's synthesized netlist with its refusal
of the netlist without the sample register, the proof
of each of compact's SRAM gate enables with a faulty copy, the hand mutants, the SRAM model check, the proofs
of mutants from reset (the fast grade's among them) and the proofs from
reset and from power-up that must fail, the
equivalence of the fast RTL and the `final_eco2` RTL, the equivalence of
the `fast_lp` RTL with its SRAM gates held open and the fast RTL, the
proof of each SRAM gate's enable with its two faulty copies, the flow of
the base revision, both fast grades and the compact derivative through global placement with
its stage checks, the equivalence proof, the early sign-off run and the
floorplan check, the scan shift and reset checks of the placed netlists,
and the placement check with the spare checks' faulty copies on the
detailed placement. It ends with a line `N passed, N failed`, and took 10
minutes (50 passed, 0 failed) on a clean clone of commit 2375658 at 4
threads, with an empty home folder, beside another sign-off run. The proofs from power-up of the
response register are left out, since each now takes its whole limit of
30 minutes and stays open; `make signoff` runs them.

Other targets take `REV=base` or `REV=final`, those of the ECO 1
revisions `REV=base_eco1` or `REV=final_eco1`, those of the ECO 2
revisions `REV=base_eco2` or `REV=final_eco2`, and the flow, layout and
netlist targets also `REV=fast`, `REV=fast_lp` or `REV=compact`:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist |
| `make fit` | fit report and outline |
| `make floorplan`, `make place-gp`, `make place` | floorplan with scan flip-flops, stitched global placement, detailed placement |
| `make cts`, `make route`, `make final` | clock tree, routing, filled layout and GDS |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode |
| `make signoff` | `base` and `final` from a clean build, then both ECO 1 revisions from their layouts, then both ECO 2 revisions from the ECO 1 layouts, then the fast grade, the low-power fast grade and the compact derivative from their netlists, each ending with ECO 3, through the sign-off command and the project's own checks; in five lanes side by side, four of layouts with `THREADS`/4 threads each and one of the proofs from power-up (`make signoff THREADS=16`) |
| `make fast-sources`, `make route-eco` | the fast grade's patched copy of the RTL, model and bench (build/fast/), and its routed ECO stage |
| `make fast-lp-sources` | the low-power fast grade's patched copy (build/fast_lp/) |
| `make compact-sources` | the compact derivative's patched copy (build/compact/) |
| `make compact-enable-proof`, `make compact-enable-proof-fails` | proof that each of the compact derivative's five SRAM gates is enabled by the OR of its macro's selects, and the refusal of pair gates that open for writes only |
| `make pair-bench`, `make pair-bench-fails` | the bank pair unit bench at every pair index and three seeds, and its refusal of six faulty copies (tests/pair/) |
| `make coef-store-test`, `make coef-store-test-fails` | the coefficient store's read-back test on the `fast_lp` and `compact` copies, and its refusal of the read-back load held on |
| `make iq-swap-seeds-compact`, `make mutant-proofs-compact`, `make mutant-proofs-reach-compact` | the compact derivative's iq_swap run at seeds 1 to 40 (open: five seeds fail, see `signoff/pending`), the proofs of its drawn survivors and of the lost resets of a pair, and the proof from power-up of its response register (open, see below) |
| `make placed-power`, `make power-breakdown`, `make power-breakdown-fails` | the power of a placement on the workload's activity, the sign-off power by class and by unit, and the breakdown's refusal of two cut instance tables |
| `make stream-power`, `make stream-power-fails` | the power of the final layout over the workload run's stream window by class, with the whole workload computed again against the sign-off figure, and the refusal of six bad inputs |
| `make own-power`, `make own-power-fails`, `make own-ir`, `make own-ir-fails` | the project's own power of the final layout over the whole workload and its stream window, from the simulator's activity of the final netlist, by class with the power goal, and its own static IR drop of both nets (`OWN_DEF`, `OWN_SIGNOFF`; runs/own_power.rst), held to sign-off's figures on `fast_lp`; the refusal of a half net table, a whole-run activity file as the window's and a netlist with an output bit held low, and of a supply source off its strap |
| `make iq-swap-seeds-fast-lp` | the low-power fast grade's iq_swap run at seeds 1 to 40 (open: five seeds fail, see `signoff/pending`) |
| `make mutant-proofs-fast-lp`, `make mutant-proofs-reach-fast-lp`, `make mutant-proofs-fast-lp-fail`, `make mutant-proofs-open-fast-lp` | the proofs of the low-power fast grade's drawn survivors, their refusal of a changed completion flag, and the proof of the read-back survivor, which stays undecided; the response register's proof from power-up is open, as in every revision |
| `make path-classes`, `make sram-reads` | the worst path of each class at placement or on the final layout, and the access time that each SRAM's half-cycle reads tolerate |
| `make iq-swap-seeds` | the fast grade's iq_swap run at seeds 1 to 40 (open: five seeds fail, see `signoff/pending`) |
| `make eco-sources`, `make eco2-sources` | the patched copies of the RTL, model and bench for the ECO 1 revisions (build/eco1/) and the ECO 2 revisions (build/eco2/) |
| `make eco-edit`, `make eco-route`, `make eco` | the ECO's edit of the layout it starts from, its incremental routing, and the ECO layout and GDS; for ECO 2 in metal and vias alone (flow/eco2/) |
| `make eco3-sources`, `make eco3-synth`, `make eco3-edit`, `make eco3-route` | ECO 3's patched copy of each family of sources (build/eco3/), which the design files name; the revision's RTL with the mended bridge synthesized in its own way; ECO 3's edit of the revision's layout with spare cells, and its incremental routing (flow/eco3/); `make final` and `make eco` end with them |
| `make unmended`, `make unmended-parasitics` | the revision's layout before ECO 3 (build/flow/&lt;rev&gt;/unmended/), and sign-off's extraction of it alone, which the ECO 1 and ECO 2 edits time their changes with |
| `make reset-window`, `make reset-window-fails` | the registers that a fall of `core_rst_n` reaches through the ring's view of the core reset, which must be the sample register alone, on the falling edge, and the least time before that edge at which it does, on the final layout with the last sign-off run's parasitics at ss and ff; and the refusal of the layout before ECO 3, which has no such path, and of the layout with the view's loads given back to the synchronizer |
| `make reset-window-netlist`, `make reset-window-netlist-fails` | the same on the revision's synthesized netlist with ECO 3, without a layout, and its refusal without the sample register |
| `make reset-write-test`, `make reset-write-test-fails` | core-owned writes that meet the assertion of `core_rst_n` before symbol 3 and across the deciding edge, on the RTL of all nine revisions (tests/reset_write/), and the test's refusal of the frozen bridge of rtl/ |
| `make check-spares-fails`, `make picture-spares` | the spare checks on eight faulty copies of the placement, and a picture with the spare clusters highlighted |
| `make synthesis-compare` | the ECO 1 revision's synthesized netlist compared with that of its release revision outside the changed cones |
| `make picture-eco` | picture of the ECO layout with the added cells or used spares and the touched nets highlighted |
| `make abstract-compare`, `make eco-paths` | the ECO abstract compared with release 1.0's, and the worst paths of the change before and after, against the layout that the ECO edits |
| `make picture`, `make picture-routed` | layout pictures |
| `make scan-sim`, `make reset-xcheck` | scan shift simulation and reset X check of a netlist |
| `make views` | hand-off views copied into views/<rev>/, where sign-off compares them with each build |
| `make view-check`, `make wrapper-timing` | the views read as integration reads them, and timed in a registered wrapper |
| `make clock-report`, `make port-budgets` | clock insertion delay per corner, and the port slacks of the last sign-off run |
| `make rc-correlation`, `make rc-routed` | the layer parasitics fitted to the sign-off extraction at ss, and the estimates before routing against the extraction of the detailed route, net by net for the nets over the slew limit, or the extraction of the detailed route alone (build/rc/<rev>/, runs/fast_parasitics.rst) |
| `make outline-attempts`, `make region-usage` | the three computed outlines, and the routed usage of each strip, gap and channel |
| `make pin-compare`, `make pin-compare-fails` | the pins of a layout against the low-power fast grade's final layout by side, order and layer, and the comparison's refusal of two swapped input pins |
| `make equivalence` | equivalence proof of the placed netlist against the RTL |
| `make fast-rtl-equivalence`, `make fast-rtl-equivalence-fails` | proof that the fast grade's RTL equals the final_eco2 RTL, register by register, and its refusal of a fast copy whose saturating add tests the wrong augend bit for overflow |
| `make fast-lp-rtl-equivalence`, `make fast-lp-enable-proof`, `make fast-lp-enable-proof-fails` | proof that the fast_lp RTL with its SRAM clock gates enabled equals the fast RTL, proof that each SRAM gate is enabled by the OR of its macro's selects, and the refusal of two faulty gate enables |
| `make bench-4state` | the bench's runs in the four-state simulator |
| `make hand-mutants`, `make hand-mutants-fails` | hand-made RTL mutants (five of the exact cycle of a control change, two of the command address at other clocks, six of the block's SRAM use), each failing its bench run with its listed error, and the check's refusal of a copy that survives |
| `make mutant-draws` | the sign-off mutant draws of every revision at the seeds of doc/verification.rst, with the table of caught and survivors |
| `make mutant-proofs`, `make mutant-proofs-final`, `make mutant-proofs-eco`, `make mutant-proofs-fail` | proofs from reset that a drawn mutant changes no port (proofs/README.rst), and the same proofs failing on a mutant that does |
| `make mutant-proofs-reach`, `make mutant-proofs-reach-eco` | the proof from power-up of the response register's load condition, in `base` and `final`, and in the ECO revisions; undecided at the limit since the sample register, and open (`signoff/pending`, `mutant_proofs_reach`) |
| `make bench-clocks` | the bench's runs of the six released revisions at core 10 ns with ring 40 ns and at core 12.7 ns with ring 30 ns, and of the fast grade at core 12.7 ns with ring 40 ns (build/bench_clocks/) |
| `make mutant-proofs-fast`, `make mutant-proofs-reach-fast`, `make mutant-proofs-fast-fail` | the proofs of the fast grade's drawn survivors on its RTL copy, the response register's proof from power-up (open), and their refusal of a completion flag that a hit changes |
| `make sram-models-check` | the SRAM models' start and collision words against two seeds, and their usage rules |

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
- doc/release.rst: what releases 5.2, 5.1, 5.0, 4.0, 3.0, 2.1, 2.0, 1.1 and 1.0 hold, their
  sign-off verdicts and their open items.
- eco/: the ECOs' changes to the RTL, the model and the bench, as patches
  that make applies to a copy (ECO 3's last, to every revision's copy); fast/: the fast grade's patch, applied
  after them; fast_lp/: the low-power grade's patch, applied after the
  fast grade's; compact/: the compact derivative's patch, applied last.
- tests/: the unit benches of the bank pair and the coefficient store,
  the reset write test, and the hand mutants and tap sets of the block
  bench.
- proofs/: the proofs of drawn mutants from reset and from power-up, and
  their results.
- runs/: the table of runs (`runs/runs.csv`) and a record of each run that
  decided something.
