Toyon-TLD interface
===================

Toyon-TLD decodes both directions of one x4 scale-up link. Each direction
delivers 256-byte flits as four 512-bit beats. The block finds up to four
transaction headers in each flit, restores the full address of each request
from a per-stream address cache that mirrors the sender's, and emits one
256-bit transaction record per header. Requests are entered into a tag table
per direction, and a response in the opposite direction reads its request
back and produces a latency result. Counters and a timestamp readout are
reached over APB.

This page gives everything that can be seen at the ports and registers. The
block's structure is in ``plan.rst``.

Ports
-----

All data ports are sampled or launched on the rising edge of their clock.
Direction A is the flit on ``flit_a_*`` and the records on ``rec_a_*``;
direction B likewise.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``flit_a_data``, ``flit_b_data``
     - in
     - 512
     - core_clk
     - one beat of a flit
   * - ``flit_a_valid``, ``flit_b_valid``
     - in
     - 1
     - core_clk
     - a beat is on ``flit_x_data``
   * - ``flit_a_first``, ``flit_b_first``
     - in
     - 1
     - core_clk
     - the beat is beat 0 of a flit
   * - ``rec_a_data``, ``rec_b_data``
     - out
     - 256
     - core_clk
     - transaction record
   * - ``rec_a_valid``, ``rec_b_valid``
     - out
     - 1
     - core_clk
     - a record is on ``rec_x_data``
   * - ``lat_data``
     - out
     - 128
     - core_clk
     - latency results, one half per direction
   * - ``lat_valid``
     - out
     - 1
     - core_clk
     - at least one half of ``lat_data`` holds a result
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB domain reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb_clk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - apb_clk
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb_clk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - apb_clk
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - apb_clk
     - transfer done, transfer failed
   * - ``ts_clk``
     - in
     - 1
     -
     - time base clock, 250 MHz
   * - ``ts_gray``
     - in
     - 48
     - ts_clk
     - Gray-coded time base count
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects scan_clk for every domain
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 1 shifts the chains and opens every clock gate
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - chain outputs

In functional operation ``scan_mode`` and ``scan_en`` are 0. The RTL ties
``scan_out`` to 0; the chains are stitched after placement.

Flits
-----

A flit is four beats on consecutive core_clk cycles with ``flit_x_valid``
high. Beat 0 has ``flit_x_first`` high and beats 1 to 3 have it low. The flit
is 16 slots of 16 bytes. Beat b holds slots 4b to 4b+3, and slot s occupies
``flit_x_data[128*(s mod 4)+127 : 128*(s mod 4)]`` of its beat. The cycle in
which beat 3 is at the port is called cycle 0 of the flit below.

Slot 0 is the control slot:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - type
     - 0 null flit, 1 transaction flit, 2 to 15 reserved
   * - [15:8]
     - sequence
     - flit sequence number
   * - [31:16]
     - slot map
     - bit s marks slot s as a header; bit 0 is ignored
   * - others
     -
     - ignored

Only a transaction flit carries headers, and the slot map of any other flit
is ignored. Its headers are the marked slots in ascending slot order; header
0 is the lowest marked slot.

Headers
-------

Every header is one slot. Fields common to both kinds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - kind
     - 1 request, 2 response, 0 and 3 reserved
   * - [9:2]
     - opcode
     - carried to the records
   * - [23:16]
     - tag
     - transaction tag

A request also has:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [15:10]
     - stream
     - sender's stream, 0 to 63
   * - [31:24]
     - length
     - carried to the record
   * - [32]
     - install
     - 1 install, 0 lookup
   * - [34:33]
     - entry
     - entry index within the stream, 0 to 3
   * - [127:64]
     - address
     - install: the full 64-bit address
   * - [79:64]
     - low address
     - lookup: address bits [15:0]

A response also has ``status`` in bits [31:24]. Every other bit of a header is
ignored by the decoder and is copied into its record.

Transaction records
-------------------

Every decoded header gives exactly one record on its direction's
``rec_x_*``. ``rec_x_valid`` is high for one cycle per record, at most one
record a cycle. While ``rec_x_valid`` is low, ``rec_x_data`` keeps its last
value (0 after reset).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [127:0]
     - header
     - the header slot as received
   * - [191:128]
     - address
     - the restored address (see below)
   * - [239:192]
     - stamp
     - the flit's timestamp
   * - [247:240]
     - sequence
     - the flit's sequence number
   * - [251:248]
     - slot
     - the header's slot number, 1 to 15
   * - [252]
     - resolved
     - the address field holds a full address
   * - [253]
     - parity error
     - the cache entry read for a lookup failed its parity check
   * - [254]
     - unresolved
     - a lookup found its cache entry invalid
   * - [255]
     - kind error
     - the header's kind is reserved

The address field and flags by header:

.. list-table::
   :header-rows: 1

   * - Header
     - Address field
     - Flags set
   * - install
     - header bits [127:64]
     - resolved
   * - lookup, entry valid, parity good
     - cached bits [63:16], header bits [79:64]
     - resolved
   * - lookup, entry invalid
     - 0 in [63:16], header bits [79:64]
     - unresolved
   * - lookup, entry valid, parity bad
     - unspecified
     - parity error
   * - response
     - 0
     - none
   * - reserved kind
     - 0
     - kind error

Records of one direction leave in flit order, and within a flit in header
order. Without bank contention (at most two lookups of a flit in one cache
bank) the records of a flit leave in cycles 9 to 12. The last record of any
flit leaves by cycle 14 when flits arrive at most one every four cycles.

Address restore
---------------

Each direction keeps its own mirror of its sender's address cache: 64
streams of 4 entries, each entry holding address bits [63:16] and a valid
bit. Headers act on it one at a time in header order, flit after flit:

- An install writes bits [63:16] of its address into its stream and entry
  and sets the entry valid.
- A lookup reads its stream and entry. A valid entry gives the address of
  the latest install to that stream and entry, including an install earlier
  in the same flit.
- A lookup to an invalid entry is unresolved and counted.

All entries are invalid after a core reset. All entries of a direction are
also made invalid whenever that direction may have lost a header that could
have been an install: after a framing error, a flit of reserved type, a
transaction flit with more than four marked slots, or a flit whose sequence
number is not one more than the previous flit's (a flit was lost or replayed
before the block).
The first whole flit after a core reset or a framing error has no sequence
number to be checked against, so a flit lost just before it cannot be seen.
That flit clears in the same way as a sequence error, without counting one.
After a sequence error, and for that first flit, the clear takes effect
before the headers of the flit that showed it. In the other cases it
takes effect after the headers of that flit that were decoded and before the
next flit's headers. A lookup is therefore either resolved to the sender's
latest install or marked unresolved, never given a stale address.

Both directions' caches are independent.

Tag tracking and latency results
--------------------------------

Table A holds the requests seen on direction A and table B those on B. Each
has 256 entries, indexed by tag, with a valid bit, the request's stamp,
stream and opcode. A response on direction A reads table B, and a response
on B reads table A.

Tag events are ordered by the cycle in which they act: header i of a flit
with cycle 0 at cycle c acts in cycle c + 3 + i. Two events of one table in
one cycle (a request of one direction and a response of the other) act
response first.

- A request writes its table at its tag and sets the entry valid. If the
  entry was already valid, the request counts as a duplicate and replaces
  it.
- A response whose entry is valid gives a latency result and clears the
  entry. One whose entry is invalid counts as stray and gives no result.
- A reserved-kind header does not touch the tables.

So a response and a request to one tag in one cycle give a result from the
older request, and leave the new request valid.

A direction that may have lost a flit may also have lost responses, which
would have cleared entries of the table that its responses read. Every event
that clears direction X's cache therefore also makes every entry of the other
direction's table invalid (table B when X is A). The table clear acts in a
cycle k, before the tag events that act in cycle k:

.. list-table::
   :header-rows: 1

   * - Cause on direction X
     - Cycle k of the table clear
   * - flit of reserved type, or more than four marked slots
     - c + 7, where c is that flit's cycle 0
   * - sequence error, or the first whole flit after a core reset or a
       framing error
     - c + 3, where c is the cycle 0 of that flit
   * - framing error
     - p + 6, where p is the cycle in which the offending beat is at the
       port, or the first cycle with ``flit_x_valid`` low in an open flit

Requests that were outstanding in that table then end as stray responses.

``lat_data[63:0]`` carries the results of responses received on direction A
and ``lat_data[127:64]`` those received on direction B. Each half:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [0]
     - valid
     - the half holds a result
   * - [1]
     - parity error
     - the table entry failed its parity check; the fields above are
       unspecified
   * - [9:2]
     - tag
     - the response's tag
   * - [15:10]
     - stream
     - the request's stream
   * - [23:16]
     - opcode
     - the request's opcode
   * - [63:24]
     - latency
     - response stamp minus request stamp, modulo 2\ :sup:`48`, saturated
       at 2\ :sup:`40` - 1

``lat_valid`` is high in a cycle in which either half is valid. A half that
is not valid is all zero while ``lat_valid`` is high. While ``lat_valid`` is
low, ``lat_data`` keeps its last value (0 after reset). The result of header
i of a flit leaves in cycle 7 + i of that flit, so each half carries at most
one result a cycle and never waits. There is no latency queue and no result
is ever dropped.

Timestamp
---------

``ts_gray`` is the Gray code of a binary count that advances by one on each
rising edge of ts_clk. The block registers it on ts_clk, synchronizes each
bit into core_clk and converts it to binary. A flit's stamp is this core
timestamp in the cycle in which its beat 0 is registered. The stamp lags the
ts_clk count by at least one and at most four ts_clk periods. The timestamp
path has no reset, so the first flit after a core reset carries the current
time.

Errors
------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - beat with ``flit_x_first`` low and no flit open
     - beat dropped, framing error counted, cache cleared
   * - beat 0 while a flit is open
     - open flit dropped, framing error counted, cache cleared, the new
       flit starts
   * - ``flit_x_valid`` low while a flit is open
     - open flit dropped, framing error counted, cache cleared
   * - reserved flit type
     - no headers, format error counted, cache cleared
   * - transaction flit with more than four marked slots
     - first four headers decoded, one format error counted, the rest
       counted as dropped headers, cache cleared after the four
   * - header of reserved kind
     - record with the kind error flag, format error counted
   * - sequence number not one more (mod 256) than the previous flit's
     - flit decoded, sequence error counted, cache cleared before the flit's
       headers act; the first flit after a reset or a framing error is not
       checked, and clears as if it had a sequence error
   * - lookup to an invalid entry
     - record flagged unresolved, counted
   * - cache or table entry with bad parity
     - flagged in the record or result, counted

A dropped flit gives no records and no tag events, and is not counted in
``FLITS``.

Register map
------------

APB accesses are 32 bits wide at word addresses. Registers marked APB answer
with ``apb_pready`` in the first access cycle. Registers marked core are in
the core domain and answer after a handshake of at most 16 apb_clk cycles.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Meaning
   * - 0x000
     - ID
     - RO
     - APB
     - 0x544C_0100 plus D in revision 1, 0x544C_0200 plus D in revision 2
   * - 0x004
     - STATUS
     - RO
     - APB
     - bit 0: the core domain is in reset; bit 1 (revision 2): FREEZE
   * - 0x008
     - COMMAND
     - WO
     - core
     - bit 0: writing 1 clears every counter; bit 1 (revision 2): the
       written value becomes FREEZE
   * - 0x010
     - TIME_LOW
     - RO
     - core
     - core timestamp [31:0]; the read also captures [47:32] for TIME_HIGH
   * - 0x014
     - TIME_HIGH
     - RO
     - APB
     - bits [15:0]: core timestamp [47:32] captured by the last TIME_LOW read
   * - 0x100 + 4n
     - counter n of direction A
     - RO
     - core
     - see below
   * - 0x200 + 4n
     - counter n of direction B
     - RO
     - core
     - see below

ID bits [15:8] hold the revision and bits [7:0] hold D, so the built D = 4
reads 0x544C_0104 in revision 1 (release 1.2.1) and 0x544C_0204 in revision
2 (release 1.3). Revision 2 adds FREEZE, described under `Counter freeze`_.
Revision 1 ignores COMMAND bit 1 and reads STATUS bit 1 as 0. The other bits
of STATUS read as 0, and the other bits of COMMAND are ignored.

Counters are 32 bits, wrap around, and are cleared by a core reset and by
COMMAND. A counter read returns its value at some cycle during the access.

.. list-table::
   :header-rows: 1

   * - n
     - Counter
     - Counts on direction X
   * - 0
     - FLITS
     - flits received whole, of any type
   * - 1
     - HEADERS
     - headers decoded
   * - 2
     - REQUESTS
     - request headers
   * - 3
     - RESPONSES
     - response headers
   * - 4
     - INSTALLS
     - install requests
   * - 5
     - LOOKUPS
     - lookup requests
   * - 6
     - UNRESOLVED
     - lookups to an invalid entry
   * - 7
     - CACHE_PARITY
     - lookups whose entry failed parity
   * - 8
     - FORMAT_ERRORS
     - reserved flit types, over-marked slot maps, reserved header kinds
   * - 9
     - FRAMING_ERRORS
     - framing errors
   * - 10
     - SEQUENCE_ERRORS
     - sequence errors
   * - 11
     - DROPPED_HEADERS
     - marked slots beyond the fourth
   * - 12
     - STRAY
     - responses on X with no valid request in the other table
   * - 13
     - DUPLICATES
     - requests on X to a tag already valid in table X
   * - 14
     - TABLE_PARITY
     - responses on X whose table entry failed parity
   * - 15
     - RESULTS
     - latency results for responses on X

Any other access completes with ``apb_pslverr`` high and no effect: an
unmapped address, a write to a read-only register, or a read of COMMAND.
Reads that fail return 0.

Counter freeze
--------------

Revision 2 adds FREEZE, which software sets and clears by writing COMMAND
bit 1 (every COMMAND write sets FREEZE to its bit 1). While FREEZE is 1 no
counter changes except by a clear, and the events of that time are never
counted, so that counters read one at a time while frozen all hold the
same span of events. Bit 0 keeps its meaning in the same write. FREEZE is 0
after a core reset.

Each event has a count cycle, which follows from the cycle in which the
event is seen at the ports, and a counter shows the event from two cycles
after its count cycle. With D = 4, c the cycle 0 of the flit, i the
header's index in it, and k = c + 3 + i the cycle in which its tag event
acts:

.. list-table::
   :header-rows: 1

   * - Counters
     - Count cycle
   * - FLITS, HEADERS, REQUESTS, RESPONSES, INSTALLS, LOOKUPS,
       FORMAT_ERRORS, SEQUENCE_ERRORS, DROPPED_HEADERS
     - c + 3
   * - FRAMING_ERRORS
     - p + 2, with p as in the table clear above
   * - UNRESOLVED, CACHE_PARITY
     - c + 7 + q, where q is the number of lookups ahead of this one in the
       flit whose stream has the same bit 0 (the same cache bank)
   * - STRAY, DUPLICATES
     - k + 1
   * - TABLE_PARITY, RESULTS
     - k + 3, one cycle before the result is on ``lat_data``

A core access is taken in one core cycle, A, and a COMMAND write acts at
the end of it. The APB side raises its request at the apb_clk edge that
ends the first cycle of the access phase, or, while the previous core
access's handshake has not yet returned to idle, at the first apb_clk edge
after it has. Cycle A begins at the second core_clk rising edge after that
apb_clk edge (a core_clk edge at the same instant does not count). In
silicon the first synchronizer flop can resolve late, so A can also be one
cycle later. The rules below hold relative to A either way.

- A write with bit 1 set counts the events of count cycle A and before,
  and no event from count cycle A + 1 on.
- A write with bit 1 clear, made while frozen, counts the events from count
  cycle A + 1 on. The events of count cycles A + 1 of the freezing write up
  to A of the releasing one are lost.
- A write with bit 0 set clears the events of count cycle A and before, and
  the counters count again from count cycle A + 1. (Revision 1 clears one
  cycle later when the control region's clock gate is closed in cycle A.)

Each counter therefore holds exactly the events of the count cycles that
were counted since the last clear or core reset. Counters that share a
count cycle agree, so while no header of reserved kind has been counted,
HEADERS = REQUESTS + RESPONSES and REQUESTS = INSTALLS + LOOKUPS in every
read-out while frozen. A result on ``lat_data`` in cycle t is counted in
RESULTS exactly when cycle t - 1 is a counted count cycle. Counters with
different count cycles can disagree about a header whose events straddle a
freeze or a release (a response counted in RESPONSES at c + 3 = A whose
result, at k + 3, is not counted), and that difference stays until the
next clear.

Where requests meet:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - event in count cycle A of a write that sets FREEZE
     - counted
   * - event in count cycle A + 1 of that write
     - not counted
   * - event in count cycle A of a write that clears FREEZE
     - not counted
   * - event in count cycle A + 1 of that write
     - counted
   * - bits 0 and 1 set in one write
     - counters cleared and frozen: they read 0 until FREEZE is cleared
   * - bit 0 set, bit 1 clear, while frozen
     - counters cleared and released in the same cycle A
   * - bit 1 set while frozen
     - counters stay frozen; bit 0 acts as usual
   * - clear while frozen
     - counters read 0 and stay frozen
   * - counter read while frozen
     - the frozen value, whatever cycle of the access reads it
   * - TIME_LOW read while frozen
     - unaffected: the timestamp runs
   * - core reset while frozen
     - counters 0 and FREEZE 0, so counting resumes after the reset
   * - core reset during a COMMAND write
     - the write is lost or acts after the reset, whether the access ends
       with ``apb_pslverr`` or not; which one is free; for a write with
       bit 1 set, STATUS bit 1 tells which
   * - APB reset while frozen
     - FREEZE and the counters are unchanged
   * - APB reset during a COMMAND write
     - the write acts whole or not at all; which one is free

STATUS bit 1 reads FREEZE through a two-flop synchronizer in apb_clk.
FREEZE changes one core cycle before the write's acknowledge does, so a
STATUS read that starts after a COMMAND write has completed normally
returns the written bit. A write that ends with ``apb_pslverr`` because of
a core reset can still act after the reset, up to a few core cycles after
the access ends, so software leaves at least one idle apb_clk cycle after
such a write before it reads STATUS. After a core reset, a STATUS read
whose setup phase ends at the third apb_clk edge after the core domain
leaves reset, or later, reads bit 1 as 0 unless a later write has set
FREEZE (in silicon, one edge later at worst).

Resets
------

``core_rst_n`` and ``apb_rst_n`` are asynchronous inputs, each synchronized
in its own domain. A reset lasts at least eight cycles of its clock. The
ts_clk domain has no reset.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - core reset
     - records, results, tag tables, caches, counters and the TIME_HIGH
       capture's core side are lost; ``rec_x_valid`` and ``lat_valid`` are
       low from the fourth core_clk edge after ``core_rst_n`` falls until
       after the reset
   * - flit beats during a core reset
     - dropped and not counted
   * - end of a core reset
     - the core domain leaves reset at the third core_clk edge that samples
       ``core_rst_n`` high; a flit whose beat 0 is registered at that edge
       or later is decoded; beats with ``flit_x_first`` low are dropped
       uncounted until the first beat 0
   * - APB access to a core register while the core domain is in reset
     - completes with ``apb_pslverr`` high, no effect, read data 0
   * - APB access to a core register just after a core reset
     - the APB domain sees the core's reset through a two-flop
       synchronizer. After a reset that holds the core domain in reset at
       two apb_clk edges or more (it is in reset from the fourth core_clk
       edge after ``core_rst_n`` falls until it leaves reset), an access
       whose setup phase ends at the first or second apb_clk edge after
       the core domain leaves reset fails as above, and one whose setup
       phase ends at the third edge or later completes normally (in
       silicon, one edge later at worst). A shorter reset can pass unseen
       by the APB domain, and STATUS bit 0 then never reads 1. After a
       release of ``core_rst_n`` that fewer than three core_clk edges
       sample high, the outcome of an access whose setup phase ends at the
       first or second apb_clk edge after the core domain next leaves
       reset is free
   * - core reset during such an access
     - the access completes, either normally or with ``apb_pslverr``
       (which one is free). In revision 2 a read that completes normally
       returns the register's value in the core cycle in which the access
       was taken, whatever the reset does afterwards
   * - APB reset
     - ``apb_pready`` is low from the third apb_clk edge after
       ``apb_rst_n`` falls until the APB domain leaves reset, and TIME_HIGH
       is cleared to 0. An access in progress is abandoned. The core
       domain, its counters and traffic are not affected
   * - end of an APB reset
     - an access whose setup phase is in the first apb_clk cycle after
       ``apb_rst_n`` has been sampled high three times completes normally

D below 4
---------

The block is built with D = 4, and ID bits [7:0] give D. A build with D = 2
or 3 decodes at most D headers of a flit at once, and the rules above change
only for a transaction flit with more than D headers to decode (of the at
most four that are decoded). Such a flit, with cycle 0 at c and n headers to
decode, takes two passes:

- Headers 0 to D - 1 are decoded as above.
- Headers D to n - 1 are decoded four cycles later, as if they were headers
  0 to n - D - 1 of a flit with cycle 0 at c + 4 that carries the same stamp
  and sequence number. Header i acts on its tag table in cycle
  c + 7 + i - D, and its record, its result and its UNRESOLVED and
  CACHE_PARITY count cycles are those of that later flit. Without bank
  contention its record leaves in cycle c + 13 + i - D.
- The other counters count all n headers in cycle c + 3, as with D = 4.
- Records leave in header order, and the cache gives each header the outcome
  of header order, so a lookup in the second pass sees the installs of the
  first.

The second pass holds the decoders until cycle c + 9, which changes three
cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - the flit has more than four marked slots
     - its cache clear takes effect after its second pass, and the table
       clear acts in cycle c + 11
   * - framing error whose offending beat (or first cycle with
       ``flit_x_valid`` low) is at the port in cycle c + 1 to c + 4
     - counted as usual; its cache clear takes effect after the second
       pass, and the table clear acts in cycle c + 11
   * - a whole flit whose cycle 0 is c + 4 to c + 7
     - dropped: no records and no tag events. It is counted in FLITS, each
       of its marked slots is counted in DROPPED_HEADERS, and a reserved
       type or more than four marked slots counts one format error. Its
       sequence number is checked and counted as for a decoded flit, and it
       clears nothing else. The cache is cleared, and the table clear acts
       in its own cycle 0 plus 7

A flit whose cycle 0 is c + 8 or later is decoded as usual. Flits with at
most D headers, one every four cycles, therefore keep the full rate, and a
flit with more than D headers needs the next four-cycle slot to be empty.
