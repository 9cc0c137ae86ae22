r04 class 1: static IR drop
===========================

Run r03 read 13.2% against the 3% limit on VDD::

    OPEN  ir      drop/VDD: 13.049 % (at most 3), 82.2 mV at hold28891 (194.697, 95.85)

Diagnosis
---------

- The r03 grid kept M5 and M7 free over a 14 um band under the north pins.
  The band's rails were fed only through the 0.09 um M3 straps from the
  first M6 strap below it, one end of a 14 um run. With the north band's
  density that alone is about 19 mV, the whole budget.
- The r03 feed model dropped every bump whose centre lay outside the die.
  The VDD row at y = 100 um, whose pads reach 8 um into the die, was left
  out, so the north band was modelled 37 um from the nearest VDD feed.
- M8 and M9 had one strap a rail every 20 um, so a bump's pad covered one
  strap of its rail.

Fix (commit 2fd535d)
--------------------

- Power columns: every M3 and M7 strap stands in one of 18 columns of a VDD
  and a VSS strap, 10.8 um apart, which run to the north edge of the core.
  The north pins keep 0.3 um off each column (``flow/pins.tcl``), so their
  M5 and M7 wires still come straight down between the columns. M6 straps
  every 5.4 um a rail, M8 and M9 1.6 um straps every 6 um a rail.
- The bump array is set once in ``flow/setup.tcl``. Every bump whose pad
  overlaps the die feeds the M9 straps of its rail under the overlapping
  part (``scripts/bump_sources.tcl``), which adds the north VDD row and the
  south VSS row: 15 bumps a rail, 180 VDD and 156 VSS feed points.
- The plan (doc/plan.rst, Power grid) gives the layers, the via stacks and
  a hand estimate: 8.1 mV mean and 14.9 mV at a north-band hot spot. The
  grid review (rows R16 and R17 of doc/design_review.rst) recomputed the
  north-east corner at 9.3 mV and found the macro row to be the worst
  place, about 11 mV at r03's power and 15 mV with one-sided traffic.

Judged before detailed routing
------------------------------

A trial analysis at placement used OpenROAD's grid solver with the same
feed points and a uniform switching activity of 0.2, which gives 252 mW,
four times the workload's. Its worst points are the regional clock gates,
which drive their whole gated net before the tree is built, so the table
gives the worst 20 x 20 um tile elsewhere. These are comparisons between
grids, not the sign-off figure.

==============================  ==================  ==================
Placement, trial analysis       r03 grid            r04 grid
==============================  ==================  ==================
worst VDD drop                  443 mV (70%)        70 mV (11%)
worst tile away from the gates  (north band)        37 mV
same, scaled to 61.3 mW         about 83 mV         about 9 mV (1.4%)
==============================  ==================  ==================

Global route of the run (``make signoff`` on commit 2fd535d): overflow 0 on
every layer, M5 13.2% and M7 1.9% used, setup +10.3 ps and hold +14.6 ps
with the flow's margins. Placement setup at SS had no negative slack
(worst core path +130 ps). Detailed routing ended with 0 violations.

Sign-off
--------

==========================  =====================  =====================
Static IR drop              r03                    r04
==========================  =====================  =====================
worst rail                  13.05% (82.2 mV), VDD  1.80% (11.4 mV)
where                       north-east corner      rail beside cache B,
                                                   (147.4, 17.0) um
worst VSS                                          1.61% (10.2 mV), same place
worst at a macro's pins                            6.4 mV VDD, 8.0 mV VSS
power, of it macros         61.3 mW, 27.4 mW       61.8 mW, 27.4 mW
==========================  =====================  =====================

The drop is within the 3% limit, so the row is removed from
``signoff/pending``. The worst place is the one that review row R17
predicted: the rails in the channel between tag table B and cache B, whose
M3 column straps stop at the macro halo, so each rail is fed from one end.
At global route M6 was 10.9% used and M7 1.9%, and the north pins routed
without a violation.
