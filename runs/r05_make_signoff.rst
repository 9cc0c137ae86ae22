r05: make signoff from a clean checkout with the shift clock balance
====================================================================

``make signoff`` ran in a fresh clone of commit 5fef9c9 at 8 threads. It
carried the clock balance and the two-pass shift hold repair
(``r05_shift_hold.rst``), the scan_mode net repaired with the tree, the ECO
round that is run again by make after DRT-1231, and a second setup repair
at global route.

The run did not reach sign-off. Its detailed routing converged slowly, and
after its tenth iteration (1,254 violations, 2 h 20 min into the step) it
was stopped, to give the machine to the CI check and to a trial of the
changes that the run had shown to be needed. It has no sign-off verdict,
and ``signoff/pending`` keeps r04's figures.

Two earlier clean runs stopped at global route, and each stop led to a
commit before the next clone:

=========  ===================================================  =================================
Commit     Stop                                                 Fix
=========  ===================================================  =================================
007ebd6    overflow 62 (GRT-0116) at the flit B pins,           first shift pass at the
           north-east corner                                    functional 15 ps margin (c48653a)
c48653a    setup -44.2 ps on one APB to core path after the     setup repaired once more at
           stage's hold repair and legalization (a cell moved   global route (5fef9c9)
           28 um); ``route_check.tcl`` stops below -30 ps
=========  ===================================================  =================================

Flow of run r05
---------------

=====================  ===========  ================================================
Stage                  Time         Result
=====================  ===========  ================================================
synthesis              1.0 min      48,678 cells
placement              8 min        as r04's flow, placement unchanged
tree and shift hold    10 min       chains of 10 (apb_clk) and 11 (ts_clk) cells,
                                    3,054 + 446 shift hold buffers, +9.3 ps
global route           8 min        overflow 0, setup +26.3 ps, hold +15.0 ps,
                                    63,432 cells and 8,641 um2 without taps
detailed route         stopped      26,864 violations at the first iteration,
                                    1,254 after the tenth, most at the north-east
                                    corner
=====================  ===========  ================================================

Timing at global route, one corner per session, is in
``r05_shift_hold.rst``: shift hold +1.4 ps (SS) and +13.5 ps (FF), func setup
+21.0 ps (SS), func hold +13.7 ps (FF).

Detailed routing
----------------

r04's detailed routing cleared in 53 minutes. r05's converged slowly, and
the router's report after its fifth iteration put 1,758 of 1,918
violations in the 40 by 20 um at the north-east corner, where the flit B
pins are, and 158 at the flit A pins in the north-west. Both corners hold
the most hold buffers: 2,125 of the 12,166 after the tree stand in the
north-east corner's 40 by 20 um and 2,761 in the north-west one. Most of
these come from the functional repair after the tree (9,444 buffers on
5,589 endpoints), which holds each flit input to 15 ps of hold margin, and
the shift passes add to them.

Single-corner timing of r05's global-route database (``5_1_grt.odb``,
global routing run again in a session of its own) shows that the flit
inputs carry far more hold buffering than they need. The 512 paths from
the ``flit_b_data`` pins have a mean hold slack of +74.5 ps at FF in
``func`` (+71.7 ps in ``shift``), and ``flit_b_data[100]`` reaches its
register through seven hold buffers with +103.3 ps to spare::

    flit_b_data[100] (in)                       170.6 ps
    hold37222, hold35239, hold37223, hold28111,
    hold37224, hold35240, input1280, hold28112  301.5
    beat_data[100]/D, required                  198.2    slack 103.3

The buffer names interleave three repair sessions (two from the functional
repair after the tree, two from the first shift pass, three from a later
one), each of which read a miss on this path. A two-corner session of the
same database reads +104.8 ps, so the corner mixing is not the cause.
Before the functional repair of the tree the same path read -20.4 ps at
FF with placement parasitics (all 512 paths under the 15 ps margin, mean
-12.7 ps), so its first two buffers were due. The shift sessions added the
rest, partly because they timed the ports from an earlier reference than
sign-off does (fixed since, see ``r05_shift_hold.rst``). A trial of that
fix on r05's database removed only 278 of 12,166 hold buffers, so most of
the excess has another cause, not yet found; placement parasitics, which
read the port wires shorter than global routing, are the next suspect.
Removing the excess would clear most of the buffers at the flit pins,
where the routing converged slowly.

Trial of the changes
--------------------

From r05's placed database, with the shift sessions' SDC fix and the scan
clock route of commits a7e9610 and f2d853b (``r05_shift_hold.rst``, trial
2), the flow's tree, shift and route stages gave 10,401 hold buffers
instead of 12,166, global routing demand 683,882 instead of 733,674, setup
+85.8 ps at global route instead of +26.3 ps, and 21,630 violations at the
first iteration of detailed routing instead of 26,864 (r04: 22,419, clean
after 53 minutes). After the third optimization iteration the trial had
680 violations, where r05 had 3,259; it was then stopped with the session,
so it has no routed result.

Not run
-------

Finish, the ECO round with its DRT-1231 rerun, the stream, the sign-off
command, the checks of our own and the views. Those are the next run.
