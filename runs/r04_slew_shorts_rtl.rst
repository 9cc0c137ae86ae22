r04 classes 3 to 5: slew, rail shorts and the rtl check
=======================================================

Three smaller misses of run r03, each with its own cause and fix.

Slew at the core clock mux select
---------------------------------

::

    OPEN  electrical  slew 0.3253 ns at u_core_clock_mux select inverter (limit 0.32)

- Cause: ``scan_mode`` reached the three clock muxes straight from its west
  pin, the core clock mux at the north centre about 100 um away. The flow
  buffers input ports with ``buffer_ports``, which skips an input under case
  analysis, and ``scan_mode`` is a constant in both modes.
- Fix (commit 2fd535d): ``flow/blockages.tcl`` inserts a BUFx4 at the port
  and a second one beside the core clock mux that drives only the mux's two
  select pins. The clock path through the mux is unchanged.

Supply rail shorts at the macro tops
------------------------------------

::

    OPEN  routing  shorts: 16 VDD M2 rails against the cache and tag macros' obstructions at y = 31.05 um

- Cause: one placement row (``ROW_106``, y = 30.78 to 31.05 um) was left
  whole across the macro row by the tap cell step's row cut, and its M1 and
  M2 rails crossed all eight macros' M1 to M3 obstructions.
- Fix (commit 2fd535d): ``flow/blockages.tcl`` cuts every row at each
  macro's halo before the tap cells, so the rails follow the cut rows. 127
  rows were cut in run r04. ``flow/pdn_check.tcl`` stops the flow when an
  M3, M5 or M7 supply shape lies outside a power column or the macros' own
  grid.

rtl check
---------

::

    OPEN  rtl  1061 of 10443 registers' next states differ from the RTL

- Cause: Yosys's memory passes joined the two entries of each two-entry
  array of the tag tracker (``event_tag``, ``event_stream``,
  ``event_opcode``, ``event_stamp`` and ``stage_5_bank_data``) into one word
  of twice the width, renaming the second entry's registers
  (``event_stamp[1][k]`` became ``event_stamp[0][48+k]``). Synthesis also
  merged equal registers right behind them (``buffer_tag`` with the other
  table's ``stage_4_tag``). The check pairs renamed registers and merged
  registers each alone, but not both in one path, and the unpaired
  registers spread through the busy signals and clock enables to 1,060
  registers. The synthesis of run r04 without the fix gave the same count.
- Fix (commit 2fd535d): ``flow/synth_arrays.tcl`` maps the tag tracker's
  arrays to flops before the memory passes. On that synthesis the check
  passed 10,791 of 10,791 registers, 1,168 of 1,168 macro inputs and 677 of
  677 outputs, and equiv proved it against the old netlist. The cell count
  rose from 48,624 to 48,678.

Sign-off of run r04
-------------------

=====================================  =====================  =========================
Item                                   r03                    r04
=====================================  =====================  =========================
slew at the core clock mux select      0.3253 ns              met
slew, worst pin                        0.3253 ns (2 pins)     0.3282 ns (33 pins), open
supply shorts to macro obstructions    16                     0
rtl check                              1,061 registers differ  all 10,791 match
=====================================  =====================  =========================

The 33 new slew misses are in ``u_direction_b/u_restore`` and elsewhere,
up to 2.6% over 0.32 ns. The ECO round repaired slew and then, after the
router stopped on DRT-1231, routed every net again, so the repair did not
see the new wires, and its repair ran without the flow's slew margin. A
repair round with the margin on r04's routed database (the shift trial of
``r04_shift_hold.rst``) left 2 pins over, both at the core clock mux select
at 0.3201 ns, against 33. The ECO round keeps the margin from commit
f05a4cd on. The row stays in ``signoff/pending`` until a run carries it.
