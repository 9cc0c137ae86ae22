r01: first synthesis and placement
==================================

The whole RTL at D = 4 through ORFS synthesis at the SS corner, scan flop
swap, floorplan, power grid, region-guided global placement, scan stitching
and detailed placement, at 4 threads (9 min 20 s from a clean build). Timing
is with ideal clocks and placement parasitics.

Synthesis
---------

Cells per unit against the plan's estimates (``reports/.../synth_units.txt``):

=========================================  =======  ========
Unit                                       Cells    Plan
=========================================  =======  ========
flit unpack, per direction                 4,952    4,500
header decode, four per direction          2,476    3,000
address restore, per direction             4,456    7,000
record formatter, per direction            3,898    4,500
tag tracker                                7,658    6,000
latency output                             701      2,500
control                                    7,512    3,500
timestamp synchronizer                     583      (in control)
=========================================  =======  ========

The total is 48,346 cells, 3% under the planned 50,000, so D = 4 is the
value nearest the plan and is kept. D = 3 would remove one decoder per
direction (about 620 cells each) and add the second-pass logic, moving the
count away from the plan. The latency output is far below its estimate
because the latency queues were replaced by one result half per direction,
and the control is twice its estimate because of 32 counters of 32 bits and
their read multiplexer.

::

    core flops 10231, behind a regional gate 8994 (87.9%), ungated 1237
    Vt L     11810 cells  24.4%
    Vt R     25964 cells  53.7%
    Vt SL    10572 cells  21.9%

Floorplan and placement
-----------------------

::

    Design area 9517 um^2 53% utilization.
    wns max 0.00
    tns max 0.00
    u_enable                            377.2  flit_b_valid -> u_enable/decode_b_enable$_DFF_P_/D
    Total          2681673        574199           21.41%             0 /  0 /  0

The die is 198.72 x 99.36 um and the core 190.08 x 95.04 um. The worst
setup slack is +110 ps, in the flit unpack (the beat select registers fan out
to every lane bit). The decode enable registers reach their gates with
+625 ps with ideal clocks, or about +495 ps with the gate's clock taken
130 ps early, which covers review finding R2 at this stage. The trial global
route has no overflow, with M3 the fullest layer at 43%. SLVT falls to 15.5%
of cells after placement repair.

Not checked at this stage: clock tree, hold, routing, IR drop and every
sign-off check beyond ``--early``.
