.. ===========================================================================
.. interface.rst
.. Ports, word formats, packets and registers
.. ===========================================================================

==========================================
bampton-esp Image: Interface Specification
==========================================

1. Sensor Link
==============

1.1 Electrical
--------------

Each head drives four LVDS data lanes and one forwarded clock pair. The
forwarded clock runs at 250 MHz and every lane carries 500 Mb/s, so data is
double data rate against the clock. The receiver captures each lane with an
IDDRX2F cell clocked from ECLKSYNCB (250 MHz edge clock) and CLKDIVF (divide
by 2, 125 MHz), which gives four bits per lane per rx cycle. The four lanes
carry the same word boundary. Lane-to-lane skew at the pins is assumed to be
under 0.25 UI (board budget, assumed figure).

1.2 Word striping
-----------------

A 32-bit word is sent as one byte on each lane, most significant bit first.
The following table gives the lane assignment.

==== ============
Lane Word bits
==== ============
0    31 down to 24
1    23 down to 16
2    15 down to 8
3    7 down to 0
==== ============

A word therefore occupies two rx cycles. The receiver finds the word
boundary by trying all eight bit offsets of the byte on lane 0 (the same
offset is used on every lane).

1.3 Event word
--------------

Bit 31 distinguishes event words (0) from time words (1). The event word
carries the pixel address, polarity, the low seven bits of the event time
and a 6-bit check field.

======= ======== ===================================================
Bits    Field    Meaning
======= ======== ===================================================
31      type     0
30      pol      Polarity, 1 = ON (brightness increase)
29:21   x        Column, 0 to 319
20:13   y        Row, 0 to 239
12:6    tlow     Event time in microseconds, modulo 128
5:0     check    CRC-6 over bits 31:6, polynomial x^6 + x + 1, initial
                 value 0, no final inversion, bit 31 shifted in first
======= ======== ===================================================

1.4 Time word
-------------

======= ======== ===================================================
Bits    Field    Meaning
======= ======== ===================================================
31      type     1
30:28   pattern  3'b010
27:8    time     Sensor time in microseconds, modulo 2^20
7:0     check    CRC-8 over bits 31:8, polynomial x^8 + x^2 + x + 1,
                 initial value 0, no final inversion, bit 31 first
======= ======== ===================================================

The sensor sends a time word at least every 64 us and sends a time word
whenever it has no event to send, so idle word slots carry the current
time. Event times never decrease, and every event time lies between the
preceding time word's time and that time plus 64 us.

1.5 Word checks and time extension
----------------------------------

A word is valid only if its check field matches. A valid event word
additionally must have x below 320 and y below 240, and its extended time
must be at least the previous event's time and at most the last time
word's time plus 64 us. The extended time is the last time word's time
plus ((tlow - last_time[6:0]) mod 128). A time word whose time is earlier
than the previous time word's time, or more than 64 us later, is invalid.
Every invalid word is dropped and counted (bad word count).

1.6 Lock, loss and join
-----------------------

While hunting, the receiver tests every bit offset for a time word that
passes its check. A candidate offset is confirmed by the next time word at
the same offset that passes its check and lies 0 to 64 us after the
candidate, with every word between them passing its checks. The receiver
then locks and emits a JOIN mark carrying the confirming word's time.
Events between candidate and confirmation are dropped and counted as
resync loss.

While locked, the receiver declares word sync lost when 4 of the last 16
words are invalid. A lost clock is detected in the core domain when the rx
clock presence toggle has not changed for 64 core cycles. On either loss
the core delivers every token already in the rx FIFO and then emits a LOST
mark. The rx domain is held in reset while its clock is absent and released
when toggles are seen again. The receiver also emits a JOIN mark on the
first valid time word after its FIFO leaves reset, without hunting again if
lock was kept.

2. Core Token Stream
====================

Within the core domain every per-head unit passes one token per cycle at
most. Only the filter input (the rx FIFO read side) can be stalled. From
the filter output to the coder there is no back-pressure. A token holds the
following fields, 46 bits in all, to which the filter's output adds the
fresh count.

======= ========== ====================================================
Width   Field      Meaning
======= ========== ====================================================
6       kind       Kind code (table below)
20      time       Sensor time in us (EVENT: event time, TIME and COMMIT:
                   time word, JOIN: absolute join time, LOST: last known
                   time)
9       x          EVENT: column. Marks: time[19:11]
8       y          EVENT: row. Marks: time[10:3]
1       pol        EVENT: polarity. Marks: time[2]
2       check      Bit 1: even parity of time. Bit 0: even parity of x,
                   y and pol
4       fresh      Filter output to flicker input only, EVENT only: the
                   event's count of fresh neighbours, 0 to 8, against
                   which the filter decided (Functional Specification,
                   section 5.1). Not covered by the check bits.
======= ========== ====================================================

The kinds are coded as follows. JOIN, LOST and COMMIT are called marks,
because each acts on long-lived state. Every two codes differ in at least
two bits, and each mark differs from every other code in at least three.

====== ======== ==========================================================
Code   Kind     Meaning
====== ======== ==========================================================
000000 EVENT    One sensor event
000011 TIME     Sensor time advance
011100 COMMIT   A TIME token at which the head's staged registers commit.
                The filter turns the TIME token that takes the commit into
                a COMMIT.
101101 LOST     The head lost its clock or word sync
110110 JOIN     The head joined, and sensor time restarts at time
====== ======== ==========================================================

The check bits are formed from the word that the rx FIFO's SEC-DED decoder
delivers, and travel with the token to the coder. Every unit that writes
state from a token checks it first (Functional Specification, section
12.4):

- An EVENT or TIME token is taken only when its kind is exactly a code and
  both check bits hold.
- A mark is taken as the mark whose code lies within one bit of its kind.
  When its time parity fails and its address parity holds, its time is
  rebuilt as {x, y, pol, time[1:0]}. It is lost only when both parities
  fail.
- At the filter input, a TIME token whose advance (time minus the last
  TIME, COMMIT or JOIN time, modulo 2^20) is 256 us or more is rejected. A
  negative advance is one of these. A JOIN restarts the reference, and the
  first TIME token after a core reset is not tested.

A token that fails is dropped and counted in DROP_TOKEN.

The filter tick of a token is time[13:5] (32 us, 9 bits). The flicker tick
is time[14:5] (32 us, 10 bits). The flicker detector takes its reference
place by the fresh count (Functional Specification, section 7.1). Tokens
other than EVENT carry an undefined fresh count, which no unit uses.

3. Downlink
===========

3.1 Electrical
--------------

The downlink sends two LVDS data lanes and an LVDS clock from ODDRX1F cells
on the 100 MHz link clock. Each lane carries 200 Mb/s. The clock output is
driven by an ODDRX1F with D0 = 1 and D1 = 0, so its rising edge coincides
with the first bit of each pair (edge aligned). Lane 0 carries the high
nibble and lane 1 the low nibble of each byte, most significant bit first,
so one byte takes two link cycles. Between frames both lanes carry zero.

3.2 Frame
---------

Every frame is the 32-bit sync word 0x1ACFFC1D followed by one packet.
A packet is a 12-byte header, a body and a CRC-32. All fields are big
endian.

======= ======= ========================================================
Offset  Bytes   Field
======= ======= ========================================================
0       1       kind[7:4], head[3:0] (0 = A, 1 = B, 0 for non-event kinds)
1       1       Sequence number, per kind and head, modulo 256
2       2       Body length in bytes
4       2       Event count (event packets), 0 otherwise
6       2       Flags (see below)
8       4       Time: base time in us (bits 19:0) for event packets,
                commit or report time for other kinds
12      n       Body
12+n    4       CRC-32 (IEEE 802.3, reflected, initial 0xFFFFFFFF, final
                inversion) over the header and body, most significant
                byte first
======= ======= ========================================================

The kinds are listed in the following table.

==== =================================================================
Kind Packet
==== =================================================================
1    Event packet (from the coder, through the ring)
2    Telemetry (status and counters)
3    Error report
4    Register read response
==== =================================================================

Event packet flags: bit 0 first packet after a JOIN, bit 1 closed by LOST,
bit 2 closed at the size limit, bit 3 closed at the flush limit. The body
limit of an event packet is 240 bytes, so a packet is at most 256 bytes.

3.3 Event codes
---------------

The first event of every packet is coded absolute (ABS) at the packet's
base time, and every later event is coded against the previous event of
the same packet. The codes are byte aligned.

======= ====== ==========================================================
Code    Bytes  Bits
======= ====== ==========================================================
SHORT   2      15 = 0, 14 = pol, 13:10 = dt (0 to 15 us), 9:5 = dx
               (signed, -16 to 15), 4:0 = dy (signed, -16 to 15)
RUN     1      7:6 = 2'b10, 5:0 = n - 1: n more events at x + 1, x + 2,
               ... of the previous event, same y, time and polarity
ABS     5      39:37 = 3'b110, 36 = pol, 35:27 = x, 26:19 = y, 18:0 = dt
               in us since the previous event (0 for the first event)
======= ====== ==========================================================

An event extends the pending run when it has the previous event's y, time
and polarity and x one higher. A run holds 1 to 64 events and its byte is
reserved in the body when the run starts. An event that would extend a run
starts a new run when none is pending or the pending one holds 64 events.
Any other event is coded as SHORT when dt, dx and dy fit and as ABS when
they do not. An event whose code (or run byte) would take the body past 240 bytes
closes the packet first and opens the next one.

A packet closes at the size limit, at a LOST mark, and when a token
arrives whose time is at least the packet's base time plus the flush
limit (48 us). The token is checked before it is coded.

3.4 Telemetry, error report and read response bodies
-----------------------------------------------------

The telemetry body is 41 registers of the register map, one 32-bit word
each (164 bytes), in the following order: STATUS, UP_BAD to ERR_LOST
(0x000C to 0x0030), and then for head A and head B COMMIT and ACCEPTED to
DROP_TOKEN (offsets 0x18 and 0x40 to 0x74). A telemetry frame is therefore
4 + 12 + 164 + 4 = 184 bytes long. The error report body is 8 bytes: head,
RAM identifier, word address (16 bits), error type (1 corrected,
2 uncorrectable), 0, and the count of reports lost to a full queue
(16 bits). Only types 1 and 2 reach the link. The read response body is
8 bytes: uplink sequence number, status (0 done, 1 unmapped or unaligned
address), address (16 bits) and data (32 bits).

4. Uplink
=========

The uplink is one LVDS data pair and one forwarded clock pair at 50 MHz.
Data is sampled on the rising edge, most significant bit first, and the
line idles at zero. A frame is 96 bits.

======= ========================================================
Bits    Field
======= ========================================================
16      Sync 0xEB90
8       Sequence number
8       Operation: 0x01 write, 0x02 read, 0x03 domain reset
16      Register address
32      Data
16      CRC-16 (polynomial 0x1021, initial 0xFFFF, no inversion)
        over sequence number to data
======= ========================================================

A frame whose CRC fails, or whose operation is unknown, is dropped and
counted. The domain reset operation takes a bit mask in data: bit 0 rx_a,
bit 1 rx_b, bit 2 core, bit 3 hram, bit 4 link, bit 5 up.

5. Packet FIFO Word
===================

Every packet stream between clock domains (coder to ring, ring to link,
telemetry to link) moves in words of up to seven bytes.

======= ======== ====================================================
Bits    Field    Meaning
======= ======== ====================================================
55:0    data     Bytes in stream order, first byte in 55:48
58:56   count    Valid bytes minus one (only less than 6 with eop)
59      eop      Last word of the packet
60      sop      First word of the packet
======= ======== ====================================================

The FIFO stores each word with eight SEC-DED check bits in a 72-bit EBR
word.

6. HyperRAM Ring Format
=======================

The ring stores packets in 16-byte units. Each unit is stored as two 8-byte
halves, each followed by one SEC-DED check byte of a (72,64) code, so a unit
occupies 18 bytes (nine 16-bit HyperRAM words). Unit u starts at HyperRAM
word address 9u, and the 64 Mbit part holds 466,033 units. Every packet
starts on a unit boundary and is padded with zero bytes to a whole number of
units, so a packet occupies 1 to 16 units. The write pointer, read pointer
and level count units and move only at packet ends.

7. Register Map
===============

Registers are 32 bits wide at byte addresses in the core domain. Per-head
configuration registers are staged: a write is held and the head's whole
set commits when that head's next TIME token enters the filter, and a
commit waits while an earlier commit of the same head is still in the
pipeline. Global registers take effect at once. Reads of unmapped
addresses, and of addresses that are not a multiple of 4, return status 1
and data 0.

7.1 Global block
----------------

======= =============== ==== =============================================
Address Name            Type Contents
======= =============== ==== =============================================
0x0000  ID              RO   0x45535031
0x0004  STATUS          RO   0 head A joined, 1 head B joined, 2 ring
                             trained, 3 ring full, 4 training failed,
                             15:8 last accepted uplink sequence number
0x0008  TELEM_PERIOD    RW   Telemetry period in units of 1024 core cycles
                             (default 88, about 1 ms), 0 disables
0x000C  UP_BAD          RO   Uplink frames dropped
0x0010  RING_LEVEL      RO   Ring level in units
0x0014  RING_SEC        RO   Ring words corrected
0x0018  RING_DED        RO   Ring words uncorrectable
0x001C  LINK_FRAMES     RO   Frames sent
0x0020  LINK_EVENTS_A   RO   Events sent in head A event packets
0x0024  LINK_EVENTS_B   RO   Events sent in head B event packets
0x0028  RESET_LOSS_A    RO   Head A events in packets lost to a reset of
                             the hram or link domain or to a read flush
0x002C  RESET_LOSS_B    RO   Same for head B
0x0030  ERR_LOST        RO   Error reports of either type lost to a full
                             queue or refused at an intake
======= =============== ==== =============================================

A frame that a link reset cuts counts in LINK_FRAMES, and the events of an
event packet in LINK_EVENTS_A or LINK_EVENTS_B, if its last byte had left
the framer.

7.2 Head blocks
---------------

Head A uses base 0x0100 and head B base 0x0200. Offsets 0x00 to 0x14 are
staged configuration, the rest are read only.

====== =============== ========================================================
Offset Name            Contents
====== =============== ========================================================
0x00   FILT            7:0 W (1 to 255, default 32), 11:8 N (1 to 8, default 1)
0x04   FLICK           0 enable (default 1), 3:1 K, matches to lock (1 to 7,
                       default 3), 7:4 tolerance in ticks (default 2), 17:8
                       burst window and minimum period in ticks (default 16),
                       27:18 maximum period in ticks (default 400)
0x08   RATE_R          15:0 sustained rate in 1/256 event per us
0x0C   RATE_D          19:0 sustained depth in events
0x10   RATE_P          15:0 peak rate in 1/256 event per us
0x14   RATE_DP         10:0 peak depth in events
0x18   COMMIT          19:0 time of the last commit, 31 commit pending
0x40   ACCEPTED        Events entering the filter
0x44   DROP_FILTER     Events failing the correlation filter
0x48   DROP_FLICKER    Events in locked flicker regions
0x4C   DROP_BUDGET     Events without a sustained or peak token
0x50   DROP_FULL       Events in packets that found the packet FIFO full
0x54   DROP_RESYNC     Valid events dropped during lock confirmation
0x58   DROP_RESET      Events lost in the core path to a reset (section 11)
0x5C   CODED           Events written into packets
0x60   BAD_WORDS       Invalid sensor words
0x64   SEC             Corrected single-bit RAM errors
0x68   DED             Uncorrectable RAM errors
0x6C   LOST            LOST marks
0x70   PACKETS         Event packets closed
0x74   DROP_TOKEN      Tokens of any kind dropped by a failed token check or
                       the TIME range rule (section 2), in every unit of the
                       head
====== =============== ========================================================

Rate settings are clamped at the commit to the limits derived in the
specification (R at most 1152, P at most 1984, D at most 600,000 and DP at
most 1024), and a value of zero for W or N is taken as 1. The per-head
defaults are R = 1152, D = 65,536, P = 1984 and DP = 1024.

7.3 Error loss block
--------------------

Each error report source keeps the first uncorrectable report that it
lost and the count of uncorrectable reports lost, in two read-only
registers at 0x0300 + 8s for source s. Both are cleared by a core reset
and are not part of the telemetry body.

====== ============ ============================================================
Offset Name         Contents
====== ============ ============================================================
0x00   ERR_FIRST_s  31 valid, 23:16 RAM identifier, 15:0 word address of the
                    first uncorrectable report lost
0x04   ERR_LOSSES_s 15:0 uncorrectable reports lost, held at 65,535
====== ============ ============================================================

The sources are numbered as in the following table.

====== ===================================== ================================
Source Unit                                  RAM identifiers
====== ===================================== ================================
0, 1   Receiver, head A and B                60
2, 3   Filter, head A and B                  0 to 49
4, 5   Flicker detector, head A and B        50 to 52
6, 7   Coder, head A and B                   54 to 57
8      Ring                                  128 to 132, 136
9      Host command FIFO                     147
10     Host error report queue               146
11     Host counter RAM, pass                148
12     Host link side                        144, 145, 149, 150
13     Host counter RAM, read port           148
====== ===================================== ================================

8. Unit Ports
=============

Every unit's clock and reset appear on its boundary. A reset input named
``rst`` is a 3-bit bus from three synchronizers of the unit's domain. Copy
k of a triplicated register is reset by bit k, and unprotected logic is
reset by the majority of the three. A token port carries the fields of
section 2 as ``<port>_valid``, ``<port>_kind``, ``<port>_time``,
``<port>_x``, ``<port>_y``, ``<port>_pol`` and ``<port>_check``, with
``<port>_valid`` 3 bits wide (below). The filter's output adds
``out_fresh`` and the flicker detector's input adds ``in_fresh``, 4 bits
each. Every unit that checks tokens (the receiver's
core side, filter, flicker detector, rate controller and coder) reports
each token that it drops on a one-cycle output ``cnt_drop_token``.

The per-head configuration bus ``cfg`` is 103 bits wide.

======= ====== =========================================
Bits    Field  Source register
======= ====== =========================================
7:0     W      FILT 7:0
11:8    N      FILT 11:8
12      fl_en  FLICK 0
15:13   K      FLICK 3:1
19:16   tol    FLICK 7:4
29:20   tmin   FLICK 17:8
39:30   pmax   FLICK 27:18
55:40   R      RATE_R
75:56   D      RATE_D
91:76   P      RATE_P
102:92  DP     RATE_DP
======= ====== =========================================

Each unit reports RAM errors in the core domain on the ports of the
following table, one report per cycle at most. Every report carries the
RAM identifier and the address of the word that was read.

============== ===== ========================================================
Port           Bits  Meaning
============== ===== ========================================================
``err_valid``  1     A report in this cycle
``err_ram``    8     RAM identifier (table below)
``err_addr``   16    Word address within that RAM
``err_type``   2     1 corrected, 2 uncorrectable, 0 and 3 a corrected and an
                     uncorrectable report lost upstream
``err_ready``  1     Filter only, input: the host's intake takes reports
``err_high``   1     Filter only, input: the host's queue is above its
                     high-water mark
============== ===== ========================================================

A report of type 0 or 3 stands for one report that found a unit's own
queue full. It is counted like a report of its kind but is not queued. A
type 3 report carries the RAM and address of the first report lost since
that unit's loss count was last zero. The filter sends a report only while
``err_ready`` is set. Every other unit sends its reports unasked.

The RAM identifiers are listed in the following table. Every FIFO reports
the address of its word in the FIFO's own RAM, which is the count of words
read since the FIFO came up, modulo its depth.

===== ============================================ ==========================
Ident RAM                                          Address
===== ============================================ ==========================
0-49  Filter store blocks, class times 5 plus      Block address (9 bits)
      block
50-52 Flicker table                                Region word
54    Coder packet body                            Slot times 64 plus word
55    Coder packet descriptors                     Slot
56    Coder packet FIFO                            FIFO address (10 bits)
57    Coder packet FIFO report queue               Queue address (4 bits)
60    Receiver FIFO                                FIFO address (9 bits)
128   Ring link FIFO                               FIFO address (9 bits)
129   Ring read capture FIFO                       FIFO address (4 bits)
130   Ring HyperRAM report queue                   Queue address (4 bits)
131   Ring capture FIFO report queue               Queue address (4 bits)
132   Ring link FIFO report queue                  Queue address (4 bits)
136   HyperRAM ring                                Ring unit (low 16 bits)
144   Host telemetry FIFO, core to link            FIFO address (9 bits)
145   Host downlink byte buffer                    Buffer address (10 bits)
146   Host error report queue                      Queue address (9 bits)
147   Host command FIFO, up to core                FIFO address (4 bits)
148   Host counter RAM                             Counter slot
149   Host telemetry FIFO report queue             Queue address (4 bits)
150   Host byte buffer report queue                Queue address (4 bits)
===== ============================================ ==========================

RING_SEC and RING_DED count the reports of RAMs 128, 129, 132 and 136.
The head SEC and DED counters count the reports of the head's receiver,
filter, flicker detector and coder, lost reports included.

Every flag that carries a token, a credit or a commit from one unit to
another is a 3-bit port. Bit k is copy k of the flag, a flip-flop of its
own that bit k of the unit's reset clears, and the three bits are equal
except for an upset. The receiving side takes the majority of the three
before any use (Functional Specification, section 12.2). These ports are
listed in the following table.

====== ============= === ==================================================
Unit   Port          Dir Flag
====== ============= === ==================================================
rx     out_valid     out Token on the crossing to filt
rx     out_credit    in  Credit returned by filt
filt   link_valid    in  Token on the crossing from rx
filt   link_credit   out Credit for one token taken
filt   out_valid     out Token to flick
filt   cfg_take      out Commit taken with a TIME token, carried one
                         stage by the top level and voted in front of
                         the host
flick  in_valid      in  Token from filt
flick  out_valid     out Token to rate
rate   in_valid      in  Token from flick
rate   out_valid     out Token to coder
coder  in_valid      in  Token from rate
coder  commit_done   out COMMIT coded, carried and voted as cfg_take
coder  word_valid    out Packet word to the intake FIFO
intake word_valid    in  Packet word from the coder, voted into the
                         triplicated input valid register
ring   link_valid    out Word on the crossing to host
ring   link_credit   in  Credit returned by host
host   ring_valid    in  Word on the crossing from ring
host   ring_credit   out Credit for one word taken
====== ============= === ==================================================

Every output of a unit is driven by a flip-flop (Functional
Specification, section 2.3). A stream between two boxes is carried by a
registered crossing with credit return. The sending unit keeps its
``out_valid`` and data ports, which leave the crossing's registers, and
takes ``out_credit`` in place of ``out_ready``. The receiving unit takes
``link_valid`` and the data and returns ``link_credit``, one pulse per word
that it has taken. The stream ports of the units are given in the
following table.

========================== ====== ===== =====================================
Port                       Dir    Bits  Function
========================== ====== ===== =====================================
rx out_valid, out_kind,    out    3, 46 Token sent on the crossing, one cycle
out_time, out_x, out_y,                 per token
out_pol, out_check
rx out_credit              in     3     One pulse per token that filt took
filt link_valid,           in     3, 46 Token from the crossing
link_kind, link_time,
link_x, link_y, link_pol,
link_check
filt link_credit           out    3     One pulse per token taken
coder word_valid,          out    3, 61 Packet FIFO word (section 5), one
word_data                               cycle per word
coder fifo_level           in     11    Intake FIFO level, registered there
coder fifo_up              in     1     Intake FIFO write side up
coder fifo_loss_add        in     16    Events lost at the intake FIFO, added
                                        to DROP_RESET
coder fifo_report_request  in     1     Toggle, a FIFO read error waits
coder fifo_report_ram,     in     8, 16 Its RAM identifier, read address and
fifo_report_addr,                 2     report type, held until acknowledged
fifo_report_type
coder fifo_report_seen     out    1     Toggle, the error has been reported
ring link_valid, link_data out    3, 61 Link FIFO word on the crossing
ring link_credit           in     3     One pulse per word that host took
ring link_up               out    1     Link FIFO read side up
host ring_valid, ring_data in     3, 61 Link FIFO word from the crossing
host ring_credit           out    3     One pulse per word taken
host ring_up               in     1     Link FIFO read side up
========================== ====== ===== =====================================

The intake FIFO of each head (``ring_intake_fifo``, instances
``g_head[0].u_intake`` and ``g_head[1].u_intake``) is placed in the ring's
box. It takes the coder's words (``word_valid`` 3 bits, ``word_data`` 61
bits) and returns the signals above in the core domain, and it offers
``pkt_valid``, ``pkt_ready``, ``pkt_data`` and ``pkt_up`` to the ring in
the hram domain, which before were coder ports. The coder no longer has
``hram_clk`` and ``hram_rst``.

The following outputs now leave a register one cycle later than the logic
that forms them: the token outputs, counter pulses and commit handshake of
filt (``cfg_take`` and ``cfg_take_time``), flick, rate and coder, the
status, count and error outputs of rx, the configuration and
``cfg_pending`` outputs of host, and the ring's ``pll_phasestep``.

9. Top-Level Ports
==================

The top level is ``top`` in the LFE5U-85F-8BG756C. Differential ports are
named by their true (P) side. Balls and banks are given in the Pin and
Bank Plan.

=========== ===== ====================================================
Port        Dir   Function
=========== ===== ====================================================
osc_clk     in    Board oscillator, 25 MHz (assumed), LVCMOS33
reset_n     in    Board reset, active low, LVCMOS33
ha_clk      in    Head A forwarded clock, 250 MHz, LVDS
ha_d[3:0]   in    Head A lanes, 500 Mb/s, LVDS
hb_clk      in    Head B forwarded clock, LVDS
hb_d[3:0]   in    Head B lanes, LVDS
dl_clk      out   Downlink clock, 100 MHz, LVDS
dl_d[1:0]   out   Downlink lanes, 200 Mb/s, LVDS
ul_clk      in    Uplink clock, 50 MHz, LVDS
ul_d        in    Uplink data, 50 Mb/s, LVDS
hr_ck       out   HyperRAM clock, LVCMOS18
hr_ck_n     out   HyperRAM clock complement, LVCMOS18
hr_cs_n     out   HyperRAM chip select, LVCMOS18
hr_rst_n    out   HyperRAM reset, LVCMOS18
hr_dq[7:0]  inout HyperRAM data, LVCMOS18
hr_rwds     inout HyperRAM read-write data strobe, LVCMOS18
=========== ===== ====================================================

10. Pin and Bank Plan
=====================

The ball, bank and I/O standard of every port, and the rules that they
follow, are given in the Pin and Bank Plan.

11. Counter Ownership and Reset Loss
====================================

Each counter of the register map is kept in the domain where its events
are seen and crossed into the core for reading. Counters that record a
loss caused by a reset (DROP_RESET, RESET_LOSS_A and RESET_LOSS_B) are
cleared only by the board reset, never by the reset of their own domain,
so a domain can count what it discards when it or its peer is reset. The
sums that feed them are kept on the board reset as well, so the losses of
a core reset reach DROP_RESET while the core is still held.

DROP_RESET counts events lost in the core path: events that the receiver
could not write because its FIFO was held in reset or full, and events of a
packet that the coder or its intake FIFO drops because the FIFO was in
reset while the packet was written. RESET_LOSS is the sum of the events of
packets that the ring discards on an hram reset, on a read flush or as a
partial input packet, and the events that the ring pushed toward the link but the link
did not send. The second term is taken only while the link path is quiet,
that is while the ring is untrained or its link FIFO write side is down,
and the framer holds no word, no packet and no frame. Events on their way
to the link are therefore never counted, and a loss of the link path is
added once the path has emptied after the hram or link reset that caused
it: during the hold of a link reset, or after an hram reset once the
framer has sent what it held. A packet
belongs to the coder until the ring has taken its first word and to the
ring from then on, so a packet that sits whole in the packet FIFO when that
FIFO is reset is counted in DROP_RESET by the intake FIFO (Functional
Specification, section 13.2).

With these, the events accepted by the filter equal the events sent plus
every drop counter, across resets of the rx, hram and link domains. A core
reset restarts the core counters, and the identity then holds for events
accepted after it. DROP_TOKEN stays zero unless an upset hits a token. A
token dropped behind the filter input can be an accepted event, and
DROP_TOKEN counts tokens of every kind, so while it is not zero the
identity is a range: the accepted events lie between the events sent plus
the drop counters and that sum plus DROP_TOKEN.
