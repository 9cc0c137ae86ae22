r04 class 2: hold in the shift mode
===================================

Run r03 missed hold in ``shift`` at SS::

    OPEN  slack   hold/shift/SS: -0.23809 ns, u_ts_sync/gray_capture[45] to u_ts_sync/g_bit[45].u_sync/metastable

98 endpoints were ts_clk capture flops into the first stages of the core
synchronizers, and 36 were ``scan_out`` ports.

Diagnosis
---------

- In shift every clock root selects scan_clk, so the ts_clk tree (48
  capture flops, a short tree) and the core tree (about 320 ps) become one
  clock. A capture flop then launches about 250 ps before the synchronizer
  that it feeds is clocked.
- The D input of those synchronizers is a functional path that shift never
  loads (scan_en selects SI). ``constraints/shift.sdc`` already holds scan_en
  at 1 by case analysis. The SDFH Liberty states its D checks under
  ``!SE`` and once more without a condition, and the unconditional copy
  stays active under case analysis, so the D checks remain. We tried
  ``set sta_cond_default_arcs_enabled 0`` in the shift SDC, which removes
  them: ``signoff run --early`` then found 16 ``scan_out`` endpoints
  unconstrained and two reset exceptions matching no path in shift,
  because the flops behind the clock gates lost their clock arcs too. The
  setting was taken out. With this Liberty, case analysis cannot remove the
  D checks, so they are repaired like any other path.
- ``scan_out`` is a real shift path: each chain's last flop to its port,
  timed against the mean scan_clk arrival of all registers, while the
  apb_clk and ts_clk chains sit on short trees. The flow repaired hold only
  with the functional constraints, where ``scan_out`` is not timed.

Fix (commit 2fd535d)
--------------------

``flow/shift_hold.tcl`` runs after the tree, in an OpenROAD session of its
own with ``constraints/shift.sdc``, and repairs hold with a 20 ps margin at
both corners. Routing then reads its database. Functional setup and hold
are repaired again after it, with the functional constraints, at global
route, after routing and in the ECO round.

In run r04 (``make signoff`` on commit 2fd535d, placement parasitics):

=====================================  ===========  ==========
Shift hold, after the tree             Before       After
=====================================  ===========  ==========
worst hold slack                       -303.8 ps    +17.8 ps
endpoints with a miss                  1,340        0
hold buffers inserted                               1,664
=====================================  ===========  ==========

The 1,340 endpoints include the ts_clk synchronizer inputs, the APB and
core crossings, ``scan_out`` and the functional input ports, all of which
shift times against one scan_clk.

Sign-off of run r04
-------------------

::

    FAIL  slack  hold/shift/SS: -0.22599 ns, u_control/hold_clear to u_control/clear_counters; 49 of 21259 endpoints miss

=====================================  =================  =================
Shift hold at sign-off                 r03                r04
=====================================  =================  =================
worst, SS                              -238 ps            -226 ps
endpoints missing                      98 + 36 scan_out   49
scan_out hold                          -142 ps            met
=====================================  =================  =================

The 49 endpoints are gated core flops of ``u_control`` fed from APB flops
(the held access fields into ``core_read_data`` and ``clear_counters``). The
shift session had held scan_en at 1, and OpenSTA passes no clock edge
through an ICG whose SE is held at 1 (a trap that the sign-off command
handles itself), so every flop behind a regional gate was unclocked there
and these paths were never repaired.

Attempts
--------

#. Case analysis of scan_en in the shift SDC (already in place): it cannot
   remove the Liberty's unconditional D checks, and the OpenSTA setting
   that would broke the sign-off command's timing of the gated flops.
#. Shift hold repair after the tree, scan_en held at 1 (commit 2fd535d):
   scan_out and the ungated endpoints met; 49 gated endpoints left.
#. scan_en left free and a shift ECO round on run r04's routed database
   (tried on that database, then taken out of the flow). The round's
   timing saw exactly the sign-off figure (-225.99 ps) and put 227 buffers
   on 112 endpoints. The sign-off command then found shift hold met at
   every corner (worst hold of all modes +13.4 ps), but functional setup at
   SS missed by 126 ps on 32 endpoints, ``u_control/hold_index[0]`` to
   ``core_read_data[15]``: the APB to core crossings carry a 941 ps bound in
   ``func``, and the shift hold buffers pushed them over it.

The three attempts show the cause: in shift, scan_clk reaches the APB flops
about 330 ps before the control region's gated flops, and buffers on the
crossings cannot serve both modes. The next attempt is at the cause: delay
at the roots of the apb_clk and ts_clk trees so that their insertion
matches the core tree's in shift. The functional crossing bounds ignore
clock latency, and the APB and timestamp ports have budgets of 4.5 ns and
2 ns, so the added insertion costs neither. The row stays in
``signoff/pending`` with r04's figure.
