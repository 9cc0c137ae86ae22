Toyon-TLD integration notes
===========================

``toyon_tld`` is a hard block of 199.26 x 99.63 um that decodes both
directions of one x4 link. The chip carries 16 copies, one for each link.
Each copy takes two flit buses from the capture fabric and returns two
record streams and one latency stream to it. Ports and registers are
specified in the `interface <interface.rst>`_ and the structure in the
`plan <plan.rst>`_.

Outline and keep-outs
---------------------

==============================  ============================================
Item                            Value
==============================  ============================================
die                             199.26 x 99.63 um (19,852 um2), long edge
                                north, orientation R0
core                            4.32 um inside the die on the west and east
                                edges, 2.16 um on the north and south edges
routing layers                  M1 to M7 for signals, M8 and M9 for supply
                                straps only
supply pins                     VDD and VSS on the M9 straps
==============================  ============================================

- The block uses every layer up to M9 over its whole outline, so the chip
  must not route over it. Chip-level wires must keep the kit's spacing
  from the block's edge on every layer.
- The north pins sit on the die edge on M5 and M7 and the west pins on M4
  and M6, each 0.288 um deep. The chip's wires reach them from outside the
  die.
- The eight macros lie inside the core along the south edge and need no
  keep-out outside the block.
- The 16 copies are placed in orientation R0 at a pitch of 240 um in x and
  160 um in y, or at larger multiples of 40 um (see Sixteen copies).

Clocks
------

==========  ============  ==================================  ====================
Clock       Frequency     Source                              Pin
==========  ============  ==================================  ====================
core_clk    1.0625 GHz    capture fabric, lane symbol rate    north edge centre
                          divided by 50
apb_clk     100 MHz       chip APB, asynchronous              west edge
ts_clk      250 MHz       chip time base, asynchronous        west edge
scan_clk    100 MHz       chip test controller, shift only    west edge
==========  ============  ==================================  ====================

The port budgets (380 ps input on ``flit_*``, 400 ps output on ``rec_*`` and
``lat_*``) count from the mean clock arrival at the block's port registers,
not from the core_clk pin. The chip tree must therefore treat core_clk as a
sink with the block's insertion delay, which is at most 350 ps and is given
for each corner by the timing model and the clock tree report. ``ts_gray``
has 2.0 ns of a 4 ns ts_clk cycle, and APB and scan 4.5 ns each way of 10 ns.

The clock figures count the 16 register file clock pins (``rclk`` and
``wclk`` of the eight macros) as core_clk sinks beside the flops, in
insertion delay and skew at SS and FF. Each such pin must also lie within
40 ps, half the skew limit, of the mean arrival of the flops behind its own
regional gate, because the registers that it reads from and writes to sit
behind the same gate. The trunk branches from the block centre to the five
regional gates are not matched. In run r09 they run 18.1 to 82.6 um of
routed wire, and the gate arrivals follow at 0.24 ps/um at SS (0.19 at FF),
so branch length uses 15.3 ps of the 30 ps window (12.3 ps at FF). The window is held by the tap positions of
the plan, which bound the longest branch, and by one BUFx12f at the middle
of each branch, which keeps each wire to about 41 um. The trunk report
gives these figures for every run.

The apb_clk and ts_clk trees each start with a chain of buffers that
matches them in shift, where scan_clk drives every tree, to the core
registers that they feed. Their insertion is therefore close to core_clk's
rather than that of a short tree. Both clocks are asynchronous to core_clk
and their port budgets count from their own mean arrival, so the chip needs
no balancing against them, but their sinks must be treated like core_clk's.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are asynchronous, active low, and
synchronized inside. The block has no asynchronous reset flops, so a reset
is taken only on clock edges and the clocks must run during reset.

#. Start core_clk, apb_clk and ts_clk.
#. Hold ``core_rst_n`` and ``apb_rst_n`` low for at least eight cycles of
   their clocks. The core outputs ``rec_x_valid`` and ``lat_valid`` are low
   from the fourth core_clk edge after ``core_rst_n`` falls.
#. Release them in either order. The core domain leaves reset at the third
   core_clk edge that samples ``core_rst_n`` high, and a flit whose beat 0
   is registered at that edge or later is decoded. An APB access whose
   setup phase is in the first apb_clk cycle after ``apb_rst_n`` has been
   sampled high three times completes normally.
#. Wait for STATUS bit 0 to read 0 before the first access to a core
   register. Until then such accesses fail with ``apb_pslverr``.

Beats sent before the core leaves reset are dropped uncounted, and so are
beats before the first beat 0 after it. The first whole flit of each
direction after a core reset clears that direction's address cache and the
other direction's tag table, so requests decoded on the other direction
before it end as stray responses. A null flit on each direction ahead of
the first requests avoids them.

Either reset can be applied alone and in mid-traffic. A core reset leaves
APB working, and an APB reset leaves the traffic alone. ts_clk has no reset
and must run for at least two ts_clk cycles before ``core_rst_n`` rises, so
that the first flit gets the current time. Both resets must be applied after
scan shift, because shift writes the macros and every flop.

North pin order
---------------

The wide buses lie on the north edge on M5 and M7, alternating, west to east
in the capture fabric's order. Within each bus the highest bit is at the
west end, and a group's control pins follow bit 0 of its data.

=====  =============================================================  =======
Order  Pins                                                           Signals
=====  =============================================================  =======
1      ``flit_a_data[511:0]``, ``flit_a_valid``, ``flit_a_first``     514
2      ``rec_a_data[255:0]``, ``rec_a_valid``                         257
3      ``lat_data[127:64]``                                           64
4      ``core_clk``, at the centre of the edge                        1
5      ``lat_data[63:0]``, ``lat_valid``                              65
6      ``rec_b_data[255:0]``, ``rec_b_valid``                         257
7      ``flit_b_data[511:0]``, ``flit_b_valid``, ``flit_b_first``     514
=====  =============================================================  =======

Note that ``lat_data[127:64]``, the half for responses received on
direction B, lies west of the clock pin and of ``lat_data[63:0]``, on
direction A's side. The 1,672 pins are spread outward from the centre at
about 0.1 um, with 2 um free at each corner and a gap of 1.53 um at each of
the 18 power columns of the grid. The views are for
orientation R0. A copy placed MY keeps its function but reverses the north
order, so the fabric's connections for that copy must be reversed too. APB, ``ts_clk`` and ``ts_gray``, both resets and the scan
ports lie on the west edge.

Sixteen copies
--------------

The block's IR analysis holds for one phase of the chip's bump array
(see Power), so every copy must sit at the same offset from it. The outline
is no multiple of the 40 um bump pitch, so abutted copies cannot keep that
phase. A copy abutted on the north would start at y = 99.63 um and see the
two rails' bump rows swapped, and each copy abutted on the east would be
0.74 um further off.

==========================  =================================================
Item                        Requirement
==========================  =================================================
orientation                 R0 only
pitch                       240 um in x and 160 um in y between the lower
                            left corners of neighbouring copies, or any
                            larger multiple of 40 um
channels                    40.74 um between copies in x (west pins of one
                            copy face the east edge of the next) and
                            60.37 um in y (north pins face the south edge of
                            the copy above)
phase                       each copy's lower left die corner on the same
                            point of the bump array as in Power
==========================  =================================================

MY is not allowed. It would keep the VDD bump columns on the block's
columns only for one offset, and the VSS columns, which lie 10 um east of
them, would then fall 20 um off their place in the block's frame. That is a
second phase, which the block's IR analysis has not covered. Sixteen copies
at the minimum pitch take 960 x 640 um as a 4 x 4 array.

- No signal passes between copies, and each copy may take its core_clk from
  its own link. The block assumes nothing about the phase between copies.
- ts_clk and ``ts_gray`` come from the one chip time base, so stamps of
  different links compare directly.
- Each copy decodes a 4 KB APB window (``apb_paddr[11:0]``) and is selected
  by its own ``apb_psel``. ID reads 0x544C_0104 for the built D = 4 in
  release 1.2.1, and 0x544C_0204 in release 1.3 (see ECO 1 below).
- Each copy has 16 scan chains, 256 for the 16 copies (see Scan).

Scan
----

Each copy has 16 full-scan chains, each within one clock domain.

==========================  ===============  ========================================
Ports                       Chain            Length
==========================  ===============  ========================================
``scan_in[0]``,             APB domain       all apb_clk flops
``scan_out[0]``
``scan_in[14:1]``,          core domain      14 equal chains, about 731 flops each
``scan_out[14:1]``                           at the flop count of run r01
``scan_in[15]``,            ts_clk domain    all ts_clk flops
``scan_out[15]``
==========================  ===============  ========================================

The scan flop (SDFH) has only a QN output, so every chain inverts at every
flop. The pattern generator must take each chain's length and order from the
chain report that the flow writes (``scan_chains.txt``). With ``scan_mode``
at 1 every clock root runs on scan_clk, and ``scan_en`` opens every clock
gate, including those of the macro ports, so shift also writes the macros.
``scan_mode`` and ``scan_en`` must be 0 in functional operation, and every
``scan_in`` must be held low. The functional SDC takes all three at 0 by
case analysis, so the block's functional timing holds only with them tied
so by the chip.

The scan flop's D check carries no condition, so shift also times the
functional D inputs, which shift does not use. The flow's shift hold repair
therefore buffers some of them. In run r09 it added 2,013 BUFx2 cells
(146.7 um2, 1.7% of the cell area) that take 0.326 mW on the workload, 0.5%
of the block's 62.0 mW (``make shift-hold-report``).

Power
-----

The block has one supply, VDD and VSS, with its pins on the M9 straps. The
rails are on M1 and M2 and the mesh on M8 and M9, which carry no signals.
The M8 and M9 straps of each rail are 1.6 um wide and 6 um apart.

The block's IR analysis assumes the following bumps. They are a
requirement on the chip's bump plan over every copy:

==========================  =================================================
Item                        Requirement
==========================  =================================================
pitch                       40 um in x and in y, for each rail
pad                         16 um square, on the kit's bump layer (Pad)
                            above M9
VDD bump centres            (20 + 40i, 20 + 40j) um from the block's lower
                            left die corner
VSS bump centres            (30 + 40i, 40j) um from the same corner
feed                        V9 vias from each pad down to the M9 straps of
                            its own rail, under the part of the pad that
                            overlaps the die; the other rail's straps pass
                            under the pad without vias
==========================  =================================================

The two rails' M9 straps alternate every 3 um, so a pad on M9 itself would
short them. Over the 199.26 x 99.63 um die there are 15 bumps a rail,
including the VDD row at y = 100 um and the VSS row at y = 0, whose pads
reach 8 um into the die and rest half on the channel. A copy placed at
another offset from the bump array sees a different drop, so the array's
phase must be kept for every copy, or the block's IR analysis rerun.
``flow/setup.tcl`` holds these numbers and the copy pitch once, and
``scripts/bump_sources.tcl`` turns them into the feed points of
``signoff/bumps.toml`` (one point at each V9 via, every 4 um along a strap)
and stops on a copy pitch that is no multiple of the bump pitch. With R0
only and that pitch every copy sees one phase, so the sign-off IR run of
the block is the only one needed.

The block's static drop is at most 3% per rail, measured from its bump pads,
with 2.5 mW added for each of the eight macros. The drop above the pads
(package and bumps) adds to it, so the chip's budget must leave the block
its 3%.

=====================================  =====================================
Figure, one copy                       Value
=====================================  =====================================
total power at 74% occupancy           from the sign-off power run
macro power, eight macros              from the sign-off power run
worst static drop per rail             from the sign-off IR run, limit 3%
=====================================  =====================================

Timing model
------------

The block has eight Liberty views. For each mode (``func``, ``shift``) and
corner (SS, FF) there is a late model and an early model:

==========  ==============================  ====================================
Mode        Late model (``-max``)           Early model (``-min``)
==========  ==============================  ====================================
func        ``toyon_tld_ss.lib``,           ``toyon_tld_ss_early.lib``,
            ``toyon_tld_ff.lib``            ``toyon_tld_ff_early.lib``
shift       ``toyon_tld_shift_ss.lib``,     ``toyon_tld_shift_ss_early.lib``,
            ``toyon_tld_shift_ff.lib``      ``toyon_tld_shift_ff_early.lib``
==========  ==============================  ====================================

Each is written by ``write_timing_model`` in an OpenROAD session of its own
from the routed layout with its extraction, from the mode's SDC without
``set_driving_cell`` and ``set_load``. The model would otherwise count the
clock driver's delay into every arc and add its own load on top of the
SDC's. ``scripts/views_model.tcl`` then sets every clock-to-output table
from full timing of the layout, with no load outside the block and with
8 fF. The late model gets the latest path and the early model the earliest,
so the chip must read the late model with ``read_liberty -max`` and the
early one with ``-min``. Hold at every output is then timed from the
earliest path. Input setup and hold come from the latest and the earliest
data path. The arcs refer to the clock pins and include the block's clock
insertion, so the chip's clocks must be propagated. With an ideal clock
every output arrives early by the insertion.

The shift models time ``scan_in``, ``scan_out`` and the functional ports
against ``scan_clk``, as ``constraints/shift.sdc`` does. They are written
with ``scan_en`` free, because OpenSTA stops the rising edge of scan_clk at
a clock gate whose SE is held at 1, which would leave the 14 core chains
without arcs. VDD and VSS are supply pins of every model.

The table gives the worst bit of each bus, the larger of its rise and fall
values, and the clock-to-output delay at the SDC's 4 fF load.

==========================  ==================  ==================
Arc (run r09)               SS, ps              FF, ps
==========================  ==================  ==================
flit_a_data setup / hold    29.8 / 126.9        -32.5 / 107.9
flit_b_data setup / hold    38.8 / 147.5        -23.7 / 112.8
rec_a_data clock to output  375.4 to 476.2      223.8 to 276.5
rec_b_data clock to output  378.5 to 461.6      226.3 to 265.9
lat_data clock to output    375.5 to 447.9      224.9 to 258.7
core_clk insertion          223.3 to 302.1      144.7 to 195.1
scan_in setup / hold        -187.2 / 359.8      -114.7 / 215.0
scan_out clock to output    493.9 to 657.0      299.6 to 415.1
scan_clk insertion          356.8 to 486.6      227.7 to 280.5
==========================  ==================  ==================

A clock-to-output range runs from the earliest bit's early arc to the
latest bit's late arc. The insertion is the earliest and latest clock
arrival at the registers and macros without derates, as the models carry
none. The figures are full timing of r09's layout at the model's
conditions, which every model arc matched within 0.6 ps.

The macros have only a typical Liberty, and every figure that depends on a
macro path is an estimate.

What the models cannot give
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each item below the view is the netlist with its SPEF
(``toyon_tld.v`` with ``toyon_tld.spef``), timed flat by the chip, or the
model with the margin given.

=============================  ===============================================
Item                           Margin or view
=============================  ===============================================
input slew                     setup and hold are single values at zero input
                               slew. A 50 ps transition at a flit pin adds up
                               to 17.2 ps to setup at SS (``flit_b_data[511]``)
                               and relaxes hold by at least 11.9 ps (estimate,
                               on the tree database of trial t08). The chip
                               must add 17.2 ps of setup at the flit pins for
                               a 50 ps transition, or time them flat.
output load above 8 fF         output arcs are exact at 0 and 8 fF outside
                               load and linear beyond, so larger loads must be
                               timed flat.
output transition              the tables are the driver's own and leave out
                               the wire, so the slew at the chip's receivers
                               of the long ``scan_out`` nets is optimistic.
clock slew                     insertion is one value and does not follow the
                               slew at the clock pins. With the edge into the
                               clock ports' driver slowed from 0 to 120 ps,
                               the clock pin arrivals rise by up to 1.5 ps
                               and the worst internal slacks move by at most
                               0.12 ps in both modes at both corners (``make
                               clock-edge-report`` on run r09's database), so
                               the chip must add 1.5 ps to the insertion for
                               a clock edge of up to 120 ps.
OCV and uncertainty            the models carry neither, and the chip applies
                               its own.
resets                         ``core_rst_n`` and ``apb_rst_n`` are bounded by
                               ``set_max_delay`` in the block's SDC. Their
                               model arcs are not checked.
``scan_en``, ``scan_mode``     the shift model's ``scan_en`` arcs are not
                               checked, because ``shift.sdc`` gives
                               ``scan_en`` no input delay, and ``scan_mode``
                               has no arcs. In shift the functional clock
                               pins have no arcs, and in func the scan ports
                               have none.
=============================  ===============================================

Hand-off views
--------------

``make views`` builds every view from the streamed database, and ``make
signoff`` builds them after the sign-off run.

==============  ============================================================
View            Content
==============  ============================================================
GDS             the block layout, with the eight macros as empty cells named
                ``fakeregfile_128x64``, because the PDK's register file has
                no layout
LEF             outline, signal pins, obstructions on M1 to M7, supply pins
                on M9
Liberty         the late and early models of both modes at SS and FF
netlist         the final Verilog netlist with scan and clock tree, with and
                without supply pins
SPEF            extracted parasitics (ASAP7 has one RC set for both corners)
SDC             ``func`` and ``shift`` as written on the routed layout, with
                every reference resolved
trunk report    trunk arrival at each of the five regional clock gates, the
                branch lengths, and the trees below them with the 16
                register file clock pins, at SS and FF (``make
                trunk-report``)
==============  ============================================================

``make views-check`` holds the views against each other and against the
layout: the same 31 ports (1,840 bits) with the same directions in the
netlists, LEF, every Liberty file and SPEF, and their names on the GDS
labels; every LEF pin inside the outline on its planned edge and layer;
every SDC object present in the netlist; every data and scan port timed,
min and max, in each mode; every arc of the eight models within 5 ps of
full timing of the routed layout in its mode and corner; and each late and
early pair read by OpenSTA with ``-max`` and ``-min`` around an instance of
the block, whose port timing must agree with full timing. ``make
views-check-faults`` shows it failing on a renamed pin, a moved pin, a
shifted arc, a fast model with slow delays, a missing view, an unreadable
LEF, an early arc shifted by 10 ps, an early model with the latest paths, a
shift model replaced by the functional one and a shift reference without
the chain ends. In run r09's
``make signoff`` every arc of the eight models was within 0.6 ps (SS) and
0.3 ps (FF) of full timing, the chip reading agreed within the same, and all
ten faults were caught.

ECO 1 and release 1.3
---------------------

Release 1.3 is the layout of release 1.2.1 with ECO 1, which adds the
counter freeze of the interface's revision 2 and mends the read data
crossing of 1.2.1 (`ECO 1 <eco1.rst>`_). Only the APB register behaviour
changes:

====================  ============================  ==============================
Register              Revision 1 (release 1.2.1)    Revision 2 (release 1.3)
====================  ============================  ==============================
ID                    0x544C_0104                   0x544C_0204
STATUS bit 1          reads 0                       FREEZE, through a synchronizer
COMMAND bit 1         ignored                       written value becomes FREEZE
TIME_LOW or counter   a core reset during the read  the value in the core cycle
read across a core    can reload the read data      that took the access
reset                 while APB loads it, so a
                      normal completion can return
                      a value that never existed
====================  ============================  ==============================

Software tells the revisions apart by ID bits [15:8]. Ports, pins, pin
order, outline, the power grid, the clock trunk and every cell of 1.2.1
stay where they were. In run r11 the ECO added 292 cells (6 flops, 254
gates, 32 repair buffers) and removed 150, none was resized or moved, and
785 nets were rerouted, all wiring of the ECO's cells on M2 to M7 (3 um on
M7, none on M1, M8 or M9). Every added and removed cell lies in
``u_control`` but one removed top-level hold buffer and the repair
buffers. The run records of the ECO (``runs/r10_eco1.rst``,
``runs/r11_eco1.rst``) give the lists and the wiring by layer. The views of 1.3 come from the ECO's
database (``make eco1-views``) and replace those of 1.2.1 at the chip.

The six new flops join the chains of their clocks, so two chains grow in
1.3: ``scan_out[0]`` (APB) from 68 to 72 flops and ``scan_out[10]`` (core)
from 732 to 734, 10,357 flops in all. The pattern generator must take the
chain lengths of the release it tests.

What the block does not guarantee
---------------------------------

- Timing of what the models cannot give (see above) without the netlist
  and SPEF or the stated margin.
- The block's IR figure for any other bump phase than the one above, so
  for any orientation but R0 or any pitch that is not a multiple of 40 um.
- Functional timing with ``scan_in`` not held low.
- Hold inside the block as the chip's flat timing of 16 copies reads it.
  The block alone keeps +4.3 ps in shift at SS and +12.0 ps in func at FF
  (run r09), and a slower clock edge at the pins does not change either
  (``make clock-edge-report``). Flat timing of several copies has not been
  run, so the chip must time shift hold flat from the netlist and SPEF.
- Sign-off of any layout other than run r09's, whose ``make signoff`` from
  a clean checkout gave SIGNOFF PASS with every check of our own. Release
  1.2.1 hands off r09's views, which equal r08's.
- Sign-off of the ECO 1 layout of release 1.3. In run r11 the sign-off
  command passed every check on it but the ECO's own goal on rerouted
  nets (785 against 720), every check of our own passed, and no
  ``make signoff`` has yet built and checked it from a clean checkout of
  one commit.
