=====================================================
Consolidated Depth Appliance, Specification
=====================================================

.. Numbered sections are cited by number from the other documents.

1 Design
========

The appliance is one LFE5U-85F-8BG554. Six feed ports receive market-by-price
level changes in the fixed-layout feed format of section 2. Every record is
checked, moved by a per-venue, per-instrument cost and applied to one of 1,024
ladders (512 instruments, bid and ask) of 32 levels each. Changes within the
top ten levels of a ladder are published as deltas on two publish ports in the
format of section 3. The quantity that each venue holds at each level is kept
in an external 1M x 36 pipelined synchronous SRAM, so that one venue can be
removed from every ladder while the others keep flowing.

The data path, in the order a record travels, is feed port (six, each on its
own receive clock), fair merge, adjust, ladder engine (one per side), top-ten
delta unit and publish port (two, on the transmit clock). The SRAM controller
runs beside the engines on its own clock. The host reaches every register
through a USB FIFO bridge.

The clocks are listed in the following table. Their derivation and every
crossing between them are given in the clock and reset plan.

========== ============ =============================================
Clock      Frequency    Source
========== ============ =============================================
rx_clk[n]  125 MHz      receive clock of feed PHY n, own drift each
clk_tx     125 MHz      PLL CLKOP from the 25 MHz oscillator
clk_eng    93.75 MHz    PLL CLKOS
clk_sram   125 MHz      PLL CLKOS2, phase from the SRAM budget
clk_tx90   125 MHz      PLL CLKOS3, 90 degrees, RGMII transmit clock
clk_host   60 MHz       bridge CLKOUT
========== ============ =============================================

All multi-byte fields on the wire are big-endian. Prices are in ticks.

2 Feed format
=============

2.1 Frame
---------

A feed frame is an Ethernet II frame carrying an IPv4 packet without options
and a UDP datagram. The UDP payload is an 8-byte feed header followed by
between 1 and 64 records of 16 bytes. The feed port accepts a frame only when
every condition in the following table holds. A frame that fails any of them
is dropped whole and counted in the counter named in the table.

=============================================== =====================
Condition                                       Counter
=============================================== =====================
preamble and SFD well formed, no RX_ER          ``rx_error``
FCS correct, 64 to 1,518 bytes                  ``rx_fcs``
destination MAC equals ``FEED_MAC``             ``rx_filtered``
EtherType 0x0800, version 4, IHL 5              ``rx_filtered``
no fragment (MF 0, offset 0), protocol 17       ``rx_filtered``
destination IP equals ``FEED_IP``               ``rx_filtered``
IPv4 header checksum correct                    ``rx_malformed``
UDP destination port equals ``FEED_UDP_PORT``   ``rx_filtered``
IPv4 total length = 36 + 16 x count             ``rx_malformed``
UDP length = 16 + 16 x count                    ``rx_malformed``
header version 1, count 1 to 64                 ``rx_malformed``
header venue equals the port number             ``rx_malformed``
=============================================== =====================

The UDP checksum is not checked. Bytes after the last record and before the
FCS (Ethernet padding) are ignored. Every byte before the SFD must be 0x55,
and there must be at least one. A frame that fails several checks is counted
once, in the first of ``rx_error``, ``rx_fcs``, ``rx_filtered``,
``rx_malformed`` and ``rx_fifo_full`` that applies. A frame shorter than
54 + 16 x count bytes with its FCS is malformed. Of the fragment fields only
MF and the offset are checked. The filter registers are zero after
configuration and survive every reset.

2.2 Feed header
---------------

The feed header is given in the following table.

====== ====== ============== ==============================================
Offset Bytes  Field          Meaning
====== ====== ============== ==============================================
0      1      version        1
1      1      venue          0 to 5, equal to the port number
2      1      count          number of records, 1 to 64
3      1      flags          0, ignored
4      4      first_seq      sequence number of the first record
====== ====== ============== ==============================================

Record i of the frame (from 0) has sequence number first_seq + i, modulo 2^32.

2.3 Record
----------

Every record is 16 bytes, as given in the following table.

====== ====== ============== ==============================================
Offset Bytes  Field          Meaning
====== ====== ============== ==============================================
0      1      kind           1 LEVEL, 2 SNAPSHOT_BEGIN, 3 SNAPSHOT_END
1      1      side           0 bid, 1 ask (LEVEL only)
2      2      instrument     0 to 511 (LEVEL only)
4      4      raw_price      signed two's complement ticks (LEVEL only)
8      4      old_qty        quantity the venue held at this price before
12     4      new_qty        quantity the venue holds at this price now
====== ====== ============== ==============================================

The venue quantity limit is 2^28 - 1. A LEVEL record whose old_qty or new_qty
is above the limit is a limit fault of the venue (section 6). A LEVEL record
with an instrument above 511 or a side above 1, and a record of any other
kind, is counted in ``rx_bad_record`` and otherwise treated like a LEVEL record
that does not change the book: it consumes its sequence number and is not
written to the FIFO. The fields of the snapshot markers other than kind are
ignored.

The limit keeps six venue quantities plus the transient of one mismatch inside
a signed 32-bit aggregate: 6 x (2^28 - 1) + (2^28 - 1) < 2^31.

2.4 Sequence check
------------------

Each port keeps an expected sequence number and a synchronized flag, cleared
by a reset of the port. For each record with sequence number s, in frame
order, the check does the first matching action of the following table.
Differences are taken as signed 32-bit values.

=================================== =============================================
Case                                Action
=================================== =============================================
kind SNAPSHOT_BEGIN                 accept, expected = s + 1, synchronized = 1
not synchronized                    accept, expected = s + 1, synchronized = 1
s = expected                        accept, expected = s + 1
s - expected > 0                    write a GAP marker, then accept, expected = s + 1
s - expected < 0                    drop as a duplicate, count ``rx_duplicate``
=================================== =============================================

The records and markers of a frame are written to the port FIFO as the frame
arrives and committed with the FIFO write pointer when the FCS is found good.
The expected sequence number and the synchronized flag are committed at the
same moment, so a frame that is dropped for any reason leaves no record,
marker or sequence state behind.

For each record the sequence check comes first, so a duplicate is counted
only as ``rx_duplicate``, even when it is also bad or over the limit. A GAP
marker carries the sequence number of the record that showed the gap, and a
LIMIT marker the side, instrument, price and sequence number of its record.
The record counters are added when the frame commits, and ``rx_records``
counts LEVEL and snapshot records but not markers.

The GAP marker travels in FIFO order, so the venue state machine acts on it
after every record that arrived before the gap, including a SNAPSHOT_BEGIN
still waiting in the FIFO. A LIMIT marker is written in place of a record over
the quantity limit, and is ordered the same way.

2.5 Link and receive clock
--------------------------

The port decodes the RGMII in-band status (RX_CTL low on both edges, RXD[0]
the link bit). The link is down after 16 consecutive in-band samples with the
link bit clear, and up again after 16 with it set. The stopped-clock detector
samples, in clk_eng, a bit that toggles every 8 rx_clk cycles. The clock is
stopped when that bit has not changed for 1,024 clk_eng cycles (10.9 us), and
running again when it has changed 16 times. Link down and clock stopped are
level conditions of the port (port_fault) seen by the venue state machine in
clk_eng.

2.6 Feed contract
-----------------

The feed handlers keep to the following limits, which set the FIFO depth and
the rates in section 10. Each port carries at most 4 M records/s averaged
over any 100 us, the six ports together at most 12 M records/s averaged over
any 100 us, and no port sends more than 64 records above its average rate in
one burst. The port FIFO holds 128 records, which is the burst plus one frame
of 64 records waiting for its FCS. The FIFO is read at one record per 6
clk_eng cycles, 15.6 M records/s, well above a port's 4 M/s.

3 Publish format
================

3.1 Frame
---------

A publish frame is an Ethernet II, IPv4 (no options) and UDP frame. The
addresses and ports come from the publish port registers. The IPv4 header has
TTL 64, DF set, identification 0 and a correct header checksum. The UDP
checksum is 0. The UDP payload is an 8-byte publish header and 1 to 20 deltas
of 10 bytes, so a frame of n deltas is 54 + 10 n bytes from destination MAC
to FCS. The shortest payload, one delta, is 18 bytes, which makes an IPv4
datagram of 46 bytes and a frame of exactly 64 bytes, so no frame is ever
padded.

The publish header is given in the following table.

====== ====== ============== ==============================================
Offset Bytes  Field          Meaning
====== ====== ============== ==============================================
0      1      version        1
1      1      port           0 or 1
2      1      count          number of deltas, 1 to 20
3      1      flags          0
4      4      frame_seq      per-port frame sequence number, from 0 after reset
====== ====== ============== ==============================================

The frame length is carried in the IPv4 header, so the count of a frame is
fixed when the framer reaches the IPv4 total length field, 24 bytes into the
frame with the preamble. Deltas that reach the publish port while the
framer sends the preamble and the two MAC addresses therefore still join the
frame, up to 20. An idle port starts a frame as soon as one delta is queued.
The exact timing at the port is given in the interface, section 4.1.

3.2 Delta
---------

A delta is 80 bits, sent as 10 bytes with bits 79:72 first. Its fields are
given in the following table.

====== ===== ============== =================================================
Bits   Width Field          Meaning
====== ===== ============== =================================================
79:78  2     kind           1 LEVEL, 2 CLEAR
77     1     side           0 bid, 1 ask
76:71  6     map            venue contribution map, bit n for venue n
70:62  9     instrument     0 to 511
61:34  28    price          adjusted price in ticks (LEVEL only)
33:3   31    quantity       published quantity, 0 for a removal (LEVEL only)
2:0    3     reserved       0
====== ===== ============== =================================================

The published quantity is the aggregate quantity of the level, or 0 when the
level has left the top ten or its aggregate is negative (section 4.5). A
non-negative aggregate always fits the 31 bits (section 2.3).

A consumer keeps for every instrument side a set of levels keyed by price. A
LEVEL delta with a nonzero quantity sets the level at that price to the
quantity and map. A LEVEL delta with quantity 0 removes the price. A CLEAR
delta removes every level of the side, and is followed in the same port's
stream by the LEVEL deltas of the side's current top ten. After every delta
the consumer's set equals the top ten of the appliance's ladder at the merge
sequence number of the op that produced the delta (section 7).

3.3 Instrument to port table
----------------------------

A table of 512 bits (``PORT_TABLE``) maps each instrument to publish port 0 or
1, and every delta of an instrument goes to its port. The purge budget of
10.5 needs a split within 60/40 by traffic, and the 5 us p99.9 at full rate
holds only within 56/44 and with feed frames of 4 records (10.8). The table
resets to even instruments on port 0 and odd ones on port 1, and an engine
reset restores that.

A change of an instrument's entry moves it to the other port without a gap,
so routing desks can rebalance. During the move the instrument's new deltas
are absorbed, and every delta of it already queued for the old port is sent
there or dropped by conflation. The old port then sends a CLEAR delta of the
bid side and of the ask side as its last deltas of the instrument. The new
port sends nothing of the instrument until the old port's framer has read
both CLEAR deltas, and its first deltas of the instrument are a refresh of
both sides. Section 7.5 gives the rule in full.

4 Ladder
========

4.1 Adjustment
--------------

Each venue v has a cost RAM of 512 entries with an 18-bit signed bid cost and
an 18-bit signed ask cost in ticks. The adjusted price of a LEVEL record is
raw_price - bid_cost for a bid and raw_price + ask_cost for an ask, computed
without overflow. A record whose adjusted price lies outside 0 to 2^28 - 1 is
dropped, counted in ``adjust_range`` and takes no merge sequence number.
Saturating is not allowed, because it would merge two raw prices of one venue
into one level. A cost entry can be written only while its venue is OUT or
WAIT_SNAPSHOT. A write in any other state is refused with the status
``STATUS_STATE`` (section 9).

4.2 Level record and ladder
---------------------------

A ladder has 32 slots. A slot holds one level, as given in the following table,
and a 4-bit generation.

========= ====== ==============================================
Field     Bits   Meaning
========= ====== ==============================================
price     71:44  adjusted price
quantity  43:12  aggregate quantity, signed 32-bit
map       11:6   bit v set while venue v holds a nonzero quantity
valid     5      slot holds a level
rank      4:0    position in price order, 0 is best
========= ====== ==============================================

Better means a higher price for a bid and a lower price for an ask. The valid
levels of a ladder have distinct prices and ranks 0 to n - 1 in price order.
Levels never move between slots. A free slot is any slot with valid clear. The
generation of a slot is incremented, modulo 16, every time a valid level leaves
it (delete, eviction, purge or CLEAR).

The slots form four groups of eight (slots 0 to 7, 8 to 15, 16 to 23 and 24 to
31), and every group of every ladder has a 4-bit epoch. An op that takes the
generation of one or more slots of a group from 15 to 0 increments the
group's epoch by one, modulo 16. Each engine keeps a 14-bit wrap count, which
an op increments by one when it raises the epoch of any group. Generations,
epochs and the wrap count are 0 after an engine reset, and no other reset
changes them.

4.3 UPDATE
----------

An UPDATE carries venue v, side, instrument, adjusted price p, old quantity o
and new quantity n. The engine finds the valid level at price p.

If it exists, with old map bit b = map[v], the engine sets quantity to
quantity + n - (b ? o : 0), sets map[v] to (n != 0) and, when the map becomes
empty, deletes the level. A delete clears valid, increments the generation,
and decrements the rank of every valid level ranked below it.

If it does not exist and n = 0, nothing changes. If it does not exist and
n != 0, the level (p, n, map {v}) is inserted at rank r, the number of valid
levels better than p. The slot is the lowest free slot when one exists. When
all 32 slots are valid and p is better than the level at rank 31, that level is
evicted, its generation is incremented and its slot is reused. When all 32
slots are valid and p is not better than the level at rank 31, the insert is
dropped and counted in ``engine_depth_drop``. Every valid level at rank r or
below has its rank incremented.

A venue's update to a price whose map bit is clear is applied as if its old
quantity were zero. Quantity beyond the 32 levels is not known to the
appliance, so a price that comes back into the ladder is rebuilt from the
venues' next updates, and a depth drop is never a venue fault.

The SRAM request of an UPDATE (section 5) is sent when the level existed or
was inserted, and b = 1 or n != 0. It carries the slot, the generation before
any increment by this op for an existing level and after the increment for a
reused slot, the epoch of the slot's group taken at the same point, the wrap
count before the op as its stamp, and b.

4.4 CORRECT, PURGE, READ, CLEAR and FENCE
-----------------------------------------

CORRECT carries side, instrument, slot, generation, epoch, stamp and a signed
32-bit amount. Its age is the engine's wrap count minus the stamp, modulo
16,384. The outcome is given in the following table.

================================================ ================================ ===========================
Slot at the CORRECT                              Outcome                          Counter
================================================ ================================ ===========================
free, or generation differs                      dropped                          ``engine_correct_stale``
generation and epoch equal, age below 16         amount added to the quantity
generation equal, epoch differs or age 16 or     dropped, every ladder cleared    ``engine_correct_unsure``
more                                             (5.3)
================================================ ================================ ===========================

A matching generation alone does not prove that the level is the one the
request saw, because a CORRECT can wait in the return stream while its slot is
reused 16 times. A slot reused 16 times has passed from 15 to 0 at least once,
which raised its group's epoch. The epoch comes back to the value carried only
after 16 rises, each in an op of its own that the wrap count counts, so an
equal epoch with an age below 16 proves that the slot was not reused. A PURGE
or CLEAR can free every slot of a group in one op, which is why the engine
counts epoch rises rather than ops.

The age is taken modulo 16,384, so the rule holds for a CORRECT that
executes within 16,368 epoch rises of its UPDATE. That is a design bound,
derived here against the worst wait. An op raises the wrap count at most once, and only an
UPDATE that deletes or evicts, a PURGE or a CLEAR can raise it. A CLEAR
sweep drops every CORRECT that is held or returned while it runs (6), so a
CORRECT that executes never waits through one. An UPDATE that can raise
sends a request and takes room in its engine's request FIFO before it runs,
and a PURGE needs 64 purge words from the same return stream as the CORRECT.
The wait is therefore counted in the UPDATEs and PURGEs of the CORRECT's
engine that run between its UPDATE and itself, as given in the following
table. A return FIFO full of CORRECTs gives the longest wait, because 64
returns spent on purge words allow one PURGE where 64 CORRECTs allow 256
port records.

=========================================== ============================================== ==========
Part of the wait                            Limit                                          Raising ops
=========================================== ============================================== ==========
UPDATE's request not yet in the controller  request FIFO of the engine and crossing FIFO,  33
                                            16 each, and the loop
controller stages                           9 requests in flight                           9
returns ahead in the return FIFO            495 CORRECTs, each issued at an internal       1,980
                                            turn after at most four port records
held CORRECT and venue control's registers  3 more CORRECTs                                12
PURGE pairs of open groups                  the two word buffers                           2
side queue ahead of the CORRECT             16 ops                                         16
total without refresh READs                                                                2,052
=========================================== ============================================== ==========

A refresh READ pair (7.4) or a host READ takes an internal turn when the
CORRECT at the head of venue control cannot go, which happens while its
side queue is full, and four more port records follow that turn. A port
has at most one READ pair outstanding, and its op on the CORRECT's side
waits behind the full side queue, so the two ports take at most one turn per
eight ops of that side. With n ops of the side per CORRECT ahead, n = 5 +
5 n / 8, so n is 13.3, of which 10.7 are port records. The worst wait is
then 495 x 10.7 + 72 = 5,350 raising ops. A 12-bit stamp, which allowed
4,080, was therefore widened to 14 bits, and the bound of 16,368 is about
three times the worst wait. Host READs go one at a time over the bridge and
are left out.

It is reached only when nearly every port record deletes or evicts a level
from a slot whose generation is 15, while the return FIFO is full of CORRECTs
of one side. That needs hundreds of SRAM mismatches at once. A mismatch
faults its venue only when venue control takes its return, so a faulty venue
can keep adding them while the FIFO is blocked. In steady traffic only about
one free in sixteen raises an epoch. The two extra bits make the return
FIFO's entry 74 bits, so it takes three block RAMs instead of two.

PURGE carries side, instrument, venue v and the 32 SRAM quantities of v at
that ladder, one per slot. For every valid slot with map[v] set, the slot's
word is subtracted from the quantity and map[v] is cleared. Every level whose
map becomes empty is deleted, with ranks closed up in the same op.

READ returns the levels of rank 0 to 9. CLEAR deletes every valid level of the
ladder. FENCE changes nothing and is passed to the SRAM controller.

4.5 Completion and top-ten change
---------------------------------

Every op that leaves the merge produces exactly one completion from the engine
of its side, in the order of its merge sequence number within that engine.
The top ten of a ladder is the set of valid levels of rank 0 to 9. The
published quantity of a level is its quantity, or 0 when that is negative.
Every completion beat other than a host READ's that carries a valid level with
a negative quantity is counted in ``delta_negative``.

An UPDATE or CORRECT completion carries zero, one or two deltas, in the order
given in the following table. A level's delta is emitted only when its price,
published quantity or map seen by a consumer has changed.

============================================= =====================================
Change                                        Deltas, in order
============================================= =====================================
level in the top ten changed, not deleted     (p, quantity, map)
level in the top ten deleted                  (p, 0, 0), then the new rank 9 level
insert at rank below 10                       new level, then the old rank 9 level
                                              with quantity 0, if there was one
change, insert or delete below rank 9         none
============================================= =====================================

A removal is (p, 0, 0), including the old rank 9 level pushed out by an
insert. The level that enters rank 9 after a delete is always sent, even
when its published quantity is 0, and a consumer ignores the removal of a
price it does not hold.

A PURGE, READ or CLEAR completion has ten beats and a changed flag, set when
the top ten differs from the one before the op. The beats of a READ and of a
PURGE with origin ``PURGE_LAST`` carry the levels of rank 0 to 9 after the op,
with empty ranks marked invalid. The beats of a CLEAR, and of a PURGE with
origin ``PURGE_EARLY``, whose levels the delta unit never uses (7.4), are all
marked invalid. A FENCE completion is empty.

5 SRAM
======

5.1 Word and address
--------------------

The word address is {venue[2:0], instrument[8:0], side, slot[4:0]}, so 256 K
of the 1 M words are used and one venue's words for one ladder are 32
consecutive addresses. A word holds a 28-bit quantity and a single-error
correcting, double-error detecting code, as given in the following table.

========= ====== ===============================================
Bits      Field  Meaning
========= ====== ===============================================
27:0      data   venue quantity
33:28     check  Hamming check bits c0 to c5
34        parity even parity over bits 33:0
35        spare  written 0, ignored on read
========= ====== ===============================================

The 34 bits of data and check are placed at code positions 1 to 34. Check bit
ck sits at position 2^k, and the data bits, from bit 0 up, fill positions 3,
5, 6, 7, 9 to 15, 17 to 31, 33 and 34 in order. Check bit ck is the XOR of the
data bits whose position has bit k set. The syndrome is the XOR of the
positions of every set bit. A nonzero syndrome with odd overall parity is a
single error, corrected and counted in ``sram_corrected``. A nonzero syndrome
with even overall parity, or a syndrome above 34, is uncorrectable (section
5.3). A zero syndrome with odd parity is an error in the parity bit alone and
is corrected.

5.2 Request and controller rules
--------------------------------

An UPDATE request carries venue, side, instrument, slot, generation, epoch,
stamp, b, o and n. With b = 1 the controller reads the word, compares it with
o and writes n. With b = 0 it writes n without a read, because the slot can
hold a stale word of an earlier level. A read that finds a word different from
o is a mismatch: it is counted in ``sram_mismatch``, faults the venue (section
6), and sends CORRECT(side, instrument, slot, generation, epoch, stamp,
o - word) to the merge, so that the aggregate again equals the sum of the
venue words before a PURGE subtracts them. The amount o - word lies within
plus or minus 2^28 - 1 and travels in 29 bits.

Requests to one address complete in the order they were issued. A read that
follows a write still in the controller's pipeline takes the written value
(same-address forwarding). The SRAM pipeline model showed that a window of two
bus slots is the least that keeps a read behind a write-only update correct,
and the controller forwards over three. A checked update reads in one slot
and writes in the next, a write-only update writes in one slot, and a purge
read is 32 consecutive reads. A mismatch is reported as a single CORRECT
carrying the venue, which also faults it, so every request gives at most one
return. Requests to different addresses may complete in
any order. The controller keeps one return stream to clk_eng, which carries
CORRECT ops, fence completions, purge words and faults in the order they were
produced, so a CORRECT caused by a request always reaches the merge ahead of
the completion of any FENCE issued after that request. The return FIFO holds
512 entries and the controller takes a request only while the FIFO has room
for every return that the requests already accepted can give. The check is
made on a registered count, so 17 entries are held back and the limit is 495
returns in flight. The venue
protocol model showed that a shallower return stream deadlocks: venue
control holds a CORRECT for the merge, the merge holds a FENCE pair for an
engine, the engine waits on its full request FIFO and the controller on
return credit. Only a CORRECT may therefore wait in venue control.

The bus needs one deselect cycle between a write and a following read, to
keep the appliance's release of the data pins clear of the SRAM's first
driven read data. The controller inserts it after every write that a read
follows, so a checked update followed by a read takes three bus cycles. A read may follow a read, and a write a read or a write, in
the next cycle. Read data reaches the input flops 3 clk_sram cycles after the
address leaves the output flops (the clock and reset plan, section on the
SRAM budget).

5.3 Uncorrectable word
----------------------

An uncorrectable word, found in a read-modify-write or a purge read, is
returned in place of the word and handled like an SRAM domain reset (section
8), after the controller has written zero to every word again: the ladders are cleared, and
every venue that is not OUT goes to WAIT_SNAPSHOT. Subtracting a damaged word
would leave a wrong aggregate that no later update of another venue could
expose.

An unsure CORRECT (4.4) leaves a level whose aggregate may be wrong, so the
engine that drops it signals venue control, which starts the same CLEAR sweep
and sends every venue that is not OUT to WAIT_SNAPSHOT. The SRAM is not
written again, because its words and check bits are sound. After the CLEAR
every map bit is clear, so the first update of a venue at a slot writes its
word without a read (4.3, 5.2), and a word is read only after such a write.
Requests of one engine reach the controller in order and only that engine
writes its side's words, so a request issued before the CLEAR never lands
after one issued behind it. A PURGE subtracts only the words of slots whose
map bit is set. The engine's request path and the controller's arbiter were
read against these rules in the RTL.

5.4 Initialization
------------------

After a reset of clk_sram the controller writes the code word of 0 to every
one of the 256 K used words, which takes 2.1 ms, and reports idle only then.
A purge reads all 32 words of a ladder, including slots that the venue does
not hold, so a word that was never written could otherwise raise an
uncorrectable error from power-up contents.

6 Venue states
==============

Every venue is in one of the states of the following table, kept in clk_eng.

=============== ==============================================================
State           Meaning
=============== ==============================================================
OUT             host enable clear, records dropped
WAIT_SNAPSHOT   enabled, waiting for SNAPSHOT_BEGIN, records dropped
SNAPSHOT        snapshot being applied, records applied
LIVE            records applied
DRAIN           records dropped, FENCE in flight
PURGE           records dropped, venue being removed from every ladder
=============== ==============================================================

The transitions are given in the following table. A fault is a GAP marker,
a LIMIT marker, port_fault, an SRAM mismatch of the venue, a port reset or a
host fault command.

================ ================================ ================ ===========================
From             Event                            To               Action
================ ================================ ================ ===========================
any              host enable cleared              DRAIN or OUT     DRAIN if the venue holds levels
OUT              host enable set                  WAIT_SNAPSHOT
WAIT_SNAPSHOT    SNAPSHOT_BEGIN, no port_fault    SNAPSHOT
WAIT_SNAPSHOT    SNAPSHOT_BEGIN with port_fault   WAIT_SNAPSHOT    count ``venue_snapshot_ignored``
WAIT_SNAPSHOT    fault                            WAIT_SNAPSHOT    latched in status
SNAPSHOT         SNAPSHOT_END                     LIVE
SNAPSHOT         fault                            DRAIN            send FENCE
LIVE             fault                            DRAIN            send FENCE
DRAIN            FENCE completion                 PURGE            join the sweep
DRAIN, PURGE     fault                            unchanged        latched in status
DRAIN, PURGE     SNAPSHOT_BEGIN                   unchanged        count, set status bit
PURGE            last PURGE op passed the merge   WAIT_SNAPSHOT    OUT if enable clear
LIVE, SNAPSHOT   SNAPSHOT_BEGIN                   DRAIN            fault: the snapshot would land
                                                                   on the venue's own levels
OUT              fault                            OUT              latched in status
OUT              SNAPSHOT_BEGIN or SNAPSHOT_END   OUT              ignored, not counted
any but SNAPSHOT SNAPSHOT_END                     unchanged        ignored
================ ================================ ================ ===========================

Every fault latches the venue's fault bit in ``VENUE_STATUS``, and a
port_fault still present latches it again after the host clears it. A venue
holds levels in SNAPSHOT and LIVE, so clearing the enable there starts a
DRAIN, in WAIT_SNAPSHOT it goes straight to OUT, and in DRAIN or PURGE the
purge finishes before the venue goes OUT.

The host enable is a register in clk_host that only a host-domain reset
clears. A snapshot that began before its venue reached WAIT_SNAPSHOT is
ignored, and the status bit ``snapshot_ignored`` tells the host to ask the
feed handler for another.

The merge takes each port's records through a one-entry buffer. Up to 16
numbered ops wait ahead of each engine, so a record for a busy side does not
hold back the records behind it in its port until that side holds 16. After
it takes a marker from a port, the next record of that port is chosen no
sooner than four clk_eng cycles later, so the venue state has changed before
that record is judged. The buffer is treated as the last stage of the port
FIFO. A reset of the FIFO's read side empties the buffer too, and a record
chosen before the reset but not yet taken gives no op and no marker. Dropping
it loses nothing, because the port reset also faults the venue and its levels
are purged.

FENCE completions carry a 4-bit tag per venue in the instrument field, so a
late completion of an earlier fence cannot end a later DRAIN. The CLEAR sweep
after a reset, an uncorrectable word or an unsure CORRECT is closed by a FENCE
pair on venue 7 with its own tag, and the venues leave it only when that fence
returns. The venue protocol model found that without the tag, a second
uncorrectable word during a sweep let the first sweep's fence end the second
early. While the sweep runs, ``VENUE_STATE`` shows PURGE for every venue that
is not OUT, and a SNAPSHOT_BEGIN is ignored and counted as in PURGE. A CORRECT
that returns from the SRAM while the sweep runs is dropped in venue control.

6.1 Purge sweep
---------------

The port table is copied when a sweep starts. Each publish port has a cursor
over the copy that takes the port's instruments in rising order and wraps from
511 to 0, and the two cursors take turns, so the sweep alternates between the
ports. A venue that enters PURGE joins at the next instrument of each cursor
and stays on a port until that cursor is back where the venue joined. Every
instrument is therefore visited exactly once for every venue. The instruments
that the sweep had passed when a venue joined are visited for that venue in a
pass of its own, once the earlier venues have left. ``sweep_start`` pulses at
the start and at every join, and the delta unit holds both sides of every
instrument from then until their PURGE completions.

At each visit the 32 words of both sides are read for every venue that still
needs the instrument, and one PURGE pair (bid, then ask) is issued per venue.
The pairs of one instrument form a group with adjacent merge sequence numbers,
which ``int_op_lock`` keeps together at the merge. The last pair of a group
carries origin ``PURGE_LAST`` and the earlier pairs ``PURGE_EARLY``. A group of
one venue, which includes every pair of a joining venue's own pass, is a single
``PURGE_LAST`` pair. A venue leaves PURGE once it has been round both ports and
its last PURGE op has been taken by the merge.

A group starts only while ``refresh_room`` of its port is set and is then
issued to its end. The delta unit counts a refresh only once its pair has
passed the merge and the engines, which takes 130 cycles and more behind a
full side queue. Venue control therefore counts the ``PURGE_LAST`` and CLEAR
pairs that the merge has taken and the delta unit has not yet counted. The
delta unit reports each such pair (``refresh_counted``) when its end beat has
passed the write stage, delayed until ``refresh_room`` includes it. A refresh
pair goes only while fewer than seven are uncounted, so the uncounted pairs
never exceed the eight refreshes that ``refresh_room`` leaves room for,
however long they wait. In addition, ``refresh_room`` of a port is ignored for
64 clk_eng cycles after the merge takes a ``PURGE_LAST`` pair and for 8 after
a CLEAR pair. The two word buffers allow only two groups at a time, so a
sweep seldom has more than one ``PURGE_LAST`` refresh uncounted (one at most
in the short scenarios of the top-level testbench), and the count binds
mainly on CLEAR pairs behind a full side queue. A cursor whose
port has no room, or still has a pair waiting to be issued, hands the turn to
the other cursor, so a port that waits for room does not hold up the other.

Venue control has two word buffers. A group of two starts only when the words
of both pairs are in, so it never holds the merge while words are read. A
group of three or more holds the merge while its later words are read. While
it waits, a CORRECT held by venue control is issued inside the group and
separates two of its merge sequence numbers, because the words can be queued
behind a second CORRECT in the return stream. A group of two or more that
waits for room can fill both buffers, and the other port then waits with it.

The CLEAR sweep after a reset, an uncorrectable word or an unsure CORRECT
takes instruments 0 to 511 in order and issues each CLEAR pair only while
``refresh_room`` of the instrument's port in the live table is set, so it
waits with that port. An
abort can leave the merge locked by a PURGE group that was cut short. The ops
already in venue control's output registers are issued as they are, and venue
control then raises ``int_op_unlock`` until a cycle in which it offers no op.
The merge releases a lock left by venue control only in such a cycle, so no
pair is split, and every CLEAR pair, the first included, waits for
``refresh_room`` of its port.

7 Delta unit and conflation
===========================

7.1 Order restore
-----------------

The delta unit takes the completions of both engines and releases them in
merge sequence order, one completion beat per clk_eng cycle. The first merge
sequence number after an engine reset is 0, and the expected number advances
by one with the last beat of each completion. Each engine's beats are
registered and held in a buffer of 16 beats, and the engine is held off only
while its buffer holds more than 12. A completion has at most ten beats, so
the engine that holds the expected number is never held off and neither
engine waits on the delta unit while its completion is next. Host READ beats
go to the host READ registers and FENCE completions are consumed without
effect.

For the first 512 cycles after an engine reset the unit writes the initial
state of every instrument (each on its ``PORT_TABLE`` port, nothing marked).
Completions other than FENCE and host READ wait meanwhile, and
``refresh_room`` is low, so the CLEAR sweep of the reset sends nothing before
the state is ready.

7.2 Queues
----------

Each publish port has two queues in the delta unit, given in the following
table.

============ ========= ===============================================================
Queue        Entries   Contents
============ ========= ===============================================================
live         512       deltas of UPDATE and CORRECT completions, each with the merge
                       sequence number of its op
refresh      512       refreshes, each a CLEAR delta of one side followed by the LEVEL
                       deltas of that side's valid ranks 0 to 9, bid side first
============ ========= ===============================================================

An UPDATE or CORRECT completion appends its deltas (section 4.5) to the live
queue of its instrument's port, unless the instrument is absorbing (7.3). The
two deltas of one op are always sent together or dropped together, so a
consumer never sees half an op, except across a reset of clk_tx (7.5), after
which a consumer holds every instrument of the port stale until its refresh
(interface, section 4.3). A READ_REFRESH pair, a PURGE_LAST pair or a
CLEAR pair appends a two-sided refresh of at most 22 deltas to the refresh
queue, as 7.4 gives. A refresh is sent to its end once its first delta has
left the delta unit, and no other delta of its port is sent between its first
and last delta, so a consumer never holds half a side, except across a reset
of clk_tx (7.5), after which a consumer holds every instrument of the port
stale until its refresh (interface, section 4.3).

7.3 Conflation
--------------

Conflation works per instrument, so bid and ask changes of one instrument keep
their order. An instrument is marked in the following cases:

- its port's live queue holds more than ``HIGH_WATER`` deltas and the
  instrument has 22 live deltas queued (the size of its refresh), so marking
  never adds load,
- a new delta of the instrument finds its live queue full,
- a reset of clk_tx or a port move (7.5).

A purge sweep holds every instrument in the same way from ``sweep_start``
until its PURGE_LAST pair (7.4). A marked or held instrument absorbs its new
deltas, which are discarded, until its refresh pair has passed the merge, and
the completions of that pair make its refresh. Every live delta of the
instrument queued before the refresh pair is dropped unsent when the port
reads it, and every live delta queued after the pair is sent after the
refresh. The port therefore never sends a live delta of an instrument whose
refresh is queued and has not yet been sent. It serves its refresh queue first
in that case.

The drop is made by a skip position and a skip-valid bit per instrument. The
live queue positions count the deltas appended to a port, modulo 2^14. When a
refresh is appended, the skip position is set to the live queue's next
position and the skip-valid bit is set. Before the port sends a live delta it
reads the skip and pending state of the delta's instrument, and it drops the
delta when the skip is valid and the delta's position is below the skip
position. Positions are compared within half their range. The skip-valid bit
is cleared once the port has read up to the skip position, at the next action
on the instrument or the next visit of the walker (7.4), so a skip never
outlives the entries it refers to, and no wrap of a position or of the 16-bit
merge sequence number can drop a delta. An engine reset clears the state of
every instrument.

The count of live deltas queued for the 22 rule runs from the refresh, or
from the first delta of a run that the port has not yet reached. When the port
has read part of a run, the count starts again at the next delta, so a mark
can come later than at 22 deltas but never earlier.

An instrument has at most one refresh requested or queued at a time. A
refresh counts as started when its first delta is handed to the publish FIFO
(``pub_valid`` and ``pub_ready`` asserted in the same cycle). A first delta
that waits in the port's output register for room in the FIFO has not
started. A mark that arises while the previous refresh is queued and not yet
started is held, the new deltas are absorbed meanwhile, and the mark takes
effect once that refresh has started. A hot instrument therefore never stacks
refreshes.
A refresh pair that finds the instrument's previous refresh still queued makes
no refresh, and the instrument is marked instead. So is one whose port's
refresh queue has fewer than 24 free entries when the pair begins.

7.4 Refresh requests and port service
-------------------------------------

Outside a purge sweep, a marked instrument waits in its port's request list.
The READ pair of the list's head is requested from the merge (bid first, with
adjacent merge sequence numbers) only when the port is about to need it: when
its refresh queue holds fewer than 22 deltas and no other READ pair of the port
is outstanding. The port sends from its live queue while that holds more than
``HIGH_WATER`` deltas, and from its refresh queue otherwise, subject to the
ordering rule of 7.3 and to a started refresh being finished first. A port
therefore never settles into sending refreshes only. A READ_REFRESH pair
always makes a refresh.

During a purge sweep (``sweep_active``) the refresh queue is served first.
The sweep issues an instrument's PURGE pairs only when the instrument's port
has room in its refresh queue (``refresh_room``), so the sweep runs at the
pace of the publish wire. ``refresh_room`` is set while the refresh queue,
counting 22 entries for an outstanding READ pair, holds at most 336 entries,
which leaves room for eight refreshes of 22 between the sweep's check and
their completions. For an instrument not yet passed, the PURGE pairs of every
venue in the sweep carry adjacent merge sequence numbers and only the last
pair (origin ``PURGE_LAST``) makes the refresh. The earlier pairs (origin
``PURGE_EARLY``) make no deltas. A PURGE_LAST pair makes a refresh when either
side's top ten was changed by it or by the PURGE_EARLY pairs just before it,
or when the instrument absorbed deltas since its mark or hold. Otherwise it
ends the mark and the hold with no refresh. A PURGE_LAST pair of an instrument
that is not held, such as a pass for a joining venue after the instrument's
hold has ended, makes a refresh when its top ten changed. Live deltas of the
instruments that the sweep has passed wait in the live queue, and when it is
full they mark their instruments, which are refreshed after the sweep in the
capacity that the live queue leaves. A hold that is still set when the sweep
has ended is released by the walker, and the instrument is marked if it
absorbed deltas.

The CLEAR sweep after an engine reset, an uncorrectable word or an unsure
CORRECT is paced by
``refresh_room`` in the same way. Each CLEAR pair makes a refresh of two CLEAR
deltas, which ends any mark or hold of its instrument.

Every action on an instrument's state is taken in the cycle its completion
beat arrives. Other work uses the cycles that no beat needs, in the order
refresh start events, READ requests, ``PORT_TABLE`` writes and a walker that
visits every instrument in turn. At 12 M UPDATEs/s about one cycle in seven
carries an action, so a walker pass of 512 instruments takes about 600
clk_eng cycles (6.4 us). Because skip positions are compared within half of
their range, a pass must end before its port appends another 7,680 live
deltas. A port appends at most one per cycle, so a pass of fewer than 7,680
cycles is safe, and the simulation model of the unit stops on any longer pass.

A pass takes one cycle per visit and one more for every other action taken
while it runs. A completion makes at most one action (its first delta beat,
or the start or end of its pair), a refresh makes one start event, and a
READ pair one request. Each engine op therefore makes at most the actions
given in the following table, at the loop costs of 10.2.

======================== ======= ========================================= ===============
Op                       Cycles  Actions per op                            Per engine cycle
======================== ======= ========================================= ===============
UPDATE, CORRECT          6       1                                         0.167
FENCE, host READ         6, 11   0                                         0
PURGE_EARLY              12      0                                         0
READ of a refresh pair   11      2 (pair start or end, with the request    0.182
                                 or the refresh start)
CLEAR                    6       1.5 (pair start or end, half a refresh    0.250
                                 start)
PURGE_LAST               22      1.5                                       0.068
======================== ======= ========================================= ===============

Both engines in a CLEAR sweep give the most, 0.5 actions per cycle. A
``PORT_TABLE`` write takes a visit without moving the walker, and the bridge
carries at most one data word per 6.25 clk_eng cycles, so writes take at most
0.16 of the cycles. A port move adds two start events, and each port tracks
one move at a time for about 270 cycles (7.5), so moves take under 0.015.
Actions already waiting when a pass begins are bounded by the buffers: 16
completions in each engine, 16 beats in each order-restore buffer, two
registers per stream, 8 start events and two requests, 80 in all. A pass of
P cycles thus satisfies P <= 512 + 80 + 0.675 P, so P is at most 1,822
cycles. The first pass after an engine reset also holds the 512 cycles of
initialization, in which the walker does not move, so no pass is longer than
2,334 cycles (24.9 us), 30% of the 7,680 allowed. The figure
assumes the loop costs of 10.2, which verification holds each op to. An op
faster than 6 cycles, or a source of actions other than those above, would
need the derivation made again. The simulation check is kept. No short or
long run has stopped on it, and the longest pass of a run is not recorded.

Each port's service can hand its publish FIFO a delta every second clk_eng
cycle, from either queue. A live delta is looked up before it is sent, and
the two ports take turns at the lookup, so a port reads one live delta every
second cycle whether it sends or drops it. That is more than twice the
9.12 M deltas/s of the wire. The delta unit stops filling a publish FIFO while
that holds 40 or more deltas, so deltas wait in the delta unit, where they can
still be conflated.

7.5 Port move and transmit reset
--------------------------------

A write of an instrument's ``PORT_TABLE`` entry that differs from its port
takes effect once neither queue of the old port holds an entry of the
instrument, no refresh of it is requested or listed, and no earlier move from
the old port is still being tracked. Until then its new deltas are absorbed.
The old port then sends a CLEAR delta of the bid side and of the ask side as
the instrument's last deltas there, and the instrument is marked on the new
port, whose first deltas of it are a refresh. The two CLEAR deltas carry the
merge sequence number of the last op released before the move. They count as
the instrument's queued refresh until the old port's framer has read both of
them, so the new port's READ pair is requested only after that. The move goes
to the table value at the time it takes effect, so several writes in a row are
applied in turn, and a move is completed even when the table was set back.

Each port tracks one move at a time. From the handshake of the bid-side CLEAR
on, the port counts the deltas it hands to its publish FIFO, the CLEAR pair
included. ``pub_used`` counts a delta from its handshake until the framer has
read it, and it may read high for a few cycles after a read but never low.
The deltas read since the bid-side CLEAR entered are the ``pub_used`` at that
handshake plus the count less the ``pub_used`` now. Both CLEAR deltas have
been read once this reaches the ``pub_used`` at the handshake plus two, which
is when ``pub_used`` is at least two below the count. ``pub_used`` is taken
one cycle late with that cycle's handshake added back. The instrument's
pending refresh then ends, and the next move from that port may take effect.
Fewer than 40 deltas are ahead of the pair because of the fill limit, so a
tracker is busy for about as long as 42 deltas take on the wire, near 5 us.

A reset of clk_tx empties that port's publish FIFO, and every instrument of the
port is marked, so each is refreshed as the request list reaches it. The mark
is applied by the walker from the start of its next pass, so every instrument
of the port is marked within two passes. A move tracked on the port is
released by the reset, because ``pub_used`` falls to zero, and its CLEAR pair
may be lost with the rest of the FIFO.

7.6 Resources
-------------

The block RAMs of the delta unit are given in the following table.

========================= ======= ==========================================================
RAM                       DP16KD  Contents
========================= ======= ==========================================================
live queues               6       512 x 92 per port, level, merge number, joined flag
refresh queues            6       512 x 96 per port, level, merge number, entry flags
instrument state          1       512 x 32, port, marks, hold, pending, skip and count
skip and pending copy     1       512 x 16, read by the two ports' live queues
request lists             1       1,024 x 9, one list of 512 per port
total                     15      of the 16 that the architecture allows
========================= ======= ==========================================================

8 Resets
========

Every clock domain has its own reset, asserted asynchronously and released
synchronously to its clock. The sources are the reset pin, PLL lock for the
PLL clocks, and the ``DOMAIN_RESET`` register (section 9), which pulses the
reset of one domain for 16 cycles of that domain's clock. While a domain is in
reset, every crossing into it refuses transfers: a FIFO whose other side is in
reset reports full to its writer and empty to its reader, and the register
crossing answers ``STATUS_TIMEOUT`` at once. The effect of a reset of each
domain alone is given in the following table.

============ =====================================================================
Domain       Effect of its reset alone
============ =====================================================================
rx_clk[n]    port FIFO emptied, sequence state cleared, venue n faulted (port reset)
clk_eng      any purge sweep aborted through a handshake with the SRAM controller,
             every ladder cleared by a CLEAR sweep, every venue that is not OUT goes
             to WAIT_SNAPSHOT, every instrument refreshed on its port
clk_sram     requests in flight lost, handled in clk_eng as an uncorrectable word
             (section 5.3): CLEAR sweep and WAIT_SNAPSHOT for every venue not OUT
clk_tx       publish FIFOs emptied, frame_seq restarts at 0, every instrument marked
             for refresh
clk_host     bridge and host registers reset, venue enables cleared, so every venue
             drains and goes OUT
============ =====================================================================

The venue enables live in clk_host, so no reset but the host's changes them.

9 Registers and bridge
======================

9.1 Bridge protocol
-------------------

The bridge is an FT232H-class synchronous 245 FIFO at 60 MHz. The host sends
commands as bytes and the appliance answers each command with one response,
in order. The commands are given in the following table. Addresses are 16-bit
word addresses and data words are 32 bits, both big-endian.

======= ================================== ========================================
Code    Command bytes                      Response bytes
======= ================================== ========================================
0x01    write: address (2), data (4)       0x81, status
0x02    read: address (2)                  0x82, status, data (4)
0x03    burst write: address (2), n (1),   0x83, status
        n x data (4)
0x04    burst read: address (2), n (1)     0x84, status, n x data (4)
other   none                               0xFF, and the byte is discarded
======= ================================== ========================================

A count n of 0 means 256. A burst accesses n consecutive addresses. A
command whose next byte does not arrive within 65,536 clk_host cycles (1.09
ms) is dropped unanswered, so a host that loses its place recovers by waiting.
A write to a read-only register changes nothing and answers ADDRESS with data
0. The status
of a burst is that of its first access that failed, or OK. Data read by a
failed access is 0. Status codes are 0 OK, 1 TIMEOUT (the register's domain is
in reset, or did not answer within 1,024 clk_host cycles), 2 ADDRESS (no
register at that address) and 3 STATE (write refused in the current state).

9.2 Register crossing
---------------------

Each clock domain has one register bus after the crossing: a request pulse with
write, address and write data, answered by one acknowledge pulse with read
data and status. The crossing is a toggle handshake with the request fields
held stable until the answer toggle matches. A request that timed out is
still owed its answer, so the next one waits for it within its own budget.

A host reset clears the request toggle and keeps the request fields. Every
crossing sees the host reset at once, even when its own clock is stopped, and
takes the cleared toggle as its reference instead of a new request. An access
that its domain had already started completes as it was sent, and its answer
is discarded. A request that had not started is dropped. No register read has
a side effect in any domain, so a read that is carried out unanswered changes
nothing.

9.3 Register map
----------------

The address blocks are given in the following table.

================ ============ ===============================================
Addresses        Domain       Contents
================ ============ ===============================================
0x0000 - 0x00FF  clk_host     identification, venue enables, domain resets
0x1000 - 0x15FF  rx_clk[n]    feed port n at 0x1000 + 0x100 n
0x2000 - 0x20FF  clk_eng      venue state, host READ, counters, high-water mark
0x3000 - 0x31FF  clk_eng      PORT_TABLE, one instrument per address, bit 0
0x4000 - 0x57FF  clk_eng      cost RAMs, 0x4000 + 0x400 venue + 2 instrument + side,
                              18-bit signed cost in bits 17:0
0x6000 - 0x60FF  clk_sram     SRAM controller counters and status
0x7000 - 0x71FF  clk_tx       publish port p at 0x7000 + 0x100 p
================ ============ ===============================================

The registers are given in the following table, by offset within their
block. Counters are 32 bits, wrap, and are cleared by their domain's reset.
RO is read-only, RW read-write, W1P write-one-pulse and W1C write-one-clear.

================ ============================ ==== ===================================================
Offset           Name                         Type Meaning
================ ============================ ==== ===================================================
**host**
0x00             ID                           RO   0xCDA1_0001
0x01             SCRATCH                      RW   no effect
0x02             VENUE_ENABLE                 RW   bit v enables venue v
0x03             VENUE_FAULT                  W1P  bit v faults venue v (host fault command)
0x04             DOMAIN_RESET                 W1P  bits 5:0 rx_clk[n], 6 clk_eng, 7 clk_sram, 8 clk_tx
0x05             RESET_STATUS                 RO   same bits, set while that domain is in reset, 9 PLL lock
0x10             PHY_RESET                    RW   bit 0 holds phy_reset_n low
0x11             MDIO_COMMAND                 RW   a write starts a management frame: bit 31 read (1) or
                                                   write (0), bits 28:24 PHY address, 20:16 register
                                                   address, 15:0 write data
0x12             MDIO_STATUS                  RO   bit 0 busy, bit 1 turnaround error, bits 31:16 read data
**feed port n**
0x00             FEED_MAC_HI                  RW   destination MAC bits 47:32
0x01             FEED_MAC_LO                  RW   destination MAC bits 31:0
0x02             FEED_IP                      RW   destination IPv4 address
0x03             FEED_UDP_PORT                RW   destination UDP port, bits 15:0
0x04             FEED_STATUS                  RO   bit 0 link up, bit 1 synchronized
0x05             FEED_EXPECTED_SEQ            RO   expected sequence number
0x10             rx_frames                    RO   frames accepted
0x11             rx_error                     RO
0x12             rx_fcs                       RO
0x13             rx_filtered                  RO
0x14             rx_malformed                 RO
0x15             rx_records                   RO   records written to the FIFO
0x16             rx_duplicate                 RO
0x17             rx_gap                       RO   GAP markers written
0x18             rx_limit                     RO   LIMIT markers written
0x19             rx_bad_record                RO
0x1A             rx_fifo_full                 RO   frames dropped because the FIFO was full
**clk_eng**
0x00             VENUE_STATE                  RO   3 bits per venue, venue v in bits 3v+2:3v
0x01             VENUE_STATUS                 W1C  bits 5:0 fault latched, 13:8 snapshot ignored,
                                                   21:16 port_fault
0x02             HOST_READ                    W1P  bits 8:0 instrument, bit 9 side, starts a READ
0x03             HOST_READ_STATUS             RO   bit 0 busy, bits 31:16 merge sequence number
0x04             HIGH_WATER                   RW   port queue high-water mark in deltas, reset 40
0x05             MERGE_SEQ                    RO   next merge sequence number
0x10 + 3k        HOST_READ_PRICE[k]           RO   rank k price, bit 31 valid
0x11 + 3k        HOST_READ_QUANTITY[k]        RO   rank k aggregate, signed
0x12 + 3k        HOST_READ_MAP[k]             RO   rank k venue map
0x40             adjust_range                 RO
0x41             engine_depth_drop            RO   both sides
0x42             engine_correct_stale         RO
0x43             delta_negative               RO
0x44             delta_marks                  RO   instruments marked for refresh
0x45             delta_refreshes              RO   sides refreshed, two per refresh pair queued
0x46             purge_sweeps                 RO
0x47             venue_snapshot_ignored       RO
0x48             merge_ops                    RO   ops given a merge sequence number
0x49             engine_correct_unsure        RO   CORRECT ops dropped as unsure, both sides
**clk_sram**
0x00             SRAM_STATUS                  RO   bit 0 idle
0x10             sram_requests                RO   requests taken from the engines: each UPDATE,
                                                   each FENCE and one per purged ladder
0x11             sram_mismatch                RO
0x12             sram_corrected               RO
0x13             sram_uncorrectable           RO
0x14             sram_purge_reads             RO   words read by purges, 32 per ladder
**publish p**
0x00             PUB_DST_MAC_HI               RW
0x01             PUB_DST_MAC_LO               RW
0x02             PUB_SRC_MAC_HI               RW
0x03             PUB_SRC_MAC_LO               RW
0x04             PUB_SRC_IP                   RW
0x05             PUB_DST_IP                   RW
0x06             PUB_UDP_PORTS                RW   bits 31:16 source, 15:0 destination
0x07             PUB_FRAME_SEQ                RO   next frame sequence number
0x10             tx_frames                    RO   frames sent whole, a frame cut by a reset not counted
0x11             tx_deltas                    RO   deltas of the frames that tx_frames counts
================ ============================ ==== ===================================================

10 Budgets
==========

10.1 Traffic model
------------------

The long runs drive the feed pins with the models of this section and judge
the results against the requirements' 1 us unloaded latency, 5 us at the 99.9th
percentile at full rate, and 1 ms for a purge. Figures marked (assumed) are not
given by the requirements and are chosen here.

The full-rate model sends 2 M LEVEL records/s from each of the six ports,
12 M/s in total. The frame starts of each port form a Poisson process, so the
gaps between frames are exponential (assumed). A frame carries 4, 8 or 16
records (assumed). The runs are made at all three framings, and the hot and
purge models use 8. Each record picks one of the 1,024 instrument sides
uniformly. Every side has a grid of 24 prices one tick apart and a book of
about 14 levels, which every venue's snapshot sets up before the traffic
starts. The snapshots share 12 M records/s in proportion to their sizes with
no port above 4 M/s, so the warm-up keeps to the feed contract (2.6). A
record changes, adds or removes its venue's quantity at one of the ten best
levels of its side. A share of 6.7% of the records (assumed) instead
inserts a level at a free price inside the top ten, or deletes a level that
only its venue holds. Such a record publishes two deltas (section 4.5) and
every other record one, so the model gives about 1.06 deltas per update,
close to the 12.8 M deltas/s of the requirements. Old quantities always match the
venue's own book, so no record causes an SRAM mismatch.

Because the gaps are random, the six ports together exceed the 12 M/s average
of the feed contract (2.6) in about half of the 100 us windows, and a port
sometimes bursts more than 64 records above its average. The model is
therefore harder than the contract. Every full-rate run counts the updates
applied and the deltas of their completions in the reference model, from the
first to the last traffic record. It fails when either rate is more than 5%
from 12 M/s or 12.8 M/s, or when fewer than 95% of the updates change the top
ten.

The hot model sends every record to one instrument side (instrument 5, bid) at
12 M/s from the six ports, with the prices chosen as in the full-rate model.
All of its deltas go to one publish port, whose capacity (10.4) is below the
delta rate, so the instrument is conflated throughout. Its two-sided form
(tb_long_hot_both) sends every record to instrument 5 with the side drawn
evenly, so each engine carries 6 M/s and the publish port still carries all of
it.

In the purge model the faulted venue (venue 5) holds a quantity at every level
of every side, so it holds every top-ten rank of the 1,024 sides and its purge
changes every top ten. While it is live, it sends its share of the traffic and
is the only venue that inserts or deletes levels, and it never leaves a level,
so the book keeps that property. The fault comes 3 ms into the traffic. The
faulted venue then stops sending, and the other five ports carry the 12 M/s
between them. The purge cases are given in the following table.

======================== ============= =========== =====================================
Case                     Traffic       Split       Fault
======================== ============= =========== =====================================
tb_long_purge_rate       full rate     balanced    sequence gap
tb_long_purge_hot        hot           balanced    sequence gap
tb_long_purge_split      full rate     60/40       sequence gap
tb_long_purge_link       full rate     balanced    lost link
tb_long_purge_clock      full rate     balanced    stopped receive clock
tb_long_purge_join       full rate     balanced    sequence gap, then a gap of venue 4
                                                   after 512 PURGE ops of venue 5
tb_long_purge_pair       full rate     balanced    sequence gap, then a gap of venue 4
                                                   after 2 PURGE ops of venue 5
tb_long_purge_pair_split full rate     60/40       as tb_long_purge_pair
tb_long_purge_hot_join   hot           balanced    as tb_long_purge_pair
======================== ============= =========== =====================================

A balanced split puts even instruments on port 0 and odd ones on port 1. The
60/40 split puts instruments with i mod 5 below 3 on port 0, 308 of the 512.

The unloaded model sends one-record frames from the six ports in turn, one
every 3.3 us (assumed), so each record passes through an otherwise idle design.
Its instruments are spread over both publish ports.

Latency is taken for every record that changes the top ten in the reference
model. It runs from the last byte of the record's feed frame on the feed pins
to the first preamble byte, on the publish pins, of the frame that carries the
record's first delta. When conflation has dropped or absorbed that delta, the
record is measured to the frame that carries the delta of its price in the
refresh of its side that replaces it. When its price is not in that refresh,
it is measured to the frame that carries the refresh's CLEAR. A record that
changes no top-ten level has no delta and is not measured.

A purge is timed from the fault to the last byte of the publish frame that
carries the last refresh of a side whose top ten the purge changed. The fault
is the last byte of the feed frame that shows the gap, the moment the in-band
status on the feed pins first shows the link down, or the last edge of the
stopped receive clock. A second venue is timed from its own fault.

During a purge, and while the instruments it marked are refreshed after it,
live deltas wait, so the 5 us figure is judged only on records outside these
windows. The purge window runs from the first fault to the end of the last
purge, and a record belongs to it when its feed frame ends or its publish
frame starts inside it. The records of each publish port that arrive after the
window are taken in groups of 1,000 in feed order. The port has recovered at
the first record of the earliest group that has a p99.9 within 5 us and from
which all later records of the port together have a p99.9 within 5 us. The latency inside the window, the latency while each port
recovers and the recovery time are reported beside the judged figure.

After the sweep every instrument that received a live delta after its PURGE
pair is marked again (7.3), and its refresh of 22 deltas goes out in the
capacity that the live traffic leaves on its port. At full rate every
instrument receives a delta about every 40 us, so each one is marked. The
recovery bound is the time to send those refreshes at a port capacity of
9.124 M deltas/s (10.4), as given in the following table.

============================ ========= ========= =================== ==========
Case                         Load      Spare     Refresh deltas      Bound
============================ ========= ========= =================== ==========
balanced, either port        6.40 M/s  2.72 M/s  256 x 22 = 5,632    2,070 us
60/40, heavier port          7.70 M/s  1.42 M/s  308 x 22 = 6,776    4,760 us
hot                          saturated           512 + 22 = 534      59 us
============================ ========= ========= =================== ==========

In the hot model only the hot instrument has live traffic, so after the sweep
the port sends at most a full refresh queue and one more refresh of it. The
bound of a case is checked on every publish port that carries records.

The runs and their checks are given in the following table. Every run except
the unloaded one sends 204,000 traffic records after its warm-up. The
unloaded run sends 1,800, because 200,000 records at 3.3 us apart would take
0.66 s of design time.

==================== ======================================================================
Case                 Checks
==================== ======================================================================
tb_long_rate_4,      p99.9 within 5 us, rates of the full-rate model
tb_long_rate_8,
tb_long_rate_16
tb_long_idle         every record within 1 us, reported per feed port and per publish port,
                     and every port measured
tb_long_hot,         p99.9 within 5 us, 12 M updates/s applied
tb_long_hot_both
tb_long_purge_*      purge within 1 ms per venue, p99.9 within 5 us outside the windows,
                     recovery within the bound of each port, rates of the model (the
                     update rate alone in the hot model)
tb_long_drop         one record in 500 of venue 0 adjusted out of range (section 4.1),
                     ``adjust_range`` equal to their number, every later change published,
                     p99.9 within 5 us, rates of the full-rate model
==================== ======================================================================

Every run also compares the published book with the model for every
instrument and checks every record at the merge and every SRAM word of the
live venues, as the short runs do.

The long runs also report where records wait, from probes of the top-level
handshakes in the testbench. Each stage runs from the end of the one before
it, and the first from the last byte of the feed frame. The stages are given
in the following table, and each is reported as its median, p99 and p99.9 over
the records outside purge windows.

================================ ================================================================
Stage                            Ends when
================================ ================================================================
feed FIFO                        the merge takes the record from the port FIFO
merge and adjust                 its merge sequence number is assigned
merge queue to engine            the engine input register takes it
engine input register and loop   its completion is offered to the delta unit
order restore                    the completion is accepted in merge order
port queue (delta unit)          the delta that carries the record is written to the publish FIFO
publish FIFO and wire            the first preamble byte of its frame is on the pins, which can
                                 come first when the delta joins a frame already started
================================ ================================================================

10.2 Engine
-----------

Each engine takes one op at a time and holds the next one in its input
register. An op holds the loop from its RAM read address to the next op's,
for the cycles of clk_eng given in the following table on any ladder, full
or not. Verification holds each op to its limit.

====================== ======= ======= ==========================================
Op                     Cycles  Limit   Work after the loop is released
====================== ======= ======= ==========================================
UPDATE, CORRECT        6       6       completion and SRAM request
FENCE                  6       6       SRAM request
READ                   11      12      last four levels of the walk
CLEAR                  6       12      ten empty beats
PURGE, PURGE_EARLY     12      12      ten empty beats
PURGE, PURGE_LAST      22      12      last four levels of the walk
====================== ======= ======= ==========================================

Six cycles give 93.75 MHz / 6 = 15.6 M ops/s per side, 77% busy at 12 M/s on
one side. A READ walks rank 0 to 9 over the loop's own gather bus, one rank a
cycle, from the first cycle in which the slots hold its ladder. A PURGE picks
the SRAM words of two slots of every eight-slot group a cycle, closes up the
ranks of the deleted levels one block of eight ranks a cycle and writes the
ladder in 12 cycles whatever the ladder holds. A PURGE_LAST then reads the
ladder back and walks it as a READ does, which takes it to 22 cycles and past
its limit. That is a listed miss: the walk used to run over a copy of the
ladder beside the loop, which kept the PURGE to 12 cycles, but the copy and
its second gather bus left the whole design unroutable (Whole Design, Place
and Route, section 8).

A hot ladder that is conflated needs one READ pair per 22 deltas of its port.
At the port capacity of 10.4 that is 415 K READs/s, which at 11 cycles take
4.9% of the hot side and leave 18.3% of it beside the 76.8% of 12 M/s of
updates.

During a purge the side also carries 512 PURGE_LAST ops, 11,264 cycles. In
the 18.3% that a hot ladder at 12 M/s leaves beside its refresh READs they
would take 0.66 ms. The sweep holds those READs back, which leaves 23.2% and
0.52 ms, inside the sweep time of 10.5, which the publish ports set. A second venue in the same
sweep adds 512 PURGE_EARLY ops, 6,144 cycles, and then the engine sets the
pace of the sweep on a hot side (10.5).

10.3 SRAM
---------

An UPDATE needs at most two SRAM accesses, so 12 M/s needs at most 24 M/s of
the 125 M/s available, and 34 M cycles/s at the 70% efficiency that the
requirements assume. A purge reads 32 words for each of the 1,024 ladders,
32,768 reads, which take 0.26 ms alone and 0.36 ms in the 91 M cycles/s that
live traffic leaves. The sweep is paced by the publish wire (10.5), which is
slower, so the SRAM does not limit a purge of one venue. Two venues in one
sweep need 65,536 reads, 0.72 ms beside live traffic, which is just inside the
wire's pace at a 60/40 split.

10.4 Publish
------------

A frame of n deltas takes 74 + 10 n bytes on the wire: 8 of preamble, 14 of
Ethernet header, 20 of IPv4, 8 of UDP, 8 of publish header, 10 n of deltas, 4
of FCS and 12 of gap. A frame of 20 is 274 bytes, 2.192 us at 1 Gb/s, so one
port carries 9.124 M deltas/s and the two 18.25 M/s. The requirements' 12.8 M
deltas/s split evenly loads each port to 70.1%, and a 60/40 split puts
7.68 M/s, 84.2%, on the heavier port, which is the purge budget's limit in
3.3. A port that is not full sends short frames, so its wire is busier than
these shares, and its latency is derived in 10.8. The count of a frame is fixed 24 bytes after its start, when the
framer reaches the IPv4 total length field, so a delta that reaches the
publish FIFO during the first 192 ns of a frame still joins it.

10.5 Purge
----------

A gap is detected when its marker leaves the port FIFO, behind at most 128
records. While six ports keep a hot ladder saturated, the hot side has
(93.75 M - 4.56 M) / 6 = 14.86 M UPDATE ops/s after its refresh READs, and an
internal source takes at most one grant in five, so each port is guaranteed
14.86 x 4/5 / 6 = 1.98 M records/s and the marker leaves within 65 us. A
stopped receive clock is detected within 10.9 us and a lost link within
0.2 us. The FENCE returns within about 2 us.

The sweep publishes at most one two-sided refresh per instrument. With a
balanced split a port sends 256 x 22 = 5,632 refresh deltas, 0.617 ms at
9.124 M/s, and with a 60/40 split the heavier port sends 307 x 22 = 6,754,
0.740 ms. Refreshes have priority during the sweep and the sweep is paced by
the refresh queue, so the wire sends refreshes without a pause. The worst
total for a gap at 60/40 is 0.065 + 0.002 + 0.740 + 0.002 (the last frame)
= 0.81 ms, inside the requirements' 1 ms.

The sweep's engine load is 512 PURGE_LAST ops per side of 22 cycles, 11,264
cycles in 0.74 ms, which is 16.2% of a side and fits in the 18.3% that a hot
ladder leaves (10.2). Two venues in one sweep add 512 PURGE_EARLY ops of 12
cycles, 17,408 cycles in all, which need 25.1% of a side over 0.74 ms, more
than the 23.2% that the hot ladder leaves while the sweep holds its refresh
READs back. On a hot side the engine then sets the pace, 17,408 cycles at
21.75 M cycles/s or 0.80 ms, and the worst total for a gap of two venues is
0.065 + 0.002 + 0.80 + 0.002 = 0.87 ms, still inside 1 ms. A second venue
that faults half way through a sweep is published within one sweep length of
its own fault, because its pairs join those of every unpassed instrument and
the passed ones are visited again in a pass of their own (6.1).

The estimate leaves out the word buffers of venue control. A group of two
holds both buffers until both engines have carried out its PURGE ops, so the
words of the next instrument are read only then and the visits do not
overlap. On a hot side the ops also wait behind the side queue of the merge.
Two venues in one sweep took 1.18 ms under the hot model
(tb_long_purge_hot_join) and 0.96 and 1.03 ms at full rate
(tb_long_purge_pair), with the RTL of 2339c71 (Long Runs of the Traffic
Models, section 6), so three of the four purges miss the requirements' 1 ms.
The hot case gave the same figures on commit 25b5dda, where the purge reads
kept the SRAM bus busy for 43% of the sweep and each group waited about
1.3 us for its buffers after its last read (section 9 of that record).

Live deltas of instruments that the sweep has passed wait in the live queue
and, once it is full, mark their instruments. Those are refreshed after the
sweep in the capacity the live traffic leaves: about 5,600 deltas at 30%
spare, 2.0 ms, with a balanced split, and 6,750 deltas at 15.8% spare,
4.7 ms, on the heavier port of a 60/40 split.

10.6 Port FIFO
--------------

With the feed contract of 2.6, a port bursts at most 96 records above its
average. Frames of 64 records at line rate bring 7.3 M records/s, and round
robin removes at least 1.98 M/s from the port while six ports keep a hot
ladder saturated. The FIFO of 128 records holds the burst of 96 plus one
frame of 32 records in flight of commit.

10.7 Latency
------------

The unloaded path from the last byte of a feed frame to the first byte of the
publish preamble is given in the following table. The steps were counted from
the RTL of commit 5f6253f, whose unloaded median in scenario tb_interleave was
649 ns. The long run tb_long_idle measured one-record frames on every feed
port and both publish ports on commit 8cdf8a0, with a maximum of 662 ns.

============================================== ==========
Step                                           ns
============================================== ==========
Frame end seen, FCS check and FIFO commit      48
Pointer crossing and four-row FIFO read        123
Merge and adjust (cost RAM read)               64
Merge to engine                                21
Engine pipeline to completion (14 cycles)      149
Order restore and delta queue (18 cycles)      192
Publish FIFO crossing to preamble on the pins  69
Sum of the steps                               666
============================================== ==========

The requirements' 1 us therefore leaves about 340 ns of margin for one
record. Each port's delta service offers a delta at least every fourth
clk_eng cycle (7.4), so six deltas that reach one port at the same instant
add at most about 0.2 us. At full rate the tail is made at the publish port,
because a feed frame's records reach their ports together. The long runs
measure the p99.9 at each feed framing of 10.1 and report it with the run
that made it.

10.8 Latency bounds
-------------------

Two bounds show how much of the tail at full rate and in the hot model the
design adds. For the full-rate model an ideal publish port receives the
deltas of every record at the last byte of its feed frame and frames them by
the rules of 3.1: a frame starts as soon as one delta is queued, its count is
fixed 24 bytes in, and it takes up to 20. For the hot model one engine side
takes every record at the loop costs of 10.2, with a READ of 11 cycles for
every 22 deltas of the hot port's capacity. An ideal refresh port then
publishes each record at the end of the first READ after its UPDATE. A
discrete-event model (``python3 scripts/latency_bounds.py``, commit
917c5c6) runs each case on 20 seeds of 204,000 records with the traffic
generator of 10.1. The p99.9 of one seed lies from 20% below to 60% above
the median of the 20, and up to twice the median at a 60/40 split, which is
also the spread to expect of a long run on one seed. The run record Latency
Bounds of the Traffic Models holds every case.

The bounds beside the design's figures are given in the following table.
Bounds are the median p99.9 of the 20 seeds and their range, for the port
with the higher median, and the design's figure is the p99.9 over both ports.
The full-rate bounds are also given with the unloaded path of 10.7 (666 ns)
added. The design's figures are from ``make tb-long`` on commit 91c37fd, with the same RTL on 2339c71 for tb_long_rate_8 and
tb_long_hot.

===================== ========================= ========== ========================== ========
Case                  Bound, median (range)     With path  Design                     Listed
===================== ========================= ========== ========================== ========
tb_long_rate_4        2.54 (2.39 to 2.98) us    3.21 us    3.27 us                    no
tb_long_rate_8        4.50 (4.15 to 6.45) us    5.17 us    5.88 us                    yes
tb_long_rate_16       8.69 (6.73 to 11.61) us   9.35 us    10.14 us                   yes
tb_long_drop          as tb_long_rate_8         5.17 us    5.69 us                    yes
tb_long_purge_link    4.12 (3.61 to 5.99) us    4.78 us    6.69 us                    yes
                      on five ports
tb_long_purge_split,  10.60 (8.92 to 22.83) us  11.27 us   17.31 us, and 7.2 to 7.6   yes
port 0                                                     us before the fault
tb_long_hot, engine   8.01 (6.49 to 14.27) us              8.38 us in the feed FIFO
wait
tb_long_hot           9.47 (8.16 to 15.50) us              16.09 us                   yes
tb_long_purge_hot     9.00 (7.58 to 14.49) us              14.67 us                   yes
===================== ========================= ========== ========================== ========

At full rate the design lies within 0.8 us of the bound with the unloaded
path, and inside its range over seeds. The difference is the merge queue and
the feed FIFO (p99.9 0.72 and 0.47 us with 8 records, 0.90 and 1.16 us with
16), which wait in the same bursts that make the wire's tail, so no stage of
the design adds a delay that a change could remove. tb_long_purge_link lies
1.9 us above its bound with the path, at the top of the range over seeds,
and its stage waits were not examined. The bound holds only for a port that sends every delta. A
conflating port replaces queued deltas by a refresh, so the heavier port of
the 60/40 split ran below its bound before the fault.

The median p99.9 of the heavier port's wire alone, with each record sent to
it at the share given, is given in the following table (us).

=============== ======= ======= ======= ======= ======= =======
Records a frame 50/50   52/48   54/46   56/44   58/42   60/40
=============== ======= ======= ======= ======= ======= =======
4               2.54    2.95    3.37    4.03    4.93    5.86
8               4.72    5.55    6.68    8.25    9.82    11.48
16              8.62    10.42   12.57   15.33   18.42   21.73
=============== ======= ======= ======= ======= ======= =======

With the unloaded path added, the 5 us p99.9 at full rate therefore holds
only with feed frames of 4 records and a split within 56/44 by traffic
(4.69 us). With 8 or 16 records a frame it does not hold at any split, and
no design of the publish port under the framing rules of 3.1 can meet it.

In the hot model the engine side alone gives a p99.9 wait of 8.0 us, which
matches the design's feed FIFO wait of 8.4 us, so the 6-cycle loop at 82%
busy sets it. An ideal refresh port adds 1.5 us to that. The design added
6.6 us more on 91c37fd, in the port queue (median 2.9 us), where the live
deltas of the hot instrument wait above ``HIGH_WATER``, and in the publish
FIFO (median 3.1 us), which the saturated port kept at its fill limit of 40
deltas. A fill limit of 24 took the hot p99.9 to 14.3 us, but the deltas
it kept out of the FIFO waited in the live queue, passed ``HIGH_WATER`` more
often and held back the refreshes after a purge at 60/40, so the limit stays
at 40 and would have to move together with ``HIGH_WATER`` (Long Runs of the
Traffic Models, section 6). The 5 us is out of reach of the hot model at
these loop costs, because the engine alone gives 8.0 us.

11 Internal interfaces
======================

The internal buses are defined once in the package ``cda_pkg``. Their fields
are listed here because the testbench observes them.

Section reserved for the internal interface tables.

12 Minimum size
===============

This change is specified here and is not built. Each venue v gets a minimum
size ``MIN_SIZE[v]`` in clk_eng. A venue's nonzero quantity q at a level is
held while q < ``MIN_SIZE[v]`` and published otherwise. The SRAM keeps every
venue quantity in full, and map bit v stays set while q is nonzero, so the
bit-clear rule of 4.3 and the compare of 5.2 are unchanged. A held map of six
bits per level records which contributions are left out of the aggregate, and
the aggregate is the sum of the published contributions only.

An UPDATE removes the old contribution as the held bit records it (nothing
when held) and adds the new quantity by the current minimum. A level whose
contributions are all held keeps its slot and rank, and its deltas carry
quantity 0, so consumers see it removed while it lasts. When ``MIN_SIZE[v]``
changes, a sweep like the purge sweep of 6.1 reads venue v's words of every
ladder and issues one op per ladder that moves each of v's contributions
between held and published by the new minimum. Instruments whose top ten
changes are refreshed as in a purge.

The held map takes 6 bits for each of 32 slots per ladder, 192 bits, which is
six 512 x 36 RAMs per side and twelve in all. The adjust unit gains the
minimum registers and the delta unit the re-evaluation refreshes.
