r02: first routed design and first whole sign-off run
=====================================================

Run D took the design from placement through the planned clock trunk,
routing on M2 to M7, the finish stage and GDS at 8 threads, and one scripted
ECO round then repaired timing on the routed database. The RTL was the
committed one but for the first-flit clear, which landed during the run.
The sign-off command then ran whole on a copy of that database (run full1).
The copy paired the routed layout with a synthesis netlist that already had
the first-flit clear, so equiv, rtl and gatesim compared designs one RTL
change apart: those three results say nothing about the layout.

Flow
----

=====================  ====================  ==========================
Stage                  Time                  Result
=====================  ====================  ==========================
placement              5 min 22 s            setup +108 ps after the tree
clock tree and repair  2 min 35 s            927 scan_en buffers, 9,369 hold buffers
global route           4 min 49 s            overflow 0, setup +70 ps
detailed route         32 min 52 s           18,989 to 2,773 to 0 violations
finish                                       setup +39 ps, hold +6 ps, 45 slew misses
ECO round              19 min                setup +39 ps, hold +14 ps, 2 slew misses
=====================  ====================  ==========================

The first clock tree on the committed placement left hold stuck at -93 ps on
the cache macros' write data, with about 7,000 buffers. The tree builder had
put the 16 macro port gates on a separate macro tree, and an ICGx1 could not
drive the 25 fF macro clock pin (391 ps edge). The port gates were taken off
the tree, upsized to ICGx5 and hung on the register tree of their region, so
the macro clocks now arrive with their region's flops (282 to 308 ps). LVT
trunk buffers gave 373 ps of insertion, over the 350 ps limit, and SLVT
trunk buffers 329 ps.

Clock (extracted, ``scripts/report_clock.tcl``)
-----------------------------------------------

===========  =========  =========
Gate         SS ps      FF ps
===========  =========  =========
decode A     133.7      70.9
decode B     132.1      69.1
tag          123.8      62.7
record       127.9      65.9
control      139.2      75.1
window       15.4       12.4
===========  =========  =========

Insertion delay is 314 ps at SS, skew at the registers 60.6 ps at SS and
33.4 ps at FF, and 87.9% of 10,233 core flops are behind a regional gate.
The decode enable paths (review finding R2) have 504 and 531 ps of setup
slack at SS and 159 and 163 ps of hold slack at FF after the tree.

Sign-off (run full1)
--------------------

::

    PASS  drc          3 of 3 items passed, 1215 s
    PASS  lvs          7 of 7 items passed, 182 s
    PASS  clocks       16 of 16 items passed, 1084 s
    slack setup/func/SS pass 0.039151 ns (at least 0), u_direction_a/u_unpack/beat_valid ... pass_header[294]
    slack hold/func/FF pass 0.014118 ns (at least 0)
    slack hold/shift/SS fail -0.24555 ns (at least 0), u_ts_sync/gray_capture[2] to u_ts_sync/g_bit[2].u_sync/metastable
    FAIL  routing      fail shorts: 16 shorts: VDD to the obstruction of ... u_cache/u_macro on M2 at 38.254 31.050 um
    FAIL  ir           fail drop/VDD: 12.711 % (at most 3), 80.1 mV at clkbuf_leaf_29_clock_ungated_b (187.65, 96.93)
    power_mw=61.427 macro_power_mw=27.446 clock_power_mw=13.155 leakage_power_mw=2.176

Passed: lock, design, bench, coverage, mutants, size, structure, crossings,
placement, macros, grid, parasitics, corners, clocks, constrained,
exceptions, sdc, power, drc, lvs, goals. Failed and listed in
``signoff/pending``: slack (shift-mode hold only), electrical (one pin pair
0.1 ps over the slew limit), routing (16 rail shorts at the macro tops), ir,
and equiv, rtl and gatesim for the reason above. The record check needs a
run with ``--record``.

Causes and next fixes:

- Shift hold. In shift every domain runs on scan_clk, and the 48 ts_clk
  flops sit on a short tree at 158 ps against the core leaves' 422 ps, so
  the ts-to-core synchronizer paths and the ts chain's tail to ``scan_out``
  miss hold. The flow repairs hold in functional mode only; it needs a
  shift-mode repair, or a balanced scan_clk tree.
- IR drop. At 61 mW (27 mW in the macros with the 2.5 mW each that the
  specification adds) the drop is 12.9%, four times the limit. The worst
  point is the north-east corner: the north band has no M5 or M7 straps,
  its rails reach M6 through M3, and the nearest VDD bump row is at
  y = 60 um. The grid needs more metal in the band and on M8/M9, and the
  bump model a row near the north edge, which the chip team has to confirm.
- Rail shorts. The M2 follow-pin rails run into the macros' M2 obstruction
  at their top edge: the rails must stop at the macro halo.
- Slew. The scan_mode port drives the core clock mux select without a
  buffer: 0.3201 ns against 0.32.

Not checked in this run: the layout against the current RTL (equiv, rtl,
gatesim), and hold in shift mode inside the flow.

Risk paths of the design review, setup slack at SS on the layout and
parasitics of full1 (``scripts/report_risk_paths.tcl``; it reads the
kit's SS Liberty files, not the sign-off tool's patched copies)::

    same-flit resolve, direction A           207.5 ps  u_direction_a/u_restore/restored_upper[125]$_DFFE_PP_/D
    same-flit resolve, direction B           256.4 ps  u_direction_b/u_restore/restored_upper[59]$_DFFE_PP_/D
    response B across to the tracker         309.3 ps  u_tag/event_stamp[0][88]$_DFF_P_/D
    response A across to the tracker         373.4 ps  u_tag/event_stamp[0][46]$_DFF_P_/D
    latency result to the lat register       367.4 ps  u_latency/lat_data[35]$_SDFFE_PP0P_/D
    lat_data output                          325.3 ps  lat_data[114]
    decode enable A to its gate              531.8 ps  u_gate_decode_a/u_icg/ENA
    decode enable B to its gate              503.9 ps  u_gate_decode_b/u_icg/ENA
