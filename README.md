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

![routed layout](runs/layout.png)

Routed layout of run r09 drawn from the streamed GDS by `make layout-picture`:
the M8 (blue) and M9 (red) supply mesh over the signal wiring of M2 to M7
in light tints, the eight register file macros as hatched outlines in
pairs along the south edge with the channels between them, and the M5
(orange) and M7 (purple) pin field along the north edge.
`runs/layout_north.png` shows 10 um of that edge at its centre.
`runs/eco.png` is a placement plot of the same database, drawn from the
cell boxes by unit: direction A in blues, direction B in greens, tag
tracker red, latency output orange, control purple, clock and repair
buffers grey, macros dark grey.

**Status: signed off in run r09.** Run r09, `make signoff` in one
uninterrupted command from a clean checkout of commit ca70655 with the
locked limits beside it, gave SIGNOFF PASS in both modes at SS and FF, and
every check of our own, the views check and every planted fault passed;
make exited 0 (`runs/r09_make_signoff.rst`). Its databases equal those of
run r08 byte for byte at every stage, so every figure of r08 stands.
`signoff/pending` is empty. The RTL is frozen at commit 95d1f09; a later
RTL change needs a reason from a report, a review or a failing test,
written in its commit. The one change since, at commit 76718b6, is in the
logic of D below 4. Run r12 (`runs/r12_d_below_4.rst`) rebuilt the layout
by make on it: the sign-off command gave SIGNOFF PASS, 29 passed, its rtl
check proved the changed RTL equal to the routed netlist, and every figure
that `runs/signoff.csv` records came out equal to run r09's.

Release: 1.2.1, tag `v1.2.1`, with the figures and databases of run r09.
The sign-off command's release run on r09's build gave SIGNOFF PASS, 29
passed (`runs/r09_release.rst`). The two counts differ by one check:
`record`, which compares `runs/signoff.csv` with the run's figures, is not
applicable in `make signoff`, which writes that file, and passes in the
release run. Both compared the lock and passed it. Release 1.2 (tag
`v1.2`) carried run r08, whose trunk report failed its branch table in the
run and passed only when run again after a fix; 1.2.1 hands off the same
layout with a run that passed whole. Releases 1.0 and 1.1 carried runs r06
and r07, whose clones had no lock beside them, so their counts (27 in
`make signoff`, 28 in the release run) list lock as not applicable.

## ECO 1 and release 1.3

Release 1.3 will be the layout of 1.2.1 plus ECO 1, which adds the counter
freeze of the interface's revision 2 (COMMAND bit 1, STATUS bit 1, ID
0x544C_0204) and mends the read data crossing of 1.2.1 (R31), so that a
core reset during a TIME_LOW or counter read no longer changes the read
data while the APB side loads it. The frozen design's RTL, bench, model,
constraints and flow stay as in 1.2.1, so make still builds 1.2.1's
database. The change is in `eco/`: patches to the RTL, model, bench and
`design.json`, the patch table generator `eco/cone_copy.py`, and the stages
`eco/eco1.tcl` (the changed registers' cones copied into the routed
database, placed with every old cell locked, functional repair and
incremental routing) and `eco/eco1_shift.tcl` (shift hold), which clear
ahead of routing the nets of `eco/eco1_clear.txt` (`eco/route_clear.tcl`).
The plan note is `doc/eco1.rst`, its sign-off configuration
`signoff/toyon_tld_eco1.toml`.

`runs/eco1/layout.png` is the ECO's routed layout, drawn the same way from
its stream.

**Status of 1.3: not released, not signed off.** Run r11
(`runs/r11_eco1.rst`) ran `make signoff` at commit 856debd in a clone
whose frozen flow and ECO stages make had built at earlier commits with
the same inputs, so it is not yet the one run from a clean checkout that
release 1.3 needs. The frozen design gave SIGNOFF PASS, 28 passed, with
run r09's figures. The ECO's configuration gave SIGNOFF OPEN: every check
passed but the ECO's own goal on rerouted nets, 785 against the 720 that
the plan note derived before the run, which stands in `signoff/pending`.
Every check of our own and the ECO's views passed. Run r12 rebuilt ECO 1
by make on the RTL of commit 76718b6 with run r11's cell and net counts,
and the sign-off command's rtl check proved the patched copy of that RTL
equal to the ECO's routed netlist (`runs/r12_d_below_4.rst`). ECO 1 in run
r11:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per flit per direction | at most 4.02 | 4.006 | r11, patched bench, workload |
| Latency, last beat to last record | at most 14 cycles | 12 | r11, patched bench, workload |
| Latency results dropped at 74% occupancy | 0 | 0 | r11, patched bench, workload |
| Setup slack at SS, func | at least 0 | +10.0 ps | r11 |
| Hold slack at FF / SS, func | at least 0 | +9.9 / +21.6 ps (estimate) | r11 |
| Hold slack in shift, SS / FF | at least 0 | +6.6 / +8.8 ps | r11 |
| core_clk insertion delay at SS | at most 350 ps | 324.9 ps | r11, trunk report on eco1.odb |
| Skew, SS / FF | at most 80 ps | 69.4 / 38.3 ps over 10,253 sinks | r11, trunk report on eco1.odb |
| Trunk arrival window, SS / FF | at most 30 ps | 16.2 / 13.2 ps | r11, trunk report on eco1.odb |
| Core flops behind a regional gate | at least 85% | 87.9% of 10,237 | r11 |
| SLVT share | at most 28% | 15.7% | r11 |
| Static IR drop, VDD | at most 3% | 1.60% (estimate) | r11 |
| Cells added, removed, resized / nets rerouted | at most 360, -, 60 / 720 | 292, 150, 0 / 785 (missed) | r11 |
| DRC and LVS | clean | pass | r11 |

Open for 1.3:

- The goal on rerouted nets is missed (785 against 720). The stages name
  584 nets, 72 of them D nets that the stage clears ahead of routing
  because the router stopped three times on DRT-1231 in that column, and
  detailed routing rips up 201 neighbours. ECO 1 is not signed off on
  this item.
- No `make signoff` from a clean checkout of one commit has run with the
  ECO, so 1.3 is not released.
- The test of the read data repair cannot see the fault at every reset
  offset (`runs/r11_eco1.rst`), and the ECO bench does not time exactly a
  COMMAND write whose request waits for the previous handshake, does not
  exercise the silicon case of cycle A one cycle late, and has no boundary
  test of the parity counters.
- Seven mutants survive on the patched RTL: the six of 1.2.1 and
  `u_enable.tag_enable` stuck at 0 in the tag region's recent term, drawn
  for the first time in run r11, which has no better test yet.
- The ECO's wiring reaches M7 (3 um), where run r10's stayed on M2 to M6.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, cycles per flit per direction | at most 4.02 | 4.006 | r09, bench workload |
| Latency, last beat to last record, no bank contention | at most 14 cycles | 12 | r09, bench workload |
| Latency results dropped at 74% occupancy | 0 | 0 | r09, bench workload |
| Cells (planned about 50,000, D = 4) | at most 100,000 | 48,678 after synthesis, 62,052 streamed | r09 |
| Starting utilization | 53% | 53% | r09 |
| Outline, 2:1, long edge north | at most 20,000 um2 | 199.26 x 99.63 um, 19,852 um2 | r09 |
| Setup slack at SS, routed, extracted, func | at least 0 | +10.6 ps (macro paths within it: estimate) | r09 |
| Hold slack at FF, func | at least 0 | +12.0 ps, at a cache macro input (estimate) | r09 |
| Hold slack at SS, func | at least 0 | +21.8 ps, at a cache macro input (estimate) | r09 |
| Hold slack in shift, SS / FF | at least 0 | +4.3 / +12.0 ps (FF at a cache macro input: estimate) | r09 |
| core_clk insertion delay at SS | at most 350 ps | 324.8 ps | r09, trunk report on eco.odb |
| core_clk skew at the registers and register file clock pins, SS / FF | at most 80 ps | 69.4 / 38.3 ps | r09, trunk report on eco.odb |
| Trunk arrival window at the five gates, SS / FF | at most 30 ps | 16.3 / 13.2 ps | r09, trunk report on eco.odb |
| Core flops behind a regional gate | at least 85% | 87.9% of 10,235 | r09 |
| SLVT share of cells | at most 28% | 15.7% | r09, streamed database |
| Static IR drop per rail, 2.5 mW per macro | at most 3% | 1.60% VDD (10.1 mV), 1.35% VSS (estimate) | r09 |
| Power at SS on the workload | none | 62.0 mW, 27.4 mW of it in the macros (estimate) | r09 |
| Slew | at most 0.32 ns | 0.2946 ns | r09 |
| DRC and LVS | clean | pass | r09 |
| Sign-off, both modes, SS and FF | SIGNOFF PASS | SIGNOFF PASS, 28 passed | r09 |

Every figure in the table comes from run r09 at commit ca70655, with the
frozen RTL of commit 95d1f09, and equals run r08's. Those that the sign-off
command records equal run r12's as well. The block is flat, so its
sign-off timing is its flat timing. A figure marked estimate rests on
the register file's typical-only Liberty: a path through a macro, the
macros' power, or their current in the IR analysis. The macro checks carry
the derates of the plan (Memories). The clock figures come from the trunk
report on the streamed database with its own extraction,
`runs/r09_trunk_report.txt` as written.

Checks of our own that stand beside the sign-off command, each shown
failing on planted faults: the four-state reset check (Icarus on the
synthesized netlist with cell models from the kit's Liberty), the scan shift
simulation through all 16 chains, the SLVT share, the clock report and the
trunk arrival report (with the register file clock pins and the branch
lengths), the floorplan and scan target check, the bump feed check, the
views check and the layout picture (`make own-faults
floorplan-check-faults clock-report-fault trunk-report-fault
bumps-check-fault views-check-faults layout-picture-fault`). All passed in
run r09; the scan shift check ran through 16 chains and 10,351 flops.
`make shift-hold-report` and `make clock-edge-report` give the shift hold
buffers and the block's response to a slower clock edge at its pins (see
the integration notes).

Open items, none of which fails a limit:

- Release 1.2.1 has a fault in the read data crossing (R31 of the design
  review): a core reset that starts during a TIME_LOW or counter read, after
  the core side's acknowledge, makes the core side take the access again
  and reload the read data while the APB side loads it without a
  synchronizer, so a read that completes normally can return a value that
  never existed. ECO 1 mends it for release 1.3.
- Setup at SS is +10.6 ps, 26.5 ps less than r07's, on the flit unpack's
  `beat_valid` to `pass_header` paths of direction A.
- Shift hold at SS is +4.3 ps (`control_rst` to the core reset
  synchronizer). It does not move with the clock edge at the pins, but no
  flat timing of several copies at a chip level has been run.
- The apb_clk and ts_clk balance chains leave residuals of about 45 ps at
  each corner.
- Seven mutants stay alive in the draw of the current RTL (run r12): the
  six of `runs/r04_tests.rst`, with their reasons, and `u_enable.tag_enable`
  stuck at 0 in the tag region's recent term, which has no better test yet.
- The SRAM has only a typical Liberty, so macro paths, power and IR drop
  are estimates, and its checks carry derates taken from the kit's flops.
- The drop of the worst IR point from r04 (11.4 mV) to r06 (8.73 mV) is
  only partly explained, because r04's reports were not kept
  (`runs/r08_make_signoff.rst`).
- The views' input setup and hold do not follow input slew; the chip must
  add the margins listed in the integration notes.
- A build with D below 4 is simulated only by `make bench-d2`, at D = 2,
  with the one `second_pass` test and no coverage or mutant run; D = 3 is
  not simulated, and neither is synthesized (`doc/plan.rst`, "D below 4").
  ECO 1's patched model carries the same rules with its timed counts, and
  is not run at D = 2.
- The test has no flit with a sequence error dropped in c + 6 or c + 7
  after a two-pass flit, where a sequence clear raised by the dropped flit
  would change the cycle of the other table's clear. The interface notes
  do not give the cycle of a dropped flit's counts (the RTL and ECO 1's
  model make them in its cycle 0 plus 3).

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
| `eco/` | ECO 1: patches to the frozen sources, patch table generator, ECO stages, clear list, make targets |
| `runs/` | run table, run records, layout pictures |

## Hand-off views

`make views` builds, from the streamed database `build/flow/eco.odb` and its
stream, the set for the chip team under `build/views/`: GDS, a LEF abstract
(supply pins on M9), eight Liberty timing models (late and early, for
`func` and `shift`, at SS and FF), the netlist with and without supply
pins, SPEF, and the `func` and `shift` SDC as written on the routed layout.
The chip reads each late model with `read_liberty -max` and its early model
with `-min`; what the models cannot give, and the margin for it, is listed
in the integration notes. `make views-check` holds the views against each
other (ports, directions and widths in netlist, LEF, Liberty, SPEF and GDS
labels; each LEF pin on its planned edge and layer), every arc of the
eight models, min and max, within 5 ps of full timing of the routed layout
in its mode and corner, and each pair as OpenSTA reads it around an
instance of the block. `make views-check-faults` shows it failing on ten
planted faults, among them an early arc shifted by 10 ps. In run r09's
`make signoff` every arc was within 0.6 ps (SS) and 0.3 ps (FF) of full
timing, and all ten faults were caught. The trunk arrival report is `make
trunk-report`; run r09's report is `runs/r09_trunk_report.txt` as written.

## Building and testing

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through placement with its own placement checks,
`signoff run --early` on the placed database, the floorplan and scan target
check with the faults that it must catch, the four-state check, the SLVT
share, the scan shift simulation, the bench's second-pass test on an RTL
copy with D = 2 and its run without the lane hold, which must fail (`make
bench-d2`, `make bench-d2-fault`), and, beside them from the start, the
lock, design and bench checks of ECO 1 on the patched copy (`make
eco1-bench`). It prints how many of these parts passed and failed. `.ci/run` installs the Debian and Python packages that it
uses and runs with an empty HOME.

The D = 2 runs stand outside the sign-off bench because that bench overrides
no parameter, so it elaborates only the built D = 4, where the second decode
pass does not exist, and its list already holds the twelve runs that it
allows. They build the same bench with Verilator, unoptimized, in about 1.5
minutes each; D = 3 is not simulated.

`make signoff` builds everything to GDS from a clean checkout, runs the
whole sign-off, which records its figures in `runs/signoff.csv`, and beside
it every check of our own with its planted faults and the hand-off views
with their check. An ECO round that stops on DRT-1231 is run again by make
with the named cell's nets cleared. Run r09 took 3 h 16 min at 8 threads:
2 h 29 min to GDS (89 min of it in detailed routing, beside a CI run for
half an hour, and 26 min in the ECO round, which routed clean at its first
attempt) and 47 min for the sign-off command, the checks, the views and the
layout picture. Run r08 of the same flow took 3 h 6 min alone.
`make signoff` also builds ECO 1 on the frozen ECO round's database and
then runs `make eco1-signoff`, both beside the frozen design's sign-off
run and checks: the sign-off command on
`signoff/toyon_tld_eco1.toml` with `--record`, the checks of our own on
the ECO's database (`make eco1-own`), its views and their check (`make
eco1-views`) and its layout picture (`runs/eco1/`). A stop of an ECO stage
fails `make signoff`. In run r11, with the flow and the ECO stages
already built, `make signoff` took 40 minutes; the ECO stages take about
45 minutes, and the frozen flow 2 h 34 min at 8 threads.
`make model` runs the Murphi models (outside CI; it needs the Debian package
rumur).

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Icarus Verilog,
Verilator, and KLayout's Python module for the views check and the layout
pictures.
