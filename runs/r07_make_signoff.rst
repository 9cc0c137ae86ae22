r07: make signoff from a clean checkout, uninterrupted
=====================================================

``make signoff`` ran once, from 16:04 to 19:17 UTC on 2026-12-23, in a
fresh clone of commit 8619cee at 8 threads, and exited 0. It is the first
run to carry every stage, from synthesis to the sign-off command, the
checks of our own and the hand-off views, in one command on one commit.
Against run r06 it adds commit b37d609, which connects the supply pins of
the scan clock route buffers where the tree step creates them, and it runs
the ECO round's supply step (ad19ada) in its place in the flow rather than
after a restart.

Flow of run r07
---------------

=====================  ===========  ================================================
Stage                  Time         Result
=====================  ===========  ================================================
synthesis              1 min        48,678 cells
floorplan, placement   9 min        as r06
tree and shift hold    5 min        as r06
global route           5 min        overflow 0, setup +82.5 ps, hold +14.3 ps
detailed route         80 min       0 violations; the same count after every
                                    iteration as in r06
finish                 1 min        setup +37.3 ps, hold +4.4 ps (both corners
                                    in one session)
ECO round              50 min       4 slew buffers, 201 hold buffers; the first
                                    attempt stopped on DRT-1231 at
                                    ``u_direction_b/u_format/record[174]``, and
                                    make ran it again with that cell's nets
                                    cleared, which routed clean (19 min)
stream, sign-off,      39 min       sign-off command, checks of our own and
checks, views                       views side by side
=====================  ===========  ================================================

The ECO round took twice r06's time because the first attempt routed for
about 25 minutes before it stopped on DRT-1231. The logs compared with
r06's (the tree step, global route, the violation count of each detailed
routing iteration and the ECO round's counts) gave the same figures.

A query of ``final.odb``, the database before the ECO round, found every
supply pin on a supply net, VDD and VSS on all three scan clock route
buffers among them, so commit b37d609 did what it was written for. The ECO round's
supply step then had nothing to connect and its stop (FLW-1204) did not
fire.

Sign-off
--------

::

    PASS  placement    4 of 4 items passed, 32 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  electrical   13 of 13 items passed, 166 s
    PASS  slack        36 of 36 items passed, 169 s
    PASS  lvs          7 of 7 items passed, 244 s
    PASS  drc          3 of 3 items passed, 937 s
    PASS  mutants      2 of 2 items passed, 1040 s
    PASS  power        6 of 6 items passed, 1278 s
    PASS  ir           2 of 2 items passed, 1364 s
    SIGNOFF PASS toyon_tld: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lines above are a selection; the other 18 checks passed as well.
``runs/signoff.csv`` as written by this run is byte for byte the one that
r06 recorded.

=================================  ==============================================
Figure                             r07
=================================  ==============================================
setup, func, SS                    +37.1 ps (``beat_first`` to
                                   ``pass_header[257]``, direction B)
hold, func, FF / SS                +14.3 / +35.0 ps
hold, shift, SS / FF               +5.3 / +7.5 ps (SS: ``core_read_data[9]``
                                   to ``apb_prdata[9]``)
slew                               0.2951 ns at ``scan_out_buffer_4/Y``
IR drop, VDD / VSS                 1.31% / 1.39% (8.73 mV at a decode B leaf
                                   buffer, 144.3, 7.6 um)
power, workload at SS              62.0 mW, 27.4 mW of it in the macros
cells, area                        62,162 cells, 8,549.6 um2 without macros
wire length, DRC                   401,940 um, 0 router violations, DRC pass
trunk window SS / FF               18.1 / 14.8 ps
insertion SS, skew SS / FF         314.7 ps, 62.4 / 33.3 ps
gated share, SLVT share            87.9% of 10,235, 15.7% of 62,162
=================================  ==============================================

Every figure equals r06's. The trunk report matched r06's excerpt
(``r06_trunk_report.rst``) line for line, and the layout picture
(``eco.png``) is the same file. Of the hand-off views, the LEF, both
netlists, both Liberty models and both SDC files are byte for byte r06's;
the SPEF differs only in its date line, and the GDS only in the date
fields of its library and structure records (every other record compared
equal).

Checks of our own
-----------------

Each passed, and each caught its planted faults: the four-state check,
SLVT share and scan shift (16 chains, 10,351 flops; 8 faults caught), the
clock report, the trunk report and their faults, the floorplan and scan
target check (29 faults caught), the bump feed check, and the views with
their agreement check (every model arc within 2.4 ps at SS and 2.2 ps at FF
of full timing; 6 faults caught).

Open after this run
-------------------

- Shift hold at SS is thin: +5.3 ps. It lost 16 ps from global route to
  sign-off in r06 and r07.
- The apb_clk and ts_clk balance chains leave residuals of about 45 ps at
  each corner, because BUFx4 delay scales more from FF to SS than the
  trunk's does.
- Six mutants of the sign-off command's draw stay alive, with the reasons
  in ``r04_tests.rst``.
- The macros have only a typical Liberty, so every path through a macro,
  the power and the IR drop are estimates.
