r06: make signoff with the west shift margin and the scan clock route
=====================================================================

``make signoff`` ran in a fresh clone of commit f420878 at 8 threads. It
carried everything that r05 had, and the three changes made after r05
stopped: the shift sessions' SDC without the case analysis of scan_en
(a7e9610), the scan clock route (f2d853b) and 20 ps more hold uncertainty
at the APB and timestamp registers in the flow's shift passes (f420878).

The first sign-off verdict was SIGNOFF FAIL on grid and ir alone: the
three scan clock route buffers had no supply net. Timing, slew, DRC, LVS
and the rest passed, and the rows for shift hold and slew in
``signoff/pending`` failed only because nothing failed under them. The
rows were removed and the ECO round was given a supply step (commit
ad19ada). ``make signoff`` then ran again in the same checkout, so every
stage up to ``final.odb`` is f420878's, and the ECO round, the stream, the
sign-off and the checks of our own are ad19ada's.

Flow of run r06
---------------

=====================  ===========  ================================================
Stage                  Time         Result
=====================  ===========  ================================================
synthesis              2 min        48,678 cells (as r05)
floorplan, placement   8 min        as r05
tree and shift hold    5 min        chains of 9 (apb_clk) and 10 (ts_clk) BUFx4,
                                    460 + 1,547 shift hold buffers
global route           6 min        overflow 0, setup +82.5 ps, hold +14.3 ps
detailed route         85 min       3,976 violations after the first iteration,
                                    172 after the tenth, 0 at the end
finish                 4 min        setup +37.3 ps, hold +4.4 ps (both corners
                                    in one session)
ECO round              25 min       4 slew buffers, 201 hold buffers; the first
                                    attempt stopped on DRT-1231 at
                                    ``u_direction_b/u_format/record[174]``, and
                                    make ran it again with that cell's nets
                                    cleared, which routed clean
stream                 9 min        GDS
sign-off command       14 min       see below
=====================  ===========  ================================================

The DRT-1231 retry by make (``flow/flow.mk``) ran here for the first time
and did what it was written for: 205 cells changed, one cell cleared, 400
nets routed again, 0 violations.

Global route, one corner per session
------------------------------------

The global-route database was read in four sessions, one mode and one
corner each, with the mode's SDC read after the global-route parasitics:

===========  =========  =========
Mode         SS ps      FF ps
===========  =========  =========
func setup   +67.3      +348.3
func hold    +34.9      +12.8
shift hold   +21.8      +9.2
===========  =========  =========

The shift worst at SS was ``u_control/apb_prdata[27]`` (+21.7 ps), and the
timestamp port paths that had ended at -4.0 ps in the trial on r05's
placed database read +24.5 ps. Detailed routing converged in 85 minutes
against r05's 2 h 20 min without converging: the scan clock route and the
shift port reference had cut the hold buffers at the flit pins.

Sign-off, first verdict
-----------------------

::

    FAIL  grid         6 of 7 items passed, 28 s
            fail pins: 6 supply pins are on no net of their kind (global_connect ties
            cells that were added late): scan_clock_route_3_buffer/VDD, ...
    FAIL  electrical   13 of 14 items passed, 98 s
            fail pending/slew/*: nothing fails under the pending row toyon_tld:electrical:slew/*: remove the row
    FAIL  slack        36 of 37 items passed, 99 s
            fail pending/hold/shift/*: nothing fails under the pending row toyon_tld:slack:hold/shift/*: remove the row
    ERROR ir           0 of 1 items passed, 787 s
            error run: the current of scan_clock_route_3_buffer, scan_clock_route_1_buffer,
            scan_clock_route_2_buffer cannot be counted, since their supply pins are on no supply net
    SIGNOFF FAIL toyon_tld (not signed off): 23 passed; failed: grid, ir, slack, electrical

=================  ===========  ===========  ==================================================
Item               r04          r06          Worst path or pin (r06)
=================  ===========  ===========  ==================================================
setup, func, SS    +6.4 ps      +37.1 ps     beat_first to pass_header[257], direction B
hold, func, FF     +6.0 ps      +14.3 ps     access_upper[69] to the cache macro's wdata_in[21]
hold, shift, SS    -226 ps      +5.3 ps      core_read_data[9] to apb_prdata[9]
hold, shift, FF    --           +7.5 ps      flit_b_data[6] to beat_data[6]
slew               0.3282 ns    0.2951 ns    scan_out_buffer_4/Y (limit 0.32)
=================  ===========  ===========  ==================================================

Shift hold at SS lost 16 ps between global route (+21.8 ps) and sign-off
(+5.3 ps), so the 20 ps west margin was needed nearly whole.

Cause of the supply miss: the tree step makes the scan clock route buffers
dont-touch as it creates them, after the floorplan's ``global_connect``,
and ``global_connect`` passes over dont-touch cells, including the one at
the end of the ECO round. A query of r06's ``eco.odb`` found VDD open on
exactly these three cells and on no other. The ECO round now lifts the
flag around ``global_connect`` and stops (FLW-1204) on any supply pin that
is still open; on the same ``eco.odb`` that step connected all six pins.
The stop, run alone on r06's ``final.odb``, failed as it should::

    [ERROR FLW-1204] scan_clock_route_3_buffer/VDD is on no supply net
Commit b37d609 also connects them where the tree step creates them; no
``make signoff`` run has carried that commit yet.

Sign-off after the supply step
------------------------------

``make signoff`` in the same checkout at ad19ada rebuilt the ECO round,
the stream, the sign-off and the checks of our own (13:49, exit 0). The
ECO round again stopped once on DRT-1231 at the same cell and routed
clean on its second attempt.

::

    PASS  grid         7 of 7 items passed, 31 s
    PASS  electrical   13 of 13 items passed, 118 s
    PASS  slack        36 of 36 items passed, 120 s
    PASS  ir           2 of 2 items passed, 816 s
    SIGNOFF PASS toyon_tld: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=================================  ==============================================
Figure                             r06
=================================  ==============================================
setup, func, SS                    +37.1 ps
hold, func, FF / SS                +14.3 / +35.0 ps
hold, shift, SS / FF               +5.3 / +7.5 ps
slew                               0.2951 ns at scan_out_buffer_4/Y
IR drop, VDD / VSS                 1.31% / 1.39% (8.73 mV at a decode B leaf
                                   buffer, 144.3, 7.6 um)
power, workload at SS              62.0 mW, 27.4 mW of it in the macros
cells, area                        62,162 cells, 8,549.6 um2 without macros
wire length, DRC                   401,940 um, 0 router violations, DRC pass
trunk window SS / FF               18.1 / 14.8 ps (``r06_trunk_report.rst``)
insertion SS, skew SS / FF         314.7 ps, 62.4 / 33.3 ps
gated share, SLVT share            87.9% of 10,235, 15.7% of 62,162
=================================  ==============================================

Every check of our own passed with its planted faults: four-state check,
SLVT share, scan shift (16 chains, 10,351 flops), clock report, trunk
report, floorplan and scan target check, bump feed check, and the views
with their agreement check (``make views views-check views-check-faults``).

Not carried by this run: commit b37d609 (supply pins connected where the
tree step creates the scan clock route buffers). The run is not one
uninterrupted ``make signoff`` from a clean checkout: it was resumed at
the ECO round with a later commit, as described above.
