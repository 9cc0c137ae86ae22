Run r11: ECO 1 with the read data repair
========================================

Run r11 builds ECO 1 with the read data repair (R31 of the design review,
``doc/eco1.rst``) on the frozen database of release 1.2.1. The frozen flow
was rebuilt by make in a clone of commit 373a75f with the locked limits
beside it, at 8 threads, from 02:55 to 05:29 (``make gds``, 2 h 34 min).
The clone was then moved to later commits, each of which changes no input
of the frozen flow's stages (``git diff --stat 373a75f`` touches no file
under ``rtl/``, ``constraints/``, ``flow/`` or ``design.json``), and the
ECO stages ran there.

Bench of the repair
-------------------

The test ``reads_across_core_reset`` (run resets, written from the
interface by a writer who did not write the RTL) sweeps an eight-cycle
core reset over every core cycle from A - 8 to three cycles after
``apb_pready`` rises, for a TIME_LOW and a FLITS read:

::

  reads across a core reset: offsets -8 to 33 from A, apb_pready in A + 29 to A + 30;
  TIME_LOW 38 normal 4 pslverr; FLITS 38 normal 4 pslverr

With the mended patch ``make eco1-bench`` passes all 12 runs (``PASS
bench 18 of 18 items passed``, 4.006 cycles per flit, latency 12, no
drop). With the RTL patch of commit 373a75f, which lacks the mend, the
resets run fails (``FAIL bench 17 of 18 items passed``), at 23 offsets and
43 reads when the bench's stop after 20 failures is lifted:

::

  BENCH FAIL cycle 7418 (6982100): reads across a core reset: FLITS of A read,
    core reset from A - 2: read 0, expected 1 from cycle A
  BENCH FAIL cycle 8768 (8252100): reads across a core reset: TIME_LOW read,
    core reset from A + 6: timestamp 00b93f443f9d outside ts count
    00b93f443f9a..00b93f443f9b of cycles A - 1 to A + 2 lagged by 1 to 4

The test cannot see the fault at every offset. From A + 26 on the old RTL
reloads the data only after the APB side has loaded it; from A - 2 to
A + 5 the old RTL ends the access with ``apb_pslverr``, which the
interface allows; at A - 4 (both reads) and A - 3 (FLITS) the reloaded
value still passes the checks. The FLITS read separates only 1 from 0, and
``apb_pready`` came only at A + 29 or A + 30, so few clock phases are
covered.

The patch table
---------------

``eco/cone_copy.py`` on the frozen and the patched netlists:

::

  cone_copy: 134 registers changed, 6 added, 254 gates copied, 168 leaf nets

The two registers beyond run r10's 132 are ``access_done`` and
``acknowledge``, with 13 gates.

The stage's stops
-----------------

The first session stopped three times in detailed routing, each time after
its second pass, on a pin of a cell that the ECO does not change:

::

  [INFO FLW-1308] 134 registers take new cones, 150 cells removed, 287 cells added, 0 resized, 0 moved, 502 nets rerouted
  [INFO DRT-0199]   Number of violations = 1016.
  [INFO DRT-0199]   Number of violations = 166.
  [ERROR DRT-1231] Pin u_ts_sync/group_suffix\[35\]$_DFF_P_/D does not have access point

  [ERROR DRT-1231] Pin u_ts_sync/group_suffix\[38\]$_DFF_P_/D does not have access point
  [ERROR DRT-1231] Pin u_ts_sync/timestamp\[41\]$_DFF_P_/D does not have access point

The stage had no answer to this stop before this run. It now writes the
pin to a clear file, and make runs the session again with that pin's net
taken off before routing, as the frozen flow's ECO round does for a cell
(``eco/route_clear.tcl``). The second and third attempts cleared the nets
of the named cells and stopped on the next pin. A trial that cleared every
net of all 43 ``group_suffix`` flops stopped on ``timestamp[41]`` as well.

The three pins are D pins of SDFHx1 flops with their left edge at
x = 16.794 um, in rows 82.6 to 85.1 um. No cell that the ECO adds lies
within 4 um of them. Pin access run alone (``pin_access``) gives each of
them one preferred access point, on the frozen database and on the ECO's
database before routing alike, so the stop comes from the router's repair
of a ripped-up net and not from pin access. A net cleared before routing is
routed in the first pass and did not stop again. The session therefore
clears, for each pin in the clear file, the same pin of every cell of that
master in that column, 72 D nets, and starts from the three pins above
(``eco/eco1_clear.txt``).

With that, the first session routed clean (1,036 violations after the
first pass, none after the fifth) and the shift round too (40, then none):

::

  [INFO FLW-1308] 134 registers take new cones, 150 cells removed, 287 cells added, 0 resized, 0 moved, 72 cleared, 574 nets rerouted
  [INFO RSZ-0032] Inserted 27 hold buffers.                      (functional repair)
  [INFO FLW-1321] 5 cells added or resized for shift hold, 0 cleared, 10 nets rerouted

make signoff
------------

``make signoff`` ran at commit 856debd in the same clone, with no
uncommitted change, from 07:34 to 08:14, and exited 0. It found the frozen
flow and the ECO stages up to date and ran the sign-off command on both
configurations, every check of our own with its planted faults, the views
of both and their checks, and the layout pictures. It is therefore not one
``make signoff`` that rebuilt everything from a clean checkout of one
commit: the frozen flow was built at 373a75f and the ECO stages at
8188965, whose build inputs equal those of 856debd.

::

  SIGNOFF PASS toyon_tld: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN toyon_tld_eco1 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
  PASS  frozen       7 of 7 items passed, 167 s
        note: placement: frozen.except allows 150 changes
        note: clock_tree: frozen.except allows 7 changes
  OPEN  goals        5 of 6 items passed, 0 s
        fail nets_rerouted: 785 (at most 720)

The frozen design's figures in ``runs/signoff.csv`` did not change, so its
rebuilt databases give run r09's figures. The ECO misses its goal on
rerouted nets: 785 against 720. The stages name 584 nets (574 and 10), 72
of them the cleared D nets, and detailed routing rips up 201 neighbours.
The miss stands in ``signoff/pending``.

Before and after
----------------

=========================================  ==================  ==================
Target                                     r10 (ECO 1 alone)   r11 (with repair)
=========================================  ==================  ==================
Setup slack at SS, func                    +10.0 ps            +10.0 ps
Hold slack at FF / SS, func                +10.1 / +21.7 ps    +9.9 / +21.6 ps
Hold slack in shift, SS / FF               +4.0 / +8.1 ps      +6.6 / +8.8 ps
Trunk window, SS / FF                      16.0 / 13.0 ps      16.2 / 13.2 ps
Insertion delay at SS                      324.7 ps            324.9 ps
Skew, SS / FF                              69.4 / 38.3 ps      69.4 / 38.3 ps
Core flops behind a regional gate          87.9% of 10,237     87.9% of 10,237
SLVT share                                 15.7%               15.7% (9,789 of 62,194)
Static IR drop, VDD                        1.60% (estimate)    1.60% (estimate)
Power at SS on the workload                61.97 mW            61.97 mW (estimate)
Cells added, removed, resized, moved       280, 147, 0, 0      292, 150, 0, 0
Nets rerouted (goal 700, then 720)         732 (missed)        785 (missed)
Scan chains, flops                         16, 10,357          16, 10,357
DRC, LVS                                   pass                pass
=========================================  ==================  ==================

The wiring of the ECO's cells (``make eco1-layers``) is on M2 to M7:
462.6, 1,257.5, 1,672.4, 650.8, 1,689.9 and 3.0 um. Run r10 had none on
M7.

Checks of our own on the ECO's database all passed: four-state (``988
core and 94 apb cycles after reset, 8 reads, no unknown control
output``), scan shift (``16 chains, 10357 flops``), SLVT share, clock and
trunk reports, the floorplan and scan target check with its fault, the
wiring report with its fault, and the views (every arc within 0.6 ps at SS
and 0.3 ps at FF of full timing, ``All 10 faults caught``).

Mutants on the patched RTL: 43 caught, 2 proved equivalent and 7
survivors of 52 drawn. Six are those of ``runs/r04_tests.rst``. The
seventh, ``u_enable.tag_enable`` stuck at 0 in the tag region's recent
term (``tld_region_enable.sv`` line 76), was not drawn before, because the
patch moved the draw. It has no better test yet.

Not checked or not met
----------------------

- The goal on rerouted nets (785 against 720).
- One ``make signoff`` from a clean checkout of one commit, which release
  1.3 needs.
- The new survivor above, and the bench gaps listed in the README.
- The cause of the DRT-1231 stops inside the router is not known; the
  clearing of the column is a workaround that the next run must show again.
