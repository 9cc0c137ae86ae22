Runs
====

One row per run of the physical flow that decided something. Slack is at
the SS corner (0.63 V, 100 C) with 5% OCV; hold is at FF. Area is the
standard-cell area without the macros (2,247 um2 for eight).

=====  ==========  ==============  ========  ========  ========  ========  =====  ==========  ========================
Run    Date        Stage reached   WNS ps    TNS ps    Hold ps   Overflow  DRC    Cells       Cell area um2
=====  ==========  ==============  ========  ========  ========  ========  =====  ==========  ========================
r01    2026-12-22  placement       +110      0         not run   0         --     48,346      7,270 (9,517 with macros)
r02    2026-12-22  GDS, sign-off   +39       0         +14       0         0      60,094      8,400 (10,647 with macros)
r03    2026-12-22  GDS, sign-off   +24       0         +6        0         0      60,114      8,403 (10,650 with macros)
r04    2026-12-23  GDS, sign-off   +6        0         +6        0         0      61,807      8,571 (10,818 with macros)
r05    2026-12-23  detailed route  +26 (GR)  0         +15 (GR)  0         --     63,432      8,641 at global route
r06    2026-12-23  GDS, sign-off   +37       0         +14       0         0      62,162      8,550 (10,797 with macros)
r07    2026-12-23  GDS, sign-off   +37       0         +14       0         0      62,162      8,550 (10,797 with macros)
r08    2026-12-24  GDS, sign-off   +11       0         +12       0         0      62,052      8,541 (10,788 with macros)
r09    2026-12-24  GDS, sign-off   +11       0         +12       0         0      62,052      8,541 (10,788 with macros)
r10    2026-12-24  ECO, sign-off   +10       0         +10       0         0      62,185      8,554 (10,801 with macros)
r11    2026-12-25  ECO, sign-off   +10       0         +10       0         0      62,194      8,554 (10,801 with macros)
r12    2026-12-26  ECO, sign-off   +11       0         +12       0         0      62,052      8,541 (10,788 with macros)
=====  ==========  ==============  ========  ========  ========  ========  =====  ==========  ========================

Records:

- `r01 <r01_first_placement.rst>`_: first synthesis, floorplan and placement
  at full size, D = 4.
- `r02 <r02_first_signoff.rst>`_: clock trunk, routing, GDS, ECO round and
  the first whole sign-off run (full1).
- `r03 <r03_clean_signoff.rst>`_: the flow rebuilt by make on the frozen RTL
  and the whole sign-off run recorded in ``signoff.csv``.
- `r04 <r04_make_signoff.rst>`_: ``make signoff`` from a clean checkout with
  the closure fixes; IR drop, rail shorts, scan_out hold and the rtl check
  met, shift hold and slew open. The closure classes have their own
  records: `IR drop <r04_ir_drop.rst>`_, `shift hold <r04_shift_hold.rst>`_,
  `slew, rail shorts and rtl <r04_slew_shorts_rtl.rst>`_ and
  `tests <r04_tests.rst>`_.
- `r05 <r05_make_signoff.rst>`_: ``make signoff`` from a clean checkout
  with the shift clock balance; stopped in detailed routing, which
  converged slowly at the flit pins. Two clean runs
  before it stopped at global route. The `fourth shift hold attempt
  <r05_shift_hold.rst>`_ has its own record.
- `r06 <r06_make_signoff.rst>`_: ``make signoff`` from a clean checkout
  with the west shift margin and the scan clock route; SIGNOFF PASS after
  the ECO round's supply step, resumed in the same checkout. The trunk
  report excerpt is `r06_trunk_report.rst <r06_trunk_report.rst>`_.
  The release run of the sign-off command is in `r06_release.rst
  <r06_release.rst>`_.
- `r07 <r07_make_signoff.rst>`_: ``make signoff`` from a clean checkout of
  commit 8619cee in one uninterrupted command; SIGNOFF PASS with every
  check of our own, and every figure equal to r06's.
  The release run of the sign-off command for release 1.1 is in
  `r07_release.rst <r07_release.rst>`_.
- `r08 <r08_make_signoff.rst>`_: ``make signoff`` from a clean checkout of
  commit 25b9363 with the locked limits beside it, carrying the register
  file check derates and the late and early models of both modes; SIGNOFF
  PASS with the lock compared, every own check passing but the trunk
  report's branch table, which passed when run again at commit 03d72bc.
  Trial t08 (release 1.1's flow at 12 threads, to the finish stage) is
  described in the same record. The trunk report is
  `r08_trunk_report.txt <r08_trunk_report.txt>`_ and the release run of the
  sign-off command for release 1.2 is in `r08_release.rst
  <r08_release.rst>`_.
- `r09 <r09_make_signoff.rst>`_: ``make signoff`` from a clean checkout of
  commit ca70655 (release 1.2) with the locked limits beside it; SIGNOFF
  PASS with the lock compared and every check of our own passing, make
  exit 0. Every stage database equals r08's byte for byte. The trunk
  report is `r09_trunk_report.txt <r09_trunk_report.txt>`_ and the release
  run of the sign-off command for release 1.2.1 is in `r09_release.rst
  <r09_release.rst>`_.
- `r10 <r10_eco1.rst>`_: ECO 1 (counter freeze) built on r09's databases
  in a working checkout, with the sign-off command on the ECO's
  configuration, every check of our own and the views of the ECO. Not a
  ``make signoff`` from a clean checkout. Its goal on rerouted nets was
  missed (732 against 700).
- `r11 <r11_eco1.rst>`_: ECO 1 with the read data repair, the stage's
  DRT-1231 stops and the cleared column, and ``make signoff`` at 856debd in
  a clone whose flow and ECO stages were built at earlier commits with the
  same inputs: SIGNOFF PASS on the frozen design, SIGNOFF OPEN on the ECO
  (rerouted nets 785 against 720).
- `r12 <r12_d_below_4.rst>`_: the sequence clear of a flit dropped at D
  below 4, the RTL change that keeps the D = 4 synthesis byte for byte, and
  the flow and ECO 1 rebuilt by make on it: SIGNOFF PASS on the frozen
  design with the rtl check and every recorded figure equal to r09's.

CI time
-------

CI ran 25 minutes (1,496 s) on a clean clone of release 1.2.1. Its parts,
from that run's log: the sign-off command's lock, design, bench, coverage
and mutants, about 7 minutes, most of it the bench's Verilator build and
the mutant runs; the flow to placement, about 11 minutes, of which global
placement takes 7 (``3_3_place_gp``) and synthesis one; the early sign-off
run, about one minute; and the floorplan, four-state, SLVT and scan shift
checks, about 5 minutes. The ECO's bench (``make eco1-bench``), which adds
its own Verilator build and twelve runs, now runs beside these parts from
the start, so that it lengthens CI by less than its own time.
