Release 1.2.1: the release run of the sign-off command on run r09
=================================================================

``signoff run signoff/toyon_tld.toml --release --out build/signoff_release``
ran on run r09's build folder in its own clone, checked out at commit
022662f, with the locked limits beside it. That commit's
``runs/signoff.csv`` holds r09's figures, which are r08's, and its
``signoff/pending`` is empty. Every stage of the build folder is the work
of r09's ``make signoff`` at commit ca70655. The commits after ca70655 add
a report target (``make clock-edge-report``), records and documents, and
change no input of the sign-off command's checks. The run took 18 minutes
(09:53 to 10:11 UTC) and exited 0.

Every line of its verdict, the not-applicable ones with their reasons::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  grid         7 of 7 items passed, 33 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  design       14 of 14 items passed, 43 s
    PASS  macros       7 of 7 items passed, 52 s
    PASS  crossings    9 of 9 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 103 s
    PASS  parasitics   3 of 3 items passed, 110 s
    PASS  electrical   13 of 13 items passed, 115 s
    PASS  slack        36 of 36 items passed, 116 s
    PASS  corners      11 of 11 items passed, 117 s
    PASS  lvs          7 of 7 items passed, 206 s
    PASS  bench        18 of 18 items passed, 658 s
    PASS  coverage     3 of 3 items passed, 743 s
    PASS  rtl          6 of 6 items passed, 784 s
    PASS  drc          3 of 3 items passed, 788 s
    PASS  gatesim      24 of 24 items passed, 811 s
    PASS  routing      5 of 5 items passed, 813 s
    PASS  power        6 of 6 items passed, 817 s
    PASS  mutants      2 of 2 items passed, 860 s
    PASS  ir           2 of 2 items passed, 886 s
    PASS  exceptions   3 of 3 items passed, 1077 s
    PASS  clocks       16 of 16 items passed, 1077 s
    PASS  constrained  19 of 19 items passed, 1077 s
    PASS  sdc          23 of 23 items passed, 1079 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_cycles_per_flit=4.006 bench_latency_cycles=12 bench_latency_drops=0 bench_occupancy_start_ns=8183 bench_occupancy_end_ns=11947 bench_cycles=14835 synth_cells=48678 die_area_um2=19852 core_area_um2=18168 cell_area_um2=8541.4 wire_length_um=4.0137e+05 power_mw=61.953 period_ns=0.94118 setup_slack_ns=0.010557 hold_slack_ns=0.004301 timed_endpoints=43876 exceptions=18 excepted_endpoints=324 max_delays_ns=10.941
    SIGNOFF PASS toyon_tld: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against r09's ``make signoff`` (28 passed), the release run adds
``record``, which compares ``runs/signoff.csv`` with the run's figures (21
of 21 items). Both runs compared the lock and passed it.
