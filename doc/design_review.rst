===========================================
Consolidated Depth Appliance, Design Review
===========================================

1 Method
========

The plan was broken by working concrete cases through it: rates, buffer
depths, clock crossings, resources and pins. Each finding below is a failing
case that can be shown, its severity, the fix now in the specification or the
reason for none, and the test or run that covers it. Severity is S (serious:
a stated requirement fails) or M (minor: a wrong count, a cost or a corner).
A covering test is named by its test name. A row whose test does not exist yet
says so.

2 Findings of the plan review
=============================

The findings that were raised against the plan before design work began are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 4 34 20

   * - Failing case
     - Sev.
     - Fix
     - Covered by
   * - A venue's update to a price its map bit does not hold (dropped on a
       full ladder, then back after deletes) compared against a zero SRAM
       word faulted the venue, so evictions purged venues in normal traffic.
     - S
     - A request with the map bit clear is applied with old quantity zero and
       written to the SRAM with no compare (specification 4.3, 5.2).
     - review_depth_drop_no_fault, tb_full_ladder
   * - A CORRECT for slot 5 landed on another venue's new level after the
       slot was reused, and the no-reuse interlock cut a full ladder's
       delete-insert rate to 9.9 M/s.
     - S
     - A 4-bit generation per slot, carried by requests and CORRECT ops; a
       stale CORRECT is dropped, and slots are reused at once (4.2, 4.4).
     - review_stale_correct_after_reuse, tb_mismatch, engine unit test
   * - An ask op that emits nothing left the delta unit unable to tell whether
       it was still in the pipeline, so merge order across the engines could
       not be restored.
     - S
     - Every op gives exactly one completion with its merge sequence number;
       READ ops take numbers too (4.5, 7).
     - review_completion_for_every_op, tb_interleave (listed miss on latency)
   * - Threshold conflation added load: a refresh of 11 deltas replaced one or
       two queued ones, and the queue locked near 2,500 deltas.
     - S
     - Mark only when the queued count reaches the refresh size, so marking
       never adds load (7).
     - delta unit test (conflation above HIGH_WATER), tb_stalls
   * - A purge of a venue in every side needs 11,264 refresh deltas, which
       shared with live deltas ends after about 1.5 ms.
     - S
     - Refreshes have priority during a sweep, unpassed instruments stay
       marked, the sweep alternates ports, the split is limited to 60/40
       (3.3, 6.1, 7, 10.5).
     - tb_purge; the full-traffic purge is tb_long_purge, outside CI
   * - A fault during SNAPSHOT had no transition and stranded the venue with
       a partial book; an early snapshot was ignored silently.
     - S
     - Faults in every state are defined; an ignored snapshot sets a status
       bit (6).
     - review_fault_in_every_state, venue unit test, tb_gap, tb_venue_states
   * - An engine reset in the middle of a sweep let the old sweep purge a
       new snapshot; an SRAM reset lost the fence and stranded venues.
     - S
     - An engine reset aborts the sweep through a handshake; an SRAM reset is
       handled as a CLEAR with every venue not OUT to WAIT_SNAPSHOT (8).
     - venue unit test (engine reset mid-sweep), tb_reset_eng, tb_reset_sram,
       tb_reset_rx, tb_reset_tx, tb_reset_host (listed miss), tb_reset_board,
       tb_reset_rx_join (listed miss)
   * - Two venues at 3,000,000,000 and 2,000,000,000 wrapped a 32-bit
       aggregate.
     - S
     - Venue quantity limit 2^28 - 1, a larger one is a fault; the aggregate
       is signed 32-bit and a negative value is published as 0 (2.3, 4.5).
     - review_aggregate_limit_six_venues, tb_limit
   * - The later minimum size needed a second aggregate per level, 216 RAMs
       of 208.
     - S
     - Replaced by the second review's finding on the minimum size (section
       3).
     - see section 3
   * - Saturating adjusted prices merged two raw prices into one level.
     - M
     - Out-of-range records are dropped and counted (4.1).
     - review_saturation_not_merged, merge unit test
   * - The sequence check advanced on a frame whose FCS then failed, so the
       next frame hid a gap.
     - M
     - The expected number is committed with the FIFO pointer (2.4).
     - review_sequence_commit_on_fcs, feed unit test, tb_bad_fcs
   * - SRAM and oscillator needed 73 of the top banks' 72 pins.
     - M
     - Oscillator on C2 in bank 7, MODE and ZZ tied on the board.
     - lpf-check
   * - An instrument moved between ports had deltas on two unordered streams.
     - M
     - The move waits for the old queue to drain and starts with a refresh
       (3.3).
     - delta unit test (port moves)
   * - An engine reset sent an OUT venue back to WAIT_SNAPSHOT while the host
       rewrote its costs.
     - M
     - The host enable lives in clk_host and survives every other reset (8).
     - review_engine_reset_keeps_out, tb_reset_eng
   * - The publish budget was only a total; one hot instrument puts all its
       deltas on one port.
     - M
     - Per-port and hot-ladder figures are in the budgets (10.2, 10.4).
     - budget arithmetic

3 Findings of the second review
===============================

The second review worked five more cases through the plan. They are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 4 34 20

   * - Failing case
     - Sev.
     - Fix
     - Covered by
   * - During a full-rate purge, live deltas of instruments already passed
       queue for 0.73 ms, about 4,400 of them, against a store of 1,455.
     - S
     - First fixed by a store of 22 deltas per instrument (50 RAMs); in
       revision 2 the sweep is paced by the refresh queue and a full live
       queue marks its instruments, in 15 RAMs (7).
     - delta unit test (full_live), tb_long_purge_rate outside CI
   * - Conflating each side alone sent a bid refresh ahead of an older ask
       removal, so subscribers saw bid 101 against ask 101.
     - S
     - Conflation per instrument, marking at 22, both sides refreshed by a
       READ pair with adjacent merge numbers (7).
     - review_conflation_per_instrument_order, delta unit test
   * - A flipped bit in venue A's SRAM word made a purge subtract 244 for 500
       and left 256 in venue B's level for good.
     - S
     - SECDED over the 28-bit quantity; an uncorrectable word is handled like
       an SRAM reset (5.1, 5.3).
     - review_parity_purge_secded, sram unit test
   * - A gap signalled beside the FIFO arrived while the venue still waited
       for a snapshot-begin that was already queued, so an incomplete
       snapshot went LIVE.
     - S
     - The port writes a GAP marker in FIFO order, after the snapshot-begin
       (2.4).
     - review_gap_marker_after_snapshot_begin, feed unit test
   * - Zeroing below-minimum quantities lost resting quantity when the minimum
       fell and faulted a healthy venue when it rose.
     - S
     - Rule settled in 12; the change is not built.
     - not built

4 Findings of the design work
=============================

Findings raised while the specification and units were written are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 4 34 20

   * - Failing case
     - Sev.
     - Fix
     - Covered by
   * - A record dropped by adjust after it had taken a merge number left a
       hole that stalled the order restore for ever.
     - S
     - Merge numbers are given after adjust, only to ops that reach an
       engine (4.1).
     - merge unit test (range drop takes no number)
   * - A hot ladder at 12 M/s plus the 1,024 PURGE and READ ops of a purge
       needed the whole 7-cycle capacity of one engine.
     - S
     - The loop is 6 cycles for UPDATE and CORRECT, and READ, PURGE of a full
       ladder and CLEAR hold it at most 12 (4.4, 10.2), so the sweep fits in
       what a hot ladder leaves.
     - engine unit test (cycles per op kind), tb_long_purge_hot (627 us)
   * - The heavier publish port runs at 96.5% of its capacity under the
       60/40 split, so its queue wait alone can pass the 5 us p99.9 figure.
     - S
     - Deltas of 10 bytes: 84.2% on the heavier port (3.2, 10.4). The long
       runs still miss 5 us with feed frames of 8 and 16 records and at the
       60/40 split, so those figures are listed as not met.
     - tb_long_rate_4, _8, _16, tb_long_purge_split, outside CI
   * - A write-only update followed at once by a checked update of the same
       word read data the SRAM did not yet hold (SRAM pipeline model).
     - S
     - Same-address forwarding over three bus slots; two is the least that
       passes (5.2).
     - sram unit test (forwarding block), sram_pipeline model
   * - With a return stream of three entries, venue control held a CORRECT,
       the merge a FENCE pair, an engine its full request FIFO and the
       controller its return credit, and all four waited (venue model).
     - S
     - A 512-entry return FIFO with credit for every accepted request; only a
       CORRECT may wait in venue control (5.2).
     - venue_protocol model, tb_venue_credit (loads the return FIFO to 384 of
       512, short of the deadlock path)
   * - A second uncorrectable word during a CLEAR sweep let the first sweep's
       fence end the second one early (venue model).
     - S
     - Fence tags per venue and a tag for the CLEAR sweep's fence (6).
     - venue_protocol model, tb_venue_sram (a second uncorrectable word while
       the first fence waits; an early end is not visible at the pins)
   * - A CORRECT held long enough for its slot to be reused 16 times lands on
       another level once the 4-bit generation wraps.
     - M
     - A 4-bit epoch per group of eight slots, in the spare bits of the
       generation RAM, rises with every op that wraps a generation of the
       group, and each engine counts such ops. Requests and CORRECT ops carry
       the epoch and the count. A CORRECT whose epoch differs, or that 16
       rises have passed, is dropped, counted and clears the book (4.2, 4.4,
       5.3). An age in ops, as first planned at 241, is not enough, because a
       PURGE or CLEAR frees up to eight slots of a group in one op and eight
       slots that start at 15 wrap a group 16 times in 151 frees.
     - engine unit test (generation wrap), model test
       ladder_correct_after_generation_wrap, tb_correct_wrap
   * - A snapshot that begins while the CLEAR sweep after a reset still runs
       was ignored while ``VENUE_STATE`` already showed WAIT_SNAPSHOT, so a
       host that waited for that state lost its snapshot.
     - M
     - ``VENUE_STATE`` shows PURGE until the sweep's fence returns (6).
     - tb_basic, tb_reset_sram
   * - The merge's single round-robin pointer skipped a port that waited for
       room on a busy side, so other ports of that side were granted twice.
     - M
     - A round-robin pointer per side class (2.6).
     - tb_basic (fairness check)

5 Findings of the review of revision 2
======================================

Revision 2 of the plan (10-byte deltas, the delta unit of two queues per port
with a skip number per instrument, READ, PURGE and CLEAR of at most 12 cycles,
and every internal stage at twice its full-rate load) was reviewed in the same
way. The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 4 34 20

   * - Failing case
     - Sev.
     - Fix
     - Covered by
   * - A record dropped by adjust at full rate would, had it taken merge
       number m, leave the order restore waiting for m for ever.
     - S
     - Already fixed: a dropped record takes no merge number (4.1).
     - tb_long_drop, merge unit test
   * - A skip number left after a purge drops every live delta of its
       instrument half a wrap of the merge number later, and an engine reset
       restarts the numbers under stale skip numbers.
     - S
     - A skip-valid bit, cleared when the port reads past the last live
       delta queued before the refresh; the engine reset clears the state
       (7.3).
     - delta unit test (d2_wrap, d2_reset)
   * - Strict refresh priority after a sweep at a 60/40 split keeps the
       heavier port sending refreshes only, so every update waits up to
       0.75 ms.
     - S
     - Refresh priority only during a sweep; outside it the live queue is
       served first above ``HIGH_WATER`` and refresh READs are issued just in
       time (7.4).
     - delta unit test (d3_split), tb_long_purge_split
   * - A hot instrument at 12 M/s stacked its refreshes in the refresh queue,
       so every update waited about 54 us.
     - S
     - One refresh requested or queued per instrument; a new mark only after
       the previous refresh has started (7.3).
     - delta unit test (d4_hot), tb_long_hot
   * - A venue joining a sweep gave each unpassed instrument two PURGE pairs
       and two refreshes, so the first venue finished after 1.5 ms.
     - S
     - The PURGE pairs of every venue are issued together and only the last
       pair makes the refresh; passed instruments get a pass of their own
       (6.1, 7.4).
     - delta unit test (d5_venues), venue unit test, tb_long_purge_join
   * - A port move put the instrument's new refresh ahead of an older one
       still queued on the old port, and a consumer of the old port alone kept
       the instrument's book for ever.
     - M
     - The move waits until neither queue of the old port holds the
       instrument, and the old port sends a CLEAR of both sides as its last
       deltas for it (7.5).
     - delta unit test (d6_move)

6 Findings of the review of the loop walk and the wrap detection
================================================================

Two changes made after revision 2 were reviewed in the same way: READ and
PURGE_LAST walk the top ten over the loop's own gather bus (PURGE_LAST holds
the loop 22 cycles), and a CORRECT is trusted only while its group's epoch
matches and fewer than 16 epoch rises of its engine have passed (4.2, 4.4).
Four cases were worked through the specification and the RTL of commit
2339c71: a sweep of two venues on a hot side, a wrap at the stamp modulus of
4,096, an engine reset with CORRECT ops in flight, and a PURGE_LAST pair that
meets a READ refresh still queued for its instrument. The findings are given in
the following table. The long runs were made with ``tb/top/build.sh long``
on that RTL, with the scenarios committed beside this section.

.. list-table::
   :header-rows: 1
   :widths: 22 4 34 20

   * - Failing case
     - Sev.
     - Fix
     - Covered by
   * - Venue 4 faults 3.6 us after venue 5 under the hot model, so nearly
       every instrument takes a group of two. The purges end 1,175.0 and
       1,181.0 us after their faults, against 1 ms and the estimate of
       0.87 ms (10.5). At full rate two venues take 959.4 and 1,033.7 us with
       a balanced split, and 1,061.8 and 1,068.8 us at 60/40. The estimate
       takes the engine or the SRAM as the pace, but the sweep ran one
       instrument every 1.9 us at full rate and 2.3 us under the hot model,
       with the engines 58% and 93% busy. A group of two fills both word
       buffers one pair at a time at one word per clk_eng cycle (128 cycles),
       and a buffer is freed only when both engines have finished the PURGE
       that reads it, so the next instrument's words are not read while a
       group waits at the merge and in the side queues.
     - S
     - Open. The word path has to overlap the next instrument's reads with
       the group in flight (a third buffer, or a buffer freed after the
       op's last pick rather than at its end), and 10.3 and 10.5 have to
       count the word path.
     - tb_long_purge_hot_join, tb_long_purge_pair,
       tb_long_purge_pair_split (listed misses)
   * - The per-port share of 10.5 (1.97 M records/s, marker out within
       65 us) and the FIFO depth of 10.6 assume that an internal source
       takes one grant in five, each a 6-cycle op. A PURGE group holds the
       merge lock for all its ops, so after four port grants a group of two
       takes four grants in a row and 34 cycles of the hot bid engine. With
       words ready back to back the ports get 4 records per 58 cycles,
       6.47 M/s or 1.08 M/s a port, and a marker behind 128 records leaves
       after 119 us.
     - M
     - Open. The word path limits the groups in practice (one per 2.3 us
       in tb_long_purge_hot_join), so the derivation has to use the group
       rate rather than the grant share.
     - budget arithmetic, no run
   * - A hot ladder's refresh READs are given as under 3% of its side,
       leaving about 20% (10.2), but 10.5 uses 4.98 M cycles/s, 17.9%. At
       11 cycles the 414,700 READs/s that one port's capacity allows take
       4.56 M cycles/s, 4.9%, which leaves 18.3%. During a sweep no READ is
       requested, so the sweep has 23.2%.
     - M
     - Open. One derivation in 10.2, used by 10.5.
     - budget arithmetic
   * - 6.1 requires the delta unit to show a PURGE_LAST pair's refresh in
       ``refresh_room`` within 64 cycles of the merge taking the pair. The
       RTL adds the refresh to the queue only when the pair's completions
       commit in merge order, which behind 16 hot UPDATEs in the side
       queue and a PURGE_LAST of 22 cycles is more than 130 cycles later.
       Up to three refreshes a port are then uncounted, inside the margin
       of eight, and a pair that finds fewer than 24 free entries is marked
       and refreshed after the sweep.
     - M
     - Fixed in 44e501b: venue control counts the PURGE_LAST and CLEAR
       pairs taken and not yet counted by the delta unit
       (``refresh_counted``) and sends a refresh pair only while fewer than
       seven are uncounted (specification 6.1). The 64-cycle settle stays.
     - tb_purge_last_room and the refresh room watch of the top-level
       testbench
   * - An engine reset cuts a publish frame (tb_reset_eng_correct). The
       decoders of the testbench stay one frame_seq behind, reject the next
       good frame and drop its CLEAR pair from the consumer book, which then
       differs from the model.
     - M
     - Fixed in the testbench: a cut frame whose header was not read takes
       its frame_seq.
     - tb_reset_eng_correct
   * - The same cut frame is counted in ``frame_seq`` but not in
       ``tx_frames`` by the framer, and in both by the testbench (264
       against 265 on port 0). The specification does not say which is
       meant.
     - M
     - Fixed in the register table (specification, section 9): a frame cut
       by a reset takes a frame_seq and is not counted in ``tx_frames``, as
       the framer does. The testbench compares ``tx_frames`` with the frames
       it saw whole.
     - tb_reset_eng_correct
   * - With the engine reset 1 us after the four mismatches their updates
       are still in the engine and are lost with it, but the testbench
       expects three ``sram_mismatch`` counts.
     - M
     - Open. The testbench has to drop the SRAM requests of ops that an
       engine reset removes.
     - tb_reset_eng_correct with the reset 1 us after the frame, not
       committed

The other three cases gave no fault of the design that could be shown. A
CORRECT is judged young again after 4,096 epoch rises, and 4.4 puts the worst
wait at about 5,000 ops. Passing the bound needs slots parked at generation 15
beforehand and a CORRECT that waits through at least 4,096 ops, and no such
wait was constructed, so the bound stays a design bound without a case against
it. An engine reset empties both sides of the return FIFO, venue control
starts its CLEAR sweep in the same cycle and drops every CORRECT until the
sweep's fence returns, and that fence is ordered behind every request the
controller took before the reset. No CORRECT stamped before the reset
therefore reaches an engine whose wrap count restarted at 0. The scenario
tb_reset_eng_correct resets the engines 1.5 us after four mismatches of venue
0, and its book and engine counters match the model. The faults it found lie
in the testbench and the specification, and are the last three rows of the
table.

A PURGE_LAST pair that finds a READ refresh of its instrument still queued
makes no refresh and marks the instrument, and no READ is requested while a
sweep runs, so that instrument's purge is published by a READ refresh after
the sweep. Under the hot model this can be the hot instrument, whose READ
refreshes follow one another, and it adds one refresh to the end of the sweep
rather than a failure of its own.

7 Findings of the review of the corner fixes and the wider stamp
=================================================================

Five changes made after commit 2339c71 were reviewed in the same way, on the
RTL of 37124c1. The feed FIFO's port reset became a handshake like that of
the library FIFO. The host reset sets the host reset synchronizer of every
clk_host toggle receiver directly, and a register access in flight at a host
reset completes as sent if its slave had started it and is dropped if not.
An abort in the middle of a PURGE group releases the merge lock through
``int_op_unlock``, and every CLEAR pair waits for ``refresh_room``. Venue
control counts the PURGE_LAST and CLEAR pairs taken by the merge and not yet
counted by the delta unit (``refresh_counted``, delayed eight cycles), and
sends a refresh pair only while fewer than seven are uncounted. The
generation stamp grew from 12 to 14 bits. The findings are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 22 4 34 20

   * - Failing case
     - Sev.
     - Fix
     - Covered by
   * - The four-state run (``tb/fourstate/run.sh check``) stops at its
       initial value check on 37124c1 and simulates nothing. The register
       ``write_seen_reset``, which the feed FIFO's new pointer check uses in
       simulation, has a source initial value in each of the six ports.
       The run is not a step of CI. With the register allowed in a scratch
       copy of the script the run passes, with no unknown pin in 50,000 ns.
     - M
     - Open. The check has to allow ``feed_fifo:write_seen_reset``, or the
       pointer check has to do without an initial value.
     - tb-fourstate (fails)
   * - tb_reset_rx_read fails on 37124c1 with "corner
       fifo_reset_with_records never seen, so the case was not made", and
       it was not a listed miss, so the short top-level run fails. The
       pointer watch counts the corner only when the write pointer shown to
       the read side jumps after a clk_eng sample in which the read side was
       out of reset with records pending. The handshake clears that pointer
       only after the write side has seen the read side in reset for two
       rx_clk edges, so the sample before the jump always finds the read
       side in reset, and the corner cannot occur. The other checks of the
       scenario pass.
     - M
     - Open. The watch has to count the corner when the read side enters
       reset with records pending. This was not run.
     - tb_reset_rx_read (listed miss)
   * - Port 2's clock stops, the last access before the stop leaves both
       toggles of its crossing at 0, and the host is reset alone. The host
       sees the old answer toggle equal to its cleared request toggle, sends
       the next write at once and answers ``STATUS_TIMEOUT`` after 1,024
       cycles. When the clock returns, the crossing still finds its host
       reset synchronizer set and takes the toggle as its reference for three
       cycles, so the write is dropped. The Interface (section 7) says that a
       timed-out access takes effect when the clock runs again, and on
       2339c71 it does. The Clock and Reset Plan (section 2) says that the
       host sends its first request only after the slave has seen the
       release, which does not hold while the slave's clock is stopped.
     - M
     - Open. After a host reset the host has to wait until each crossing
       reports that it has seen the release, which takes one more
       synchronized bit per crossing, or the Interface has to say that an
       access sent before the clock returns is dropped as well.
     - cdc_stop_tb in the host unit run (listed miss host_cdc_stop_write)
   * - ``rst_host`` comes only from ``reset_n`` (cda_clocks), which resets
       every other domain at the same time, and the Interface (section 6.7)
       says that no pin or register resets clk_host alone. The host reset
       cases of these changes therefore arise only when the testbench forces
       the host reset synchronizer (tb_reset_host, tb_reset_host_clock,
       tb_reset_host_request), while the Specification (section 8) gives the
       effect of a clk_host reset alone as a device state.
     - M
     - Open. The Specification has to say that the host reset comes only
       with the board reset. The forced scenarios stay as checks of the
       crossings.
     - reading of cda_clocks, no run
   * - The Floorplan gives two block RAMs for the SRAM return FIFO and 168
       of the 208 in use. With the 74-bit entry the FIFO takes three
       (Specification, section 4.4), so 169 are used.
     - M
     - Open, in the Floorplan. No synthesis or place and route of 37124c1
       was run for this review.
     - no run
   * - The venue control test passed a CORRECT with stamp 0xABC, so both new
       stamp bits were 0 on each side of the compare, and a stamp cut back to
       12 bits in venue control would have passed.
     - M
     - Fixed in the test. The stamp is 0x2ABC.
     - venue control unit test
   * - The trace call of the top-level testbench pads the 14-bit stamp with
       20 zero bits and passes the 34-bit value to a 32-bit argument, which
       the build's warning settings hide. The value is right, because only
       padding is cut.
     - M
     - Open. The padding has to be 18 bits.
     - no test

The other cases gave no fault that could be shown.

A port reset holds its domain for 16 rx_clk cycles. The read side is in
reset two or three clk_eng cycles after rx_rst rises, the write state leaves
the port reset on the fourth rx_clk edge, and the pointer shown to the read
side stands still until the read side is seen in reset, is cleared while it
is, and moves again only after the read side has been seen to leave. The
read pointer is cleared only while the write side holds its copy in reset.
In an engine reset alone, ``read_hold`` and ``read_reset`` rise together,
so the shown write pointer is cleared on the third rx_clk edge, or the
fourth if the two synchronizers resolve a cycle apart. ``read_reset`` falls
at least two clk_eng cycles (21.3 ns) after ``write_in_reset`` rises, which
is later than that clear (8.0 ns). A receive clock stopped at any point of
the handshake leaves the read side either in reset, because
``write_hold`` stays set, or out of reset with a shown pointer of 0. An
engine reset during a port reset, and a second port reset during the
handshake, only lengthen the overlap of the two holds. The feed unit test
passes for seeds 1, 2 and 3.

A host reset with the slave clock running drops a request that the slave
has not started and lets a started one complete, and the host then waits in
HOST_PREVIOUS until that access is answered. The directly set synchronizer
changes its output without the slave clock and feeds the slave's decision
flops, which could split their decision if it changed close to an edge. The
slave domain's own reset rises with every host reset and holds those flops,
so no such case can be shown.

An abort leaves every op in venue control's output registers to go out as it
is. ``int_op_unlock`` rises with the abort and falls after the first cycle
with no op offered, and the merge releases its lock only in such a cycle and
only from ``LOCK_INTERNAL``. The two ops of a pair are offered back to back,
because the second moves forward in the cycle the first is taken, so no pair
is split. The first CLEAR pair is offered no earlier than five cycles after
the abort, because the table lookup restarts, and by then the lock is free.

Venue control counts the ask op of every PURGE_LAST and CLEAR pair when the
merge takes it, and the delta unit reports the end beat of every PURGE pair
other than PURGE_EARLY and of every CLEAR pair at stage A, whether the pair
makes a refresh or not (marked, no room, or a READ refresh still queued). The
merge and the engines drop no internal op, every op gives one completion, a
move clear is written by the delta unit itself, and an engine reset clears
both counts together with the merge and the engines. An uncorrectable word
or an SRAM reset lets the ops already offered go out and be counted, so the
count neither rises nor falls without a pair. A pair's end beat at stage A in
cycle k reaches the write stage at k + 5, the tail at k + 6,
``refresh_room`` at k + 7, and both ``room_seen`` and ``refresh_counted`` at
venue control at k + 8. The count falls at k + 10, so a pair is counted
twice for two cycles and never left out. At most seven pairs are uncounted
across both ports.

Every RTL structure that carries the stamp takes its width from
``STAMP_W``: the engine op, the SRAM request, the return entry, the CORRECT
register of venue control and the engine's wrap count. The model uses 14
bits, the engine unit test masks to 14 bits, and the SRAM controller test
uses stamps above 4,096.

The runs were made on the RTL of 37124c1 with the tests of this section. The
top-level scenarios were run with ``tb/top/build.sh short`` and the unit
tests with their ``run.sh``, and their results are given in the following
table.

=============================== ============================================================
Run                             Result
=============================== ============================================================
``tb/top/build.sh short``       31 of the 32 scenarios pass. tb_reset_rx_read fails on its
                                corner alone (row 2 above).
venue control unit test         Passes with the 14-bit stamp. A copy of venue control that
                                cuts the stamp to 12 bits fails it (CORRECT fields, stamp
                                0abc).
host unit run                   host_tb, eng_tb and clocks_tb pass. cdc_stop_tb fails its
                                host reset round and is reported as the listed miss. With
                                the crossing of 2339c71 cdc_stop_tb passes and the run
                                fails, because a listed bench passed.
feed unit test                  Passes for seeds 1, 2 and 3.
delta unit test                 24 runs (12 scenarios, seeds 1 and 2) pass.
merge, engine and SRAM tests    Pass. The engine test reports its one listed miss.
``tb/fourstate/run.sh check``   Fails at the initial value check (row 1 above). With
                                ``write_seen_reset`` allowed, no unknown pin in 50,000 ns.
=============================== ============================================================

The long runs, the model tests, the formal models, synthesis, place and
route and the crossing check of a routed seed were not run on 37124c1 for
this review. The preset strobe flops of the bridge (cda_out_reg_preset),
which came in the same commits, were not reviewed.
