Release 1.0: the release run of the sign-off command
====================================================

``signoff run signoff/toyon_tld.toml --release`` ran on run r06's build
folder (the streamed database of the ECO round of commit ad19ada) in a
checkout of commit 41e0f2c, whose ``runs/signoff.csv`` holds r06's figures
and whose ``signoff/pending`` is empty. It took about 16 minutes.

A first release run in the checkout of ad19ada failed only on the record
check, because that commit's ``runs/signoff.csv`` still held r04's
figures (setup recorded as 0.006414 ns, hold as -0.22599 ns); 41e0f2c
records r06's.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  grid         7 of 7 items passed, 38 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  electrical   13 of 13 items passed, 114 s
    PASS  parasitics   3 of 3 items passed, 115 s
    PASS  corners      11 of 11 items passed, 116 s
    PASS  slack        36 of 36 items passed, 116 s
    PASS  crossings    9 of 9 items passed, 126 s
    PASS  lvs          7 of 7 items passed, 134 s
    PASS  macros       7 of 7 items passed, 277 s
    PASS  equiv        6 of 6 items passed, 335 s
    PASS  routing      5 of 5 items passed, 476 s
    PASS  bench        18 of 18 items passed, 636 s
    PASS  coverage     3 of 3 items passed, 641 s
    PASS  drc          3 of 3 items passed, 667 s
    PASS  rtl          6 of 6 items passed, 679 s
    PASS  constrained  19 of 19 items passed, 714 s
    PASS  clocks       16 of 16 items passed, 714 s
    PASS  exceptions   3 of 3 items passed, 714 s
    PASS  sdc          23 of 23 items passed, 715 s
    PASS  power        6 of 6 items passed, 722 s
    PASS  gatesim      24 of 24 items passed, 734 s
    PASS  ir           2 of 2 items passed, 796 s
    PASS  mutants      2 of 2 items passed, 984 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS toyon_tld: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The checkout of 41e0f2c also carries commit b37d609 (supply pins of the
scan clock route buffers connected where the tree step creates them). The
release run read the databases that r06 built and did not rebuild them, so
that commit is not part of the signed-off layout, and no ``make signoff``
run has carried it yet.
