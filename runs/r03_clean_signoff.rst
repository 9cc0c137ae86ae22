r03: flow rebuilt by make and whole sign-off on one consistent layout
=====================================================================

``make gds`` rebuilt routing, finish, the ECO round and the stream from the
tree stage of the current scripts and the frozen RTL (commit 95d1f09, flow
scripts of commit 76b88d0), at 8 threads. The sign-off command then ran
whole on ``build/flow/eco.odb`` and ``final.gds`` with ``--record``.

Flow
----

================  ===========  =================================================
Stage             Time         Result
================  ===========  =================================================
detailed route    34 min       0 violations
finish                         setup +23.9 ps, hold +6.9 ps
ECO round         20 min       244 cells changed, 486 nets rerouted, 0 violations
stream            1 min
================  ===========  =================================================

Clock (``make clock-report-final``)::

    PASS trunk_window_slow 15.3 ps (limit 30)
    PASS trunk_window_fast 12.3 ps (limit 30)
    PASS insertion_delay 321.8 ps at SS (limit 350)
    PASS skew_slow 70.6 ps at SS (limit 80)
    PASS skew_fast 34.5 ps at FF (limit 80)
    PASS gated_share 87.9% of 10235 core flops behind a regional gate (limit 85%)
    Decode enable max: u_enable/decode_a_enable$_DFF_P_/QN -> u_gate_decode_a/u_icg/ENA slack 527.7 ps
    Decode enable min: u_enable/decode_a_enable$_DFF_P_/QN -> u_gate_decode_a/u_icg/ENA slack 158.8 ps

Sign-off
--------

::

    slack setup/func/SS 0.023944 ns (at least 0), u_direction_a/u_unpack/beat_valid ...
    slack hold/func/FF 0.006095 ns (at least 0), u_direction_b/u_restore/access_upper ...
    OPEN  slack   hold/shift/SS: -0.23809 ns, u_ts_sync/gray_capture[45] to u_ts_sync/g_bit[45].u_sync/metastable
    OPEN  ir      drop/VDD: 13.049 % (at most 3), 82.2 mV at hold28891 (194.697, 95.85)
    OPEN  rtl     1061 of 10443 registers' next states differ from the RTL
    power_mw=61.30 macro_power_mw=27.44 placed_cells=60114 utilisation_pct=59.0
    SIGNOFF FAIL toyon_tld (not signed off): 20 passed; failed: gatesim, equiv, crossings;
      open: rtl, routing, ir, slack, electrical

Against run full1 of r02, equiv and gatesim now pass on the layout; they
failed here only because the pending list still held their rows, which are
removed. Crossings failed because the apb chain's tail moved to
``u_control.state[3]`` and the entry for chain tails named one register; it
now names the unit. The figures ``clock_latency_ns`` (411 ps) and
``clock_skew_ns`` (288 ps) of the report span every clock of both modes,
shift included, where all domains run on scan_clk; the core_clk figures of
the target are those of the clock report above.

Still open, with the same causes as in r02: shift-mode hold, IR drop, rail
shorts at the macro tops and the slew at the core clock mux select. New:
the rtl check finds 1,061 registers whose next state differs from the RTL,
while equiv (final against synthesis) and the gate-level runs from four
starts pass on the same netlist. 296 RTL registers have no partner, so the
register matching after synthesis merges is the first suspect; it is not
diagnosed yet.

Not run in this session: ``make signoff`` end to end from a clean checkout
(its parts ran one by one), ``make own-faults`` and the scan shift check on
the routed netlist.
