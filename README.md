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

Cells of the streamed design by unit (run r07): direction A in blues (dark:
flit unpack, light: record formatter), direction B in greens, tag tracker
red, latency output orange, control purple, clock and repair buffers grey,
macros dark grey.

**Status: signed off in run r07.** Run r07, `make signoff` in one
uninterrupted command from a clean checkout of commit 8619cee, gave SIGNOFF
PASS in both modes at SS and FF, with every check of our own and the views
check passing (`runs/r07_make_signoff.rst`). `signoff/pending` is empty.
The RTL is frozen at commit 95d1f09; a later RTL change needs a reason from
a report, a review or a failing test, written in its commit.

Release: 1.1, tag `v1.1`, with the figures and databases of run r07. The
sign-off command's release run on r07's build gave SIGNOFF PASS
(`runs/r07_release.rst`). Release 1.0 (tag `v1.0`) carried run r06, whose
figures r07 repeats exactly.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per flit per direction | at most 4.02 | 4.006 | r07, bench workload |
| Latency, last beat to last record, no bank contention | at most 14 cycles | 12 | r07, bench workload |
| Latency results dropped at 74% occupancy | 0 | 0 | r07, bench workload |
| Cells (planned about 50,000, D = 4) | at most 100,000 | 48,678 after synthesis, 62,162 streamed | r07 |
| Starting utilization | 53% | 53% | r07 |
| Outline, 2:1, long edge north | at most 20,000 um2 | 199.26 x 99.63 um, 19,852 um2 | r07 |
| Setup slack at SS, routed, extracted, func | at least 0 | +37.1 ps | r07 |
| Hold slack at FF, func | at least 0 | +14.3 ps | r07 |
| Hold slack in shift, SS / FF | at least 0 | +5.3 / +7.5 ps | r07 |
| core_clk insertion delay at SS | at most 350 ps | 314.7 ps | r07, trunk report on eco.odb |
| core_clk skew at the registers, SS / FF | at most 80 ps | 62.4 / 33.3 ps | r07, trunk report on eco.odb |
| Trunk arrival window at the five gates, SS / FF | at most 30 ps | 18.1 / 14.8 ps | r07, trunk report on eco.odb |
| Core flops behind a regional gate | at least 85% | 87.9% of 10,235 | r07 |
| SLVT share of cells | at most 28% | 15.7% | r07, streamed database |
| Static IR drop per rail, 2.5 mW per macro | at most 3% | 1.39% VSS, 1.31% VDD (8.7 mV) | r07 |
| Slew | at most 0.32 ns | 0.2951 ns | r07 |
| DRC and LVS | clean | pass | r07 |
| Sign-off, both modes, SS and FF | SIGNOFF PASS | SIGNOFF PASS | r07 |

Every figure in the table comes from run r07 at commit 8619cee, with the
frozen RTL of commit 95d1f09. The block is flat, so its sign-off timing is
its flat timing. Power (62.0 mW at SS on the workload, 27.4 mW of it in the
macros) and IR drop rest on the SRAM's typical-only Liberty and are
estimates. The clock figures come from the trunk report on the streamed
database with its own extraction; r07's report is line for line the
excerpt kept from r06 (`runs/r06_trunk_report.rst`).

Checks of our own that stand beside the sign-off command, each shown
failing on planted faults: the four-state reset check (Icarus on the
synthesized netlist with cell models from the kit's Liberty), the scan shift
simulation through all 16 chains, the SLVT share, the clock report and the
trunk arrival report, the floorplan and scan target check, and the bump
feed check (`make own-faults floorplan-check-faults clock-report-fault
trunk-report-fault bumps-check-fault`). All passed in run r07, the scan
shift check through 16 chains and 10,351 flops.

Open items, none of which fails a limit:

- Shift hold at SS is +5.3 ps; it lost 16 ps from global route to sign-off.
- The apb_clk and ts_clk balance chains leave residuals of about 45 ps at
  each corner.
- Six mutants stay alive, with the reasons in `runs/r04_tests.rst`.
- The SRAM has only a typical Liberty, so macro paths, power and IR drop
  are estimates.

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
in the fast model, a missing view and an unreadable LEF. In run r07's
`make signoff` the check passed on its streamed database, every arc within
2.4 ps (SS) and 2.2 ps (FF) of full timing, and caught all 6 faults. The
trunk arrival report is `make trunk-report`; its excerpt is
`runs/r06_trunk_report.rst`, which r07's report repeats line for line.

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
with their check. An ECO round that stops on DRT-1231 is run again by make
with the named cell's nets cleared. Run r07 took 3 h 13 min at 8 threads:
2 h 34 min to GDS (80 min of it in detailed routing, 50 min in the ECO
round with its second attempt) and 39 min for the sign-off command, the
checks and the views.
`make model` runs the Murphi models (outside CI; it needs the Debian package
rumur).

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Icarus Verilog,
Verilator, and KLayout's Python module for the views check and the layout
pictures.
