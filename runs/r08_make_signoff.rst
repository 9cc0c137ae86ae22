r08: make signoff with the register file check derates and the new views
==========================================================================

``make signoff`` ran in a fresh clone of commit 25b9363 at 8 threads, in one
command from 02:13 to 05:19 UTC, with the locked limits beside the
checkout, so the sign-off command compared the lock. It carried what release
1.1 had and:

- the register file's setup and hold checks derated by the kit's flop checks
  at the loaded corner (SS 1.69 / 1.75, FF 1.13 / 1.00, commit 31754eb),
- the bump pad on the Pad layer and the copy pitch of 240 x 160 um in R0
  (same feed points, new header of ``signoff/bumps.toml``),
- clock reports that count the 16 register file clock pins and a trunk
  report with the branch lengths (6f29404),
- late and early models of both modes, with their check in OpenSTA
  (25b9363), and the routed layout picture from the GDS.

The sign-off command gave SIGNOFF PASS, 28 passed, lock among them. Every
check of our own passed except one part of the trunk report, so make
exited with status 2 (see Trunk report below). That part was fixed in commit 03d72bc and
run again on r08's build at that commit, where it passed.

Trial t08
---------

Before r08, release 1.1's flow ran in a clone of 1d06529 at 12 threads to
detailed routing and the finish stage, as a database for trying the new
scripts (``final.odb``, no ECO round). On its tree database the macro
inputs kept +26 ps of hold at SS with the SS hold factor of 1.75 and had
+10 ps at FF, while a factor of 1.75 at FF would have left 548 of the 600
macro inputs short by up to 27.5 ps. That decided the factor per corner.
The views ran on its ``final.odb`` (every arc within 0.5 ps, 10 faults
caught, 16 min), and the sign-off command's power and ir checks on it gave
61.95 mW and 8.72 mV (VSS), as in r07.

Flow of run r08
---------------

=====================  ===========  ================================================
Stage                  Time         Result
=====================  ===========  ================================================
synthesis              1 min        48,678 cells (as r07)
floorplan, placement   10 min
tree and shift hold    6 min        9,349 hold buffers in the functional repair,
                                    456 + 1,557 shift hold buffers
global route           5 min        overflow 0, setup +42.9 ps, hold +14.4 ps
detailed route         82 min       21,815 violations after the first pass,
                                    0 at the end
finish                 5 min        setup +9.9 ps, hold +4.0 ps (both corners
                                    in one session)
ECO round              26 min       8 slew buffers, 216 hold buffers, 434 nets
                                    routed again, 0 violations; no DRT-1231 stop
                                    in this run
stream                 1 min        GDS
sign-off, own checks   50 min   see below
=====================  ===========  ================================================

Setup at global route came out 40 ps below r07's (+82.5 ps) and ended at
+10.6 ps at sign-off (r07 +37.1 ps), on the same kind of path
(``beat_valid`` to ``pass_header[146]`` of direction A). No path through a
macro is near it: the macro inputs' setup slack at SS was over 400 ps on
the trial's tree with the 1.69 factor. The register file derates are the only change that reaches the
flow's timing before routing, and the repairs took other choices from the
tree on.

Sign-off
--------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  grid         7 of 7 items passed, 39 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  parasitics   3 of 3 items passed, 156 s
    PASS  electrical   13 of 13 items passed, 158 s
    PASS  slack        36 of 36 items passed, 164 s
    PASS  corners      11 of 11 items passed, 166 s
    PASS  macros       7 of 7 items passed, 170 s
    PASS  lvs          7 of 7 items passed, 216 s
    PASS  crossings    9 of 9 items passed, 260 s
    PASS  routing      5 of 5 items passed, 750 s
    PASS  coverage     3 of 3 items passed, 753 s
    PASS  bench        18 of 18 items passed, 794 s
    PASS  drc          3 of 3 items passed, 796 s
    PASS  rtl          6 of 6 items passed, 808 s
    PASS  clocks       16 of 16 items passed, 873 s
    PASS  constrained  19 of 19 items passed, 873 s
    PASS  exceptions   3 of 3 items passed, 873 s
    PASS  sdc          23 of 23 items passed, 876 s
    PASS  power        6 of 6 items passed, 878 s
    PASS  ir           2 of 2 items passed, 968 s
    PASS  mutants      2 of 2 items passed, 976 s
    PASS  gatesim      24 of 24 items passed, 1194 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS toyon_tld: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every not-applicable line is above with its reason. ``record`` is not
applicable in ``make signoff``, which writes ``runs/signoff.csv``, and the
release run compares it.

=================================  ==============================================
Figure                             r08
=================================  ==============================================
setup, func, SS                    +10.6 ps (``beat_valid`` to
                                   ``pass_header[146]``, direction A)
hold, func, FF / SS                +12.0 ps (``access_upper[57]`` to cache
                                   ``wdata_in[9]``) / +21.8 ps (``access_row[9]``
                                   to cache ``raddr_in[2]``), both estimates
hold, shift, SS / FF               +4.3 ps (``control_rst`` to the core reset
                                   synchronizer) / +12.0 ps (as func FF)
slew                               0.2946 ns at ``scan_out_buffer_4/Y``
IR drop, VDD / VSS                 1.60% (10.1 mV at ``clkload269``, 144.0,
                                   19.2 um) / 1.35% (8.52 mV at ``clkload613``,
                                   89.9, 10.3 um), estimates
power, workload at SS              61.95 mW, 27.4 mW of it in the macros
                                   (estimate)
cells, area                        62,052 cells, 8,541.4 um2 without macros
wire length, DRC                   401,369 um, 0 router violations, DRC pass
trunk window SS / FF               16.3 / 13.2 ps (``r08_trunk_report.txt``)
insertion SS, skew SS / FF         324.8 ps, 69.4 / 38.3 ps over 10,251 sinks
                                   with the 16 register file clock pins
register file clock pins           within 22.2 ps (SS) and 5.4 ps (FF) of their
                                   tree's flop mean (limit 40 ps)
gated share, SLVT share            87.9% of 10,235, 15.7% of 62,052
shift hold buffers                 2,013 BUFx2, 146.7 um2, 0.326 mW
=================================  ==============================================

Both hold figures of the functional mode end at cache macro inputs, under
the derated checks. The SS figure is taken with the hold factor of 1.75
(87.5 ps check), which the flow does not repair against, and kept 21.8 ps.
The VDD drop rose from 8.2 mV (trial t08) to 10.1 mV at a clock load cell in
the channel between tag table B and cache B, the same weak place as in r04.

Own checks and views
--------------------

The four-state check, the SLVT share, the scan shift through 16 chains and
10,351 flops, the clock report with its two faults, the floorplan and scan
target check (29 faults caught), the bump feed check and its fault, the
views check (every arc of the eight models within 0.6 ps at SS and 0.3 ps at
FF of full timing, the chip reading within the same, 10 faults caught) and
the layout picture with its two faults passed. The views part took 16 min.

Trunk report
------------

The trunk report on ``eco.odb`` failed its branch table at both corners::

    FAIL branches_slow no routed length or arrival for the branch of decode_a, control on .../eco.odb

Its window, insertion, skew and register file rows passed. The ECO round's
router had left T junctions in the centre trunk net, where a branch of the
wire starts inside a segment of another path, and the report's wire graph
joined segments only at their end points, so two branch buffers were not
reached. On trial t08's ``final.odb``, before any ECO round, it had
measured all five. Commit 03d72bc splits each segment at every path point
on it. The clone was fast-forwarded to commit e792c9c, which changes no
flow stage, and ``make trunk-report trunk-report-fault`` ran on r08's
``eco.odb`` and ``eco.spef`` (10 min, exit 0)::

    PASS branches_slow routed length and arrival known for the five branches on .../eco.odb
    PASS trunk_window_slow 16.3 ps at SS (limit 30) on .../eco.odb
    PASS register_files_slow 16 clock pins within 40 ps of their tree's flop mean, largest offset 22.2 ps

The branches run 18.1 to 82.6 um, and the gate arrivals follow at 0.24 ps/um
at SS (0.19 at FF), so branch length spreads the gates by 15.3 ps (12.3 ps)
of the 30 ps window. ``runs/r08_trunk_report.txt`` is that report as
written (``make trunk-report``, ``scripts/report_trunk.tcl``). Its faults
were caught again: the slow control branch buffer (102.9 / 53.0 ps), the
weak read port gate and the SPEF without trunk nets. The shift hold buffer
count and ``runs/eco.png`` were made in the same checkout afterwards
(``make shift-hold-report runs/eco.png``).

IR drop and the bump phase
--------------------------

With copies in R0 at multiples of 40 um every copy sees the one bump phase
of ``signoff/bumps.toml``, so the sign-off ir check above is the only IR run
that the placement needs.

Worst drop from r04 to r06
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r04 read 11.4 mV (VDD) at (147.4, 17.0) um, on a rail of the channel
between tag table B and cache B, and r06 and r07 read 8.73 mV (VSS) at a
decode B clock leaf buffer at (144.3, 7.6) um, with the same grid, bump
model and power (61.8 and 62.0 mW, 27.4 mW in the macros). Only the record
lines of r04 and r06 are kept, not their ``ir/*.voltage.csv`` or
``power/instances.tsv``, so the cause cannot be shown from r04's own
reports. What the kept lines and the reports of trial t08 (release 1.1's
flow, the sign-off command's power and ir checks on its ``final.odb``)
show:

- The macro row did not change. r04 read 6.4 mV (VDD) and 8.0 mV (VSS) at
  the macros' pins, and trial t08 reads 6.37 and 7.97 mV there.
- The fall is local to r04's worst point. In trial t08 the rail at
  (147.4, 17.0) um drops 3.1 mV (VDD) and 3.8 mV (VSS), 8 mV less than in
  r04, while the worst point, 9.7 um away in the same channel, reads
  8.22 mV (VDD) and 8.72 mV (VSS) as in r07.
- The channel's own cells draw 0.36 mW in trial t08 (3,583 cells in
  x = 127.6 to 147.9 um, y below 37 um), the largest a BUFx12 clock buffer
  of 15 uW. An 8 mV step at one rail end needs a load there that r04 had
  and later runs do not. The flow between r04 and r06 changed the
  placement near it (the shift clock balance and the two-pass shift hold
  repair after the tree, the scan clock route, and the scan_mode buffers
  moved from the floorplan to the tree step). Which of these moved the
  load is not shown.

Not run
-------

- ``make signoff`` from a clean checkout of commit 03d72bc or later.
- IR analysis for other bump phases; the placement allows none.
