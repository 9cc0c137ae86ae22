r09: make signoff from a clean checkout of release 1.2
======================================================

``make signoff`` ran in a fresh clone of commit ca70655 (release 1.2) at 8
threads, in one command from 06:28 to 09:44 UTC, with the locked limits
beside the checkout, so the sign-off command compared the lock. The commit
carries r08's flow and the trunk report fix of 03d72bc, which r08 had met
only in a rerun. Make exited 0: the sign-off command gave SIGNOFF PASS, 28
passed, and every check of our own, every planted fault, the views and
their check and the layout picture passed.

The flow repeated r08 exactly. ``synth.odb``, ``floorplan.odb``,
``placed.odb``, ``cts.odb``, ``routed.odb`` and ``eco.odb`` are byte for
byte those of r08 (``cmp``), the sign-off command's report differs from
r08's only in run times, paths and the hashes of ``final.gds`` and
``synth.v``, whose headers carry the date and the clone's path, and
``runs/signoff.csv`` came out unchanged. Every figure of r08 therefore
stands for r09, and the pictures ``runs/layout.png`` and
``runs/layout_north.png`` drawn from r09's stream are unchanged too.

Flow of run r09
---------------

=====================  ===========  ================================================
Stage                  Time         Result
=====================  ===========  ================================================
synthesis              3 min        48,678 cells
floorplan, placement   11 min
tree and shift hold    8 min        9,349 functional and 2,013 shift hold buffers
global route           7 min        overflow 0, setup +42.9 ps, hold +14.4 ps
detailed route         89 min       0 violations at the end
finish                 4 min
ECO round              26 min       no DRT-1231 stop
stream                 1 min        GDS
sign-off, own checks   47 min       see below
=====================  ===========  ================================================

The run took 3 h 16 min, 2 h 29 min of it to GDS. Detailed routing took
7 min longer than in r08 because a CI run of 8 threads shared the 15 cores
with it for half an hour. The result does not depend on that, as the
byte-equal databases show.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  grid         7 of 7 items passed, 41 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  parasitics   3 of 3 items passed, 152 s
    PASS  electrical   13 of 13 items passed, 153 s
    PASS  corners      11 of 11 items passed, 154 s
    PASS  slack        36 of 36 items passed, 155 s
    PASS  lvs          7 of 7 items passed, 214 s
    PASS  macros       7 of 7 items passed, 238 s
    PASS  equiv        6 of 6 items passed, 533 s
    PASS  crossings    9 of 9 items passed, 729 s
    PASS  bench        18 of 18 items passed, 743 s
    PASS  routing      5 of 5 items passed, 803 s
    PASS  coverage     3 of 3 items passed, 807 s
    PASS  constrained  19 of 19 items passed, 813 s
    PASS  clocks       16 of 16 items passed, 813 s
    PASS  exceptions   3 of 3 items passed, 813 s
    PASS  sdc          23 of 23 items passed, 816 s
    PASS  drc          3 of 3 items passed, 846 s
    PASS  rtl          6 of 6 items passed, 881 s
    PASS  gatesim      24 of 24 items passed, 939 s
    PASS  mutants      2 of 2 items passed, 950 s
    PASS  power        6 of 6 items passed, 1014 s
    PASS  ir           2 of 2 items passed, 1089 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS toyon_tld: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every not-applicable line is above with its reason. ``record`` is not
applicable in ``make signoff``, which writes ``runs/signoff.csv``; the
release run compares it.

=================================  ==============================================
Figure                             r09 (equal to r08)
=================================  ==============================================
setup, func, SS                    +10.6 ps (``beat_valid`` to
                                   ``pass_header[146]``, direction A)
hold, func, FF / SS                +12.0 ps / +21.8 ps, both at cache macro
                                   inputs (estimates)
hold, shift, SS / FF               +4.3 ps (``control_rst`` to the core reset
                                   synchronizer) / +12.0 ps
slew                               0.2946 ns
IR drop, VDD / VSS                 1.60% (10.1 mV) / 1.35% (8.52 mV), estimates
power, workload at SS              61.95 mW, 27.4 mW of it in the macros
                                   (estimate)
cells, area                        62,052 cells, 8,541.4 um2 without macros
wire length, DRC                   401,369 um, DRC and LVS pass
mutants                            27 of 30 caught, 17 of 20 in the control
                                   logic, the same six survivors as r04 to r08
=================================  ==============================================

Own checks, trunk report and views
----------------------------------

All passed: the four-state check, the SLVT share (15.7% of 62,052), the
scan shift through 16 chains and 10,351 flops, the clock report and its
faults, the floorplan and scan target check (29 faults caught), the bump
feed check and its fault, the trunk report and its three faults, the views
check (10 faults caught) and the layout picture with its two faults.

The trunk report passed both branch tables on the ECO round's wires::

    PASS branches_slow routed length and arrival known for the five branches on /work/r09/build/flow/eco.odb
    PASS trunk_window_slow 16.3 ps at SS (limit 30) on /work/r09/build/flow/eco.odb
    PASS insertion_slow 324.8 ps at SS over 10251 core sinks (limit 350) on /work/r09/build/flow/eco.odb
    PASS skew_slow 69.4 ps at SS over 10251 core sinks (limit 80) on /work/r09/build/flow/eco.odb
    PASS register_files_slow 16 clock pins within 40 ps of their tree's flop mean, largest offset 22.2 ps at u_tag/g_table[0].g_bank[0].u_sram/u_macro/wclk on /work/r09/build/flow/eco.odb
    PASS trunk_window_fast 13.2 ps at FF (limit 30) on /work/r09/build/flow/eco.odb

``runs/r09_trunk_report.txt`` is the report as written. It equals r08's
rerun line for line apart from the clone's path: branches of 18.1 to
82.6 um at 0.24 ps/um (SS), which spread the gates by 15.3 ps of the
30 ps window.

Every arc of the eight models was within 0.6 ps (SS) and 0.3 ps (FF) of
full timing of the routed layout, and OpenSTA's reading of each late and
early pair around an instance agreed within the same.

Reports made afterwards
-----------------------

On r09's build, from the checkout at commit 9565d10:

- ``make shift-hold-report``: 2,013 BUFx2 cells, 146.7 um2, 0.326 mW, as
  in r08.
- ``make clock-edge-report``: with the edge into the clock ports' driving
  cell slowed from 0 to 120 ps, the worst hold slacks do not move, the
  worst setup slacks move by at most 0.12 ps, and the clock pin arrivals
  rise by up to 1.5 ps (func SS: 218.7 to 220.1 ps earliest, 444.8 to
  446.3 ps latest, over every clock). The report's first row equals the
  sign-off command's slacks in func at both corners and in shift at SS.
  Its shift FF hold (+15.0 ps) is timed on the flow's extraction and reads
  3 ps above the sign-off command's +12.0 ps.

Not run
-------

- IR analysis for other bump phases; the placement allows none.
- Flat timing of several copies at a chip level; the block has no top
  level of its own.
