Toyon-TLD integration notes
===========================

``toyon_tld`` is a hard block of about 194 x 97 um (estimate, fixed by the
first synthesis run) that decodes both directions of one x4 link. The chip
carries 16 copies, one for each link. Each copy takes two flit buses from the
capture fabric and returns two record streams and one latency stream to it.
Ports and registers are specified in the `interface <interface.rst>`_ and
the structure in the `plan <plan.rst>`_.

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

Resets
------

``core_rst_n`` and ``apb_rst_n`` are asynchronous, active low, and
synchronized inside. Because the block resets synchronously, the clocks must
run during reset.

#. Start core_clk, apb_clk and ts_clk.
#. Hold ``core_rst_n`` and ``apb_rst_n`` low for at least eight cycles of
   their clocks.
#. Release them in either order. Each domain leaves reset at the third edge
   of its clock that samples its reset high.
#. Wait for STATUS bit 0 to read 0 before the first access to a core
   register. Until then such accesses fail with ``apb_pslverr``.

Beats sent before the core leaves reset are dropped uncounted, and so are
beats before the first beat 0 after it. Either reset can be applied alone and
in mid-traffic. A core reset leaves APB working, and an APB reset leaves the
traffic alone. ts_clk has no reset and must run before the core reset ends,
so that the first flit gets the current time. Both resets must be applied
after scan shift, because shift writes the macros and every flop.

North pin order
---------------

The wide buses lie on the north edge on M5 and M7, alternating, west to east
in the capture fabric's order. Within a group the highest bit is at the west
end, and the group's control pins follow its data bits.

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

The 1,672 pins take an average of 0.116 um of a 194 um edge (estimate). The
views are for orientation R0. A copy placed MY keeps its function but
reverses the north order, so the fabric's connections for that copy must be
reversed too. APB, ``ts_clk`` and ``ts_gray``, both resets and the scan
ports lie on the west edge.

Sixteen copies
--------------

- No signal passes between copies, and each copy may take its core_clk from
  its own link. The block assumes nothing about the phase between copies.
- ts_clk and ``ts_gray`` come from the one chip time base, so stamps of
  different links compare directly.
- Each copy decodes a 4 KB APB window (``apb_paddr[11:0]``) and is selected
  by its own ``apb_psel``. ID reads 0x544C_0104 for the built D = 4.
- Each copy has 16 scan chains of at most 1,000 flops (about 930, estimate),
  256 chains for the 16 copies. ``scan_mode`` must be 0 in functional
  operation.

Power
-----

The block has one supply, VDD and VSS, with its pins on the M9 straps. The
rails are on M1 and M2 and the mesh on M8 and M9, which carry no signals.
The chip must place one bump for each rail every 40 um over the block, with
16 um pads, on the grid that the block's IR analysis uses. The sign-off
configuration lists those source points.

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

The timing model is a Liberty view for each corner (SS, TT and FF), each
written in a session of its own. It is written from an SDC without
``set_driving_cell``, because the clock driver's delay would otherwise be
counted into every arc. Its arcs refer to the core_clk, apb_clk and ts_clk
pins and include the block's clock insertion. The model covers ``func``. The
scan ports are timed in ``shift`` by the block's SDC.

The macros have only a typical Liberty, derated by 10%, and every figure that
depends on a macro path is an estimate.

Hand-off views
--------------

The Makefile builds all views from a clean checkout.

==============  ============================================================
View            Content
==============  ============================================================
GDS             the block layout, with the eight macros as empty cells named
                ``fakeregfile_128x64``, because the PDK's register file has
                no layout
LEF             outline, signal pins, obstructions on M1 to M7, supply pins
                on M9
Liberty         the timing model, one file for each corner
netlist         the final Verilog netlist with scan and clock tree
SPEF            extracted parasitics (ASAP7 has one RC set)
SDC             ``func`` and ``shift`` constraints
clock report    trunk arrival at each of the five regional clock gates
==============  ============================================================
