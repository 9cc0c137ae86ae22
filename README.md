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

Cells of the routed design by unit (run r02): direction A in blues (dark:
flit unpack, light: record formatter), direction B in greens, tag tracker
red, latency output orange, control purple, clock and repair buffers grey,
macros dark grey.

**Status: not signed off.** The design is routed to GDS and has had one
whole sign-off run (r02, run full1, SIGNOFF FAIL). What failed stands in
`signoff/pending` with its figure: hold in the shift mode, static IR drop,
16 supply rail shorts at the macro tops, one slew pin pair, and the
equivalence, RTL and gate-level checks, which compared a layout one RTL
change older than the netlist beside it. The RTL is frozen at commit
95d1f09; a later RTL change needs a reason from a report, a review or a
failing test, written in its commit.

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
| Setup slack at SS, routed, extracted, func | at least 0 | +39 ps | r02 (full1) |
| Hold slack at FF, func | at least 0 | +14 ps | r02 (full1) |
| Hold slack in shift | at least 0 | -246 ps at SS | r02 (full1), open |
| core_clk insertion delay at SS | at most 350 ps | 314 ps | r02 |
| core_clk skew at the registers, SS / FF | at most 80 ps | 61 / 33 ps | r02 |
| Trunk arrival window at the five gates, SS / FF | at most 30 ps | 15.4 / 12.4 ps | r02 |
| Core flops behind a regional gate | at least 85% | 87.9% | r02 |
| SLVT share of cells | at most 28% | 16.9% at global route | r02 |
| Static IR drop per rail, 2.5 mW per macro | at most 3% | 12.9% | r02 (full1), open |
| DRC and LVS | clean | pass | r02 (full1) |
| Sign-off, both modes, SS and FF | SIGNOFF PASS | SIGNOFF FAIL | r02 (full1) |

Run r01 used the RTL of commit f408d64 and run r02 that of commit d0fc8d8.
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
