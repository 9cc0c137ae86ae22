Toyon-TLD plan
==============

Toyon-TLD decodes both directions of one x4 scale-up link for the protocol
analyzer, and the chip carries 16 copies of it, one for each link. The block
``toyon_tld`` is flat and built in ASAP7, with core_clk at 1.0625 GHz
(941.176 ps). It holds 48,346 standard cells after synthesis (run r01,
planned about 50,000) and eight ``fakeregfile_128x64`` two-port macros.
Ports, formats, registers and the outcome of each error and reset are
specified in the `interface <interface.rst>`_. This page gives the structure
behind them.

Figures marked (estimate) are calculated here, and each gives way to the
figure of the run that measures it (first synthesis, placement, clock tree or
sign-off). Timing that involves a macro rests on its typical-only
Liberty and stays an estimate until sign-off.

Function
--------

Each direction has a flit unpack, header decoders, address restore and
record formatter, grouped in ``tld_direction``. The tag tracker, latency
output, control and timestamp synchronizer serve both directions.

================  =======================  ======  ==============  ======================================
Unit              Module                   Copies  Cells, run r01  Work
================  =======================  ======  ==============  ======================================
Flit unpack       ``tld_flit_unpack``      2       4,952 each      input register, framing, slot map,
                                                                   steering of header slots into D lanes
Header decode     ``tld_header_decode``    2 x D   2,476 for four  fields, bank position, match vectors
Address restore   ``tld_addr_restore``     2       4,456 each      bank schedule, two cache macros,
                                                                   forwarding, parity, valid bits, clear
Record formatter  ``tld_record_format``    2       3,898 each      waiting headers, record register,
                                                                   output register
Tag tracker       ``tld_tag_tracker``      1       7,658           two tag tables (four macros), write
                                                                   buffers, valid bits, stray and
                                                                   duplicate detection, latency
Latency output    ``tld_latency_out``      1       701             output register of ``lat_*``
Control           ``tld_control``          1       7,512           APB slave, registers, counters
Timestamp         ``tld_ts_sync``          1       583             capture, synchronizers, Gray to binary
Enables and top   ``tld_region_enable``    1       328             region resets, five clock enables,
                                                                   clock muxes and gates, reset
                                                                   synchronizers, direction top level
Total at D = 4                                     48,346          planned about 50,000 (requirement)
================  =======================  ======  ==============  ======================================

Run r01 counted the cells of each unit after synthesis, before flattening.
It does not list the last row on its own, so its 328 cells are the total
less the units above. D = 4 is kept because 48,346 cells at D = 4 is the
value nearest the planned 50,000 (run r01). D = 3 would remove one decoder
per direction, about 620 cells each, and add the second-pass logic, which
moves the count away from the plan.

Macros, clock gates, clock muxes and synchronizers are used only through
their wrappers: ``tld_sram_128x64`` (the macro with one clock gate on each
port, enabled by that port's access), ``tld_clock_gate``, ``tld_clock_mux``,
``tld_sync`` (two flops) and ``tld_reset_sync``.

Pipeline
--------

Cycle 0 is the cycle in which beat 3 of a flit is at the port. Each row gives
the cycle in which a register stage holds its data.

========  =====================================================  ==========================
Cycle     Register stage                                         Placed in
========  =====================================================  ==========================
1         input register holds beat 3                            north band, free clock
2         lane registers complete                                decode region
3         decode registers, bank positions, match vectors        decode region
4 to 7    access registers, one access per bank a cycle          beside the cache macros
6 to 9    read data registers                                    beside the cache macros
7 to 10   restored address of the lookup at bank position p,     decode region
          from cycle 7 + p (a forwarded one from cycle 7)
7 to 10   waiting headers, header j at the head in cycle 7 + j   record region, north centre
8 to 11   record register                                        record region, north centre
9 to 12   output register ``rec_x_*``, one record a cycle        north band
========  =====================================================  ==========================

Records of every flit leave in cycles 9 to 12, also with four lookups in one
bank. Each bank serves a flit's lookups first, in header order, so the bank
position p of a lookup is never later than its header index j. Its address
is then restored by cycle 7 + j, when its header reaches the head of the
waiting headers. Whole flits are at least four cycles apart and hold at most
four headers, so the records of two flits never meet. There is no record
queue and no slip.

The tag path does not wait for the decode. Header 0 leaves its lane register
in cycle 2, and headers 1 to 3 leave their decode registers, which still hold
the lanes as received, in cycles 3 to 5. Header i of a flit moves as follows.

=======  ===================================================================
Cycle    Tag path of header i
=======  ===================================================================
2 + i    kind, tag, stream, opcode and stamp leave lane register 0 (header
         0) or decode register i
3 + i    tag event register in the tag region. A table clear from the
         other direction, the response and the request act on the valid
         bits in that order. A response's read address is sampled at the
         edge that ends the cycle, and a request enters its table's write
         buffer.
4 + i    macro read data, buffered write goes to the macro
5 + i    read data register, with the bypass word and the selection. The
         selected word, its parity check and the 48-bit subtraction follow.
6 + i    result register, then saturation
7 + i    result in its direction's half of ``lat_data``
=======  ===================================================================

Memories
--------

Each macro is a ``fakeregfile_128x64`` (128 words of 64 bits, one read and
one write port, 8.36 x 33.6 um, all pins on one long edge on M4). Its read
data is valid 218 ps after ``rclk`` at the typical corner, and the
typical-only Liberty is derated by 10%, which gives 240 ps. Read data is
registered at the next edge with no logic in between.

The macro's setup and hold checks (50 ps on every input against its clock)
are typical values too. We derive their margin from the kit's own flops,
clock gates and lockup latches: for each setup and hold check of at least
20 ps at TT, the largest value of its table at SS and at FF over the same
at TT. Smaller checks are left out, because a few picoseconds of change
would read as a large factor there. ``make macro-margin``
(``scripts/macro_check_margin.py``) prints the table.

======  ===============  ===================================  ==========
Corner  Check            Largest ratio to TT                  Derate
======  ===============  ===================================  ==========
SS      setup            1.689 (DFFHQNx1 LVT, D rise)         1.69
SS      hold             1.749 (DFFHQNx1 LVT, D fall)         1.75
FF      setup            1.126 (DFFHQNx3 SLVT, D rise)        1.13
FF      hold             0.963 (DFFHQNx3 SLVT, D fall)        1.00
======  ===============  ===================================  ==========

At FF the flops' hold checks shrink, and we take no credit for that. Both
mode SDCs apply the derates with ``set_timing_derate -cell_check`` on the
macro, which makes the checks 84.5 ps (setup) and 87.5 ps (hold) at SS and
56.5 and 50 ps at FF. A derate cannot name a corner, so the SDC chooses
the factors from the Liberty that is loaded, and keeps the typed checks at
TT. Sign-off times one corner at a time and gets the table's values. The flow's sessions load both corners
and take SS's setup factor with FF's hold factor, which leaves the macro
inputs' hold at SS to sign-off. In trial t08 (the tree of release 1.1's
flow, placement parasitics) the macro inputs kept +26 ps of hold at SS with
the SS factor, and had +10 ps at FF.

The silicon result of a read and a write of one row in the same cycle is
undefined. The address caches do not do it, and the tag tables discard the
macro word in that case. Macro contents are random after power-up and after
scan shift. All valid bits are therefore flops with reset.

==================  ======  ==============  =============================  ======================================
Table               Macros  Bank            Row                            Word
==================  ======  ==============  =============================  ======================================
address cache A, B  2 each  ``stream[0]``   ``{stream[5:1], entry[1:0]}``  [47:0] address [63:16],
                                                                           [53:48] parity, [63:54] written 0
tag table A, B      2 each  ``tag[0]``      ``tag[7:1]``                   [47:0] request stamp, [53:48] stream,
                                                                           [61:54] opcode, [63:62] parity
==================  ======  ==============  =============================  ======================================

Parity is even. Cache parity bit 48 + k covers word bits [8k+7:8k] for k = 0
to 5. Tag table bit 62 covers bits [30:0] and bit 63 covers bits [61:31].

Address restore
---------------

Each direction mirrors its sender's cache of 64 streams x 4 entries, banked by
stream over two macros, with 256 valid flops. Installs carry their whole
address. They are written from the decode registers and do not wait for a
read.

- Each bank serves one access a cycle in cycles 4 to 7 of its flit, the
  flit's lookups to that bank first in header order, then its installs. A
  flit has at most four headers, and all its installs are written by the
  edge that ends cycle 7, one edge before the next flit's first read is
  sampled.
- A lookup that follows an install to the same stream and entry in the same
  flit takes that install's address through the match vector. The vector is
  computed in cycle 3 from the stream and entry fields alone and names the
  latest such install. A forwarded lookup keeps its bank slot, so the
  schedule never depends on the data, but it does not read the macro.
- The restored address registers load only from registered data (read data
  registers and the install addresses in the decode registers). No macro
  output feeds logic before a register, which cuts the long same-flit chain
  across both banks.
- A lookup reads its valid bit together with its macro address, and an
  install sets its bit at the edge that ends its access cycle. Because the
  lookups of a bank go first, a lookup never sees a later install of its own
  flit, and an earlier one reaches it through the match vector.

A header that could have been an install can be lost: a framing error, a
reserved flit type, a slot map with more than four marks, or a flit lost or
replayed before the port, which shows as a sequence error. The first whole
flit after a core reset or a framing error has no sequence number to be
checked against and is treated like a sequence error, without counting one.
Every such loss clears all 256 valid bits of its direction at one edge:

- a reserved type or more than four marks, at the edge that ends cycle 7 of
  that flit, after its last install,
- a sequence error or the first whole flit, at the edge that ends cycle 3
  of that flit, before its first lookup reads,
- a framing error, at the edge that ends cycle p + 6, where p is the cycle
  of the offending beat (or of ``flit_x_valid`` low) at the port. This is
  after the installs of the whole flit before it and before the first
  lookup of the flit after it.

A clear that meets an install on one edge wins. A lookup to a cleared entry
is flagged unresolved, and a stale address with good parity cannot reach a
record. In the RTL the clear request passes a four-stage pipe, and a
sequence clear skips the first three stages and is loaded into the last at
the edge that ends cycle 2. The pipe's third stage also gives the table
clear of the other direction, which the tag tracker registers like a tag
event. The table clear therefore acts in the cycle whose last edge clears
the cache, which is the cycle that the interface states for each cause.

Tag tracker and write buffer
----------------------------

Table A holds the requests of direction A and is read by responses of
direction B, and table B the reverse. Each table is two macros banked by
``tag[0]``, with 256 valid flops. A table sees at most one request, one
response and one table clear a cycle. The clear acts first, then the
response, then the request, so a response in the cycle of a clear is stray
and a request in that cycle stays valid. A clear touches only the valid
bits.

- A response samples its read address at the edge that ends its event cycle,
  clears the valid bit and gives a result. A clear valid bit counts as
  stray.
- A request sets the valid bit (a set bit counts as duplicate) and enters a
  one-entry write buffer. The buffered write goes to the macro in the next
  cycle while the next request enters the buffer, and one write port is
  enough.
- A read in the same cycle as a request to the same tag therefore reads the
  old row. A read of the row held in the buffer takes the buffer's word. The
  row compare and the buffer word are registered beside the read data, and
  the selection is made in the following stage, off the macro output path.

Each direction's results use one 64-bit half of ``lat_data``, and results of
both directions can leave in one cycle. There is no merge, no queue and no
drop.

Clocks and modes
----------------

=========  ===========  ===========================================
Clock      Period       Source
=========  ===========  ===========================================
core_clk   941.176 ps   capture fabric, north edge centre
apb_clk    10 ns        asynchronous, west edge
ts_clk     4 ns         chip time base, asynchronous, west edge
scan_clk   10 ns        west edge, shift only
=========  ===========  ===========================================

The modes are ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) and ``shift`` (both
1). Setup and hold are signed off at SS (0.63 V, 100 C) and hold also at FF,
with 5% OCV, 28 ps of setup uncertainty and 8 ps of hold uncertainty. SLVT
cells are at most 28% of the total.

The port budgets are the specification's, measured from the mean clock
arrival at the port registers. The margins below use SS Liberty values for an
SDFH flop (about 100 ps from clock to output, about 40 ps of setup).

==========================  =======================  ====================================
Ports                       Budget                   Left for buffer and wire (estimate)
==========================  =======================  ====================================
``flit_*``                  input 380 ps             941 - 380 - 28 - 40 = 493 ps
``rec_*``, ``lat_*``        output 400 ps            941 - 400 - 28 - 100 = 413 ps
``apb_p*``                  4.5 ns each way          about 5.3 ns
``ts_gray``                 input 2.0 ns             about 1.9 ns
``scan_in``, ``scan_out``   4.5 ns each way, shift   about 5.3 ns
==========================  =======================  ====================================

The port registers sit next to their pins, and these margins are wide. The
tight paths are inside. The macro read path leaves 941 - 240 - 28 - 40 =
633 ps, less the delay of the port clock gate in front of the macro clock
(estimate). The tag event crossing from the lane registers of direction B to
the tag tracker at the south centre is about 100 um long and has
941 - 28 - 100 - 40 = 773 ps (estimate).

Clock trunk and regional gating
-------------------------------

Each clock root has a ``tld_clock_mux`` that selects scan_clk when
``scan_mode`` is 1. The core_clk mux sits at the pin, at the centre of the
north edge. A placed trunk runs south to the block centre (about 48 um) and
branches to the five regional gates at taps inside their regions: decode A,
decode B, tag tracker, record output and control. Two ungated branches, one
for each half of the north band, feed the free-running flops. The five gate
branches are not matched. The tap positions hold trunk arrival at the five
gates within 30 ps by bounding the longest branch, and gate arrival grows by
about 0.24 ps for each micron of branch at SS. In run r09 the window was
16.3 ps at SS, 15.3 ps of it from branch length. The tree below each gate
is built separately, and each macro's clock pins hang on the register tree
of their region rather than on a separate macro tree.

==========================================================  ================
Clock budget                                                ps
==========================================================  ================
mux, trunk and longest branch to a gate                     180 (estimate)
gate and subtree to the leaves                              130 (estimate)
insertion delay, limit 350                                  310 (estimate)
arrival window at the five gates                            30
spread left for the subtrees within the 80 ps skew limit    50
==========================================================  ================

The clock tree stage reports trunk arrival at each gate, insertion delay and
skew. The input registers (free branches) and the output registers (record
region) are port registers, and their arrivals must also meet the sign-off
port-skew window (ASAP7: 5% of the period or 30 ps of the mean).

Each enable is a register on the free-running clock, and a gate passes
edge k when its enable held 1 in cycle k - 1. The busy terms below are an OR
of the valid bits held in registers of that region (never a port input), true
while some register of the region holds work that must move at a later edge.
Because the valid bit of each stage is in busy, a stage that holds work gets
its next edge.

=============  ==============================  ==========================================
Gate           Flops behind it                 Enable register input
=============  ==============================  ==========================================
decode A, B    unpack after the input          ``flit_x_valid`` at the port, decode
               register, decode, address       busy, region reset
               restore, cache macros
tag tracker    tag tracker, four macros        a decode enable within the last two
                                               cycles, tag busy, region reset
record output  both formatters, latency        a decode or tag enable within the last
               output                          two cycles, record busy, region reset
control        counters, core side of APB      a decode or tag enable within the last
               handshake and TIME capture      two cycles, control busy (count events
                                               pending, an APB handshake in progress),
                                               region reset
=============  ==============================  ==========================================

Each enable also stays on for one cycle after its region's reset ends.
Count events are held until the counter takes them.

The decode enable registers sit in the north band beside the input
registers, on the same free leaf clock, and take ``flit_x_valid`` straight
from the port. The gate is then open for the edge that moves beat 0 into the
lane registers, also for the first flit after idle or reset. The path from
these registers to the gates at the trunk taps is about 60 um long, and the
gate's clock arrives about 130 ps before the leaves. With about 65 ps of
enable setup on the ICG and about 15 ps of OCV on the clock paths that the
two do not share, the path has 941 - 130 - 28 - 100 - 65 - 15 = 603 ps for
its wire (estimate). Run r01 gives +625 ps at placement with ideal clocks,
or about +495 ps with the gate's clock taken 130 ps early.

Run r01 counts 10,231 core flops, of which 8,994 (87.9%) are behind a
regional gate and 1,237 are free-running: the input registers (1,028), the
timestamp synchronizer and binary register (96), and the enable, reset and
CDC registers. The 85% target holds while the core has at least
1,237 / 0.15 = 8,250 flops.

The macro clocks are gated a second time inside ``tld_sram_128x64``, each
port by its access, which matters for power (see Power grid).

Resets
------

``core_rst_n`` and ``apb_rst_n`` are asynchronous inputs. Each passes through
a ``tld_reset_sync`` in its domain, and the core reset then through one
free-running register per region. The flops that need a reset use it
synchronously. The kit's scan flops have no asynchronous reset, so the raw
input reaches only the D input of the synchronizer's first stage, and a
reset acts only while its clock runs.

Wide data registers have no reset, except the output registers, which the
interface requires to read 0 after reset. The ts_clk domain has no reset, and
neither have the timestamp synchronizer and binary register, so the first
flit after a core reset gets the current time.

The enables take the reset from the synchronizer output, one edge ahead of
the region registers. The gates are then open at the first edge that carries
the region reset. A region's flops are reset at the fourth core_clk edge
after ``core_rst_n`` falls and leave reset at the third edge that samples it
high. While a domain is in reset its ports accept nothing.

Clock domain crossings
----------------------

==========================  ================================  ====================================
Crossing                    Scheme                            Bound and reason
==========================  ================================  ====================================
``ts_gray`` to core_clk     captured on ts_clk, each bit      941 ps, well under the 4 ns ts_clk
                            through ``tld_sync``, then Gray   period, so the core never mixes bits
                            to binary                         of two changes
APB to core                 four-phase request, each way      941 ps on the held address and data,
                            through ``tld_sync``, held        less than the two-edge delay of the
                            address and data                  request synchronizer
core to APB                 acknowledge, held read data,      10 ns (one apb_clk period) on the
                            core reset state for STATUS       held data, less than the two-edge
                                                              delay of the acknowledge
                                                              synchronizer
``core_rst_n``,             ``tld_reset_sync``                one period of the receiving clock
``apb_rst_n``
==========================  ================================  ====================================

Each bound is a ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``, and carries its reason in the constraints.

Scan
----

Scan is full. Scan flops (SDFH) replace the plain flops after synthesis,
and the chains are stitched in placement order. The SDFH has only a QN
output, so a chain inverts at every flop. The RTL declares the scan ports
and ties ``scan_out`` to 0. A chain stays within one clock domain and does
not end on a synchronizer's first stage.

There are 16 chains: 14 core chains, one APB chain and one ts_clk chain. The
stitching takes the domains in name order, so ``scan_in[0]`` and
``scan_out[0]`` carry the APB chain, bits 1 to 14 the core chains and bit
15 the ts_clk chain. The core domain is cut into 14 chains of equal length
under the limit of 1,000 flops. The 10,231 core flops of run r01 give
about 731 flops a chain, 7.3 us a load at 100 MHz. The stitching writes
each chain's flops in shift order to ``scan_chains.txt`` in the flow
reports, and the scan shift simulation (``make scan-shift``) passes a
walking one and random data through all 16 chains of the placed netlist.

In shift all clock roots run on scan_clk, and all clock gates are on,
because the ICG test enable is ``scan_en``. The macro port gates open too, so
the macros are written during shift, and a functional reset must follow.

scan_clk enters on the west edge, next to the apb_clk and ts_clk muxes,
and three BUFx12f cells carry it from there to the core clock mux at the
north centre. Behind that route, the trunk and a regional gate, the core
registers are clocked about 240 ps (SS) and 180 ps (FF) after the APB and
timestamp registers that feed them, which no data path buffering can
absorb, since the same APB and timestamp crossings carry the 941 ps bound
in ``func``. The shift stage therefore puts a chain of BUFx4 cells at each
of the two mux outputs. Its length is chosen from the offsets measured at
both corners, because the chain's delay scales from FF to SS by about 1.9
and the trunk's by less. In run r05, before the scan clock route, this
gave 10 cells for apb_clk and 11 for ts_clk, and left residual offsets of
-23 and -33 ps at SS and +29 and +36 ps at FF (``runs/r05_shift_hold.rst``).
In ``func`` the crossings are bounded without clock latency and the APB
and timestamp port delays count from the mean arrival at their registers,
so the chains cost nothing there.

Floorplan
---------

The outline is a 2:1 rectangle with its long edge north, sized for 53%
utilization with the macros included.

=============================================================  ==================
Area (estimate)                                                um2
=============================================================  ==================
13,000 SDFHx1 flops at 0.365 um2                               4,740
37,000 other cells at about 0.08 um2                           2,960
eight macros at 8.36 x 33.6 um                                 2,250
core at 53%, (4,740 + 2,960 + 2,250) / 0.53                    18,770
outline, 2:1                                                   about 194 x 97 um
=============================================================  ==================

The flops are counted as scan flops from the start, and scan insertion does
not raise the utilization. The flow sizes the core from the area of the
synthesized cells and macros at 53%, rounds it up to whole rows of ten
sites a row so that it stays 2:1, and adds a margin of 4.32 um east and west
and 2.16 um north and south. The outline therefore follows each synthesis.

====================================  ====================  ====================
Outline                               run r01               run r04
====================================  ====================  ====================
die, um                               198.72 x 99.36        199.26 x 99.63
core, um                              190.08 x 95.04        190.62 x 95.31
utilization at the floorplan          53.1%                 53%
====================================  ====================  ====================

The estimate of 13,000 flops was high (run r01 has 10,231 core flops), so
the core came out about 2% narrower than the 194 um estimated. The RTL
changes before the freeze moved the outline by one row step, and the frozen
RTL gives the outline of run r04. The sizes below are for that outline.

North edge. The five wide groups hold 1,671 signals, and core_clk brings the
edge to 1,672 pins. The 199.26 um edge has 4,150 M5 tracks (48 nm pitch)
and 3,113 M7 tracks (64 nm pitch). The pins are spread from the core_clk pin
at the centre with 2 um kept free at each corner and each power column
skipped (see Power grid), at about 0.1 um of free edge apart, or 0.2 um on
each layer when they alternate. That is one track in four on M5 and one in
three on M7. The edge length is set by area, not by pins.

Within each bus the highest bit is at the west end, and a bus's valid and
first pins follow its bit 0 (``flow/pins.tcl``). West to east the edge holds
``flit_a_*``, ``rec_a_*``, ``lat_data[127:64]``, core_clk,
``lat_data[63:0]`` with ``lat_valid``, ``rec_b_*`` and ``flit_b_*``. Note
that ``lat_data[127:64]``, direction B's half, therefore lies west of
``lat_data[63:0]``, on direction A's side of the clock pin.

Under the pins, the north band holds the 1,671 port registers (about 610 um2
as SDFH) and their port buffers, about 7 um deep at 53% (estimate). Direction
A occupies the west half and direction B the east half as mirror images, so
each flit bus enters above its decode region. The record formatters and the
latency output sit at the north centre under their pins. Control and
timestamp sync sit on the west edge near the APB and timestamp pins.

South row. The eight macros stand upright, flush with the south core edge,
in pairs placed back to back with their pins facing outward (west macro R0,
east macro MY): cache A near 20% of the width, tag table A near 40%, tag
table B near 60% and cache B near 80%. The tag tracker sits at the south
centre between its macros.

- A pair is 16.7 um wide, and with a 6 um channel on each pin side it takes
  28.7 um. Pair centres 38.0 um apart leave about 9.3 um of logic between
  the channels of neighbouring pairs, and 23.7 um at each end.
- The row is 33.6 um tall (35% of the core height). The four pairs with
  their channels take 115 um of the 190 um core width.
- A channel (6 x 33.6 = 202 um2) holds the hold buffers of the macro's 80
  switching inputs (about five each, about 30 um2), the 64 read data flops
  and about 80 address and write data flops (about 52 um2), about 40% in all
  (estimate).

The regions are soft guides derived from this data flow and written as
scripts that find their objects by query.

Power grid
----------

The rails are on M1 and M2, and the main mesh is on M8 (horizontal) and M9
(vertical), which carry no signals. Between them, every vertical strap
(M3 and M7) stands in a power column, a VDD and a VSS strap side by side,
and M6 straps run across the columns. The north pins keep off the columns,
so the grid reaches the north edge of the core while each pin's M5 or M7
wire comes straight down between two columns. M5 straps over each macro
join its M4 supply bars to M6.

==========  ==========  ======================  ============================
Layer       Direction   Width, um               Pitch for each rail, um
==========  ==========  ======================  ============================
M1, M2      horizontal  0.018 (rails)           0.54 (every row edge)
M3          vertical    0.234                   10.8 (columns)
M6          horizontal  0.288                   5.4
M7          vertical    0.288                   10.8 (columns)
M8          horizontal  1.6                     6.0
M9          vertical    1.6                     6.0
M5          vertical    0.12, over macros only  2.16
==========  ==========  ======================  ============================

- A column is 0.928 um wide (two 0.288 um M7 straps 0.352 um apart, with
  the M3 straps under them). The 18 columns are centred in the core, the
  first 3.05 um from its west edge, and the pins keep 0.3 um from each
  column. That takes 27.5 um of the north edge (31.5 um with the corners),
  and the 1,671 north pins share the rest at about 0.1 um, one pin in four
  M5 tracks and one in three M7 tracks.
- Vias: one V2 cut where a rail crosses an M3 strap, and a stack at each
  M3 and M6 crossing (V3 and V4 arrays of 20 cuts, V5 of 4). V6 has 4 cuts
  on a 78 nm pitch and V8 arrays on a 114 nm pitch, which keep the deck's
  cut spacing. V7 has 84 cuts.
- The M8 and M9 straps of one rail are 6 um apart and 1.4 um from the other
  rail's, above the kit's 1.0 um wide-metal spacing.

Bumps. The block is fed on M9 from the chip's bumps. The IR analysis
assumes this bump array, which is a requirement on the chip (see the
integration notes):

- one bump for each rail every 40 um in x and y, each a 16 um square pad
  on M9,
- VDD bumps centred at (20 + 40i, 20 + 40j) um and VSS bumps at
  (30 + 40i, 40j) um from the die's lower left corner,
- every bump whose pad overlaps the die feeds its rail through each M9
  strap of that rail under the overlapping part of the pad, as points 4 um
  apart along the strap.

The array is set once in ``flow/setup.tcl``, and ``scripts/bump_sources.tcl``
writes the feed points from it into ``signoff/bumps.toml``. The row at
y = 100 um and the VSS row at y = 0 reach about 8 um into the die and
feed the north and south edges.

Drop estimate. The static drop is at most 3% per rail, 18.9 mV at 0.63 V,
with 2.5 mW for each macro, which sign-off adds to the macro's Liberty
power. Run r03 measured 61.3 mW at SS on the workload's 74% occupancy
phase, macros included, which is 97 mA per rail, or 5.4 uA/um2 over the
core. The table follows that current down from a bump, with the layer
resistances of the kit's extraction rules (per square, about 1.3 on M1,
0.8 on M2, 0.65 on M3, 0.4 on M6 to M9; per cut, 17 ohm on V1 to V3,
12 ohm on V4 and V5, 8 ohm on V6 and V7, 6 ohm on V8). Each segment is fed
from both ends, so its drop is J L^2 R / 8 (estimate).

=================================  ===========  ===========
Level                              Average, mV  Hot spot, mV
=================================  ===========  ===========
M8 and M9 mesh from the bumps      2.7          4.0
M7 column straps, V7, M8           0.5          1.0
V6 (4 cuts a crossing)             0.6          1.3
M6 straps                          0.6          1.1
V3 to V5 stack                     1.4          2.8
M3 column straps                   0.6          1.2
V2 (one cut a rail)                0.5          1.1
M1 and M2 rails between columns    1.2          2.4
Total                              8.1 (1.3%)   14.9 (2.4%)
=================================  ===========  ===========

The mesh term treats each bump as a 16 um source in a 40 um cell of a mesh
of about 1.3 ohm a square for each rail. The hot-spot column doubles the
current density below M8 (the port registers of the north band) and takes
half as much again on the mesh at a die corner, where a bump has no
neighbour beyond the edge. The rails and the V3 to V5 stack carry most of
the drop below the mesh. The table does not cover the macro row, which
the grid review found to be the worst place (row R16 of the design review):
a macro pair draws about 7 mW over its 17 x 34 um, 20 uA/um2, through V6, M6,
V5 of two cuts and 0.12 um M5 straps to the macros' M4 bars, about 11 mV
at run r03's power and 15 mV with one-sided traffic (estimate).

The Liberty charges 1.345 pJ on each edge of a macro clock pin. Free
running, that is 2 pins x 2 edges x 1.345 pJ x 1.0625 GHz = 5.7 mW a macro,
more than twice the 2.5 mW budget figure, and sign-off would add the 2.5 mW
on top. Each port clock is therefore gated by the port's access, and an
access costs one pulse (2.7 pJ). At 74% occupancy with half the headers
requests, a macro averages about 0.5 to 1.1 mW (estimate).

D below 4
---------

D is a parameter of ``toyon_tld``, and only D = 4 is built. With D below 4 a
flit with more than D headers takes a second decode pass in the next
four-cycle slot, under the same bank schedule; the interface notes, section
"D below 4", give its behaviour at the ports. The sign-off bench runs the
built D = 4 only, since it overrides no parameter. ``make bench-d2`` builds
the same bench with Verilator on a copy of the RTL whose top has D = 2 and
runs its ``second_pass`` test: flits decoded in two passes with installs and
lookups across the passes, an over-marked flit whose clear waits for the
second pass, a whole flit 4 to 8 cycles after a two-pass flit, framing
errors 1 to 4 cycles after one, and a flit dropped behind a second pass
with a sequence error, as the first whole flit after a stray beat, or with
the right sequence number, whose clears must follow the second pass's
lookup and response. ``make bench-d2-fault`` runs it on the same
copy without the hold of the lanes and clears (the assignment of
``deferring`` in ``tld_flit_unpack``) and passes only if the test fails.
In the runs of ``runs/bench_d2/excerpt.txt`` the copy with D = 2 passes, and
without the hold the over-marked flits and the flit 4 cycles after a
two-pass flit fail; that run stops at 20 failures, before the framing cases.
D = 3 is not simulated, and the D = 2 copy has no coverage or mutant run.

RTL freeze
----------

The RTL is frozen at commit 95d1f09, after the first whole sign-off run
showed no fault in it. A later RTL change needs a reason from a report, a
review or a failing test, written in its commit message. The one change
since, at commit 76718b6, is in the logic of D below 4: at D = 4 its
synthesis gives the frozen synthesis database byte for byte, and the sign-off
command's rtl check proves it equal to the routed netlists of the block and
of ECO 1 (run r12).
