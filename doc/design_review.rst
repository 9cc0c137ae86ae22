Toyon-TLD design review
=======================

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. R1 to R8 are those
findings, restated for the current design. R9 to R11 are three later changes
to the architecture, each with the case that forced it. No target was
relaxed.

High means a wrong record, result or count with nothing to show it, or a
missed target. Medium means a fault that the testbench or a run would show.
A name in code font is a case of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Flit N installs stream 5 entry 2 and flit N+1 looks it up. With
       installs queued after the resolve stage, N+1 reads the macro before
       the write and restores the old address with good parity and no count.
     - high
     - Installs are written from the decode registers. Each bank serves a
       flit's lookups and then its installs in cycles 4 to 7, before the
       next flit's first read. There is no write queue.
     - ``install_then_lookup_next_flit``,
       ``bank_of_installs_then_lookups``,
       ``lookup_before_install_same_flit``, address restore pipeline model
   * - R2
     - After idle or reset the decode gate is closed. An enable built from a
       registered valid opens it one edge late, when the input register
       already holds beat 1, and the slot map and slots 1 to 3 are lost.
     - high
     - The decode enable registers sit in the north band on the free leaf
       clock and take ``flit_x_valid`` from the port. An extra free-running
       beat stage was rejected (about 16% of core flops ungated), and so was
       an enable register at the trunk tap, because a port register on an
       early clock breaks the port-skew rule.
     - ``first_flit_after_idle``, ``flit_first_cycle_after_core_reset``,
       enable-to-gate paths in placement timing
   * - R3
     - ``core_rst_n`` is pulsed while the link is idle. The enables are 0,
       no gated flop sees an edge, and tag valid bits and counters survive.
       A response to a request from before the reset gives a result instead
       of a stray count.
     - high
     - Each enable is on while its region's reset is asserted and for one
       cycle after. Reset synchronizers and region reset registers are
       free-running.
     - ``core_reset_idle_then_stray``, ``core_reset_mid_traffic``,
       four-state reset simulation
   * - R4
     - With error-free traffic and no APB access the control gate stays
       off, the timestamp stops and latencies read 0. A flit in the first
       cycle after a core reset is stamped 0.
     - medium
     - The timestamp synchronizer and binary register are free-running and
       have no reset.
     - ``timestamp_after_idle``, ``flit_first_cycle_after_core_reset``
   * - R5
     - Flits A and B end in one cycle, each with four responses to valid
       tags. Staged like the records, eight results on one lane leave by
       cycle 16.
     - medium
     - The tag path starts at the lane registers, so the result of header i
       leaves in cycle 7 + i. With one half per direction (R9) eight
       aligned results leave by cycle 10.
     - ``aligned_response_flits``
   * - R6
     - Flit N has four lookups in one bank. With a formatter stage before
       the output register its records left in cycles 12 to 15, and the
       next flit reached 15. With random streams and only lookups, one flit
       in eight is fully contended.
     - medium
     - The formatter loads the output register directly. Records leave in
       cycles 9 to 12, a contended flit in 11 to 14, and a slip of two
       cycles still meets 14.
     - ``contended_flit_then_full_rate``, workload latency figure
   * - R7
     - Free-running macro clocks cost 5.7 mW a macro on top of the 2.5 mW
       that sign-off adds. A south bump cell over a macro pair then carries
       about 18 mW, about 5.9% of drop (estimate).
     - medium
     - Each macro port clock is gated by its access inside
       ``tld_sram_128x64`` (about 8.9 mW and 2.9%, estimate). Each bump is
       modelled as points along the M9 straps under its 16 um pad.
     - sign-off power and IR drop in the first full run
   * - R8
     - A one-cycle format error in decode A reaches the control region
       while its enable is 0. The enable rises a cycle later and the event
       is gone.
     - medium
     - The control enable is on while a decode or tag enable was on within
       the last two cycles, and count events are held until the counter
       takes them.
     - ``format_error_after_idle``
   * - R9
     - All 256 tags are outstanding in both tables, then only responses
       arrive at 74% occupancy. 512 results against 346 cycles of a single
       lane need a queue of about 11,600 flops, and two successive pairs of
       aligned response flits give a latency of 18 cycles.
     - high
     - Each 128-bit latency record carries one 64-bit result half per
       direction. Both directions leave in one cycle, with no merge, no
       queue and no drop.
     - ``latency_half_per_direction``
   * - R10
     - Tag 4 is valid with stamp 1000. A response and a new request to tag
       4 act in one cycle at stamp 1500. Letting the read take the waiting
       write gives latency 0 instead of 500, and the waiting write then
       needs the write port that a following request to tag 6 (same bank)
       needs.
     - high
     - A colliding read returns the old row. Every write goes through a
       one-entry write buffer and is written the next cycle, and a read of
       the buffered row takes the buffer's word.
     - ``tag_write_buffer_collision``
   * - R11
     - Stream 5 entry 1 holds A. A flit that installed B is dropped, and the
       next lookup restores A with good parity and no error mark.
     - high
     - A lost header that could be an install (dropped flit, framing error,
       reserved flit type, more than four marks) clears all cache valid
       bits of that direction between that flit and the next. Lookups to
       invalid entries are flagged unresolved.
     - ``cache_clear_on_lost_header``

The address restore pipeline model is run by ``make model`` outside CI. The
four-state reset simulation checks that no control output is unknown after
reset. R2's enable paths are first timed after placement, and R7 is settled
only by the sign-off IR report.
