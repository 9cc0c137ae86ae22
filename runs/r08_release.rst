Release 1.2: the release run of the sign-off command on run r08
===============================================================

``signoff run signoff/toyon_tld.toml --release --out build/signoff_release``
ran on run r08's build folder in its own clone, checked out at commit
429900d, with the locked limits beside it. That commit's
``runs/signoff.csv`` holds r08's figures and its ``signoff/pending`` is
empty. Every stage of the build folder is the work of r08's ``make
signoff`` at commit 25b9363, and the trunk report was run again there at
e792c9c (``r08_make_signoff.rst``); the commits after 25b9363 change the
trunk report script, the placement plot, a report target, the records and
the documents, and no input of the sign-off command's checks. The run took
22 minutes.

Every line of its verdict, the not-applicable ones with their reasons::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  crossings    9 of 9 items passed, 94 s
    PASS  macros       7 of 7 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  parasitics   3 of 3 items passed, 138 s
    PASS  electrical   13 of 13 items passed, 140 s
    PASS  slack        36 of 36 items passed, 143 s
    PASS  corners      11 of 11 items passed, 147 s
    PASS  lvs          7 of 7 items passed, 174 s
    PASS  routing      5 of 5 items passed, 923 s
    PASS  bench        18 of 18 items passed, 923 s
    PASS  coverage     3 of 3 items passed, 954 s
    PASS  drc          3 of 3 items passed, 997 s
    PASS  rtl          6 of 6 items passed, 1001 s
    PASS  power        6 of 6 items passed, 1046 s
    PASS  gatesim      24 of 24 items passed, 1053 s
    PASS  mutants      2 of 2 items passed, 1075 s
    PASS  ir           2 of 2 items passed, 1150 s
    PASS  exceptions   3 of 3 items passed, 1315 s
    PASS  clocks       16 of 16 items passed, 1315 s
    PASS  constrained  19 of 19 items passed, 1316 s
    PASS  sdc          23 of 23 items passed, 1317 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_cycles_per_flit=4.006 bench_latency_cycles=12 bench_latency_drops=0 bench_occupancy_start_ns=8183 bench_occupancy_end_ns=11947 bench_cycles=14835 synth_cells=48678 die_area_um2=19852 core_area_um2=18168 cell_area_um2=8541.4 wire_length_um=4.0137e+05 power_mw=61.953 period_ns=0.94118 setup_slack_ns=0.010557 hold_slack_ns=0.004301 timed_endpoints=43876 exceptions=18 excepted_endpoints=324 max_delays_ns=10.941
    SIGNOFF PASS toyon_tld: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against r08's ``make signoff`` (28 passed), the release run adds ``record``,
which compares ``runs/signoff.csv`` with the run's figures (21 of 21
items). Both runs compared the lock and passed it. ``runs/signoff.csv`` is
the file that r08 wrote.
