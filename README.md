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

![placed layout](runs/placed.png)

Cells by unit after placement (run r01): direction A in blues (dark: flit
unpack, light: record formatter), direction B in greens, tag tracker red,
latency output orange, control purple, macros grey.

**Status: not signed off.** The design is synthesized, placed and checked at
placement. Clock tree, routing, GDS and the whole sign-off run are the next
stage. Open items stand in `signoff/pending`.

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
| Global-route overflow at placement | 0 | 0 | r01 |
| Core flops behind a regional gate | at least 85% | 87.9% | r01 |
| SLVT share of cells | at most 28% | 15.5% placed | r01 |
| core_clk insertion delay | at most 350 ps | not measured yet | |
| core_clk skew | at most 80 ps | not measured yet | |
| Trunk arrival window at the five gates | at most 30 ps | not measured yet | |
| Static IR drop per rail | at most 3% | not measured yet | |
| Sign-off, both modes, SS and FF | SIGNOFF PASS | not run yet | |

The block is flat, so its sign-off timing is its flat timing.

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

It runs the sign-off command's lock, design, bench and mutant checks, the
flow through placement with its own placement checks, `signoff run --early`
on the placed database, and the floorplan and scan target check together
with the faults that it must catch. `make model` runs the Murphi models
(outside CI; it needs the Debian package rumur).

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, and KLayout's
Python module for the layout pictures.
