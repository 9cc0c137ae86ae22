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

Cells of the routed design by unit (run r03): direction A in blues (dark:
flit unpack, light: record formatter), direction B in greens, tag tracker
red, latency output orange, control purple, clock and repair buffers grey,
macros dark grey.

**Status: not signed off.** The design is routed to GDS by `make gds` and
has had a whole sign-off run on that layout (r03, SIGNOFF FAIL), with its
figures recorded in `runs/signoff.csv`. What fails stands in
`signoff/pending` with its figure: hold in the shift mode, static IR drop,
16 supply rail shorts at the macro tops, one slew pin pair at the core clock
mux, and the rtl check, which has not been diagnosed yet while equiv and the
gate-level runs pass. The RTL is frozen at commit 95d1f09; a later RTL
change needs a reason from a report, a review or a failing test, written in
its commit.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per flit per direction | at most 4.02 | 4.006 | bench, workload |
| Latency, last beat to last record, no bank contention | at most 14 cycles | 12 | bench, workload |
| Latency results dropped at 74% occupancy | 0 | 0 | bench, workload |
| Cells (planned about 50,000, D = 4) | at most 100,000 | 48,346 after synthesis | r01 |
| Starting utilization | 53% | 53.1% | r01 |
| Outline | 2:1, long edge north | 198.72 x 99.36 um die | r01 |
| Setup slack at SS, placed, ideal clocks | no worse than -47 ps | +110 ps | r01 |
| Setup slack at SS, routed, extracted, func | at least 0 | +24 ps | r03 |
| Hold slack at FF, func | at least 0 | +6 ps | r03 |
| Hold slack in shift | at least 0 | -238 ps at SS | r03, open |
| core_clk insertion delay at SS | at most 350 ps | 322 ps | r03 |
| core_clk skew at the registers, SS / FF | at most 80 ps | 71 / 35 ps | r03 |
| Trunk arrival window at the five gates, SS / FF | at most 30 ps | 15.3 / 12.3 ps | r03 |
| Core flops behind a regional gate | at least 85% | 87.9% | r03 |
| SLVT share of cells | at most 28% | 17.1% placed | CI run of commit 76b88d0 |
| Static IR drop per rail, 2.5 mW per macro | at most 3% | 13.2% | r03, open |
| DRC and LVS | clean | pass | r03 |
| Sign-off, both modes, SS and FF | SIGNOFF PASS | SIGNOFF FAIL | r03 |

Run r01 used the RTL of commit f408d64, run r02 that of commit d0fc8d8 and run r03 the frozen RTL of commit 95d1f09 with the flow of commit 76b88d0.
The block is flat, so its sign-off timing is its flat timing. Power and IR
drop rest on the SRAM's typical-only Liberty and are estimates.

Checks of our own that stand beside the sign-off command: the four-state
reset check (Icarus, on a Yosys-elaborated copy of the RTL, because Icarus 13
cannot parse the RTL's part-selects of indexed packed arrays; a missing
reset that a case default recovers is not caught there), the scan shift
simulation through all 16 chains, the SLVT share, the clock report, and the
floorplan and scan target check. Each is shown failing on planted faults
(`make own-faults floorplan-check-faults clock-report-fault`).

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

## Building and testing

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through placement with its own placement checks,
`signoff run --early` on the placed database, the floorplan and scan target
check with the faults that it must catch, the four-state check, the SLVT
share and the scan shift simulation. `make signoff` builds everything to GDS
from a clean checkout and runs the whole sign-off and every own check. `make model` runs the Murphi models
(outside CI; it needs the Debian package rumur).

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, and KLayout's
Python module for the layout pictures.
