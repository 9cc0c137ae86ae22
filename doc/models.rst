Protocol models
===============

The address cache is a mirror of the sender's, and the tag tables pair
responses with requests, so a wrong order of updates gives a wrong address
or a wrong latency with nothing counted. We check both with two small Murphi
models: ``model/tld_messages.m`` for the messages on the link, and
``model/tld_pipeline.m`` for the restore and tag pipelines cycle by cycle.
``make model`` builds them with rumur (Debian package ``rumur``), compiles
the verifiers with ``cc -O2 -mcx16``, runs each for at most five minutes on
at most four threads, and keeps sources, verifiers and logs in
``build/model/``. It runs outside CI.

The three rules that the messages model found missing are now part of the
interface specification, and the models run with them in place.

Results of our last run (rumur 2025.02.02, 11 min 38 s for the whole target
including compilation):

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - Threads
     - States
     - Time
     - Result
   * - ``messages``
     - 2 streams x 2 entries, 2 addresses, 2 tags, 2 headers a flit, 2
       flits in flight a direction
     - 4
     - 6,126,226
     - 184 s
     - no error, liveness proved
   * - ``restore``
     - 2 banks x 2 rows, 4 headers a flit, up to 4 flits in flight
     - 4
     - 34,103,482
     - 150 s
     - no error
   * - ``tracker``
     - 3 tags over 2 banks, both directions, table clear in any cycle
     - 4
     - 200,872
     - 4 s
     - no error
   * - ``clears``
     - one direction's port, every framing case, 4 headers a flit
     - 4
     - 524
     - under 1 s
     - no error

Each run under "Planted faults" below takes at most 20 s on one
thread.

Messages model
--------------

Requests travel on direction A and responses on direction B. The sender
keeps its own address cache and tags. It fills flits with installs and
lookups, each carrying a tag, and the responder answers each request once.
The decoder taps both directions. It keeps cache A with its valid bits and
table A. The endpoints see every flit exactly once, so the protocol goes on
whatever the decoder loses. The decoder can lose a flit in these ways:

- a reserved flit type, which loses every header of a whole flit,
- an over-marked slot map, which loses the tail of a whole flit,
- a framing error, which loses a flit broken at the port and leaves the
  next whole flit unchecked,
- a flit lost before the port, seen only through the next sequence number,
- a replay, where the decoder sees a flit that the endpoint discards, so
  the same flit comes again,
- a core reset, which clears both caches and tables and leaves the next
  whole flit of each direction unchecked.

The decoder follows the specification's rules as worded. A loss on a
direction clears that direction's cache and the other direction's table.
The first whole flit after a reset or a framing error is not checked and
clears as a sequence error does. These two clears act before the flit's
headers, and the other clears act after the headers of the flit that were
decoded.

Each message is checked when the decoder acts on it:

- A lookup restores the value the sender's entry held when the lookup was
  sent, or it is unresolved. A stale address is an error.
- A latency result carries the request that its response answers.
- With no flit lost there is no unresolved lookup, no stray response and
  no duplicate request.
- A message that its receiver does not expect is an error: a response to a
  tag that is not outstanding, a request to an outstanding tag, or a header
  kind on the wrong direction.
- Liveness: from every state a state with no request outstanding can be
  reached, so no tag is ever stuck.

The sender follows these rules, which the specification should state as
the link's contract:

- It installs an entry before it looks the entry up. A lookup of an entry
  never installed is outside the model. The decoder flags it unresolved,
  which the restore model checks.
- It reuses a tag only after the response to its last request has arrived.
  A tag reused earlier would count as a duplicate and its result would be
  paired with the newer request.
- The decoder sees a request before its response, and a response before
  any request that reuses its tag. The capture fabric's skew between the
  two directions must stay below the link's round trip for this to hold.

The model leaves out direction B's own requests and cache and direction A's
responses, which mirror the modelled ones. It works flit by flit, not cycle
by cycle. A table clear that falls between two headers of the other
direction's flit is still covered, because the sender may send the same
headers as two flits. It also leaves out replays of more than one flit, the
8-bit width of the sequence number (a gap of a multiple of 256 flits is not
seen), null flits, reserved header kinds, counters, record contents and
parity. With two tags the sender has at most two requests outstanding.
Addresses are picked freely, but never the value an entry already holds.
Generations of a tag are counted modulo 2, which is enough because a result
two generations old implies a reachable state where the result one
generation old is given. The model starts with the decoder in step with the
link. With the clear of an unchecked flit in place, an unchecked flit
behaves exactly as one out of sequence, so the model keeps one value for
both. The source leaves that clear out (constant ``UNCHECKED_CLEAR`` is
false), and ``make model`` switches it on for every messages run except
the planted fault ``messages_no_unchecked_clear``.

Pipeline model
--------------

One rule is one edge of core_clk. The model holds the two cache banks as
macros (a read sees the old row and a read and write of one row in one edge
is an error), the valid flops, both tag banks, the write buffer, the read
data registers, and every flit between the port and its resolve. Its three
units share no state, so ``make model`` runs the file once for each unit
(constant ``UNIT``), which avoids the product of their state spaces.

Address restore
^^^^^^^^^^^^^^^

Flits come back to back every four cycles or with gaps, with one to four
lookups and installs. A flit can also be over-marked (four headers and a
clear) or broken (no headers and a clear). Lookups are checked against a
reference cache updated in header order when the headers are chosen.

Only one entry carries addresses and a valid bit. The others are traffic
that takes bank cycles and would give a different address if forwarded or
read by mistake. This is sound because the logic treats all entries alike.
Bank 0 has the watched row and one other, and bank 1 one row standing for
both of its own. The unit leaves out response and reserved headers (they
take no bank slot), the lost tail of an over-marked flit, null flits (gaps
stand in for them), the clear of a sequence error before the flit's own
headers, parity, the record formatter and D below 4. It keeps at most four
flits in flight, which only bounds runs of broken flits, whose clears act
as one.

Tag tracker
^^^^^^^^^^^

Header i of a flit acts in cycle c + 3 + i. Flits four cycles apart fill
every cycle, so each direction brings one event or none in any cycle,
chosen freely for both directions. The table clear caused by the responding
direction is also chosen freely in any cycle, together with both events. A
table clear acts first in its cycle, then the response, then the request.
A response samples the read address and its valid bit at the edge that
ends its cycle. A request sets its valid bit at the same edge, after the
response, and its write waits a cycle in the buffer. A read of the buffered
tag registers the buffer copy at its own edge and ignores the macro.

Every request and every stored word carries a mark that is set when a
table clear acts after the request. The checks are:

- A result in the read data register (cycle 5 + i) never carries a marked
  word, so no result pairs a response with a request older than a table
  clear.
- The hit and the word match a reference table updated in the order clear,
  response, request.
- A request that acts in the cycle of a table clear is still valid after
  the edge.
- The macro never reads and writes one row in one edge without the bypass.

The unit leaves out parity, the latency subtraction, ``lat_*``, and the
second table, which is the same logic with the directions swapped.

Clear timing
^^^^^^^^^^^^

This unit drives one direction's port cycle by cycle with every framing
case of the specification: beat 0, a following beat and ``flit_x_valid``
low, in any order. A whole flit can be a transaction flit with zero to four
headers, an over-marked flit or a reserved type, with or without a
sequence error. Each decoded header schedules its tag event in cycle
c + 3 + i, and each cause schedules its table clear at the cycle stated in
the specification (c + 7, c + 3, p + 6). Every loss is a point in the
header order. The unit checks that its table clear acts after the tag
events of all headers ahead of that point and no later than those of all
headers behind it, a clear acting first in its cycle. It also checks that a
direction never has two tag events in one cycle, which the tracker unit
assumes.

The unit allows a sequence error on every whole flit, which also covers
the clear of an unchecked flit at c + 3. It places the table clears but
leaves out tags and table contents (the tracker unit takes any placement of
clears), core reset and the value of the sequence number.

Decisions
^^^^^^^^^

We decided these points, which the RTL must follow:

- Lookups read their valid bit in cycle 3. Installs set theirs, and a clear
  clears all of them, at the edge that ends cycle 3, the clear after the
  sets. An earlier install in the flit makes a lookup valid through its
  match vector.
- A broken flit's clear takes the place its headers would have had, at the
  edge that ends its cycle 3. The next flit may start one cycle after a
  broken flit's cycle 0.
- Each bank serves one access a cycle in cycles 4 to 7, lookups first in
  header order, then installs. A forwarded or invalid lookup still takes its
  slot, so the schedule never depends on valid bits.
- The macro address and write data of the access in cycle 4 + k are loaded
  from the decode registers at the edge that ends cycle 3 + k. The decode
  registers therefore hold a flit until the end of its cycle 6, which back
  to back flits allow.
- A read in cycle k is registered in cycle k + 2. The flit resolves at the
  edge that ends cycle 7, or cycle 9 with four lookups in one bank. The
  model fails any flit still unresolved after cycle 9.
- A lookup's forward flag, forwarded address and valid bit exist from the
  edge that ends cycle 3 until the resolve, which is up to cycle 9, while
  the next flit decodes in its cycle 3 (this flit's cycle 7). These
  registers are therefore needed for two flits, which the model keeps per
  flit and the RTL must provide.
- A table clear in cycle k is applied to the valid bits ahead of both
  events of that cycle. The response's hit is the valid bit with the clear
  already applied, and the request then sets its own bit. The write buffer
  and the macro words are not touched, because only the valid bits decide
  a hit.
- Each stated clear cycle is the only one that works. One cycle earlier
  acts before a header ahead of the loss, and one cycle later lets a header
  behind it act first.

What the models found
---------------------

The pipeline model found no fault in the planned restore and tag
pipelines. The messages model found three rules missing from the interface
specification as first written. All three are now adopted in the
specification (sections "Address restore", "Tag tracking and latency
results" and "Errors"). Each counterexample is now a directed test in the
testbench's run ``model_cases``, on both directions where the rule applies
to both, and the runs ``messages_no_sequence_clear``,
``messages_no_table_clear`` and ``messages_no_unchecked_clear`` take each
rule out again and must fail.

Rule 1, adopted. A sequence error clears the direction's cache before that
flit's headers. Without it a replayed flit or a flit lost before the port
gives a stale address with good parity. The directed test "model case
replayed flit" sends these flits on one direction:

.. list-table::
   :header-rows: 1

   * - Flit
     - Headers
     - Records expected
     - Records without the rule
   * - sequence 1
     - install stream 5 entry 2, address P
     - resolved, P
     - same
   * - sequence 2
     - lookup stream 5 entry 2, then install stream 5 entry 2, address Q
     - lookup resolved to P, install Q
     - same
   * - sequence 2 again (replay)
     - the same two headers
     - sequence error, lookup unresolved, install Q
     - lookup resolved to Q (wrong, the sender meant P)
   * - sequence 3
     - lookup stream 5 entry 2
     - resolved to Q
     - same

The directed test "model case lost flit" loses the flit with sequence 2
before the port and sends a lookup of stream 5 entry 2 with sequence 3. It
must be unresolved. Without the rule it resolves to P while the sender
holds Q.

Rule 2, adopted. Every event that clears direction X's cache also
invalidates the other direction's table, in the cycle given by the
specification's table of clear cycles. Without it, a lost response followed
by a lost request that reuses the tag pairs the next response with the
older request. Requests outstanding at a loss end as stray responses. The
directed test "model case lost response" loses the response on B in a flit
of reserved type, because the first whole flit after a framing error on B
would clear table A by rule 3 and hide rule 2:

.. list-table::
   :header-rows: 1

   * - Order
     - Flit
     - Expected
     - Without the rule
   * - 1
     - A: request tag 7
     - table A tag 7 valid
     - same
   * - 2
     - B: response tag 7 in a flit of reserved type
     - no headers, format error, table A cleared in cycle c + 7
     - no headers, format error
   * - 3
     - A: request reusing tag 7, broken after three beats
     - dropped, framing error, cache A and table B cleared
     - same, without the table B clear
   * - 4
     - B: response tag 7
     - stray counted, no result
     - latency result against the stamp of flit 1
   * - 5
     - A: request tag 7, then B: response tag 7
     - result against the new request
     - same

The shortest trace of ``messages_no_table_clear`` is the same pattern with
reserved flit types in place of the framing errors. The cycle of the clear
is covered by the directed test "table clear cycle", run for every cause of
the specification's table on each direction. A request on the other
direction acting in cycle k - 1 must end stray, and one acting in cycle k
must give a result. After a stray beat or ``flit_x_valid`` low, the next
whole flit of the direction clears the table again before any of its
responses, so there the test sends a second request to each tag instead
and expects exactly one duplicate, from the tag of cycle k. These are the
cases that the tracker and clear timing units check exhaustively.

Rule 3, adopted. The first whole flit after a core reset or a framing
error has no sequence number to be checked against, so a flit lost just
before it cannot be seen and rule 2 does not fire for it. That flit now
clears as a sequence error does, without counting one: its direction's
cache before its headers and the other direction's table in cycle c + 3.
The directed test "model case unchecked flit after a core reset" follows
the shortest trace of ``messages_no_unchecked_clear``:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Flit
     - Expected
     - Without the rule
   * - 0
     - A, first flit after a core reset: request tag 7
     - table A tag 7 valid (cycle 3)
     - same
   * -
     - B, the response to tag 7, lost before the port
     - nothing seen
     - same
   * - 4
     - A, reserved type (it carried a request reusing tag 7)
     - format error, cache A cleared, table B cleared in cycle 11
     - same
   * - 16
     - B, first whole flit after the reset: response tag 7
     - table A cleared in cycle 19, stray counted, no result
     - latency result against the stamp of the flit at cycle 0

"model case unchecked flit after framing on B" is the same with a stray
beat on B in place of the reset, one cycle before A's first flit, so that
the framing clear of table A acts before the request. Both cases then send
a whole request and response pair to tag 7, which must give a result. The
test "unchecked flit clear cycle", after a core reset and after a framing
error on each direction, puts requests of the other direction in cycles
c + 2 and c + 3 of the unchecked flit and answers them in the next flit,
which is checked. The first must end stray and the second give a result.

The cache clear changes nothing by itself, since the direction has decoded
nothing since its last clear. The cost is that requests decoded on the
other direction between the reset or framing error and that flit end as
stray responses. A null flit on the direction ends the window. The table
clear of a framing error is now followed by the one of the unchecked flit
before any response of that direction can read the table, so it shows only
in the other direction's ``DUPLICATES`` count.

Planted faults
--------------

Each check was seen to fail on a planted fault. ``make model`` makes the
faulty copy with ``sed`` in ``build/model/`` and passes only when the
expected error is reported. The messages faults other than
``messages_no_unchecked_clear`` are made from the model with rule 3 in
place.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - Error reported, shortest trace
   * - ``messages_no_unchecked_clear``
     - rule 3 taken out
     - latency result paired with another request, as in rule 3
   * - ``messages_no_table_clear``
     - rule 2 taken out
     - latency result paired with another request, as in rule 2
   * - ``messages_no_sequence_clear``
     - rule 1 taken out
     - stale address after a replayed flit, as in rule 1
   * - ``messages_no_cache_clear``
     - no cache clear after a lost flit
     - stale address: a flit with two installs to one entry has its slot map
       over-marked, so only the first install is decoded, and the next
       lookup restores it
   * - ``restore_late_installs``
     - installs written in cycles 8 to 11, after the next flit's first read
     - wrong address: an install in the flit at cycle 0 and a lookup of the
       same entry in the flit at cycle 4, which reads the row in its cycle 4
       before the install reaches it
   * - ``tracker_no_bypass``
     - no write buffer bypass
     - a request to tag 0 in cycle k and a response to tag 0 in cycle k + 1
       read and write one row at one edge
   * - ``tracker_clear_after_events``
     - table clear applied after both events of its cycle
     - a request in the cycle of a clear is lost (one cycle)
   * - ``tracker_clear_after_response``
     - table clear applied after the response, before the request
     - a request to tag 0 in cycle 1, then a clear and a response to tag 0
       in cycle 2, whose result in cycle 4 carries the request older than
       the clear
   * - ``clears_sequence_early``, ``clears_sequence_late``
     - sequence error clear at c + 2, c + 4
     - early: header 3 of the flit before acts after the clear. Late: header
       0 of the flit with the error acts before it
   * - ``clears_format_early``, ``clears_format_late``
     - over-marked or reserved clear at c + 6, c + 8
     - early: header 3 of the over-marked flit acts after the clear. Late:
       header 0 of the next flit acts before it
   * - ``clears_framing_early``, ``clears_framing_late``
     - framing clear at p + 5, p + 7
     - early: a stray beat right after a whole flit of four headers, whose
       header 3 acts after the clear. Late: beat 0 while a flit is open,
       and header 0 of the flit it starts acts before the clear
