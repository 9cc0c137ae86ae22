Toyon-TLD design review
=======================

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. R1 to R8 are those
findings, restated for the current design. R9 to R11 are three later changes
to the architecture, each with the case that forced it. R12 to R14 are rules
that our Murphi message model found missing from the interface
specification as first written, and all three are now part of it. R15 was a
limit of our own four-state reset check, now fixed. R16 and R17 come from the review
of the power grid that replaced the grid of run r03. Their figures come from
a resistive model of the floorplan database's grid with the kit's
resistances, the bump feed points of ``signoff/bumps.toml`` and uniform cell
current, and are estimates until sign-off measures the drop. R18 to R24
come from a read of release 1.1 as the chip team receives it. R25 to R30
come from the review of the counter freeze of ECO 1 (the interface's
revision 2 and the ECO's plan note), held on the specification and the
plan before the patch was written. R31 is a fault of release 1.2.1 in the
read data crossing, mended by ECO 1. No target was relaxed.

High means a wrong record, result or count with nothing to show it, or a
missed target. Medium means a fault that the testbench or a run would show.
Low means a gap in a check with no known fault behind it. A name in code
font is a task of the top-level testbench, with its run in parentheses, or a
Murphi run of ``make model``.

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
     - ``review_r1`` (review), Murphi runs ``restore`` and
       ``restore_late_installs``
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
     - ``review_r2`` and ``review_r3_r4_reset`` (review), enable paths at
       +625 ps with ideal clocks (run r01)
   * - R3
     - ``core_rst_n`` is pulsed while the link is idle. The enables are 0,
       no gated flop sees an edge, and tag valid bits and counters survive.
       A response to a request from before the reset gives a result instead
       of a stray count.
     - high
     - Each enable is on while its region's reset is asserted and for one
       cycle after. Reset synchronizers and region reset registers are
       free-running.
     - ``review_r3_r4_reset`` (review), run resets, four-state reset check
       (``make xcheck``, see R15)
   * - R4
     - With error-free traffic and no APB access the control gate stays
       off, the timestamp stops and latencies read 0. A flit in the first
       cycle after a core reset is stamped 0.
     - medium
     - The timestamp synchronizer and binary register are free-running and
       have no reset.
     - ``review_r4_idle`` and ``review_r3_r4_reset`` (review)
   * - R5
     - Flits A and B end in one cycle, each with four responses to valid
       tags. Staged like the records, eight results on one lane leave by
       cycle 16.
     - medium
     - The tag path starts at the lane registers, so the result of header i
       leaves in cycle 7 + i. With one half per direction (R9) eight
       aligned results leave by cycle 10.
     - ``review_r5`` (review)
   * - R6
     - Flit N has four lookups in one bank. With a formatter stage before
       the output register its records left in cycles 12 to 15, and the
       next flit reached 15. With random streams and only lookups, one flit
       in eight is fully contended.
     - medium
     - Each bank serves a flit's lookups first, so a lookup's bank position
       is never later than its header index and its address is restored
       by cycle 7 + j. Records of every flit leave in cycles 9 to 12, with
       no record queue and no slip.
     - ``review_r6`` (review), run contention, workload latency of 12
       cycles (run workload)
   * - R7
     - Free-running macro clocks cost 5.7 mW a macro on top of the 2.5 mW
       that sign-off adds. A south bump cell over a macro pair then carries
       about 18 mW, about 5.9% of drop (estimate).
     - medium
     - Each macro port clock is gated by its access inside
       ``tld_sram_128x64`` (about 8.9 mW and 2.9%, estimate). Each bump is
       modelled as five points along the M9 strap of its rail under its
       16 um pad.
     - sign-off power and IR drop in the first full run
   * - R8
     - A one-cycle format error in decode A reaches the control region
       while its enable is 0. The enable rises a cycle later and the event
       is gone.
     - medium
     - The control enable is on while a decode or tag enable was on within
       the last two cycles, and count events are held until the counter
       takes them.
     - ``review_r8`` (review)
   * - R9
     - All 256 tags are outstanding in both tables, then only responses
       arrive at 74% occupancy. 512 results against 346 cycles of a single
       lane need a queue of about 11,600 flops, and two successive pairs of
       aligned response flits give a latency of 18 cycles.
     - high
     - Each 128-bit latency record carries one 64-bit result half per
       direction. Both directions leave in one cycle, with no merge, no
       queue and no drop.
     - ``latency_bursts`` and ``latency_aligned_pairs`` (review)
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
     - ``tag_collision_rule`` (tags)
   * - R11
     - Stream 5 entry 1 holds A. A flit that installed B is dropped, and the
       next lookup restores A with good parity and no error mark.
     - high
     - A lost header that could be an install (dropped flit, framing error,
       reserved flit type, more than four marks) clears all cache valid
       bits of that direction between that flit and the next. Lookups to
       invalid entries are flagged unresolved.
     - ``dropped_install`` (errors)
   * - R12
     - Flit 1 installs P at stream 5 entry 2, and flit 2 looks it up and
       installs Q there. Flit 2 is replayed, and its lookup restores Q with
       good parity instead of the P that the sender meant. A flit lost
       before the port gives a stale address in the same way.
     - high
     - A sequence error clears the direction's cache before the headers of
       the flit that shows it.
     - ``model_replayed_flit`` and ``model_lost_flit`` (model_cases),
       Murphi run ``messages_no_sequence_clear``
   * - R13
     - A request to tag 7 on A is answered on B in a flit of reserved type,
       and a request reusing tag 7 is lost by framing on A. The next
       response to tag 7 on B gives a latency result against the first
       request's stamp instead of a stray count.
     - high
     - Every event that clears direction X's cache also makes every entry of
       the other direction's table invalid, in the cycle k that the
       interface states for its cause, before the tag events of cycle k.
     - ``model_lost_response`` and ``table_clear_cycle`` (model_cases),
       Murphi run ``messages_no_table_clear``
   * - R14
     - After a core reset, A's first flit requests tag 7, B's response to
       it is lost before the port, and a request reusing tag 7 comes in a
       flit of reserved type. B's first whole flit has no sequence number
       to check against, so its response to tag 7 pairs with the request of
       A's first flit.
     - high
     - The first whole flit after a core reset or a framing error clears
       like a sequence error, without counting one: its cache before its
       headers, and the other direction's table in the cycle that the
       interface states for a sequence error.
     - ``model_unchecked_flit`` and ``unchecked_clear_cycle``
       (model_cases), Murphi run ``messages_no_unchecked_clear``
   * - R15
     - Icarus 13 cannot parse the RTL's part-selects of indexed packed
       arrays, so the four-state check simulates a copy elaborated by
       Yosys. There a case statement on an unknown value still takes its
       default branch, and a missing reset that the default branch recovers
       is not caught.
     - low
     - Fixed. The check now simulates the flow's synthesized netlist with
       cell models from the kit's Liberty in plain Icarus, where an unknown
       case select stays unknown. The RTL itself still does not parse in
       Icarus 13.
     - planted faults of ``make own-faults``: an unreset ``lat_valid``, a
       reset without clocks, and an unreset APB state (``apb_state_unreset``)
       that the elaborated copy had passed
   * - R16
     - Tag table B's east macro (x = 118.68 to 127.04 um) at 3.4 mW (r03's
       mean Liberty power plus 2.5 mW) draws 5.4 mA a rail through V6, M6,
       V5 of two cuts and 0.12 um M5 straps. The plan's drop table leaves
       out the V5 and M5 of that feed, and its M6 carries the whole macro
       current. With r03's cell power spread evenly, the macro's VSS bars
       drop 11.2 mV, the worst point of the block, and 14.6 mV (2.3%) when
       every header of B is a request and every header of A its response
       (2.1 mW of clock pulses in each table B macro). A pair draws
       19.8 uA/um2, not less than the 10.8 uA/um2 that the plan takes for
       the north band, and the east macro of each pair has three VSS straps
       instead of four. The north-east corner drops 9.3 mV at the plan's
       own densities, not 14.9 mV.
     - medium
     - The plan's estimate now follows the macro feed. No grid change: in
       run r04 the worst drop at a macro's pins was 6.4 mV (VDD) and 8.0 mV
       (VSS), within the limit. The MY macros keep three VSS straps.
     - sign-off IR drop of run r04, ``ir/VSS.voltage.csv`` read at the
       macro row
   * - R17
     - The M3 straps of the columns at x = 50.57, 72.17, 126.17 and
       147.77 um stop above the macro halo. Each rail between cache A and
       tag A (51.35 to 71.66 um) and between tag B and cache B (127.60 to
       147.91 um) then has one V2, at the middle column, and ends 10 um from
       it, fed from one end. At the plan's mean density of 5.4 uA/um2 the
       drop from M6 to those rail ends is 9.4 mV (VDD) and 10.1 mV (VSS),
       more than the 7.5 mV that the plan allows below M6 at its hot spot
       with twice that density. The totals, 11.8 and 13.2 mV, stay within
       the limit.
     - low
     - No change. Run r04 measured the block's worst drop there, 1.80%
       (11.4 mV) at (147.4, 17.0) um beside cache B, within the 3% limit.
       M3 straps at the channel edges would halve the span if the margin is
       ever needed.
     - sign-off IR drop of run r04 at the rails beside the macro pairs

   * - R18
     - Copies abutted as the integration notes allowed. The outline
       (199.26 x 99.63 um) is no multiple of the 40 um bump pitch, so a copy
       abutted on the north starts at y = 99.63 um and sees VDD rows at
       0.37, 40.37 and 80.37 um and VSS rows at 20.37, 60.37 and 100.37 um
       in its own frame, the rails swapped, and each copy abutted on the east
       is 0.74 um further off. The block's IR analysis covers none of them.
     - high
     - Copies in R0 only at a pitch of 240 x 160 um or larger multiples of
       40 um, which leaves channels of 40.74 and 60.37 um and one bump phase
       for all 16 (``flow/setup.tcl``, integration notes). The bump is a pad
       on the Pad layer, joined by V9 to its own rail's M9 straps only.
     - ``scripts/bump_sources.tcl`` stops on a pitch that is no multiple of
       the bump pitch; sign-off IR drop of run r09 for the one phase
   * - R19
     - The chip times its 256 scan chains and its hold at ``rec_*`` and
       ``lat_*`` from the block's models. Both were written from the
       functional SDC only, so they had no scan_clk, ``scan_in`` or
       ``scan_out`` arcs, and at FF each output arc was the latest path. In
       run r07 the earliest ``rec_a_data`` bit left at 223.3 ps against the
       bus's latest arc of 274.9 ps, so the chip's output hold read up to
       13.5 ps optimistic a bit (``rec_a_data[206]``).
     - high
     - Late and early models of both modes at SS and FF, the early ones with
       the earliest clock-to-output paths and input hold from the earliest
       data path. What the models cannot give is listed in the integration
       notes with its margin and the netlist with SPEF as the view.
     - ``make views-check``: every arc of the eight models, min and max,
       within 5 ps of full timing in run r09; the fault of an early arc
       shifted by 10 ps is caught
   * - R20
     - The 16 ``rclk`` and ``wclk`` pins of the macros hang on their own
       port gates two levels above a leaf, and the clock reports counted
       only SDF* and DFF* cells, so no insertion or skew figure held them.
       The tree script said the trunk branches match by construction,
       while they run 18 to 82 um from the centre tap and the gate
       arrivals follow them.
     - medium
     - The pins count as core_clk sinks in insertion and skew at SS and FF,
       each within 40 ps of the mean of its own region's flops. The branch
       table of the trunk report gives each branch's length and the part
       of the window that length takes. The trunk report of the run of
       record is committed as written.
     - ``make trunk-report`` and ``clock-report-final`` of run r09; fault
       of a read port gate swapped for ICGx1 (``FAIL register_files_slow``
       and ``_fast``)
   * - R21
     - The macro's typical-only Liberty was derated on its delays but not
       on its 50 ps setup and hold checks, so those were taken at SS and
       FF as at TT. Run r06's worst functional hold at FF (+14.3 ps) ended
       at a cache macro's ``wdata_in[21]``.
     - medium
     - The checks carry the largest change of the kit's flop checks from
       TT: setup 1.69 and hold 1.75 at SS, setup 1.13 and hold 1.00 at FF
       (plan, Memories), by ``set_timing_derate -cell_check`` in both mode
       SDCs. Macro-dependent figures are marked as estimates in the
       README's table.
     - sign-off slack of run r09 in both modes at SS and FF
   * - R22
     - Every recorded verdict of r06 and r07 listed lock as not applicable,
       because their clones had no lock beside them, and the release record
       of r07 left that line out.
     - low
     - The run of record and the release run of 1.2.1 ran in checkouts where
       the sign-off command compares the lock, and their records show every
       N/A line with its reason.
     - ``runs/r09_make_signoff.rst``, ``runs/r09_release.rst``
   * - R23
     - The README called ``runs/eco.png``, a plot of cell boxes by unit,
       the routed layout.
     - low
     - ``runs/layout.png`` and ``runs/layout_north.png`` are drawn from the
       streamed GDS by ``make layout-picture``, and the cell plot is
       captioned as the placement plot that it is.
     - ``make layout-picture-fault``: a missing stream and a stream without
       M9 fail
   * - R24
     - The functional SDC holds ``scan_in`` at 0 by case analysis, which
       the integration notes did not ask of the chip. About 2,000 shift
       hold buffers that fix functional D inputs that shift does not use
       (the scan flop's D check has no condition) were not counted.
     - low
     - The integration notes require ``scan_in`` low outside test and give
       the count, area and power of the shift hold buffers.
     - ``scripts/report_shift_hold.tcl`` on run r09's database and power
       table
   * - R25
     - Cycle A of a COMMAND write moves one cycle late when the control
       region's clock gate is closed in A: ``access_start`` then stays high
       into A + 1, and a FREEZE loaded behind the gate acts one count cycle
       late. A framing error in count cycle A + 1 is counted by a freezing
       write and lost by a releasing one. The clear of revision 1 moves in
       the same way.
     - medium
     - ``freeze`` and ``clear_counters`` are clocked by the free core clock
       and loaded in the first cycle of the access (``access_taken``), so
       both act at the end of A whatever the gate. The interface notes the
       one-cycle move of the revision 1 clear.
     - ``freeze_boundary_flits`` and ``freeze_boundary_tags`` (run apb):
       events in count cycles A and A + 1 of freezing and releasing writes
   * - R26
     - A core reset of eight cycles (7.5 ns) can fall between two apb_clk
       edges. The APB side never sees it, so an access just after it
       completes normally where the new reset row said it fails.
     - medium
     - The row holds for a reset that spans two apb_clk edges, and says
       that a shorter one can pass unseen, with STATUS bit 0 never 1.
     - ``freeze_and_core_reset`` (run resets): accesses with the setup
       phase ending at the first, second and third apb_clk edge after a
       long core reset
   * - R27
     - A COMMAND write that fails with ``apb_pslverr`` because of a core
       reset can still act after the reset, a few core cycles after the
       access ends, so a STATUS read right behind it reads the old FREEZE.
     - medium
     - The interface asks for one idle apb_clk cycle before that STATUS
       read, and limits "STATUS bit 1 tells which" to writes with bit 1
       set.
     - ``freeze_across_core_reset`` (run resets)
   * - R28
     - The first draft called a read-out while frozen one consistent set.
       A response counted in RESPONSES at c + 3 = A has its result at
       k + 3, which is not counted, so RESPONSES and STRAY + RESULTS differ
       until the next clear.
     - low
     - The interface states which counters agree (those of one count
       cycle), how RESULTS follows ``lat_data``, and that a header across
       a boundary can stay partly counted.
     - the frozen read-out under the workload (run apb): HEADERS,
       REQUESTS, INSTALLS, LOOKUPS and RESULTS against the bench's own
       counts
   * - R29
     - "STATUS bit 1 tells which" cannot hold for a write of 0x1 during a
       core reset, since FREEZE is 0 either way.
     - low
     - Limited to writes with bit 1 set (see R27).
     - ``freeze_across_core_reset`` (run resets)
   * - R30
     - A new flop placed after the last flop of its chain would end the
       chain, and the synchronizer's first stage must never end one.
     - low
     - The ECO stage never takes a chain's last flop as a neighbour.
     - ECO stage log (FLW-1307 lines) and the scan shift check on the
       ECO's chains
   * - R31
     - A core reset of eight cycles starts after the acknowledge of a
       TIME_LOW or counter read and before the APB side loads the read
       data. The reset clears ``acknowledge`` and ``access_done`` while
       the request is still high, so the access is taken again in every
       cycle of the reset and once after it, and ``core_read_data``
       reloads (the running stamp, or the cleared counter) while the APB
       side samples it without a synchronizer. The read completes
       normally with a value that may never have existed, and the read
       data flops can go metastable. Release 1.2.1 has this fault.
     - high
     - ECO 1 clears the handshake on a core reset only while the request
       is low, so the access is taken once, keeps its acknowledge, and the
       read data holds until the request falls. The held fields from APB
       to the core are loaded only in the APB side's idle state, which it
       reaches after the request has fallen, and have no such case.
     - ``reads_across_core_reset`` (run resets, ECO bench): a TIME_LOW
       and a FLITS read with the reset starting at every core cycle from
       A - 8 to three cycles after ``apb_pready`` rises (A + 29 or A + 30)

The testbench runs and the four-state check are part of ``make ci``. The
Murphi runs are made by ``make model`` outside CI, and each ``messages_no_*``
run takes its rule out again and must fail. R7 is settled: the sign-off of
run r09 measured 1.60% of static drop on VDD and 1.35% on VSS against the
3% limit. The pending list holds one item, the ECO's own goal on
rerouted nets.

Setup slack of the risk paths on the routed, extracted layout at SS (run
r09's sign-off parasitics, ``make risk-paths``):

=====================================  =========
Path                                   Slack ps
=====================================  =========
decode enable A to its gate (R2)       +516.7
decode enable B to its gate (R2)       +525.4
same-flit resolve, direction A         +272.6
same-flit resolve, direction B         +243.3
response B across to the tracker       +223.6
response A across to the tracker       +337.4
latency result to the lat register     +410.6
``lat_data`` output (R5)               +327.4
=====================================  =========
