r05 class 2: shift hold, fourth attempt (clock balance)
=======================================================

Run r04 left shift hold open at SS::

    FAIL  slack  hold/shift/SS: -0.22599 ns, u_control/hold_clear to u_control/clear_counters; 49 of 21259 endpoints miss

Three attempts are recorded in ``r04_shift_hold.rst``. This record covers
the fourth, which works at the cause.

Diagnosis
---------

A single-corner timing run of the shift constraints, with scan_en left
free so that the gated flops are clocked, showed where the 330 ps come from.
It ran on a trial build of the working tree (the placed design with the
first chain of five cells, not kept and not in the run table), at SS with
placement parasitics::

    scan_clk (in)                            6.2 ps
    input1795/Y (BUFx2)                     52.8
    u_apb_clock_mux/u_select/Y             109.4     APB registers at about 160 ps
    ...
    u_core_clock_mux/place26012/Y (BUFx2)  150.2
    u_core_clock_mux/u_select/Y            241.5
    clock_trunk_north, centre, branch      348.7
    u_gate_control/u_icg/GCLK              387.2
    u_control/clear_counters/CLK           501.5

scan_clk enters on the west edge beside the apb_clk and ts_clk muxes, and
travels about 150 ps to the core clock mux at the north centre before the
trunk even starts. The APB and timestamp trees are short (68 and 48
registers), so in shift their registers are clocked about 290 ps (SS) and
190 ps (FF) ahead of the core registers that they feed. In ``func`` the
same crossings are asynchronous and bounded to 941 ps without clock
latency, which is why data path buffers (attempt 3) broke them.

Two further faults of the flow were found on the way:

- Case analysis holds scan_en at 1 in the shift session, and OpenSTA then
  clocks no flop behind an ICG, so the flow never saw the 49 endpoints.
  Left free, scan_en makes the session time what the sign-off command
  times, and a single pass with it exposed 2,252 endpoints under a 15 ps
  margin, most of them gated chain hops that the functional repair holds
  already.
- Multi-corner sessions mix the corners' clock latencies: the fast corner
  of a two-corner session read 305.7 ps where a session with the fast
  corner alone read 314.8 ps. The figures above and the checks below come
  from sessions with one corner each.

Fix (commits 007ebd6, c48653a)
------------------------------

``flow/shift_hold.tcl`` now balances the trees before it repairs hold:

- It measures, at each corner, the mean scan_clk arrival at the registers
  below the apb_clk and ts_clk muxes and at the core registers that they
  feed, inserts a trial chain of two BUFx4 cells at the mux output, and
  measures again. From the two it takes one cell's delay at each corner
  (29.8 ps at SS, 15.4 ps at FF), and sets the chain length that gives the
  smaller worst residual of the two corners.
- Hold is then repaired in two passes: scan_en held at 1 with the
  functional repair's 15 ps margin, then scan_en free with 10 ps, which
  reaches the gated endpoints without buffering every gated chain hop
  again.

Results
-------

After the tree, placement parasitics (the stage's log in run r05):

=============================  ==================  ==================
Clock balance                  apb_clk             ts_clk
=============================  ==================  ==================
chain length                   10                  11
offset before, SS / FF         293.0 / 192.6 ps    315.7 / 216.0 ps
offset after, SS / FF          -23.1 / +29.4 ps    -32.6 / +36.1 ps
=============================  ==================  ==================

=====================================  ===========  ===========
Shift hold after the tree              pass 1       pass 2
=====================================  ===========  ===========
worst slack before the pass            -129.0 ps    -22.9 ps
endpoints under the margin             1,188        448
buffers inserted                       3,054        446
worst slack after                                   +9.3 ps
=====================================  ===========  ===========

A first clean run of 007ebd6, with a 20 ps first margin, put 3,810 buffers
in the first pass, and global routing overflowed (62 in total, at the
flit B pins in the north-east corner), so the first margin became the
functional one. The clean run of c48653a then stopped before detailed
routing at -44.2 ps setup on one APB to core path, after the global-route
stage's own hold repair and legalization had moved a cell 28 um; commit
5fef9c9 repairs setup once more in that case (+26.3 ps on the same
database).

At global route of run r05 (its ``5_1_grt.odb``, global routing run
again in an OpenROAD session with one corner loaded and the mode's SDC,
scan_en free in shift), before detailed routing:

=====================================  ===========  ===========
Global route, run r05                  SS           FF
=====================================  ===========  ===========
shift hold                             +1.4 ps      +13.5 ps
func setup                             +21.0 ps     +292.2 ps
func hold                              +34.6 ps     +13.7 ps
=====================================  ===========  ===========

The worst shift hold at SS is now the other direction, core read data
into ``u_control/apb_prdata[27]``, because the APB registers sit 23 ps
after the core registers at SS. Sign-off has not yet read the routed
layout: run r05 was still in detailed routing when this record was
written (``r05_make_signoff.rst``). The pending row keeps r04's figure.

Follow-up: the shift sessions' port reference
---------------------------------------------

The shift SDC holds scan_en at 1 before it takes the port delays from the
mean scan_clk arrival. In the flow's OpenROAD session that mean left out
every flop behind a regional gate, which OpenSTA then does not clock, so
the ports were timed from an earlier register than in sign-off's timing,
which clocks them. The flow's shift sessions now read the mode's SDC
without that one line (``build/flow/shift_flow.sdc``, made by
``flow/flow.mk``, which fails unless exactly that line is gone) and set
the case themselves for the first pass. The balance runs in a session of
its own (``flow/clock_balance.tcl``) before the hold repair's session.

On run r05's database after the functional repair of the tree
(``4_1_cts.odb``), placement parasitics:

=====================================  ===================  ===================  ===================
Shift sessions                         run r05 (5fef9c9)    trial 1              trial 2
=====================================  ===================  ===================  ===================
pass 1 endpoints, buffers              1,188, 3,054         89, 314              89, 350
pass 2 endpoints, buffers              448, 446             1,534, 2,905         1,212, 1,438
hold buffers in the database           12,166               11,888               10,401
of them at the north-east corner       2,125                                     1,583
shift hold, one corner, SS / FF        not measured         +24.7 / +4.0 ps      +10.7 / +4.6 ps
=====================================  ===================  ===================  ===================

Trial 1 is the change above on r05's database after the tree. Trial 2 adds
the scan clock route below and starts from r05's placed database.

The trial's figures come from the mode's SDC read with scan_en free and
one corner loaded, as the sign-off command reads it. Most of pass 2's
endpoints are the 935 flit inputs, which the shift mode times with more
clock pessimism than ``func`` (no reconvergence credit between the port's
reference register and its capture register, over a clock path about 150
ps longer).

Follow-up: the scan clock route
-------------------------------

Placement buffered scan_clk's 100 um from the west edge to the core clock
mux as data, with two BUFx2 cells and a 114 ps edge at the mux (111 ps to
the mux output at FF, against 19 ps for core_clk). In shift that stretch is
common to the port delays' reference register and to every capture
register, but OpenSTA gives the reference no reconvergence credit, so the
derated spread of the stretch (21.5 ps at FF on ``flit_b_data[100]``)
counted against hold at every port. ``flow/clock.tcl`` now carries
scan_clk from the APB clock mux to the core clock mux through three
BUFx12f cells, marked dont-touch, and removes the old buffers. In trial 2
the chains became 9 and 10 cells long (offsets before them 244.3 / 178.6 ps
for apb_clk and 271.5 / 206.7 ps for ts_clk, SS / FF), and the shift
passes inserted 1,788 buffers, against 3,500 in run r05.

Trial 2 then went through global routing with the flow's route stage:
overflow 0, routing demand 683,882 against r05's 733,674, setup +85.8 ps
and hold +14.3 ps (two corners, as the stage reads them; r05: +26.3 and
+15.0 ps). Shift hold there, one corner loaded, was +11.5 ps at FF and
-4.0 ps at SS on ``u_ts_sync/gray_capture[46]`` (tns -11.7 ps), a
``ts_gray`` port path: the ts_clk registers sit 46 ps after the core
registers at SS, and the path reads about 19 ps less with global routing
parasitics than with the placement estimate on which the shift repair met
it with 15 ps of margin. The next ``make signoff`` run carries both changes; the port hold
at SS may need a shift repair after routing.
