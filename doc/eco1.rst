ECO 1: counter freeze and read data under core reset
====================================================

ECO 1 adds FREEZE (interface, `Counter freeze <interface.rst#counter-freeze>`_)
to the taped-out layout of release 1.2.1 as a functional ECO, and mends the
read data crossing of that release (R31 of the design review). The frozen
design keeps its RTL, bench, model, constraints and flow, and make still
builds its database exactly as before. The change lives in ``eco/``: patches
to the RTL, model, bench and ``design.json``, applied to a copy under
``build/eco1/``, and one flow stage, ``eco/eco1.tcl``, that edits the routed
database ``eco.odb`` of the frozen flow.

Logic change
------------

Only ``tld_control`` changes. It gets six registers, new next-state logic
for 134 existing ones, and one register moves to another clock.

==========================  ========  ==========  ===========================================
Register                    Count     Clock       Change
==========================  ========  ==========  ===========================================
``hold_write``              1 new     apb_clk     held write flag of the access, loaded with
                                                  the other held fields
``hold_freeze``             1 new     apb_clk     held ``apb_pwdata[1]``
``access_taken``            1 new     core, free  ``access_start`` one cycle late, to find the
                                                  first cycle of an access
``freeze``                  1 new     core, free  FREEZE, loaded from ``hold_freeze`` in the
                                                  first cycle of a write, 0 in reset
``u_freeze_sync``           2 new     apb_clk     ``tld_sync`` of FREEZE for STATUS bit 1
``clear_counters``          1         core, free  was on the control gate; now pulses once,
                                                  in the cycle after the first cycle of a write
``increment``               128       control     loads 0 while FREEZE is 1
``apb_prdata[1]``           1         apb_clk     STATUS bit 1
``apb_prdata[8]``, ``[9]``  2         apb_clk     ID revision 1 to 2
``access_done``             1         control     cleared by a core reset only while
                                                  ``request_sync`` is low
``acknowledge``             1         control     as ``access_done``
==========================  ========  ==========  ===========================================

FREEZE gates the 128-bit increment register in front of the counters, not
the counters, so that the 1,024 counter flops and their adders stay as they
are. The increment register already takes a synchronous reset, and FREEZE
joins that reset term. A clear acts on the counters themselves and so wins
over FREEZE, as the interface requires. The COMMAND decode does not
change, because a COMMAND write already reaches the core and its held
fields are already stable for the whole handshake.

In 1.2.1 ``clear_counters`` sits behind the control region's clock gate.
When that gate is closed in the cycle that takes an access, the access is
taken one cycle later, so the clear moves by one count cycle with the
traffic of the cycles before. FREEZE must act at an exact count cycle, so
``freeze`` and ``clear_counters`` are clocked by the free core clock and
loaded in the first cycle of the access (``access_start`` without
``access_taken``). The control region is clocked in the next cycle in any
case, because an open handshake counts as control busy.

The read data register ``core_read_data`` crosses to apb_clk without a
synchronizer, so it must hold from before the acknowledge until the request
falls. In 1.2.1 a core reset clears ``acknowledge`` and ``access_done``
while the request is still high, and the access is then taken again during
the reset and after it, reloading the read data under the APB side's load.
The patch clears the two flags on a core reset only while the request is
low. An access that a core reset meets is then taken once, in cycle A,
which can fall inside the reset, and keeps its acknowledge until the
request falls. The APB side always gets its acknowledge, also after a reset
too short for it to see. A COMMAND write taken inside the reset is lost,
because the reset clears FREEZE and the counters, which the interface
allows. The other held fields cross from APB to the core. They are loaded
only in the APB side's idle state, which it reaches after the request has
fallen, and the core side reads them only while it takes the access, so a
reset of either domain cannot change them under the reader.

STATUS bit 1 is read through its own two-flop synchronizer, which is a new
crossing (``freeze`` to ``u_freeze_sync.metastable``). The held fields
``hold_write`` and ``hold_freeze`` join the qualified crossing of the other
held fields.

Size before the run
-------------------

The patch table (``eco/cone_copy.py``) counts the ECO before the stage
places anything. It compares the frozen and the patched netlists of
``u_control`` register by register and takes the changed registers' cones
from the patched netlist.

==========================================  =============  ========================
Item                                        Count          Bound in the ECO's goals
==========================================  =============  ========================
registers with a new cone                   134            -
new flops                                   6              -
gates copied from the patched netlist       254            -
nets that the cones read in the database    168            -
repair cells (hold and slew), estimate      up to 80       -
cells added                                 260 + repair   360
cells resized                               repair only    60
nets rerouted                               see below      720
==========================================  =============  ========================

Of the 254 gates, 133 are AND3 cells, 128 of them for the increment
register (its input, the inverted reset and the inverted FREEZE), and 48 are
buffers that synthesis puts on the fanout of the shared terms. The cones of
``access_done`` and ``acknowledge`` add 13 gates and read no net that the
other cones do not read. Twelve increment bits of each direction's tag
events are constant 0, tied inside the tag tracker. Their new AND3 cells
read the tie cells that the old AND2 cells read, so the sweep keeps those
ties. The cells that the sweep removes are the old AND2 cones of the
increment register, the old ``clear_counters``, STATUS, ID and handshake
logic and their buffers.

A net is rerouted when a pin on it is added, removed or moved: the 168 nets
that the cones read, the changed D nets, the new nets, the clock, scan
enable and scan data nets of the new flops, and the nets that lost a reader
to the sweep. The stages take the wires off no other net, but detailed
routing rips up neighbours of these nets to clear the violations of its
first pass, and sign-off counts those too. The bound is 700 for the counter
freeze and 20 for the handshake repair (its two D nets, the outputs of its
13 gates and the nets that lose a reader), each with the same margin over
the stages' own nets. It does not provide for the neighbours in full, so a
run that rips up more than that margin misses it, and the miss is listed in
the pending list with its count.

Placement
---------

Every cell of the 1.2.1 database stays where it is, locked, and no cell is
moved to make room. The sweep frees the sites of the old cones.

- Each new gate of an increment cone starts on the site of the gate that it
  replaces, beside its register, so its nets are as short as before.
- ``freeze``, ``access_taken`` and their next-state gates start at the
  centre of the registers that they serve or read, in the control region.
  They are clocked by the free core clock, on the leaf net of the nearest
  flop of the handshake's synchronizer, and ``clear_counters`` moves to
  the same kind of leaf.
- ``hold_write``, ``hold_freeze`` and the two ``u_freeze_sync`` flops start
  beside ``hold_clear`` among the APB registers on the west side, on the
  apb_clk tree's nearest leaf net.
- Detailed placement then legalizes only the new and resized cells, into
  the sites that the sweep has freed and the free sites around them.

Scan
----

``access_taken`` and ``freeze`` join the core chain of their nearest free
clock flop, and the four apb_clk flops join the APB chain (``scan_out[0]``),
each after its nearest flop of the same clock that does not end a chain.
The stage writes the new chain file, and the scan shift simulation runs
through all 16 chains of the ECO's database.

Routing and repair
------------------

The patch session repairs slew, capacitance, setup and hold in ``func``
with the frozen flow's margins, on the frozen extraction, with every old
cell locked. It then routes incrementally as the frozen flow's ECO round
does: the nets listed above lose their wires, global routing runs
incrementally, and detailed routing routes them on M2 to M7 (clock nets on
M4 to M7).

The functional SDC does not time the new core to APB paths (``freeze`` to
the STATUS synchronizer, ``hold_clear`` to ``clear_counters``), which share
scan_clk in ``shift``. A second session, ``eco/eco1_shift.tcl``, therefore
reads the patched database with its own extraction and the frozen flow's
shift SDC, repairs hold with a margin of 5 ps, and routes its buffers the
same way. On the first trial of the stage, before this round existed,
sign-off measured shift hold of -23.9 ps at SS on ``freeze`` to
``u_freeze_sync.metastable`` and -5.4 ps at FF on ``hold_clear`` to
``clear_counters``. The margin is small because the wires are extracted
there, and a larger one would buffer chain hops of the frozen layout that
sign-off passes.

A full re-implementation
------------------------

A full re-implementation would synthesize, place and route the patched RTL
from the start. It would give the same registers with a different
placement everywhere, so the chip would need new views and a new flat
timing of all 16 copies, where the ECO changes only the control region.
