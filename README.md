# Toyon-TLD

Toyon-TLD is the transaction-layer decoder for one x4 scale-up link of a
protocol analyzer. It takes both link directions as 256-byte flits on two
512-bit buses, one flit every four cycles per direction, finds up to four
transaction headers in each flit, restores each request's full address from
a mirror of the sender's per-stream address cache, and emits one 256-bit
record per header. Requests are entered into a tag table per direction, and
a response in the other direction gives a latency result on a 128-bit port.
It is one flat block, `toyon_tld`, in ASAP7 at 1.0625 GHz with eight
128 x 64 two-port SRAMs and a regionally gated clock trunk.

![routed layout](runs/eco.png)

Cells of the streamed design by unit (run r06): direction A in blues (dark:
flit unpack, light: record formatter), direction B in greens, tag tracker
red, latency output orange, control purple, clock and repair buffers grey,
macros dark grey.

**Status: SIGNOFF PASS in run r06, resumed at the ECO round.** Run r06, `make signoff` from a clean checkout of
commit f420878, gave SIGNOFF PASS in both modes at SS and FF, with every
check of our own passing, after its ECO round and everything after it were
rebuilt in the same checkout with commit ad19ada. That commit adds the ECO
round's supply step, because the first verdict failed grid and ir on three
scan clock route buffers with no supply net (`runs/r06_make_signoff.rst`).
It is therefore not one uninterrupted run from a clean checkout, and commit
b37d609, which connects those buffers where the tree step creates them, has
not been carried by a `make signoff` run. `signoff/pending` is empty. The
RTL is frozen at commit 95d1f09; a later RTL change needs a reason from a
report, a review or a failing test, written in its commit.

Release: 1.0, tag `v1.0`, with the figures of run r06 (commit ad19ada for
the ECO round, stream and sign-off; f420878 for the stages before it). The
sign-off command's release run gave SIGNOFF PASS (`runs/r06_release.rst`).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per flit per direction | at most 4.02 | 4.006 | r06, bench workload |
| Latency, last beat to last record, no bank contention | at most 14 cycles | 12 | r06, bench workload |
| Latency results dropped at 74% occupancy | 0 | 0 | r06, bench workload |
| Cells (planned about 50,000, D = 4) | at most 100,000 | 48,678 after synthesis, 62,162 streamed | r06 |
| Starting utilization | 53% | 53% | r06 |
| Outline, 2:1, long edge north | at most 20,000 um2 | 199.26 x 99.63 um, 19,852 um2 | r06 |
| Setup slack at SS, routed, extracted, func | at least 0 | +37.1 ps | r06 |
| Hold slack at FF, func | at least 0 | +14.3 ps | r06 |
| Hold slack in shift, SS / FF | at least 0 | +5.3 / +7.5 ps | r06 |
| core_clk insertion delay at SS | at most 350 ps | 314.7 ps | r06, trunk report on eco.odb |
| core_clk skew at the registers, SS / FF | at most 80 ps | 62.4 / 33.3 ps | r06, trunk report on eco.odb |
| Trunk arrival window at the five gates, SS / FF | at most 30 ps | 18.1 / 14.8 ps | r06, trunk report on eco.odb |
| Core flops behind a regional gate | at least 85% | 87.9% of 10,235 | r06 |
| SLVT share of cells | at most 28% | 15.7% | r06, streamed database |
| Static IR drop per rail, 2.5 mW per macro | at most 3% | 1.39% VSS, 1.31% VDD (8.7 mV) | r06 |
| Slew | at most 0.32 ns | 0.2951 ns | r06 |
| DRC and LVS | clean | pass | r06 |
| Sign-off, both modes, SS and FF | SIGNOFF PASS | SIGNOFF PASS | r06 |

Run r06's stages up to the routed and finished database ran on commit
f420878 with the frozen RTL of commit 95d1f09; its ECO round, stream,
sign-off, checks of our own and views ran on commit ad19ada. The block is
flat, so its sign-off timing is its flat timing. Power (62.0 mW at SS on
the workload, 27.4 mW of it in the macros) and IR drop rest on the SRAM's
typical-only Liberty and are estimates. The clock figures come from the
trunk report (`runs/r06_trunk_report.rst`) on the streamed database with
its own extraction.

Checks of our own that stand beside the sign-off command, each shown
failing on planted faults: the four-state reset check (Icarus on the
synthesized netlist with cell models from the kit's Liberty), the scan shift
simulation through all 16 chains, the SLVT share, the clock report and the
trunk arrival report, the floorplan and scan target check, and the bump
feed check (`make own-faults floorplan-check-faults clock-report-fault
trunk-report-fault bumps-check-fault`). In run r04 the scan shift check
failed on the routed netlist, which held fill cells and an ICGx5 without a
model; with the fix of commit f05a4cd it passes on the same database
(16 chains, 10,351 flops).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, reference model, SRAM model, Murphi models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Tcl hooks and settings for each stage, driven by make |
| `scripts/` | checks and reports of our own |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification (`interface.rst`, `plan.rst`), review, integration notes |
| `runs/` | run table, run records, layout pictures |

## Hand-off views

`make views` builds, from the streamed database `build/flow/eco.odb` and its
stream, the set for the chip team under `build/views/`: GDS, a LEF abstract
(supply pins on M9), Liberty timing models at SS and FF, the netlist with
and without supply pins, SPEF, and the `func` and `shift` SDC as written on
the routed layout. `make views-check` holds them against each other (ports,
directions and widths in netlist, LEF, Liberty, SPEF and GDS labels; each
LEF pin on its planned edge and layer; every model arc within 5 ps of full
timing of the routed layout at each corner), and `make views-check-faults`
shows it failing on a renamed pin, a moved pin, a shifted arc, slow delays
in the fast model, a missing view and an unreadable LEF. These ran on a copy
of run r04's streamed database (33 checks passed, 6 faults caught), and
inside run r06's `make signoff` on its streamed database, where the check
and its faults passed. The trunk arrival report is `make trunk-report`;
its r06 excerpt is `runs/r06_trunk_report.rst`.

## Building and testing

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through placement with its own placement checks,
`signoff run --early` on the placed database, the floorplan and scan target
check with the faults that it must catch, the four-state check, the SLVT
share and the scan shift simulation, and prints how many of these parts
passed and failed. `.ci/run` installs the Debian and Python packages that it
uses and runs with an empty HOME.

`make signoff` builds everything to GDS from a clean checkout, runs the
whole sign-off, which records its figures in `runs/signoff.csv`, and beside
it every check of our own with its planted faults and the hand-off views
with their check. Run r04 took four to five hours at 8 threads; an ECO
round that stops on DRT-1231 is now run again by make with the named
cell's nets cleared, instead of routing the whole design again in the same
session. Run r06 took 2 h 26 min to GDS (85 min of it in detailed routing) and
about 30 min more for the sign-off command, the checks and the views.
`make model` runs the Murphi models (outside CI; it needs the Debian package
rumur).

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Icarus Verilog,
Verilator, and KLayout's Python module for the views check and the layout
pictures.
