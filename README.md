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

![routed layout](runs/routed.png)

Cells of the routed design by unit (run r04): direction A in blues (dark:
flit unpack, light: record formatter), direction B in greens, tag tracker
red, latency output orange, control purple, clock and repair buffers grey,
macros dark grey.

**Status: not signed off.** The last sign-off verdict is run r04's,
`make signoff` from a clean checkout of commit 2fd535d, whose ECO round
stopped on a router error (DRT-1231) and was resumed in the same checkout
with the ECO script of commit c280323. The sign-off command gave SIGNOFF
FAIL. Two rows stand in `signoff/pending` with r04's figures: hold in the
shift mode (49 endpoints, -226 ps at SS) and slew (33 pins, worst 0.3282
ns against 0.32). The fourth shift hold attempt balances the apb_clk and
ts_clk trees against the core tree in shift with a buffer chain at each
root; at global route of run r05 it gave +1.4 ps at SS and +13.5 ps at FF
(`runs/r05_shift_hold.rst`). Run r05, `make signoff` from a clean checkout
of commit 5fef9c9, was stopped in detailed routing, which converged
slowly at the flit pins, where the hold buffers of the flit inputs crowd
(`runs/r05_make_signoff.rst`). Two changes that it led to, the shift
sessions' port reference and a scan clock route, cut those buffers and
the routing demand in a trial, and no `make signoff` run has carried them
yet. The RTL is
frozen at commit 95d1f09; a later RTL change needs a reason from a report,
a review or a failing test, written in its commit.

Release: none yet. Release 1.0 waits for a `make signoff` run that closes
shift hold and slew.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per flit per direction | at most 4.02 | 4.006 | r04, bench workload |
| Latency, last beat to last record, no bank contention | at most 14 cycles | 12 | r04, bench workload |
| Latency results dropped at 74% occupancy | 0 | 0 | r04, bench workload |
| Cells (planned about 50,000, D = 4) | at most 100,000 | 48,678 after synthesis, 61,807 placed | r04 |
| Starting utilization | 53% | 53% | r04 |
| Outline, 2:1, long edge north | at most 20,000 um2 | 199.26 x 99.63 um, 19,852 um2 | r04 |
| Setup slack at SS, routed, extracted, func | at least 0 | +6.4 ps | r04 |
| Hold slack at FF, func | at least 0 | +6.0 ps | r04 |
| Hold slack in shift, SS | at least 0 | -226 ps, open (+1.4 ps at global route of r05) | r04 |
| core_clk insertion delay at SS | at most 350 ps | 322.1 ps | r04, trunk report on eco.odb |
| core_clk skew at the registers, SS / FF | at most 80 ps | 62.1 / 33.7 ps | r04, trunk report on eco.odb |
| Trunk arrival window at the five gates, SS / FF | at most 30 ps | 14.6 / 12.3 ps | r04, trunk report on eco.odb |
| Core flops behind a regional gate | at least 85% | 87.9% of 10,235 | r04 |
| SLVT share of cells | at most 28% | 15.7% | r04, routed database |
| Static IR drop per rail, 2.5 mW per macro | at most 3% | 1.80% (11.4 mV) | r04 |
| Slew | at most 0.32 ns | 0.3282 ns on 33 pins, open | r04 |
| DRC and LVS | clean | pass | r04 |
| Sign-off, both modes, SS and FF | SIGNOFF PASS | SIGNOFF FAIL | r04 |

Run r04's flow ran on commit 2fd535d with the frozen RTL of commit 95d1f09,
and its ECO round on commit c280323. The block is flat, so its sign-off
timing is its flat timing. Power (61.8 mW at SS on the workload, 27.4 mW of
it in the macros) and IR drop rest on the SRAM's typical-only Liberty and
are estimates. The clock figures come from the trunk report
(`runs/r04_trunk_report.rst`) on the streamed database with its own
extraction, read by the scripts of commit f05a4cd.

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
of run r04's streamed database (33 checks passed, 6 faults caught);
`make views` has not yet run inside a `make signoff` run. The trunk arrival
report is `make trunk-report`; its r04 excerpt is `runs/r04_trunk_report.rst`.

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
session. Run r05 was stopped in detailed routing after three hours.
`make model` runs the Murphi models (outside CI; it needs the Debian package
rumur).

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Icarus Verilog,
Verilator, and KLayout's Python module for the views check and the layout
pictures.
