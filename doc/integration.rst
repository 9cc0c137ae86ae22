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
  keep-out outside the block. The block has no halo of its own: copies may
  abut, edge to edge, as long as the bump array below keeps its phase over
  every copy.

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
and must run before the core reset ends, so that the first flit gets the
current time. Both resets must be applied after scan shift, because shift
writes the macros and every flop.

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

- No signal passes between copies, and each copy may take its core_clk from
  its own link. The block assumes nothing about the phase between copies.
- ts_clk and ``ts_gray`` come from the one chip time base, so stamps of
  different links compare directly.
- Each copy decodes a 4 KB APB window (``apb_paddr[11:0]``) and is selected
  by its own ``apb_psel``. ID reads 0x544C_0104 for the built D = 4.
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
``scan_mode`` and ``scan_en`` must be 0 in functional operation.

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
pad                         16 um square, on M9
VDD bump centres            (20 + 40i, 20 + 40j) um from the block's lower
                            left die corner
VSS bump centres            (30 + 40i, 40j) um from the same corner
feed                        every bump whose pad overlaps the die feeds the
                            M9 straps of its rail under the overlapping part
==========================  =================================================

Over the 199.26 x 99.63 um die that is 15 bumps a rail, including the VDD
row at y = 100 um and the VSS row at y = 0, whose pads reach 8 um into the
die. A copy placed at another offset from the bump array sees a different
drop, so the array's phase must be kept for every copy, or the block's IR
analysis rerun. ``flow/setup.tcl`` holds these numbers once, and
``scripts/bump_sources.tcl`` turns them into the feed points of
``signoff/bumps.toml``.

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

The timing model is a Liberty view for SS and one for FF, each written in
an OpenROAD session of its own from the routed layout with its extraction.
It is written from an SDC without ``set_driving_cell`` and ``set_load``,
because the model would otherwise count the clock driver's delay into every
arc and add its own load on top of the SDC's. Its arcs refer to the
core_clk, apb_clk and ts_clk pins and include the block's clock insertion.
The model covers ``func``. The scan ports are timed in ``shift`` by the
block's SDC. VDD and VSS are supply pins of the model.

The table gives the worst bit of each bus, the larger of its rise and fall
values, and the clock-to-output delay at the SDC's 4 fF load, read from
run r07's models. The insertion is the earliest and latest clock arrival
at the core_clk registers without derates, as the model carries none.

==========================  ==================  ==================
Arc (run r07)               SS, ps              FF, ps
==========================  ==================  ==================
flit_a_data setup / hold    67.0 / 119.5        -15.9 / 105.1
flit_b_data setup / hold    63.5 / 147.5        -14.3 / 121.0
rec_a_data clock to output  484.9               274.3
rec_b_data clock to output  462.9               266.7
lat_data clock to output    437.8               251.7
core_clk insertion          220.6 to 293.0      142.6 to 186.2
==========================  ==================  ==================

The macros have only a typical Liberty, derated by 10%, and every figure that
depends on a macro path is an estimate.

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
Liberty         the timing model at SS and at FF
netlist         the final Verilog netlist with scan and clock tree, with and
                without supply pins
SPEF            extracted parasitics (ASAP7 has one RC set for both corners)
SDC             ``func`` and ``shift`` as written on the routed layout, with
                every reference resolved
trunk report    trunk arrival at each of the five regional clock gates and
                the trees below them, at SS and FF (``make trunk-report``)
==============  ============================================================

``make views-check`` holds the views against each other and against the
layout: the same 31 ports (1,840 bits) with the same directions in the
netlists, LEF, both Liberty files and SPEF, and their names on the GDS
labels; every LEF pin inside the outline on its planned edge and layer;
every SDC object present in the netlist; and every arc of the model within
5 ps of full timing of the routed layout at its corner. The 5 ps allows for
the output wire's resistance, which the model leaves out (about 2 ps). The
check was seen failing on a renamed pin, a moved pin, a shifted arc and a
fast model with slow delays. In run r07's ``make signoff`` every arc was
within 2.4 ps (SS) and 2.2 ps (FF) of full timing.

What the block does not guarantee
---------------------------------

- Hold at the chip's side of an output port from the model alone. The
  model has one clock-to-output arc per bit and edge, the latest path. In
  run r07 at FF the earliest path of a bit was up to 13.5 ps sooner than
  its arc (``rec_a_data[206]``), and the earliest ``rec_a_data`` bit left
  at 223.3 ps against the bus's latest arc of 274.9 ps. Output hold must be
  timed with the netlist and SPEF, or with that margin.
- Input slew dependence. The model's setup and hold values are single
  numbers at zero input slew.
- OCV and uncertainty. The model carries no derates or uncertainty, and the
  chip must apply its own.
- The block's IR figure for any other bump array than the one above.
- Sign-off of any layout other than run r07's, whose ``make signoff`` from
  a clean checkout gave SIGNOFF PASS. Release 1.1 hands off r07's views.
  Release 1.0's came from r06 and differ from them only in dates.
