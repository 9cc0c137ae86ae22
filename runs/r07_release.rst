Release 1.1: the release run of the sign-off command on run r07
===============================================================

``signoff run signoff/toyon_tld.toml --release`` ran on run r07's build
folder in its own clone, checked out at commit ab0a6e8, whose
``runs/signoff.csv`` holds r07's figures and whose ``signoff/pending`` is
empty. Every stage of that build folder is the work of one ``make
signoff`` at commit 8619cee; ab0a6e8 changes only the run records, the
README and the integration notes. The run took 22 minutes.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 20 s
    PASS  grid         7 of 7 items passed, 31 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  macros       7 of 7 items passed, 60 s
    PASS  crossings    9 of 9 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  parasitics   3 of 3 items passed, 118 s
    PASS  electrical   13 of 13 items passed, 119 s
    PASS  slack        36 of 36 items passed, 123 s
    PASS  corners      11 of 11 items passed, 126 s
    PASS  lvs          7 of 7 items passed, 151 s
    PASS  routing      5 of 5 items passed, 570 s
    PASS  bench        18 of 18 items passed, 657 s
    PASS  coverage     3 of 3 items passed, 780 s
    PASS  rtl          6 of 6 items passed, 920 s
    PASS  drc          3 of 3 items passed, 927 s
    PASS  mutants      2 of 2 items passed, 1013 s
    PASS  power        6 of 6 items passed, 1028 s
    PASS  ir           2 of 2 items passed, 1136 s
    PASS  gatesim      24 of 24 items passed, 1153 s
    PASS  clocks       16 of 16 items passed, 1314 s
    PASS  constrained  19 of 19 items passed, 1314 s
    PASS  exceptions   3 of 3 items passed, 1314 s
    PASS  sdc          23 of 23 items passed, 1316 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_cycles_per_flit=4.006 bench_latency_cycles=12 bench_latency_drops=0 bench_occupancy_start_ns=8183 bench_occupancy_end_ns=11947 bench_cycles=14835 synth_cells=48678 die_area_um2=19852 core_area_um2=18168 cell_area_um2=8549.6 wire_length_um=4.0194e+05 power_mw=61.967 period_ns=0.94118 setup_slack_ns=0.037079 hold_slack_ns=0.005312 timed_endpoints=43876 exceptions=18 excepted_endpoints=324 max_delays_ns=10.941
    SIGNOFF PASS toyon_tld: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
