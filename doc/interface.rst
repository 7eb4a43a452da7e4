=============================================
Consolidated Depth Appliance, Interface
=============================================

1 Design
========

The appliance is seen from outside through the 190 pins of ``cda_top`` and
through the registers that the host reaches over the USB FIFO bridge. Six
feed ports receive frames, two publish ports send deltas, the SRAM holds one
word per venue, instrument, side and slot, and the bridge carries register
accesses. The pins of the RGMII, SRAM and bridge interfaces are sampled and
driven by flops in their I/O cells on the clock of their interface. The LEDs,
the PHY reset and the bridge strobes are driven by fabric flops.

The formats and rules that the specification fixes are cited by section and
not repeated here. Times are in ns unless a unit is given, and a cycle is a
cycle of the clock named with it.

2 Pins
======

2.1 Board
---------

The board pins are placed in bank 7 at 3.3 V. They are given in the following
table.

=========== ===== ================ ============================================ ==============================
Port        Dir   Standard         Function                                     State in reset
=========== ===== ================ ============================================ ==============================
clk_25m     in    LVCMOS33         25 MHz reference of the PLL (C2)
reset_n     in    LVCMOS33, up     low resets every domain
led[0]      out   LVCMOS33, 4 mA   high while the PLL is locked                 low until lock
led[1]      out   LVCMOS33, 4 mA   high while at least one venue is enabled     low while clk_eng is in reset
                                   and every enabled venue is LIVE
led[2]      out   LVCMOS33, 4 mA   high while any port_fault is set             low while clk_eng is in reset
led[3]      out   LVCMOS33, 4 mA   high while every feed link is up and every   low while clk_eng is in reset
                                   receive clock runs
=========== ===== ================ ============================================ ==============================

A low level on reset_n puts every domain into reset at once. clk_host is
released on its third edge after reset_n rises, and the PLL domains are
released in the same way once the PLL has locked (the clock and reset plan,
section 3).

2.2 Feed PHYs
-------------

Feeds 0 and 1 are placed in bank 6, feeds 2 and 3 in bank 2, and feeds 4 and
5 in bank 3, all at 2.5 V. The pins of feed port n are given in the following
table.

================== ===== ========== ============================================ ==============================
Port               Dir   Standard   Function                                     State in reset
================== ===== ========== ============================================ ==============================
feed_rxc[n]        in    LVCMOS25   RXC, rx_clk[n], on a PCLKT pin
feed_rxd[4n+3:4n]  in    LVCMOS25   RXD
feed_rx_ctl[n]     in    LVCMOS25   RX_CTL
feed_txc[n]        out   LVCMOS25   125 MHz from clk_tx90                        runs while the PLL is locked
feed_txd[4n+3:4n]  out   LVCMOS25   held at 0                                    0
feed_tx_ctl[n]     out   LVCMOS25   held at 0, so the transmit side stays idle   0
================== ===== ========== ============================================ ==============================

2.3 Publish PHYs
----------------

Publish port 0 is placed in bank 6 and port 1 in bank 3, at 2.5 V. The pins of
publish port p are given in the following table.

================== ===== ========== ============================================ ==============================
Port               Dir   Standard   Function                                     State in reset
================== ===== ========== ============================================ ==============================
pub_txc[p]         out   LVCMOS25   125 MHz from clk_tx90, 90 degrees            runs while the PLL is locked
pub_txd[4p+3:4p]   out   LVCMOS25   TXD, bits 3:0 of a byte at the rising TXC    0
                                    edge, 0 between frames
pub_tx_ctl[p]      out   LVCMOS25   TX_EN at both edges, TX_ER is not used       0
pub_rxc[p]         in    LVCMOS25   not used by the logic
pub_rxd[4p+3:4p]   in    LVCMOS25   not used by the logic
pub_rx_ctl[p]      in    LVCMOS25   not used by the logic
================== ===== ========== ============================================ ==============================

2.4 PHY management
------------------

The management pins are placed in bank 3 at 2.5 V and are shared by the
eight PHYs. They are given in the following table.

============ ===== ============== ============================================ ==============================
Port         Dir   Standard       Function                                     State in reset
============ ===== ============== ============================================ ==============================
phy_mdc      out   LVCMOS25       MDC, 1.875 MHz during a management frame,    low
                                  low otherwise (section 8)
phy_mdio     inout LVCMOS25, up   MDIO (section 8)                             released
phy_reset_n  out   LVCMOS25       low during the board reset and while         low
                                  ``PHY_RESET`` bit 0 is set (section 8)
============ ===== ============== ============================================ ==============================

Every PHY must come up from its strap pins in RGMII mode with the receive
delay on, the transmit delay off and in-band status enabled, because the link
check of section 3.3 reads the in-band status. The host can read and change
the PHY registers over MDIO.

2.5 SRAM
--------

The SRAM pins are placed in banks 0 and 1 at 3.3 V with 8 mA drive and fast
slew. They are given in the following table.

================ ===== ================================================ ================================
Port             Dir   Function                                         State in reset
================ ===== ================================================ ================================
sram_clk         out   clk_sram, rising at the falling edge of clk_sram low
sram_clk_fb_out  out   driven like sram_clk                             low
sram_clk_fb_in   in    sram_clk_fb_out returned, no load in the logic
sram_a[19:0]     out   word address (section 5.1)                       0
sram_dq[35:0]    inout word (section 5.1)                               released
sram_adv_ld      out   low on every cycle, no burst is used             low
sram_we_n        out   low in a write cycle                             high
sram_cke_n       out   low                                              low
sram_oe_n        out   low, the SRAM drives only in selected reads       low
sram_ce1_n       out   low in a read or write cycle                     high
sram_ce2         out   high                                             high
sram_ce3_n       out   low                                              low
sram_bw_n[3:0]   out   0000, every write is a whole word                0000
================ ===== ================================================ ================================

MODE and ZZ are tied on the board. While clk_sram is in reset the bus shows
deselect cycles.

2.6 Bridge
----------

The bridge pins are placed in bank 7 at 3.3 V. They are given in the following
table.

============ ===== ============== ============================================ ==============================
Port         Dir   Standard       Function                                     State in reset
============ ===== ============== ============================================ ==============================
usb_clkout   in    LVCMOS33       60 MHz CLKOUT, clk_host, on PCLKT7_0 (N6)
usb_d[7:0]   inout LVCMOS33       data, driven only in write cycles            released
usb_rxf_n    in    LVCMOS33, up   RXF#, low while the bridge holds a byte
usb_txe_n    in    LVCMOS33, up   TXE#, low while the bridge can take a byte
usb_rd_n     out   LVCMOS33       RD#                                          high
usb_wr_n     out   LVCMOS33       WR#                                          high
usb_oe_n     out   LVCMOS33       OE#                                          high
usb_siwu_n   out   LVCMOS33       held high                                    high
============ ===== ============== ============================================ ==============================

RD#, WR# and OE# are set high asynchronously by the reset, so they are high
before clk_host runs. The bridge drives CLKOUT only in synchronous FIFO mode,
so clk_host stays in reset until the host has configured the bridge.

2.7 Timing at the pins
----------------------

The timing relation at the pins of each interface is derived in the clock and
reset plan, section 4, and summarized in the following table.

================ =========================================================== ============
Interface        Relation at the pins                                        Plan section
================ =========================================================== ============
Feed receive     RXD and RX_CTL centred between RXC edges by the PHY,        4.2
                 valid 1.2 before and after each edge (assumed)
RGMII transmit   TXC edges 2.000 after each data transition                  4.3
SRAM             outputs launched by clk_sram, sram_clk half a period later, 4.4
                 read data captured 3 clk_sram cycles after its address
Bridge           appliance outputs valid 5.458 to 6.781 after CLKOUT at the  4.5
                 bridge, bridge outputs sampled behind a 100-tap delay
================ =========================================================== ============

3 Feed ports
============

3.1 Frames
----------

A feed port accepts the frames that the specification, section 2.1, allows,
and drops every other frame whole. A dropped frame is counted once, in the
first row of the following table that it matches.

===== ================ ==============================================================
Order Counter          Frame dropped when
===== ================ ==============================================================
1     ``rx_error``     a byte before the SFD is not 0x55, no 0x55 precedes the SFD,
                       the receive pulse has no SFD, or RX_ER is signalled in it
2     ``rx_fcs``       the FCS is wrong, or the frame from destination MAC to FCS
                       is shorter than 64 or longer than 1,518 bytes
3     ``rx_filtered``  a filter row of the specification, section 2.1, fails (the
                       fragment test reads MF and the offset, not DF)
4     ``rx_malformed`` a malformed row of that table fails, or the frame is
                       shorter than 54 + 16 x count bytes with its FCS
5     ``rx_fifo_full`` the FIFO filled during the frame, or either side of the
                       FIFO was in reset while the frame arrived
===== ================ ==============================================================

An accepted frame adds one to ``rx_frames``. The record counters
(``rx_records``, ``rx_duplicate``, ``rx_gap``, ``rx_limit`` and
``rx_bad_record``) are added only when a frame is accepted, so a dropped
frame changes none of them. The filter registers are 0 after configuration,
so a port drops its frames as ``rx_filtered`` until the host has written
them. A receive pulse that starts and ends while the previous frame is still
being written to the FIFO is ignored and not counted. The inter-frame gap of
Ethernet keeps a legal stream clear of this.

3.2 Records
-----------

Each record of an accepted frame first passes the sequence check of the
specification, section 2.4. Its outcome is given in the following table.

================================================== ============================== =================
Record                                             Written to the FIFO            Counter
================================================== ============================== =================
duplicate, of any kind or content                  nothing                        ``rx_duplicate``
accepted, kind, side or instrument out of range    nothing                        ``rx_bad_record``
accepted LEVEL with a quantity above the limit     LIMIT marker                   ``rx_limit``
accepted LEVEL or snapshot marker                  the record                     ``rx_records``
accepted after a gap in the sequence               GAP marker, before the record  ``rx_gap``
================================================== ============================== =================

A record that reveals a gap writes its GAP marker even when the record itself
is bad. The FIFO holds 130 records (128 in its block RAM and two in output
stages) and delivers at most one record every 6 clk_eng cycles, which is
15.6 M records/s. The merge reads the records of a venue that is neither
SNAPSHOT nor LIVE and drops them without a count. It acts on the markers of
every venue as the specification, section 6, gives.

3.3 Link and receive clock
--------------------------

A port reports port_fault to its venue while any condition of the following
table holds. The thresholds are those of the specification, section 2.5, in
time at the nominal clock rates.

========================= ================================================ ================================
Condition                 Set after                                        Cleared after
========================= ================================================ ================================
link down                 16 in-band samples with the link bit clear       16 samples with the bit set
                          (128 ns of idle)
receive clock stopped     1,024 clk_eng cycles with no toggle (10.9 us)    16 toggles (1.02 us)
port in reset             the reset, through two clk_eng flops             its release
clk_eng in reset          the reset                                        its release, with the link up
                                                                           and 16 toggles seen
========================= ================================================ ================================

An in-band sample is an rx_clk cycle with RX_CTL low at both edges, and the
link bit is RXD[0] at the rising edge. The link is down after a port reset,
and the clock counts as stopped after a reset of clk_eng until 16 toggles
have been seen. Every port is therefore faulted for at least 1.02 us after an
engine reset. A frame cut by a stopped clock is dropped by the checks of
section 3.1 when its receive pulse ends.

3.4 Resets
----------

A port reset empties the FIFO, clears the sequence state, the counters,
``FEED_STATUS`` and ``FEED_EXPECTED_SEQ``, and faults the venue. The filter
registers keep their values. An engine reset alone empties the FIFO and keeps
the sequence state, so the next frame is checked against the expected number
held before the reset.

4 Publish ports
===============

4.1 Frames
----------

A publish frame has the format of the specification, section 3.1. On the
wire a frame of n deltas takes 8 + 54 + 10 n bytes, from 72 bytes for one
delta to 262 for 20, and at least 12 idle byte times (96 ns) follow it. The
fixed header fields are given in the following table.

=========================== ===============================
Field                       Value
=========================== ===============================
EtherType                   0x0800
IPv4 version, IHL, TOS      4, 5, 0
IPv4 total length           36 + 10 n
IPv4 identification, flags  0, DF set, offset 0
IPv4 TTL, protocol          64, 17
UDP length                  16 + 10 n
UDP checksum                0
publish header flags        0
=========================== ===============================

An idle port starts a frame as soon as one accepted delta is waiting, once
the gap after the previous frame has passed. A delta is accepted at the
clk_eng edge of its handshake with the delta unit. The frame bytes are
numbered from 0 at the first preamble byte, and the framer handles each byte
three clk_tx cycles before it is on TXD.

The count of a frame is fixed at the clk_tx edge at which the framer leaves
byte 24, the high byte of the IPv4 total length. The count is the number of
waiting deltas, up to 20, and it includes every delta accepted before the
framer began byte 20 and no delta accepted after it began byte 21. The
cycles between are the two-flop crossing of the accepted count from clk_eng
to clk_tx. At the pins this means the following:

* a delta accepted less than 136 ns after byte 0 is on TXD joins the frame,
  unless the frame already has 20,
* a delta accepted 144 ns or more after byte 0 is on TXD waits for the next
  frame,
* a delta accepted in between joins or waits, depending on the crossing.

Deltas are sent in the order they are accepted. The delta unit stops filling
a publish FIFO at 40 deltas, so a busy port sends frames of 20 deltas back to
back. The addresses and UDP ports are latched from the registers at the first
preamble byte of each frame, so a register write in that byte's cycle or
earlier takes effect in that frame.

The first frame after a reset of clk_tx carries frame_seq 0. frame_seq then
rises by one per frame and wraps at 2^32. ``PUB_FRAME_SEQ`` reads the value
that the next frame will carry, and no other reset changes it.

4.2 Deltas
----------

A delta has the format of the specification, section 3.2, and its reserved
bits are 0. A CLEAR delta carries its instrument and side, with price,
quantity and map 0. A LEVEL delta with quantity 0 has map 0, except for a
level whose aggregate is zero or negative, which is published with quantity 0
and its map (specification, section 4.5).

After a reset of clk_eng, power-up included, every instrument is refreshed on
its port. With empty ladders that is one CLEAR delta per side, 1,024 in all.
After a reset of clk_tx, every instrument of the port is marked within two
passes of the delta unit's walker, about 1,200 clk_eng cycles (13 us) at full
load, and is refreshed as the port's request list reaches it (specification,
section 7.5).

4.3 Consumer
------------

A consumer keeps the book of each instrument side as the specification,
section 3.2, gives. In addition, a consumer must:

* apply the frames of one port in frame_seq order and the deltas of a frame
  in their order,
* discard a frame with a bad FCS, because a reset can cut a frame short,
* treat a frame_seq that restarts at 0 as a reset of clk_tx, after which the
  book of an instrument is stale until its refresh (a CLEAR per side, then
  its levels) has arrived,
* treat any other jump in frame_seq as a lost frame. A frame cut short by an
  engine reset is followed by a refresh of every instrument, while a frame
  lost on the way is not sent again,
* when it follows both ports, take the deltas of an instrument only from the
  port that ``PORT_TABLE`` gives, and after a change switch to the new port at
  the first CLEAR of the instrument there. Deltas of the instrument that
  arrive later on the old port are ignored, because up to 40 deltas can still
  leave the old port after the refresh has started on the new one.

The publish capacity and the unloaded latency are derived in the
specification, sections 10.4 and 10.7.

5 SRAM bus
==========

5.1 Address and word
--------------------

The word address of the specification, section 5.1, is placed on sram_a as
given in the following table.

============ ==========================
sram_a bits  Field
============ ==========================
19:18        0
17:15        venue
14:6         instrument
5            side (0 bid, 1 ask)
4:0          slot
============ ==========================

The word on sram_dq has the layout of the specification, section 5.1. Bit 35
is written 0 and ignored on read. Every write writes the whole word.

5.2 Cycles
----------

The bus uses three kinds of cycle, given in the following table by the level
of each control pin at the rising edge of sram_clk. sram_ce2 is high,
sram_ce3_n low and sram_cke_n low in all of them.

=========== ========== =========== ========= =========== =========================================
Cycle       sram_ce1_n sram_adv_ld sram_we_n sram_bw_n   sram_dq
=========== ========== =========== ========= =========== =========================================
read        0          0           1         0000        driven by the SRAM for its data cycle
write       0          0           0         0000        driven by the appliance for its data cycle
deselect    1          0           1         0000        released
=========== ========== =========== ========= =========== =========================================

As the NoBL protocol gives, the data of a read or write address is on the bus
two sram_clk edges after the address. A read may follow a read, and a write a
read or a write, in the next cycle. A write followed by a read needs at least
one deselect cycle between them (specification, section 5.2).

5.3 Requests
------------

The bus cycles of each request are given in the following table.

========================= ===================================================================
Request                   Bus cycles
========================= ===================================================================
UPDATE, map bit set       a read of the word, then a write of the new quantity to the same
                          address, and the read data is compared with the old quantity
UPDATE, map bit clear     a write of the new quantity, with no read
FENCE                     none
purge of one ladder       32 reads of one venue, instrument and side, slots 0 to 31 in
                          order, with no write
initialization            a write of 0 to each of the 256 K used words in address order
========================= ===================================================================

Writes to one address appear on the bus in the order of their requests. A
read that follows a write to the same address still inside the controller
takes the written value, so the data that the SRAM returns for it, if the
read appears on the bus at all, is not used. Requests to different addresses
may appear in any order.

The code word of 0 is all zero. Initialization runs after every reset of
clk_sram, power-up included, and takes 2.1 ms (specification, section 5.4).
``SRAM_STATUS`` bit 0 stays clear until it has finished, and requests wait
until then.

5.4 Error correction
--------------------

Each word read is decoded as the specification, section 5.1, gives. A
corrected word is not written back, except by the write of its own
read-modify-write. An uncorrectable word is handled as the specification,
section 5.3, gives, and the controller then writes 0 to every used word as it
does at initialization, so that the damaged word cannot fault a later purge.
``SRAM_STATUS`` bit 0 is clear until this sweep has finished.

6 Bridge and registers
======================

6.1 Bridge bus
--------------

The bridge runs the synchronous 245 FIFO protocol on clk_host. OE# is
asserted one cycle before RD#, and RD# stays low while RXF# is low and the
16-byte receive buffer has room. WR# is asserted for one cycle at most every
other cycle, and a byte whose WR# met TXE# high is sent again. The appliance
drives usb_d only while it writes and releases it in the cycle that asserts
OE#.

6.2 Commands
------------

The commands, responses and status codes are those of the specification,
section 9.1. They are carried out by the following rules:

* Commands are carried out one at a time in the order of their bytes, and
  each command is answered before the first access of the next one. The host
  may send further commands without waiting for a response.
* A command other than a burst write starts only when all its bytes have
  arrived. A burst write writes each word once its four bytes have arrived. A
  command whose next byte does not arrive within 65,536 clk_host cycles
  (1.09 ms) is dropped unanswered; words of a burst write already written stay
  written.
* Every access of a burst is decoded on its own, so a burst may cross address
  blocks, and the address wraps from 0xFFFF to 0x0000. An address with no
  register answers ``STATUS_ADDRESS``, has no effect and reads 0.
* A failed access does not stop a burst. The remaining accesses are carried
  out, and the status is that of the first failure.
* The response of a burst read is sent after its last access.
* A byte that is not a command code is answered with 0xFF, and the next byte
  is taken as a command code.

6.3 Register access
-------------------

Each access crosses into the domain of its register by the handshake of the
specification, section 9.2. A write takes effect in its domain before the
acknowledge is sent back, so a write answered ``STATUS_OK`` has taken effect
by the time its response leaves the bridge. A read returns the value held in
its domain when the access arrives there.

An access to a domain that ``RESET_STATUS`` shows in reset is answered
``STATUS_TIMEOUT`` within two clk_host cycles and has no effect. The status
bit follows the reset through two clk_host flops, so for two to three
clk_host cycles after a domain is released its accesses are still refused.
The first access after that is carried out normally. An access that is not
answered within 1,024 clk_host cycles (17.07 us) is answered
``STATUS_TIMEOUT``. An access that a reset interrupts is answered
``STATUS_TIMEOUT`` and may or may not have taken effect.

A read-only register answers a write with ``STATUS_ADDRESS`` and does not
change. Unused bits read 0 and are ignored on write. ``VENUE_FAULT``,
``DOMAIN_RESET`` and ``HOST_READ`` read 0.

6.4 Writable registers
----------------------

The reset value of each writable register, the resets that clear it and the
moment a write takes effect are given in the following table. The registers
are those of the specification, section 9.3.

==================== ======================= ==================== ================================================
Register             Reset value             Cleared by           Write takes effect
==================== ======================= ==================== ================================================
``SCRATCH``          0                       clk_host reset       at once
``VENUE_ENABLE``     0                       clk_host reset       in clk_eng within 4 clk_eng cycles
``VENUE_FAULT``      W1P                                          in clk_eng within one clk_host and 4 clk_eng
                                                                  cycles
``DOMAIN_RESET``     W1P                                          reset starts within one clk_host and 4 domain
                                                                  cycles, or when a stopped clock runs again
feed filters         0 after configuration   no reset             for headers checked after the write
``VENUE_STATUS``     0                       clk_eng reset        W1C at once (section 6.5)
``HOST_READ``        W1P                     clk_eng reset        the READ enters the merge as an op
``HIGH_WATER``       40                      clk_eng reset        within three clk_eng cycles
``PORT_TABLE``       instrument i on port    clk_eng reset        after the drain of the specification,
                     i mod 2                                      section 3.3
cost entries         0 after configuration   no reset             from the next record of the venue
``PUB_*``            0                       clk_tx reset         from the next frame started
``PHY_RESET``        0                       clk_host reset       phy_reset_n within 4 clk_tx cycles
``MDIO_COMMAND``     0                       clk_host reset       the frame starts at once (section 8.3)
==================== ======================= ==================== ================================================

The feed filters are ``FEED_MAC_HI``, ``FEED_MAC_LO``, ``FEED_IP`` and
``FEED_UDP_PORT``. A cost entry reads back as its 18-bit value sign-extended
to 32 bits. A write to a cost entry while its venue is neither OUT nor
WAIT_SNAPSHOT is refused with ``STATUS_STATE`` (specification, section 4.1).
The publish address registers are cleared by a reset of clk_tx and must be
written again after it.

6.5 Engine registers
--------------------

The states in ``VENUE_STATE`` are coded as given in the following table.

====== ===============
Code   State
====== ===============
0      OUT
1      WAIT_SNAPSHOT
2      SNAPSHOT
3      LIVE
4      DRAIN
5      PURGE
====== ===============

A write of ``VENUE_STATUS`` clears the fault and snapshot-ignored bits whose
write bits are 1. A fault of the same cycle keeps its bit set, and a
port_fault still present sets it again (specification, section 6). Bits 21:16
show port_fault and are not latched.

A write of ``HOST_READ`` while ``HOST_READ_STATUS`` bit 0 is set is refused
with ``STATUS_STATE``. The result registers are filled as the READ completes
and hold a consistent top ten only while the busy bit is clear. They hold the
top ten at the merge sequence number in ``HOST_READ_STATUS`` bits 31:16, and
the quantities are the raw signed aggregates. ``MERGE_SEQ`` is 16 bits wide
and wraps.

``engine_correct_unsure`` counts the CORRECT ops that an engine dropped
because it could not tell that the level was still the one its request saw.
Each one also cleared every ladder and sent every venue that was not OUT to
WAIT_SNAPSHOT, so a count above 0 means that the book was rebuilt from
snapshots since the last engine reset. ``HIGH_WATER`` is compared with the number of deltas in the live
queue of a port (specification, section 7.3).

6.6 Domain resets
-----------------

What a reset of each domain alone does to the appliance is given in the
specification, section 8. The registers that each reset returns to their
reset values are given in the following table.

============ ============================================================== =====================================
Domain       Registers reset                                                Kept
============ ============================================================== =====================================
rx_clk[n]    ``FEED_STATUS``, ``FEED_EXPECTED_SEQ``, feed counters of n     feed filter registers
clk_eng      ``VENUE_STATUS``, ``HOST_READ_STATUS``, ``HIGH_WATER``,        cost tables, ``VENUE_ENABLE``,
             ``MERGE_SEQ``, ``PORT_TABLE``, engine counters                 host READ results
clk_sram     ``SRAM_STATUS``, SRAM counters
clk_tx       ``PUB_*`` registers, ``PUB_FRAME_SEQ``, publish counters
clk_host     ``SCRATCH``, ``VENUE_ENABLE``, ``PHY_RESET``, MDIO
             registers and master, bridge state
============ ============================================================== =====================================

Counters and status registers read 0 after their reset, and ``SRAM_STATUS``
bit 0 stays clear until initialization has finished. ``VENUE_STATE`` follows
the venue rules of the specification, section 8. ``RESET_STATUS`` shows the
resets themselves.

6.7 Access after a domain reset
-------------------------------

A transfer that arrives in the first cycle after a domain leaves reset meets
crossings whose synchronizers still hold the reset for a few cycles. The
outcome for each domain is given in the following table. It is fixed by the
RTL, and in every row the transfer is carried out once.

============ ================================== ==========================================
Domain       Access in the first cycle          Outcome
============ ================================== ==========================================
rx_clk[n]    a frame whose preamble starts in   Received like any other frame. It is
             the first rx_clk cycle             accepted and counted in ``rx_frames``, and
                                                its first record sets the expected
                                                sequence number, because the reset cleared
                                                the sequence state. The venue is in DRAIN
                                                or PURGE after the port reset, so the
                                                merge drops the records.
clk_eng      an op offered to an engine         No op is offered in the first 64 clk_eng
                                                cycles. The first op reaches the engines
                                                nine cycles after the release. It is a
                                                refresh READ with merge sequence number 0,
                                                and the CLEAR sweep follows it.
clk_sram     an SRAM request offered by an      Held at the request crossing and taken in
             engine                             the fourth clk_eng cycle. It is carried
                                                out after the initialization of the
                                                specification, section 5.4. A checked
                                                update among them reads the zeroed word
                                                and is counted in ``sram_mismatch``.
clk_tx       a delta offered to a publish FIFO  No delta is offered in the first 64
                                                clk_eng cycles, because the reset has
                                                marked every instrument of the port. The
                                                first delta is taken 0.76 us after the
                                                release.
clk_host     a command byte waiting in the      Read from the fourth clk_host cycle on,
             bridge (RXF# low)                  and the command is carried out and
                                                answered as usual.
============ ================================== ==========================================

No pin or register resets clk_host alone, because ``DOMAIN_RESET`` has no bit
for it. The clk_host row holds for every release of that domain, the one
after the reset pin included.

7 Requests that meet on one address or resource
===============================================

This section gives the outcome wherever two requests can meet on one
address, table, venue or unit, or states that their order is free. The
outcomes were read in the RTL of commit 2339c71, except the engine's own
rules for two ops on one ladder and for a CORRECT, which are those of the
specification, section 4, and are shown by the scenarios named. The basis
column names the top-level scenarios that show an outcome, or gives *RTL*
where no scenario is aimed at the case. The scenarios were run on commit
d68bc28, whose changes to the register crossing, the feed FIFO and venue
control were not read against these rows. Scenario tb_extra_collisions runs
outside the short set (``make tb-extra``).

7.1 Data path
-------------

The outcomes inside the data path are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 56 14

   * - Case
     - Outcome
     - Basis
   * - Two ops on one ladder
     - Applied in merge order. The second op reads the ladder only after the
       first has written it, so its result includes the first. Ops on
       different ladders overlap in the engine, and the completions still
       leave the delta unit in merge order.
     - every scenario
   * - Two SRAM requests on one address
     - Completed in the order they were issued. A read after a write still in
       the controller takes the written value. Requests to different
       addresses are in free order.
     - RTL
   * - A PURGE against live updates of other venues
     - Ordered by merge sequence number on each ladder. The PURGE subtracts
       only the words of its venue from slots whose map bit is set, so the
       aggregate after both is the same in either order. The SRAM words of
       other venues are at other addresses, and their requests interleave
       freely with the purge reads.
     - tb_purge, tb_long_purge_*
   * - A CORRECT against slot reuse
     - A CORRECT whose slot has been freed or reused since its request
       carries an old generation and is dropped and counted in
       ``engine_correct_stale``. One whose generation matches while its slot
       group's epoch does not, or that 16 or more epoch rises of its engine
       have passed, is dropped and counted in ``engine_correct_unsure``, and
       the book is cleared as after an uncorrectable word but with no SRAM
       rewrite (specification, sections 4.4 and 5.3). Otherwise it is added
       to the level. The outcome depends only on the merge order of the ops.
     - tb_correct_wrap
   * - A FENCE against requests of other venues
     - The controller takes each engine's requests in order and returns
       their results in issue order. The FENCE therefore completes after
       every request that its engine issued before it, of any venue, and
       before every request that its engine issues after it. Requests of the
       other engine and purge reads interleave with it in free order. The
       draining venue issues no request after its FENCE.
     - RTL
   * - A host READ against updates
     - The READ takes a merge sequence number and returns the top ten after
       every op with a lower number and before any with a higher one.
     - tb_bridge
   * - A host READ during a purge sweep
     - The merge does not take the READ while it is held by a PURGE group, a
       refresh READ pair or the two ops of a CLEAR or FENCE pair, and it
       takes internal ops and refresh READs first. The READ is therefore
       numbered between two groups and returns the ladder at that number,
       without the purged venue on the instruments that the sweep has
       passed and with it on those still ahead.
     - tb_extra_collisions
   * - An uncorrectable word during a sweep
     - The sweep ends, words of reads already issued are discarded, every
       ladder is cleared, and the SRAM is written to 0 as at initialization.
       Every venue that is not OUT goes to WAIT_SNAPSHOT, or to OUT when its
       enable is clear.
     - tb_venue_sram, tb_venue_sram_refresh, tb_venue_sram_refresh_late
   * - An unsure CORRECT during a sweep
     - As an uncorrectable word, except that the SRAM keeps its words. A
       second unsure CORRECT already past venue control restarts the CLEAR
       sweep from instrument 0.
     - RTL
   * - An engine reset during a publish frame
     - The publish FIFO is emptied, and the frame being sent runs to its
       length without data and ends with a bad FCS, so no consumer applies
       it. Every instrument is then refreshed.
     - RTL

7.2 Venue enable
----------------

A write of ``VENUE_ENABLE`` reaches venue control within 4 clk_eng cycles
(section 6.4). Each bit crosses on its own, so a write that changes several
enables can reach the venues in different cycles, and each venue acts on its
own bit. The outcome of a change in each venue state is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 16 36 30 14

   * - State
     - Enable cleared
     - Enable set
     - Basis
   * - OUT
     - No change.
     - WAIT_SNAPSHOT in the next cycle.
     - tb_venue_states
   * - WAIT_SNAPSHOT
     - OUT in the next cycle. A SNAPSHOT_BEGIN of the same cycle is dropped
       and not counted.
     - No change.
     - tb_venue_states
   * - SNAPSHOT, LIVE
     - DRAIN with a FENCE pair, then PURGE. The venue joins the sweep and
       leaves PURGE as below.
     - No change.
     - tb_venue_states
   * - DRAIN, PURGE
     - No change. The purge runs to its end.
     - No change. The purge runs to its end.
     - tb_venue_states, tb_extra_collisions (set in DRAIN not run)
   * - leaving PURGE
     - OUT.
     - WAIT_SNAPSHOT.
     - tb_venue_states, tb_extra_collisions
   * - behind a CLEAR sweep
     - OUT in the next cycle. ``VENUE_STATE`` then reads OUT.
     - WAIT_SNAPSHOT. ``VENUE_STATE`` reads PURGE until the sweep ends.
     - RTL

A venue leaves PURGE with the enable it sees in the cycle after its last
PURGE op has passed the merge, so an enable cleared in LIVE and set again
before then sends the venue to WAIT_SNAPSHOT, and one set and cleared again
sends it to OUT. During an engine reset every venue is OUT, and every
enabled venue is WAIT_SNAPSHOT a few cycles after the release.

7.3 Faults and markers
----------------------

Faults and markers that meet on one venue or in one sweep have the outcomes
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 56 14

   * - Case
     - Outcome
     - Basis
   * - Two venues faulted in one cycle
     - Both enter DRAIN in that cycle, and their FENCE pairs are issued one
       after the other, the lower venue first. The venue whose FENCE
       completes first starts the sweep, and the other joins it a few cycles
       later at the next instrument of each cursor. The instruments that the
       sweep has already passed, which can include the first instrument of a
       port, are visited for the joining venue in its own pass after its
       round, so its purge takes about one sweep length however close the
       faults were. The figures of one run are given below this table.
     - tb_extra_collisions
   * - Two venues faulting in one sweep
     - Each venue drains and sends its own FENCE. A venue that reaches PURGE
       while a sweep runs joins it at the next instrument of each cursor,
       and the sweep wraps round to visit the instruments it had passed for
       that venue only. At each instrument the PURGE pairs of all member
       venues form one group, which holds the merge, so they take adjacent
       merge sequence numbers unless a held CORRECT is issued inside the
       group (specification, section 6.1). Each venue leaves PURGE after its
       own last PURGE op.
     - tb_long_purge_join, tb_reset_rx_join, tb_extra_collisions
   * - A marker and a fault in the same cycle
     - Venue control takes one marker per cycle, so a GAP or LIMIT marker
       never meets another marker. A port_fault, host fault or SRAM mismatch
       in the cycle of a SNAPSHOT_BEGIN acts as if it came first. A venue in
       WAIT_SNAPSHOT with port_fault ignores the snapshot and counts it, and
       one with a host fault or mismatch latches the fault and enters
       SNAPSHOT. A venue in SNAPSHOT or LIVE goes to DRAIN, as the marker
       alone would send it. A fault in the cycle of a SNAPSHOT_END sends a
       venue in SNAPSHOT to DRAIN.
     - RTL
   * - A SNAPSHOT_BEGIN during a purge
     - A venue in DRAIN or PURGE, or behind a CLEAR sweep, ignores the
       marker, counts it in ``venue_snapshot_ignored`` and sets its
       snapshot-ignored bit. The feed handler must send the snapshot again
       once ``VENUE_STATE`` reads WAIT_SNAPSHOT.
     - tb_venue_states
   * - A ``VENUE_FAULT`` write while clk_eng is in reset
     - Answered ``STATUS_OK`` by the host block and lost, because the fault
       pulse is not passed on while clk_eng is in reset or for a few cycles
       after its release. The reset has already sent the venue to
       WAIT_SNAPSHOT or OUT.
     - RTL

The figures of one run are given in the following table. In
tb_extra_collisions, with light traffic, venues 3 and 4 were faulted by one
write and met venue control in the same cycle. Venue 3 started the sweep and
venue 4 joined it at instrument 1, so venue 4 was purged from instrument 0
only at the end of the sweep (``make tb-extra``, commit d68bc28).

============================== =============== ===============
Figure                         Venue 3         Venue 4
============================== =============== ===============
first PURGE op after fault     1.9 us          3.4 us
last refresh after fault       61.6 us         945.9 us
sides refreshed                64              64
============================== =============== ===============

Under full traffic a sweep of two venues takes about 1 ms, and the
joining venue misses the 1 ms of the requirements (Long Runs of the Traffic
Models, section 6). Those runs are listed misses.

7.4 Tables and registers
------------------------

Register accesses that meet traffic, or each other, on one table or register
have the outcomes given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 56 14

   * - Case
     - Outcome
     - Basis
   * - A cost-table write against traffic of that venue
     - Accepted while the venue is OUT or WAIT_SNAPSHOT, when none of its
       records reach the adjust, and used by every later record of the
       venue. Refused with ``STATUS_STATE`` and without effect in SNAPSHOT,
       LIVE, DRAIN and PURGE. The state is taken as the write reaches the
       merge, and a write accepted in the cycle before a SNAPSHOT_BEGIN
       takes effect still lands before the venue's next record reads its
       cost.
     - tb_bridge, tb_extra_collisions
   * - A cost-table write behind a CLEAR sweep
     - Accepted, although ``VENUE_STATE`` reads PURGE, because the venue is
       WAIT_SNAPSHOT underneath (specification, section 6). The new cost is
       used from the venue's snapshot on.
     - tb_extra_collisions
   * - A cost-table write as a CLEAR sweep starts
     - An uncorrectable word, an unsure CORRECT or an SRAM reset sends a
       venue in SNAPSHOT or LIVE to WAIT_SNAPSHOT at once, while a few of its
       records can still be between the merge choice and the cost select. A
       write accepted in those cycles moves each of them by either cost, and
       the CLEAR sweep that follows removes them from the ladders.
     - RTL
   * - A cost-table read against traffic
     - Answered in every venue state. The read takes its venue's cost RAM
       read port for one cycle, and the venue's next record waits that
       cycle.
     - tb_bridge
   * - A port-table change against queued deltas
     - Every delta of the instrument queued for the old port leaves there
       first, sent or dropped by conflation, and the old port then sends a
       CLEAR of each side. The new port starts with a refresh of both sides,
       which replaces the deltas produced meanwhile. A second change before
       the move is done takes the table value at the time of the move, and
       the clears and the refresh are sent even if the table was set back.
     - tb_bridge
   * - A port-table change during a purge sweep
     - The sweep keeps the copy of the table taken at its start, so it
       visits the instrument in the old port's turn and paces it by the old
       port's ``refresh_room``. The delta unit moves the instrument as in the
       specification, section 7.5, even while the sweep holds it. The
       PURGE_LAST pair then makes its refresh on the new port if the old
       port's framer has read the two CLEAR deltas and the new port's
       refresh queue has room. Otherwise it marks the instrument, whose
       refresh is requested after the sweep has ended, and until then the
       new port sends nothing of it.
     - tb_extra_collisions
   * - A port-table change during a CLEAR sweep
     - The CLEAR sweep reads the live table, so each CLEAR pair waits for the
       room of the port that the table gives when the pair is issued. The
       move is made by the delta unit as in any other state.
     - RTL
   * - Two host READs
     - The second ``HOST_READ`` write is refused with ``STATUS_STATE`` while
       the first is busy.
     - tb_bridge
   * - A read of the host READ results during a READ
     - The ten ranks are written one per cycle as the READ completes, so
       results read while ``HOST_READ_STATUS`` shows busy can mix ranks of
       two READs.
     - RTL
   * - A counter read while it counts
     - Every counter is read in its own domain in one cycle, so a read
       returns all 32 bits of one value. ``engine_depth_drop``,
       ``engine_correct_stale`` and ``engine_correct_unsure`` are sums of
       both engines registered one cycle late. No counter is cleared by a
       read, and only its domain's reset clears it. Each word of a burst
       read is taken by its own access, so a burst is not a snapshot, and
       counters that one frame or op adds to, such as ``rx_frames`` and
       ``rx_records``, can be read on either side of it.
     - RTL
   * - A ``VENUE_STATUS`` clear against a new fault
     - A fault in the cycle of the clearing write keeps its bit (section
       6.5). A fault that arrives between the host's read of the register
       and its clearing write is cleared with the bit and is not seen,
       except that a port_fault still present sets the bit again.
     - RTL
   * - A value held in two registers
     - ``FEED_MAC_HI`` and ``FEED_MAC_LO``, and each pair of publish MAC
       registers, are written by two accesses, and no pair is written at
       once. A feed frame checked between the two writes is filtered against
       one old and one new half, and a publish frame that starts between
       them carries such an address.
     - RTL
   * - A ``HIGH_WATER`` write against traffic
     - Used within three cycles. An instrument is marked against the new
       mark from then on, and a higher mark unmarks none.
     - RTL

7.5 Resets and the bridge
-------------------------

Resets and register accesses that meet in the bridge or in one domain have
the outcomes given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 56 14

   * - Case
     - Outcome
     - Basis
   * - Bridge commands back to back
     - Carried out in order, one access at a time, and answered in order. A
       read after a write of the same register returns the written value.
     - tb_bridge
   * - A register access to a domain in reset
     - Answered ``STATUS_TIMEOUT`` within two clk_host cycles, with no effect.
     - tb_reset_*
   * - An access right behind a ``DOMAIN_RESET`` of its domain
     - The ``DOMAIN_RESET`` write is answered by the host block before the
       reset starts, and ``RESET_STATUS`` follows the reset two to three
       clk_host cycles late. An access sent right behind the write is
       therefore carried out before the reset, refused with
       ``STATUS_TIMEOUT`` at once, or cut by the reset and answered
       ``STATUS_TIMEOUT`` with its effect unknown. Once the domain answers
       ``STATUS_OK`` again, it answers every later access, and each register
       reads its value after the reset.
     - tb_reset_eng, tb_reset_rx
   * - A register access to a domain with a stopped clock
     - Answered ``STATUS_TIMEOUT`` after 1,024 clk_host cycles. The access
       stays pending and takes effect when the clock runs again. Later
       accesses to that domain wait for it and are answered
       ``STATUS_TIMEOUT`` without effect until it has been answered. A host
       reset while the clock is stopped drops the pending access, and no
       access of any kind follows when the clock returns.
     - tb_bridge, tb_reset_host_clock
   * - A host reset during a register access
     - An access that its domain had started before it saw the reset
       completes with the address, data and direction it was sent with, and
       its answer is discarded. A request that the domain had not started is
       dropped and reaches no register. The next command after the reset is
       answered as usual.
     - tb_reset_host_request
   * - A ``DOMAIN_RESET`` of a domain whose clock is stopped, with an access
       pending there
     - The reset starts only when the clock runs again, and until then
       ``RESET_STATUS`` does not show it. When the clock runs, the reset is
       asserted in the cycle in which the crossing offers the pending
       access, so the access is lost, even at a register that the reset
       keeps (a feed filter keeps its old value).
     - tb_extra_collisions
   * - Several domains in one ``DOMAIN_RESET`` write
     - Each domain whose bit is set is reset for 16 cycles of its own clock,
       from within one clk_host and 4 of its own cycles of the write, so the
       resets overlap without starting together. Their effects combine,
       and no scenario resets two domains with one write.
     - RTL
   * - A ``DOMAIN_RESET`` of a domain already in a ``DOMAIN_RESET``
     - Restarts its 16 cycles, because the stretch counter is loaded again
       by the new request. A request during the board reset or a loss of
       PLL lock is lost.
     - RTL
   * - A ``DOMAIN_RESET`` during a purge
     - A port reset faults its venue. A venue in DRAIN or PURGE only latches
       the fault, a LIVE venue drains and joins the sweep, and the sweep goes
       on. An engine reset aborts the sweep through a handshake with the SRAM
       controller and clears every ladder. An SRAM reset is handled as an
       uncorrectable word. After either, every enabled venue is
       WAIT_SNAPSHOT and every other venue OUT. A transmit reset leaves the
       sweep running and refreshes every instrument. A host reset clears the
       enables, and a purging venue finishes the sweep and goes OUT.
     - tb_reset_rx, tb_reset_rx_join, tb_reset_eng, tb_reset_sram,
       tb_reset_tx, tb_reset_host
   * - A host READ against an engine reset
     - The READ is lost and ``HOST_READ_STATUS`` reads 0. The result
       registers are not cleared and keep the last results until the next
       READ completes.
     - RTL

7.6 PHY management
------------------

The management master serves one command at a time. The outcomes where
requests meet on it are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 56 14

   * - Case
     - Outcome
     - Basis
   * - An MDIO command while a frame runs
     - The write of ``MDIO_COMMAND`` is refused with ``STATUS_STATE`` and has
       no effect. The running frame completes and its result is kept.
     - tb_mdio
   * - A ``PHY_RESET`` write during a frame
     - The frame runs to its end. A PHY held in reset does not answer, so a
       read returns 0xFFFF with the turnaround error set (section 8.2).
     - RTL

8 PHY management
================

8.1 Design
----------

A clause 22 management master drives MDC and MDIO for the host, and a
register bit holds the PHY reset. The master runs on clk_host beside its
registers in the host block, so a command and its busy rule need no clock
crossing. It is used only by the host, which can reach it only while clk_host
runs. MDC is clk_host divided by 32.

8.2 Registers
-------------

The registers are in the host block (specification, section 9.3). Their
fields are given in the following table.

================== ======= ====== ================== ==========================================================
Register           Address Bits   Field              Meaning
================== ======= ====== ================== ==========================================================
``PHY_RESET``      0x0010  0      reset              1 holds phy_reset_n low
``MDIO_COMMAND``   0x0011  31     read               1 read, 0 write
                           28:24  PHY address
                           20:16  register address
                           15:0   write data         ignored by a read
``MDIO_STATUS``    0x0012  0      busy               set from the accepted command until its frame has ended
                           1      turnaround error   MDIO was high in the second turnaround bit of the read
                           31:16  read data          data of the read, valid while busy is clear
================== ======= ====== ================== ==========================================================

Bits not listed read 0 and are ignored on write. ``MDIO_COMMAND`` reads the
last accepted command. Read data and the turnaround error are cleared when a
command is accepted, so both read 0 after a write frame. After a read of an
address where no PHY answers, the turnaround error is set and the read data
is 0xFFFF from the pull-up.

8.3 Sequence
------------

A management access takes the following steps:

1. The host writes ``MDIO_COMMAND``. The write is answered ``STATUS_OK`` and
   busy is set.
2. The master sends 32 ones, the start bits 01, the opcode (10 read, 01
   write), the PHY address and the register address, each most significant
   bit first. A write continues with the turnaround 10 and the 16 data bits.
   A read releases MDIO for the turnaround and the data, and the PHY drives
   0 in the second turnaround bit and then the data.
3. One more bit time follows with MDC low and MDIO released, and busy is
   cleared 2,082 clk_host cycles (34.7 us) after the write.
4. The host reads ``MDIO_STATUS`` until busy is clear, and then takes the
   read data and the turnaround error.

A write of ``MDIO_COMMAND`` while busy is set is refused with
``STATUS_STATE`` and has no effect, and the frame in progress completes.
Busy is set from the cycle after an accepted write, so a second write can
never slip in before the frame starts.

8.4 Timing
----------

MDC and MDIO are driven by fabric flops on clk_host, so the two pins move on
the same clock edge. The timing at the pins is given in the following table.

=================================== ================================================
Figure                              Value
=================================== ================================================
MDC frequency                       1.875 MHz, 533.3 ns period, 266.7 ns high and low
MDIO from the appliance             changes with the falling edge of MDC
MDIO setup and hold at the PHY      266.7 ns less the skew of the two pins, against
                                    10 ns required
MDIO sampled by the appliance       one clk_host cycle (16.7 ns) before MDC rises
PHY output delay allowed            up to 516 ns after the rising edge, less board
                                    delays, against 300 ns in clause 22
=================================== ================================================

The read data is therefore sampled more than 200 ns after the latest time a
clause 22 PHY may change it, and 16.7 ns before the earliest.

8.5 PHY reset
-------------

phy_reset_n is driven by a clk_tx flop. It is low while the board reset holds
clk_tx in reset (reset_n low or the PLL not locked) and while ``PHY_RESET``
bit 0 is set, and high one clk_tx cycle after both have cleared. The
register bit reaches clk_tx through a two-flop synchronizer, so the pin
follows a write within 4 clk_tx cycles. A ``DOMAIN_RESET`` of clk_tx does not
change phy_reset_n. The host must hold the bit for the reset time that its
PHYs need. The reset is shared by all eight PHYs, so while it is held every
feed link is down and every enabled venue is faulted (section 3.3).

8.6 Resets
----------

A reset of clk_host, which only the board reset causes, sets MDC low and
releases MDIO at once, clears ``PHY_RESET``, ``MDIO_COMMAND`` and
``MDIO_STATUS``, and ends a frame in progress where it is. The PHY sees an
incomplete frame, and the preamble of the next frame resynchronizes it. The
first command after the reset is carried out normally. If clk_host stops
while the bridge is reconfigured, a frame in progress pauses with MDC and
MDIO held, and resumes when the clock runs again.
