r04: make signoff from a clean checkout, with the closure fixes
==============================================================

``make signoff`` ran in a fresh clone of commit 2fd535d at 8 threads, from
synthesis to GDS, then the sign-off command and the checks of our own. It
carried the new power grid, the bump feed model, the row cut at the macro
halo, the scan_mode buffers, the shift hold stage and the synthesis hook
for the tag tracker's arrays.

The ECO round stopped twice with the router's DRT-1231 on
``u_direction_b/u_unpack/beat_data[290]/SE``, a flop that no change
touched (``flow/eco.tcl`` of commits 2fd535d and 1129af6). With commit
c280323 the round names the cell from the router's message, clears its nets
and routes again. The run was resumed in the same checkout at that commit:
every stage before the ECO round is that of 2fd535d. The second routing
call routed the whole design again (21,770 violations at its first
iteration, 0 at the end), after the round's repairs. A second clean clone
started on 1129af6 was stopped at detailed routing to give the resumed run
the machine.

Flow
----

=====================  ===========  ================================================
Stage                  Time         Result
=====================  ===========  ================================================
synthesis              1.5 min      48,678 cells, 87.9% of 10,235 core flops gated
floorplan                           die 199.26 x 99.63 um, 53%, 127 rows cut
placement              11 min       setup met at SS (worst core path +130 ps)
tree and shift hold    5 min        shift hold -303.8 to +17.8 ps, 1,664 buffers
global route           3 min        overflow 0, setup +10.3 ps, hold +14.6 ps
detailed route         53 min       22,419 to 0 violations
finish                              setup +25.5 ps, hold +3.9 ps
ECO round              60 min       215 cells changed, then the whole design routed again
=====================  ===========  ================================================

Sign-off
--------

::

    PASS  ir           drop 1.80% (11.4 mV), limit 3%
    PASS  rtl          10,791 registers
    OPEN  electrical   slew/func/SS: 33 pins over; worst u_direction_b/u_restore/_5614_/B 0.3282 ns (at most 0.32)
    FAIL  slack        hold/shift/SS: -0.22599 ns, u_control/hold_clear to u_control/clear_counters; 49 of 21259 endpoints miss
    setup_slack_func_SS_ns=0.006414 hold_slack_func_FF_ns=0.006 power_mw=61.78 macro_power_mw=27.45
    SIGNOFF FAIL toyon_tld (not signed off): 22 passed; failed: rtl, routing, ir, slack, record; open: electrical

rtl, routing and ir failed only because their pending rows had nothing
left to hold (``nothing fails under the pending row``), and record because
``runs/signoff.csv`` still held r03's figures. Those rows are removed, and
a second sign-off run on the same layout with ``--record`` gave the same
verdict and wrote ``signoff.csv``. DRC, LVS, equiv, gatesim, crossings,
clocks, power, placement, grid, macros and the bench passed.

Checks of our own on the same run: four-state check, SLVT share (15.7%),
clock report (window 14.5 and 12.1 ps, insertion 321.3 ps, skew 62.2 and
32.1 ps, 87.9% gated, read on ``final.odb`` by the scripts of that commit),
floorplan and scan target check with its 29 faults, and the planted faults
of ``own-faults`` all passed. The scan shift check failed: the routed
netlist held fill and decap cells and an ICGx5 (which the ECO's repair had
picked from outside the flow's list) without a model. With the fix of
commit f05a4cd it passed on the same database: 16 chains, 10,351 flops,
2,937 shift cycles.

Causes of the two open rows
---------------------------

- Shift hold: the flow's shift session held scan_en at 1, and OpenSTA
  passes no clock edge through a clock gate whose SE is held at 1, so the
  49 APB-to-core endpoints into gated flops of ``u_control`` were never
  seen. Repairing them with data-path buffers breaks their functional
  bound (``r04_shift_hold.rst``, attempt 3), so the fix must balance the
  trees instead.
- Slew: the ECO round repaired slew before its retry routed every net
  again, and without the flow's slew margin. Commit f05a4cd keeps the
  margin; on r04's routed database a repair with it left 2 pins at
  0.3201 ns, at the core clock mux select.

Not run: ``make signoff`` with commit f05a4cd or later. The DRT-1231 stop
has no found cause: a standalone ``pin_access`` on the routed database
passes, and each ECO round meets it on the same pin and then routes the
whole design again, about 50 minutes.
