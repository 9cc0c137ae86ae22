Run r12: sequence clear of a dropped flit, layout rebuilt on the changed RTL
===========================================================================

At D below 4 a whole flit that ends while a second decode pass holds the
decoders is dropped, and its clear must follow that second pass (interface
notes, "D below 4"). ``tld_flit_unpack`` raised ``sequence_clear`` for every
whole flit with a sequence error or after a framing error, dropped or not,
and ``tld_addr_restore`` feeds that signal into the last stage of the cache
clear and into the other table's clear. A dropped flit in c + 4 or c + 5
therefore cleared the cache and the other table ahead of the second pass of
the flit at c: its lookup read unresolved and its response counted as stray.
The RTL now raises the sequence clear only for an accepted flit (commit
76718b6). The drop's own clear, which waits for the second pass, is
unchanged. The reference model had the same fault, a second clear of the
other table in the dropped flit's cycle 0 plus 3, and now gives only the
drop's clear (commit fd2384d).

Bench at D = 2
--------------

``make bench-d2`` runs the new case group of ``second_pass``: a four-header
flit at c with a lookup of an installed entry and a response to a held tag
in headers 2 and 3 (either order, or two lookups), then a dropped flit with
a sequence error in c + 4, the first whole flit after a stray beat in
c + 5, or the same flit with the right sequence number. Seven cases on each
direction. The lines are in ``runs/bench_d2/excerpt.txt``.

=================================  =====================  =====================
make bench-d2                      RTL of 590e10a         RTL of 76718b6
=================================  =====================  =====================
verdict                            BENCH FAIL             BENCH PASS
cases run                          4 of the new 14, then  36 (14 new), 87,509
                                   stop at 20 failures    cycles
dropped in c + 4, sequence error   lookup unresolved,     lookup resolved,
                                   response stray         result given
dropped in c + 5, after a stray    response stray; with   result given; both
beat                               two lookups, header 3  lookups resolved
                                   unresolved
=================================  =====================  =====================

::

  BENCH FAIL cycle 49032 (46147938): flit dropped in c + 4 after a two-pass flit on A, sequence error,
    lookup then response: lookup in header 2: record flags 0100, expected 0001
  BENCH FAIL cycle 49419 (46512100): ... counters of A after the three flits: UNRESOLVED 3 (expected 2),
    STRAY 1 (expected 0), RESULTS 0 (expected 1)

``make bench-d2-fault`` still fails its run without the lane hold, as it
must. The sign-off bench at D = 4 gave 18 of 18 with the new model and bench
(1438 s, in a working build). CI on a clean clone of fd2384d with an empty
HOME: ``ci: 12 passed, 0 failed`` in 55 min 10 s, beside this run's flow.

Synthesis at D = 4
------------------

At D = 4 ``accepted`` equals ``lanes_full``, so the logic is the same. The
first form of the change moved the ``sequence_clear`` assignment below that
of ``accepted``. Its synthesis mapped ``tld_tag_tracker``, a module that the
change does not touch, to 7,559 cells against 7,650, because Yosys names
its internal cells in the order of the statements and the later passes
follow those names. The committed form keeps the order of the statements
and declares ``accepted`` earlier. Synthesized beside the RTL of 590e10a,
it gives a ``synth.odb`` equal byte for byte (``cmp``), and a ``synth.v``
that differs only in its source line attributes and header, for the frozen
design and for ECO 1's patched copy alike.

The flow
--------

``make gds eco1-gds`` ran in a clone of 76718b6 with the locked limits
beside it, at 8 threads, from 14:13 to 17:27 (3 h 14 min), beside the CI
run above for 55 minutes. Before the ECO stages began, the clone was moved
to fd2384d and then 265f5c7, which change no input of the frozen flow
(``rtl/``, ``constraints/``, ``flow/``, ``design.json``). The ECO's patched
copy was made from fd2384d.

==========================  ===========  =====================================
Stage                       Ends         Result
==========================  ===========  =====================================
synthesis                   14:15        48,678 cells, equal to r09's
floorplan, placement        14:25
tree and shift hold         14:31
global and detailed route   16:03
finish, ECO round, stream   16:32        GDS
ECO 1 synthesis             16:35        equal to that of 590e10a (``cmp``)
ECO 1 stage, shift round    17:26        287 cells added, 72 cleared, 574
                                         nets; shift 5 cells, 10 nets
ECO 1 stream                17:27        GDS
==========================  ===========  =====================================

The ECO stage routed without a DRT-1231 stop and gave run r11's counts::

  cone_copy: 134 registers changed, 6 added, 254 gates copied, 168 leaf nets
  [INFO FLW-1308] 134 registers take new cones, 150 cells removed, 287 cells added, 0 resized, 0 moved, 72 cleared, 574 nets rerouted
  [INFO FLW-1321] 5 cells added or resized for shift hold, 0 cleared, 10 nets rerouted

Sign-off
--------

The sign-off command ran on both configurations in the clone at 265f5c7,
without ``--record``, so that ``record`` compares the run's figures with
``runs/signoff.csv``, which holds those of runs r09 and r11. The lock was
compared.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 124 s
  PASS  rtl          6 of 6 items passed, 1925 s
  PASS  mutants      2 of 2 items passed, 2006 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS toyon_tld: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``rtl`` proves the RTL of 265f5c7, with the change, equal to the routed
netlist of ``eco.odb``: 677 of 677 outputs, 10,791 of 10,791 registers'
next states, 10,556 clocks and resets and 1,168 macro inputs. ``record``
finds every recorded figure equal to run r09's, among them setup +10.6 ps
at SS, shift hold +4.3 ps at SS, 62,052 cells and 401,369 um of wire, so the
rebuilt layout is r09's and every figure of r09 stands.

ECO 1's configuration ran in the same way on ``eco1.odb`` and its patched
copy of the RTL. The checks that had ended when this record was written
all passed, the frozen check among them, and ``rtl`` proves the patched copy
of the changed RTL equal to the ECO's routed netlist::

  PASS  frozen       7 of 7 items passed, 196 s
  PASS  bench        18 of 18 items passed, 3924 s
  PASS  equiv        6 of 6 items passed, 3934 s
  PASS  rtl          6 of 6 items passed, 4013 s
  PASS  mutants      2 of 2 items passed, 4191 s

The gate-level simulation, power, IR drop, goals and record checks of the
ECO's run, and so its verdict, had not ended when this record was written.

The mutant draw follows the RTL's text, so it moved with the change. It
caught 27 of 30 (90%) and 16 of 20 in the control logic (80%), against 17
of 20 in r09. Six survivors are those of ``runs/r04_tests.rst``. The
seventh is ``u_enable.tag_enable`` stuck at 0 in the tag region's recent
term, the survivor that run r11 drew on ECO 1's patched RTL, and it has no
better test yet.

Not run or not met
------------------

- ``make signoff`` did not run as one command: the checks of our own, the
  views and the layout pictures were not run on these databases, and the
  flow was built at 76718b6 with the ECO stages at fd2384d.
- D = 3 is not simulated. The bench has no flit with a sequence error
  dropped in c + 6 or c + 7.
- The seventh surviving mutant above.
- The verdict of ECO 1's sign-off run on these databases, whose
  gate-level simulation, power, IR drop, goals and record checks had not
  ended. The ECO's goal on rerouted nets stays in ``signoff/pending`` with
  run r11's figure (785): the stages named the same 574 and 10 nets here.
