Specification
=============

The analyzer watches the two directions of four copper taps on eight RGMII
receive ports. Each port turns every good TCP frame into a ten-word
descriptor, and a symmetric hash of the flow key sends it to one of two flow
engines. An engine keeps 16,384 flows, each in a 32-word slot of its own
512K x 36 SRAM, finds a flow through an on-chip index, and turns each
descriptor into one read-modify-write operation on that slot. Operations
classify segments, take round-trip samples with Karn's rule and time
zero-window stalls. Results feed per-port counters, RTT histograms, jitter
sums and a per-flow RTT summary. Closed and idle flows leave as 64-byte
records in UDP frames on the management port, which also carries the
register protocol.

Bits are numbered from 0 at the least significant end. A field ``x[h:l]``
holds bits ``h`` down to ``l``. Sequence numbers, acknowledgments and times
are compared modulo their width as stated where they are used.

Time base
---------

The time base counts ``sys_clk`` cycles (one tick is 8 ns) in a 36-bit
binary counter ``time`` that wraps after 2^36 ticks (549.76 s). A 2-bit
``epoch`` counts restarts of the counter. Every timestamp carried in the
design is 38 bits wide, ``{epoch[1:0], time[35:0]}``.

* At power-on the epoch and the counter are zero.
* The counter restarts from zero, and the epoch increments modulo 4, each
  time the PLL regains lock. Nothing else resets either of them, so a
  ``sys_clk`` domain reset leaves the time base running.
* ``time_valid`` is low while the PLL is out of lock and for 16
  ``sys_clk`` cycles after each restart of the counter.
  A frame whose SFD is seen while the receiving domain sees ``time_valid``
  low is dropped as a dropped descriptor, which also sets the port's loss
  time for the frame's engine.

For two timestamps ``a`` and ``b`` we define ``later(a, b)`` as follows.

* Same epoch: ``(a.time - b.time) mod 2^36`` lies in ``1 .. 2^35 - 1``.
* Different epoch: ``(a.epoch - b.epoch) mod 4`` is 1 or 2.

The time base crosses into every ``rx_clk``, ``mgmt_rx_clk`` and ``eng_clk``
as ``{epoch, gray(time)}`` from a ``sys_clk`` register placed beside each
port group, two synchronizing flops and a pipelined Gray-to-binary
conversion whose latency is the same for every port. ``gray(t) = t xor
(t >> 1)``.

Receive path
------------

The MAC takes RGMII with internal delay on RXC. The rising edge gives
``RXD[3:0]`` as the low nibble and ``RX_CTL`` as RX_DV. The falling edge
gives the high nibble and RX_DV xor RX_ER. Between frames (RX_DV and RX_ER
low) the PHY's in-band status gives ``RXD[0]`` link up, ``RXD[2:1]`` speed
(``10`` is 1000 Mb/s) and ``RXD[3]`` full duplex. The port's link is up only
when the link bit is set and the speed is 1000 Mb/s.

A frame is good when its preamble ends in a valid SFD, it has no RX_ER, its
FCS is correct and its length from destination MAC through FCS is 64 to
1,522 bytes. Bad frames are counted by cause (preamble, fcs, runt, oversize,
rx_er), each also in bad.
The SFD timestamp is the time base value in the ``rx_clk`` cycle in which
the SFD byte is recognised.

The parser accepts Ethernet II with at most one 802.1Q tag (TPID 0x8100),
IPv4 with version 4, IHL of at least 5, MF clear and fragment offset zero,
protocol 6, and a TCP data offset of at least 5. Every other good frame is a
non-TCP frame, counted and given no descriptor. The IPv4 header checksum is
not checked. The parser records the presence and value of the MSS (kind 2)
and window scale (kind 3) options, and the presence of SACK-permitted
(kind 4) and timestamps (kind 8), and reduces a SACK option (kind 5) to
the summary below. Other options are skipped by their length byte. Kinds 0
(end of list) and 1 (no operation) are single bytes, and kind 0 ends option
parsing. An option whose length byte is below 2 or runs past the TCP header
ends option parsing without error. A window scale shift above 14 is taken
as 14 (RFC 7323, section 2.3).

``payload_len = total_length - 4*IHL - 4*data_offset``, taken as 12 bits. A
negative value gives 0 and a value above 4,095 gives 4,095.

A frame whose data offset carries the TCP header past its last byte before
the FCS is a non-TCP frame. A header that runs past the IPv4 total length
but not past that byte is parsed in full from the frame, with payload_len 0.

SACK summary
~~~~~~~~~~~~

A SACK option (RFC 2018) has length 2 + 8n for n = 1 to 4 blocks, each a
32-bit left edge followed by a 32-bit right edge. The parser takes the first
SACK option of a segment wherever it sits among the options, alone or before
or after a timestamps option, and skips a later one by its length. A kind 5
option of any other length, or one that runs past the TCP header, ends
option parsing like any bad length, and none of its blocks is used. The
length is judged at the length byte, before any block arrives. A later
kind 5 option of a bad length ends option parsing too, and the summary of
the first option stays. Four
blocks after a timestamps option need 44 option bytes, more than the 40
that a data offset of 15 allows, so such an option always runs past the
header. Blocks are used only from a segment with the ACK flag and without
RST. The summary of every other segment is zero, because a RST ends the
flow and a segment without the ACK flag has no acknowledgment to compare.

With n blocks (L1, R1) .. (Ln, Rn) and the segment's own acknowledgment
number A, compared modulo 2^32 as in *Classification*, the summary is:

=========== ==================================================================
Field       Value
=========== ==================================================================
sack_blocks n (0 to 4)
dsack       the first block reports a duplicate (RFC 2883, section 4): n >= 1
            and L1 < A, or n >= 2 and L1 >= L2 and R1 <= R2
dsack_len   (R1 - L1) mod 2^32 clamped at 4,095 when dsack is set, else 0
sack_above  some block k has Lk > A, where k runs from 2 when dsack is set
            and from 1 otherwise
=========== ==================================================================

``sack_above`` tells the engine that the receiver holds data beyond a hole,
which a cumulative acknowledgment does not show.

Canonical key
~~~~~~~~~~~~~

IPv4 addresses are taken as 32-bit numbers with the first octet in bits
31:24, and TCP ports as 16-bit numbers. Endpoint A is the endpoint whose
``{ip, port}``, compared as a 48-bit unsigned number, is lower or equal, and
endpoint B is the other. ``dir`` is 0 when the frame was sent by A and 1
when it was sent by B. ``ip_lo``/``port_lo`` belong to A and
``ip_hi``/``port_hi`` to B. Both directions of a flow therefore have the
same key.

Descriptor
~~~~~~~~~~

A descriptor is ten 36-bit words W0..W9 (360 bits). On the port's
``desc_data[359:0]`` bus word Wk occupies bits ``36k+35 .. 36k``. Reserved
bits are written as zero. The fields use 313 bits. The engine fetches W8
and W0..W7 only, so the SACK summary sits in reserved bits of those words
and the descriptor stays ten words. W4[35], W7[35:28], W8[35:34] and all of
W9 are reserved.

==== ======= ===============================================================
Word Bits    Field
==== ======= ===============================================================
W0   31:0    ip_lo
W0   34:32   receive port (0..7)
W0   35      dir
W1   31:0    ip_hi
W1   33:32   SFD timestamp epoch
W1   34      vlan_present
W1   35      ts_present (TCP timestamps option seen)
W2   15:0    port_lo
W2   31:16   port_hi
W2   35:32   window scale value, at most 14 (0 when absent)
W3   31:0    seq
W3   32      wscale_present
W3   33      sack_permitted
W3   34      sack_above
W3   35      dsack
W4   31:0    ack (as sent, whether or not the ACK flag is set)
W4   34:32   sack_blocks
W4   35      reserved
W5   15:0    window (raw, unscaled)
W5   23:16   TCP flags, bit 16 FIN, 17 SYN, 18 RST, 19 PSH, 20 ACK, 21 URG,
             22 ECE, 23 CWR
W5   35:24   payload_len
W6   35:0    SFD time
W7   15:0    MSS (0 when absent)
W7   27:16   VLAN ID (0 when untagged)
W7   35:28   reserved
W8   12:0    bucket (0..4607)
W8   21:13   fingerprint fp (1..511)
W8   33:22   dsack_len
W8   35:34   reserved
W9   35:0    reserved
==== ======= ===============================================================

Flow hash
---------

The hash ``H`` maps the canonical key to 32 bits. It is a fixed sequence of
bijective steps after one XOR fold, so it needs no multiplier. All
arithmetic is modulo 2^32, ``rotl(x, r)`` rotates a 32-bit value left by
``r`` and ``>>`` and ``<<`` are logical shifts within 32 bits::

    x0 = ip_lo ^ rotl(ip_hi, 16) ^ {port_lo, port_hi}
    x1 = x0 ^ (x0 >> 15)
    x2 = x1 + (x1 << 7)
    x3 = x2 ^ (x2 >> 13)
    x4 = x3 + (x3 << 11)
    h  = x4 ^ (x4 >> 16)

In ``{port_lo, port_hi}`` port_lo occupies bits 31:16. The rotations place
the low halves of the two addresses and the two ports so that keys that
differ only in one endpoint's address low half and port never collide in
``x0``, and the later steps are bijective. Test vectors (b2 and check are
defined below):

=============================== ================================= ========== ========== === ====== === ==== =====
Endpoint A                      Endpoint B                        x0         h          eng bucket fp  b2   check
=============================== ================================= ========== ========== === ====== === ==== =====
10.0.0.1:443                    10.0.0.2:51000                    0BB9CD39   F6755408   0   3541   4   3124 A
10.1.2.3:80                     192.168.1.5:40000                 0B545EEB   A38D618D   1   1589   198 3416 F
0.0.0.0:0                       0.0.0.0:0                         00000000   00000000   0   0      1   515  0
255.255.255.254:65535           255.255.255.255:65535             FFFFFFFE   CEB5B1C4   0   4310   226 1263 1
=============================== ================================= ========== ========== === ====== === ==== =====

From ``h`` the port derives:

* ``engine = h[0]``
* ``bucket = (h[31:23] mod 9) * 512 + h[22:14]``, which equals
  ``h[31:14] mod 4608`` and is computed in this split form (an 18-bit value
  modulo 4,608 = 9 x 512). Buckets 0..4095 have 57 of the 2^18 values and
  buckets 4096..4607 have 56, a 1.8% difference.
* ``fp = h[9:1]``, with 0 replaced by 1.

The engine also derives a 4-bit check that is stored in the slot's TAG word.
``c = ip_lo ^ rotl(ip_hi, 5)`` and ``check[i] = c[i] ^ c[i+4] ^ ... ^
c[i+28]`` for i = 0..3.

Other bucket
~~~~~~~~~~~~

Every flow has two candidate buckets, ``b1 = bucket`` and ``b2 = other(b1,
fp)``, where::

    Hf(fp)       = (fp mod 9) * 512 + 2 * (fp mod 256) + 1
    other(b, fp) = (Hf(fp) - b) mod 4608

``Hf`` is odd, lies in 1..4607 and is distinct for every fp in 1..511
(``fp`` and ``fp + 256`` differ in ``fp mod 9``). Because ``Hf`` is odd,
``2b = Hf (mod 4608)`` has no solution, so the two buckets always differ.
``other(other(b, fp), fp) = b``, so an entry found in either bucket knows
its other bucket from its own fingerprint and needs no key. ``fp mod 9`` is
computed from the octal digits of fp (8 = -1 mod 9):
``fp mod 9 = (fp[2:0] - fp[5:3] + fp[8:6]) mod 9``.

Descriptor FIFOs
----------------

Each port has one FIFO per engine, sixteen in all, each a 1,024 x 36
block RAM with the output register (two EBR), written in ``rx_clk`` and
read in ``eng_clk``. Only the 18-bit shape takes two clocks with the output
register, hence the second EBR. A FIFO holds 50 descriptors
(500 words). Its pointers count whole descriptors modulo 100 in a 7-bit
Gray code, in which pointer value ``p`` (0..99) is sent as ``gray(p + 14)``. The
codes for 14..113 form the middle of the 7-bit reflected sequence, which is
symmetric about the centre 63.5 (``gray(i)`` and ``gray(127 - i)`` differ
only in bit 6), so ``gray(113)`` and ``gray(14)`` differ in one bit and the
wrap is a single-bit step like every other. A cyclic Gray code always
has an even length, because every step flips the parity of the code, and a
middle run is symmetric only when its length is even. A pointer that counts
two laps of an n-descriptor FIFO runs through 2n codes, which is even for
every n, so the wrap alone would allow any n up to 51 (510 words). We use
50, one fewer than fits. Word k of descriptor d is at
address ``16 (d mod 50) + k``, so the engine's word select reaches the
address without an adder. Full is ``(w - r) mod 100 = 50`` and empty
is ``w = r``.

The writer accepts a whole descriptor when not full, writes its ten words
and then publishes the new write pointer. A descriptor offered while full is
dropped and counted, and its SFD timestamp becomes the port's loss time for
the FIFO's engine. A frame whose SFD came while the time base was not valid
has no usable timestamp, so it is dropped when its descriptor would have
been offered, and the time of the drop becomes the port's loss time for the
descriptor's engine. The reader presents the
head's ``{epoch, time}`` (taken from W1 and W6) with ``head_valid``, reads
word k of the head two cycles after ``rd_word = k``, and removes the head
with ``pop``. ``flush`` loads the read pointer from the synchronized write
pointer and reports the number of whole descriptors discarded on
``flush_count`` with ``flush_done``. Pointers and their synchronizers take
only the power-on reset.

Flow index
----------

Each engine has an index of 4,608 buckets of four 36-bit entries. Way w of
every bucket sits in its own memory, so one access reads or writes a whole
bucket, and the two ports of each EBR let the engine read b1 and b2 in the
same cycle. The reserved bits are zero and are not stored, so a way holds
24 bits per bucket in 8 EBR: six of 4,096 x 4 for buckets 0..4,095 and two
of the 18-bit shape for buckets 4,096..4,607. Each EBR output goes straight
to a register, and the choice between the two parts follows it.

============ =============================================================
Entry bits   Field
============ =============================================================
35           valid
34:26        fp
25:12        slot (0..16,383)
11:0         reserved, zero
============ =============================================================

The stash holds eight entries in registers, each ``{valid, b1[12:0],
fp[8:0], slot[13:0]}``, where b1 is the flow's descriptor bucket. The
free-slot bitmap is one EBR, 16,384 bits in 512 words of 32 (bit ``s mod
32`` of word ``s div 32``, 1 = slot in use).

Lookup
~~~~~~

A lookup reads b1 and b2 and compares the fingerprint with every valid
entry and with every valid stash entry whose b1 equals the descriptor's b1.
The candidates, in this order, are the matching entries of b1 ways 0..3,
of b2 ways 0..3 and of stash entries 0..7. The operation tries the first
candidate, and its TAG word decides. A candidate whose TAG does not match
has its slot marked, and the descriptor is looked up again in a later frame
without it, unless four slots are marked already (see *Tag mismatch*). When
no candidate is left, the packet belongs to a new flow.

A false fingerprint match costs a frame on every packet of the affected
flow, because the candidate order does not change. For a resident flow, the
other seven entries of its two buckets match its fingerprint with
probability 7/511 each in total, about half of which are ordered before it,
so about 0.7% of flows pay one extra frame per packet at full occupancy.

TAG holds the ports and the 4-bit check, so a wrong flow is accepted only
when it has the same engine, the same fingerprint, a bucket pair containing
the packet's b1, the same two ports and the same check. For keys with
independent hashes this is ``2 / (511 x 4608 x 16) = 5.3e-8`` per resident
flow that shares both ports with the packet. A new flow meeting 16,383
flows that all share its ports, which is the worst case, is merged into one
of them with probability 8.7e-4, and with ordinary port variety the rate is
negligible. Keys whose ``x0`` collide (same ports, ``ip_lo`` changed by d and
``ip_hi`` by ``rotr(d, 16)``) have the same hash, and the check separates
them except when the XOR fold of d to 4 bits is 0000 or 1111, so 7 of 8
such pairs are caught.

Insertion
~~~~~~~~~

A new flow takes a slot from the bitmap and inserts ``{1, fp, slot}``.

1. The lowest free way of b1, else the lowest free way of b2.
2. Else a breadth-first search for a free way, at most two moves deep, in
   this fixed order. Level one: for b in (b1, b2) and way w = 0..3, bucket
   ``c = other(b, fp of entry b.w)``. The first c with a free way ends the
   search, the entry b.w moves to c's lowest free way, and the new entry
   takes b.w. Level two: for the same eight (b, w) in order and way v =
   0..3 of c, bucket ``d = other(c, fp of entry c.v)``. The first d with a
   free way ends the search, c.v moves to d, b.w moves to c.v, and the new
   entry takes b.w.
3. Else the first free stash entry.
4. Else the flow is untracked. The slot offered is given back, the packet
   is counted as untracked and a trace record is written. Every later
   packet of that flow tries again.

A search reads at most 8 + 32 = 40 buckets. Moves are written from the end
of the path backwards, so every entry is present at least once at every
moment and a lookup between the writes finds a duplicate at worst, which
points to the same slot. The search and its moves finish before the next
lookup, so the engine issues no packet operation for up to two frames after
a creation that needs level two.

Slots are allocated next-fit, taking the first free slot after the slot
allocated or given back last and wrapping from 16,383 to 0. After an engine
reset the search starts at slot 0. When no slot is free the flow is
untracked.

A created flow's status has seen_E and active set, and fin_E or rst when
the creating packet carries FIN or RST.

Deletion
~~~~~~~~

An export deletes its flow's entry. The export recomputes ``h`` from the
key words it reads (TAG, KEY0, KEY1), reads b1 and b2, clears the entry
whose slot matches (or the stash entry), clears the slot's bitmap bit and
its status. When a deletion frees a way in bucket b, the first valid stash
entry whose b1 or ``other(b1, fp)`` equals b moves into that way in the
same step.

An aging visit that finds a flow to export queues the export. When the
export's first frame issues, the engine checks its index entry and the
condition again with the forwarded index and status, and drops the export
(the frame stays empty) when the entry is gone or a packet has made the
flow active since the visit. Packets of other slots may issue between the
frames of an export, and a packet of the exported slot is held until the
last frame has issued (see *Service order*). Its index deletion and bitmap
release are written in the write cycles of its last frame and forwarded
like any other index write, so a packet of the flow issued after the
export starts a new flow, and a new flow issued right behind the export
may take the freed slot. Operations issued before the export are older,
and it reads their writes through forwarding.

Occupancy
~~~~~~~~~

16,384 flows fill 16,384 / 18,432 = 88.9% of the entries. We measured the
rule above by simulating the reference insertion, without the hardware,
on sets of 16,384 keys (random keys, and structured keys of clients in one
/16 with ports in steps of 7 to one server), then 100,000 replacements at
full load (one random flow deleted, one new flow inserted). The fill used
the stash at most once and never left a flow untracked. During the
replacements the stash held at most 4 entries. About 45% of insertions at
full load need a move and about 6% need level two. A walk that only follows
single victims for up to eight moves left 0.7% of flows untracked on the
same keys, which is why the search is breadth first.

Slot status
-----------

Each slot has 18 status bits in an on-chip RAM (16,384 x 18, 16 EBR per
engine), read at lookup and written with the operation's SRAM writes. A
free slot's status is zero.

====== ============ ==========================================================
Bits   Name         Meaning
====== ============ ==========================================================
0      seen_a       endpoint A's words are initialized
1      seen_b       endpoint B's words are initialized
2      cnt_a        CNT_A and STT_A are initialized
3      cnt_b        CNT_B and STT_B are initialized
5:4    pend_a       pending event of A: 0 none, 1 retransmission, 2 spurious,
                    3 reorder
7:6    pend_b       pending event of B, coded as pend_a
10:8   probe        0 idle, 1 idle reserved for A, 2 idle reserved for B,
                    3 out by A, 4 out by B, 5..7 not used
11     stall_a      A has an open zero-window stall
12     stall_b      B has an open zero-window stall
13     fin_a        A sent FIN
14     fin_b        B sent FIN
15     rst          a RST was seen
16     incomplete   some update of this flow was dropped
17     active       a packet was processed since the last aging visit
====== ============ ==========================================================

Slot layout
-----------

Slot s occupies SRAM words ``32 s .. 32 s + 31``. The SRAM address is
``{slot[13:0], word[4:0]}``. Endpoint A's words start at offset 4 and B's
at offset 11. Words 20..31 are never read or written.

==== ======== =================================================================
Word Name     Contents
==== ======== =================================================================
0    TAG      35:32 check, 31:16 port_hi, 15:0 port_lo
1    KEY0     35:32 VLAN ID[3:0], 31:0 ip_lo
2    KEY1     35:32 VLAN ID[7:4], 31:0 ip_hi
3    FIRST    35:0 time of the creating packet
4    SEQ_A    35 zero, 34 hole, 33 fin, 32 syn, 31:0 seq_high
5    ACK_A    35 sack_hole, 34 ack_seen, 33 sack_sent, 32 dupack, 31:0 ack
6    INIT_A   35:32 VLAN ID[11:8] of A's first packet, 31:0 isn
7    OPT_A    see below
8    CNT_A    35:24 reorder, 23:14 spurious, 13:0 retransmissions
9    STALL_A  35:34 epoch, 33:0 time of the open stall's start or last
              checkpoint
10   STT_A    35:28 stalls, 27:0 stall time in units of 256 ticks
11   SEQ_B    as SEQ_A
12   ACK_B    as ACK_A
13   INIT_B   as INIT_A
14   OPT_B    as OPT_A
15   CNT_B    as CNT_A
16   STALL_B  as STALL_A
17   STT_B    as STT_A
18   PRS      35:34 port[1:0], 33:32 epoch, 31:0 end_seq
19   PRT      35 port[2], 34:0 start time[34:0]
==== ======== =================================================================

The counts in CNT and STT saturate at their maximum. ``seq_high`` is the
sequence number that follows the highest byte seen from the endpoint
(SYN and FIN count as one each).

OPT_X is written once, by X's first packet.

======= ===========================================================
Bits    Field
======= ===========================================================
35:34   epoch of X's first packet
33      creator (X's packet created the flow)
32      vlan_present of X's first packet
31:29   zero
28:26   receive port of X's first packet
25      ts_ok (timestamps option seen)
24      sack_ok (SACK-permitted seen)
23      ws_present
22:19   window scale value
18:16   zero
15:0    MSS (0 when absent)
======= ===========================================================

KEY0, KEY1 and INIT of the creator hold the VLAN ID of the creating packet.
The first-seen epoch is OPT[35:34] of the creator.

Operations
----------

Service order
~~~~~~~~~~~~~

An engine issues one operation per frame of ten ``eng_clk`` cycles. For a
packet the engine takes, among the non-empty FIFOs whose head is not in
flight (see *Tag mismatch*), the one whose head timestamp is oldest under
``later``, and on equal timestamps the lower port number. The choice is
made two frames before the packet issues (see *Pipeline and frame
template*). Internal operations (aging visits, export reads, checkpoints)
take a frame when no packet is ready to issue, and when internal work is
pending and the four previous frames all carried packet operations. Each of
the three frames of an export is such an internal frame, so under load
packets on other slots issue between them (E1 P P P P E2 P P P P E3), and
packets keep four frames of five whatever internal work waits. While an
export is open, from the issue of its first frame until its third has
issued, its next frame is the only internal work that issues, and visits
that fall due meanwhile wait and are caught up. A frame may also be empty
(nothing to do, or the index is busy with a search).

A packet whose lookup gives the slot of the open export, through its own
flow's entry or a false fingerprint match, is held in the issue stage
until the export's third frame has issued, and the export's next frame
issues in its place. The fetch lookup ends at the boundary at which the
packet enters the issue stage, too late for a hold decided in the fetch
frame, so the hold is decided in the issue stage from a registered slot
compare and acts in cycles 2 to 6. Behind frame 3 the held packet looks
its key up again and sees the index delete and slot release. A held packet
is not ready, so the export's remaining frames issue in the next frames,
back to back. If
it counted as ready, the frame rule would give no internal frame, the
export would never end and the engine would stop. Export reads write
nothing, so a packet issued between two export frames needs no forwarding
from them, and no packet between them reads or writes the exported slot.

* The hold compares the slot of the packet's lookup, the fetch lookup or a
  repeated issue lookup, with the open export's slot in every frame. A held
  packet keeps the issue stage, so packets of other slots wait for the
  export's end as well.
* A packet that enters the issue stage while frame 3's index delete is
  still in flight takes its fetch lookup as stale and looks up again when
  the delete can change its decision: when the lookup found the deleted
  slot, or found nothing while the allocator's count still shows every
  slot in use. Any other packet keeps its lookup and its frame, so packets
  lose no frame behind an export. Frame 3 issues only once its delete has
  been sent.
* A packet frame counts towards the four whether or not its TAG matches.
  An empty frame and an internal frame start the count again.
* Export frames 2 and 3 are operations like any other for forwarding. Each
  compares its slot with the two operations ahead at its own issue, and
  takes its read set (seen and cnt bits) from the status at its issue,
  corrected in its read frame.
* A tag mismatch between two export frames marks only the slot it tried.
  The next lookup of that head that gives the exported slot is held, and
  frame 3's delete clears the marks of the exported slot.
* A frame never issues nothing while no operation is in flight and a head
  is fetched or internal work is pending.

Oldest-head-first service keeps a segment and its acknowledgment in tap
order, which round-robin service does not, as long as no FIFO head is left
out of the choice. A FIFO whose head is in flight is left out, so under a
backlog a later acknowledgment on another port could overtake a data
segment that waits behind that head. To prevent this, a candidate whose
head timestamp is 128 ticks (1,024 ns) or more later than a head in flight,
seen in this choice or the one before, is not taken, and the frame is left
empty. The receiver acknowledges only
after the whole segment has passed the tap, so the acknowledgment's SFD
follows the end of the data frame, and its descriptor is complete at least
512 ns (64 bytes) after that SFD. The data descriptor is written within 10
``rx_clk`` cycles of its frame's end and its pointer reaches ``eng_clk``
within 4 more cycles of either clock, under 150 ns in all. When the data
sits behind older descriptors in its own FIFO, those heads are older than
the acknowledgment too, so they and the data are served first. The data
that waits behind a head in flight follows that head on its port by at
least a minimum frame (84 ticks), so its acknowledgment is at least 148
ticks later than the head and waits for it. The 20 ticks below 148 cover
timestamp rounding and the skew between ports. An acknowledgment of the
head in flight itself may be taken, because if that head fails its tag
check the acknowledgment meets the same mismatch and goes back as well
(see *Tag mismatch*). Under a backlog the heads behind those in flight are
about one minimum frame younger than them, so a limit of 84 ticks or less
would hold them and leave frames empty.

Pipeline and frame template
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An operation is issued in one frame, reads in the next and writes in the
frame after. Operation n-1 is the one issued in the frame before n. A
packet spends two frames in the engine before its issue frame.

* In the select frame the FIFO heads are compared, one per cycle from
  cycle 9 of the frame before, and the oldest is chosen in cycle 8.
* In the fetch frame the head's descriptor words W8 and W0..W7 are read
  from its FIFO in that order, and the index lookup starts from W8's
  bucket and fingerprint a few cycles in.
* The packet issues in the next frame. A fetched packet waits in the fetch
  stage while the issue stage is taken by internal work, and no other head
  is fetched meanwhile.
* In the issue frame the engine looks the key up in the index again if an
  index write came after the fetch's lookup, reads the slot's status and,
  for a new flow, reads the free-slot bitmap. These reads come before the
  writes of the same frame.
* In the read frame the SRAM reads go out in cycles 0..5. The SRAM
  controller returns a word 5 cycles after its read cycle, and the
  operation computes its writes and new status.
* In the write frame every write of the operation, to the SRAM, the status,
  the index and the bitmap, goes out in cycles 6..9.

Internal operations enter the issue frame directly. A packet whose head
reached the engine's side of its FIFO just before a select frame
therefore writes the SRAM in cycles 6..9 of the fourth frame after that
one (a new flow writes from cycle 0 of the third). An operation has at
most 6 reads, 4 writes and 8 accesses in all. A new-flow creation reads
nothing and may place writes in its own read cycles.

Read cycles by class:

================================ ====== ====== ====== ====== ====== ======
Class                            0      1      2      3      4      5
================================ ====== ====== ====== ====== ====== ======
data-bearing, both seen          TAG    SEQ_E  ACK_P  ACK_E  group  group
pure ACK or RST, both seen       TAG    ACK_E  items  items  items  items
first packet of E, P seen        TAG    \-     PRS    PRT    \-     \-
new flow (writes)                TAG    KEY0   KEY1   FIRST  \-     \-
export, frame 1                  TAG    KEY0   KEY1   FIRST  SEQ_A  INIT_A
export, frame 2                  OPT_A  CNT_A  STT_A  SEQ_B  INIT_B OPT_B
export, frame 3                  CNT_B  STT_B  ACK_A  ACK_B  \-     \-
================================ ====== ====== ====== ====== ====== ======

The items of a pure ACK take cycles 2..5 in the order PRS, PRT, STALL_E,
STT_E, CNT_E, skipping those it does not read. A word that an operation
does not need leaves its cycle idle. Writes go out in cycles 6..9 of the
write frame in the order listed in the access table. A new flow writes
TAG, KEY0, KEY1 and FIRST in cycles 0..3 of its read frame and SEQ_E,
ACK_E, INIT_E and OPT_E in cycles 6..9 of its write frame. Every packet
operation writes its whole status word back.

The class and the read set of operation n are chosen at the start of its
read frame, from the status left by the compute of n-1, and not from the
status seen at issue. At n's issue, n-1 has not computed yet, so its
status is only a plan: n-1 may still fail its tag check, and it decides
probe ends, probe starts and pending events only in its compute. Operation
n-1 must therefore finish computing within its read frame. The word that
n-1 reads in cycle 5 returns in cycle 0 of the next frame, so no status
decision may wait for it, and n uses its class from cycle 1 on (cycle 0
reads or writes TAG in every class, and whether n is a new flow is known at
issue).

Forwarding
~~~~~~~~~~

At n's issue, n-1 is in its read frame and n-2 writes later in the same
frame, so neither's writes are in the index or status that n reads at
issue. In the SRAM, n-1 writes after n's reads, and the data phase of the
cycle 9 write of n-2 falls in cycle 1 of n's read frame, after n's first
read. Operation n therefore takes the newest of the writes of n-1 and n-2
over what it reads. The writes of n-3 are complete before n's issue.

* SRAM words. The slot of n is compared with those of n-1 and n-2 at issue,
  and the result is registered. For each word it reads, n takes the write
  data of n-1 if n-1 writes that word, else that of n-2, else the SRAM
  data. Forwarding covers every word that n-1 and n-2 write, including
  words that n did not plan to read at issue, because n's read set is
  chosen only at the start of its read frame. All eight writes of a new
  flow are forwarded, those of its read cycles included.
* Status, index and bitmap, at issue. Newest wins for each status word,
  each index place (a bucket way or a stash entry) and each bitmap bit, so
  an insertion or deletion by n-1 or n-2 is seen by n's lookup and an
  allocation or release by n-1 or n-2 by n's choice of a free slot.
* An empty frame counts as an operation without writes.
* An operation that fails its tag check has its SRAM, status, index and
  bitmap writes and its results cancelled, and none of them is forwarded.
  Its planned status belongs to the flow it looked up, which is not the
  flow that owns the slot. Two flows with one fingerprint show why: a first
  packet of B from flow F1 is tried at F0's slot, and F0's next packet,
  issued behind it, must not see seen_b set and read an ACK_B that was
  never written.

Tag mismatch
~~~~~~~~~~~~

TAG data returns in cycle 5 of the read frame. The head of a FIFO stays in
the FIFO until its operation confirms the TAG or creates a flow, and is
popped then. From the head's choice until the frame after its pop, which
falls in cycle 7 of its read frame, the FIFO takes no part in head select,
so each port issues at most every fourth frame, 2.34 M/s against the
1.488 M/s of a port at line rate.

An operation whose TAG does not match writes nothing (see *Forwarding*),
and its FIFO marks the slot of the rejected candidate. The head is looked
up again when its FIFO next wins the head select, and the lookup skips
every candidate whose slot is marked, so it tries the next candidate, or
creates a flow when none is left. Each FIFO keeps four marks, each a slot
number with a valid bit.

* A rejection in cycle 7 writes its slot into the first of marks 1 to 4
  that is not valid.
* A rejection that finds all four marks valid pops the head as an
  untracked flow, as an insertion that finds no place does. It sends the
  untracked result (kind 6) and a trace record of type 5, takes no slot
  and writes no index entry, status or SRAM word. Every later packet of
  that flow is looked up again from empty marks.
* Every lookup for a head, fetch lookup or issue lookup, passes its FIFO's
  four marks to the index, also while an index write is in flight.
* A pop clears all four marks of its FIFO.
* An index delete clears, in every FIFO, the marks that hold the deleted
  slot, after a rejection or pop of the same cycle. An insert clears no
  mark.

A slot changes its flow only by a delete of its entry and a later
allocation, so a mark stays true until its slot is deleted. Relocation
moves entries between places and keeps their slots, so marks survive it.
A delete's marks are cleared in the cycle in which the index completes
the delete. A lookup that the index takes in that same cycle still carries
the deleted slot's mark, which skips nothing, because the entry has left the
index and no insert can have refilled the slot yet; so no lookup skips a
slot that was freed and allocated again. An insert fills a free slot, which
holds no mark.

Every rejection that does not pop its head marks a slot that is not yet
marked, and a marked slot is tried again only after its entry is deleted. A
head is therefore rejected at most once by each false matching entry that
it meets, and pops after at most five issues of its FIFO while the index
does not change, whatever the number of its false matches. Its fifth issue
confirms its TAG, creates its flow or leaves it untracked. Each delete of a
marked slot clears a mark and can add one more issue. An insert or a delete
of any other slot adds none, so a run of exports does not lengthen the
wait. Each issue follows the one before by at least four frames, and by
more when older heads of other FIFOs win the select. The younger heads of
the engine that the 128-tick hold of *Service order* keeps behind the head
wait no longer than these issues.

A younger packet of the same flow from the same port waits behind the
head. One from the other port has the same candidates, meets the same
mismatch and is marked in its own FIFO, and the oldest head again goes
first, so the packets of a flow keep their order.

Access table
------------

E is the endpoint that sent the packet and P its peer. A data-bearing
packet has a payload, SYN or FIN. A pure ACK has none of them and no RST. A
RST is handled as a pure ACK that sets ``rst`` and makes no stall
transition, whatever its payload. R and W count reads and writes.

Packet operations:

===================================== ============================================= ================================= === === ===
Case                                  Reads                                         Writes                            R   W   All
===================================== ============================================= ================================= === === ===
new flow                              none                                          TAG KEY0 KEY1 FIRST SEQ_E ACK_E   0   8   8
                                                                                    INIT_E OPT_E
first packet of E, P's probe not out  TAG                                           SEQ_E ACK_E INIT_E OPT_E          1   4   5
first packet of E, P's probe out      TAG PRS PRT                                   SEQ_E ACK_E INIT_E OPT_E          3   4   7
data (a): P's probe out               TAG SEQ_E ACK_P ACK_E PRS PRT                 SEQ_E ACK_E                       6   2   8
data (b): E may start a probe         TAG SEQ_E ACK_P ACK_E                         SEQ_E ACK_E PRS PRT               4   4   8
data (c): otherwise, cnt_E = 1        TAG SEQ_E ACK_P ACK_E CNT_E                   SEQ_E ACK_E CNT_E                 5   3   8
data (c): otherwise, cnt_E = 0        TAG SEQ_E ACK_P ACK_E                         SEQ_E ACK_E CNT_E STT_E           4   4   8
===================================== ============================================= ================================= === === ===

Group (a) applies when P's probe is out. Group (b) applies when the probe
is idle, not reserved for P, and pend_E is 0. Group (c) applies otherwise
(E's own probe out, probe reserved for P, or pend_E set). PRS and PRT are
written in (b) only for new data. CNT_E is written in (c) only when there
is an event to apply, and a data operation writes ACK_E only when its value
changes.

A pure ACK or RST from E with both seen reads TAG and ACK_E and writes
ACK_E. It adds, in this order of priority, each item that still fits
within 6 reads, 4 writes and 8 accesses:

* P's probe end (P's probe out): R PRS PRT.
* Stall start (no stall open, window 0, not RST): W STALL_E.
* Stall end (stall open, window above 0): R STALL_E STT_E, W STT_E with
  cnt_E = 1, or R STALL_E, W STT_E CNT_E with cnt_E = 0.
* Pending apply (pend_E set): R CNT_E, W CNT_E with cnt_E = 1, or W CNT_E
  STT_E with cnt_E = 0. When the stall end already writes CNT_E, the
  pending event is merged into that write at no cost.

The probe end, stall start and stall end always fit. Every combination:

==================================== ======================== =============== === === ===
Pure ACK items                       cnt_E = 1 (R / W)        cnt_E = 0       R   W   All
==================================== ======================== =============== === === ===
base                                 2 / 1                    2 / 1           2   1   3
probe end                            4 / 1                    4 / 1           4   1   5
stall start                          2 / 2                    2 / 2           2   2   4
stall end                            4 / 2                    3 / 3           4   3   6
pending                              3 / 2                    2 / 3           3   3   5
probe end, stall start               4 / 2                    4 / 2           4   2   6
probe end, stall end                 6 / 2                    5 / 3           6   3   8
probe end, pending                   5 / 2                    4 / 3           5   3   7
stall start, pending                 3 / 3                    2 / 4           3   4   6
stall end, pending                   5 / 3                    3 / 3           5   3   8
probe end, stall start, pending      5 / 3                    4 / 4           5   4   8
probe end, stall end, pending        pending stays (6 / 2)    5 / 3 merged    6   3   8
==================================== ======================== =============== === === ===

The R, W and All columns give the larger of the two cases. The only
combination in which an item does not fit is probe end with stall end and a
pending event at cnt_E = 1, and there the event simply stays pending.

Internal operations:

=============================== ============================================ ============================ === === ===
Case                            Reads                                        Writes                       R   W   All
=============================== ============================================ ============================ === === ===
aging visit                     FIRST                                        none                         1   0   1
export frame 1                  TAG KEY0 KEY1 FIRST SEQ_A INIT_A             none                         6   0   6
export frame 2                  OPT_A CNT_A STT_A SEQ_B INIT_B OPT_B         none                         6   0   6
export frame 3                  CNT_B STT_B ACK_A ACK_B                      none                         4   0   4
checkpoint probe age            PRT                                          none                         1   0   1
checkpoint stall X, cnt_X = 1   STALL_X STT_X                                STT_X STALL_X                2   2   4
checkpoint stall X, cnt_X = 0   STALL_X                                      STT_X STALL_X CNT_X          1   3   4
=============================== ============================================ ============================ === === ===

Export skips the reads of an unseen endpoint and of uninitialized counts,
and sends those words as zero. Frame 3 reads ACK_A and ACK_B for the
sack_sent bits of the record, because a receiver that sends only pure ACKs
never writes its SEQ word. Checkpoint items of one slot are packed in
the order probe age, stall A, stall B into as few operations as the limits
allow (so probe age with both stalls takes two operations).

Named drops
~~~~~~~~~~~

Where one packet would need more than the template gives, one update is
dropped by name. Each is counted per port (kind 5 result, code below).

==== ============================================================= ==================
Code Case                                                          Flow effect
==== ============================================================= ==================
0    group (a), pend_E already set, and another old outcome        event lost,
                                                                   incomplete set
1    stall start on a data-bearing packet (window 0)               none (a later
                                                                   zero-window pure
                                                                   ACK starts it)
2    stall end on a data-bearing packet                            stall closed
                                                                   without duration,
                                                                   incomplete set
3    stall end whose STALL_E epoch differs from the packet's       as code 2
4    probe cancelled, retransmission by its owner                  no sample
5    probe cancelled, descriptor loss on the data or ack port      no sample
6    probe cancelled, epoch of ack differs from the probe          no sample
7    probe cancelled, age of 2^34 ticks or more                    no sample
==== ============================================================= ==================

Codes 4..7 are Karn cancellations rather than dropped updates. They share
the result kind so that every lost measurement is counted in one place.

Classification
--------------

For a data-bearing segment from E, ``s = seq`` and ``e = s + payload_len +
SYN + FIN``, all modulo 2^32. ``x >= y`` means ``(x - y) mod 2^32 < 2^31``,
``x <= y`` means ``y >= x``, and ``x > y`` and ``x < y`` exclude equality. P's acknowledgment counts
only when ``ack_seen`` of ACK_P is set.

1. First packet of E (seen_E = 0): E's words are written from the
   descriptor. ``SEQ_E = {hole 0, fin, syn, seq_high = e}`` (for a packet
   that is not data-bearing, ``e = s``), ``INIT_E.isn = s``, ``ACK_E =
   {sack_hole = sack_above, ack_seen = ACK flag, sack_sent = (sack_blocks >
   0), dupack 0, ack}``, OPT_E from the options. The
   outcome is new data, but no probe or stall starts.
2. Else if payload_len > 0 and ``e <= ACK_P.ack``: spurious retransmission.
3. Else if ``s >= seq_high_E``: new data. If ``s > seq_high_E``, hole is
   set. ``seq_high_E = e``.
4. Else: reorder if hole is set, P's dupack is clear and P's sack_hole is
   clear, otherwise retransmission. ``seq_high_E = max(seq_high_E, e)``.

After this, hole is cleared when ``ACK_P.ack >= seq_high_E``. syn and fin
in SEQ_E are set when seen and never cleared. Outcomes 2 and 4 are old
outcomes.

P's sack_hole makes a retransmission after a partial acknowledgment, or
after a timeout while P still reports SACKed data above its
acknowledgment, a retransmission where release 1.0 called it a reorder. A
segment reordered ahead of the tap finds P's latest acknowledgment without
blocks above it and stays a reorder.

Acknowledgment word
~~~~~~~~~~~~~~~~~~~

Every packet from E with the ACK flag reads ACK_E and keeps the later
value, so a reordered acknowledgment never moves the word backwards.

* ``ack > ACK_E.ack``, or ack_seen clear: the ack is stored, ack_seen is
  set, dupack is cleared and sack_hole takes the packet's sack_above.
* ``ack = ACK_E.ack``: a pure ACK sets dupack and a data-bearing packet
  leaves it. sack_hole takes the packet's sack_above.
* ``ack < ACK_E.ack``: ack, ack_seen, dupack and sack_hole are unchanged.
* In each case sack_sent is set when sack_blocks is above 0, and it is
  never cleared.

A packet without the ACK flag leaves ACK_E unchanged. A data operation that
writes ACK_E only when its value changes counts a change of any of these
bits as a change. Forwarding carries all 36 bits of ACK_X. P's dupack and
sack_hole count as clear in classification while P is unseen or its
ack_seen is clear. dupack stands for the release 1.0 count of duplicate
acknowledgments, which was only ever tested for zero.

Events and counts
~~~~~~~~~~~~~~~~~

Every old outcome is reported at once in a result message (kind 1, 2 or 3),
whatever happens to the flow's counts. The flow's CNT_E is updated as
follows.

* Group (c) adds pend_E and the current event to CNT_E and clears pend_E.
* Groups (a) and (b) with an old outcome set pend_E when it is 0, and in
  (a) with pend_E already set the event is dropped (code 0).
* A pure ACK applies pend_E when the item fits.
* The export adds a pending event to the record's counts.

A D-SACK reports a segment of the peer that E received twice. That
segment was classified when it passed the tap, as spurious if E had
already acknowledged it, so the D-SACK is not a classification outcome
and leaves pend, CNT and every status bit of both endpoints alone. Every
packet operation that passes its TAG check or creates a flow, and whose
descriptor has dsack set, reports it as a kind 2 result with the D-SACK
marker after its other results, whatever the order of its ack against
ACK_E. A creation reports it after its kind 7 result, so the flow's flag
survives the clear. The statistics unit counts it per port
apart from the spurious retransmissions, the trace stores it as type 15
and the record flags it per endpoint, so each outcome of a segment is
counted once and its D-SACK once more on its own counter. A spurious
retransmission of a range that the receiver had SACKed but not yet
acknowledged would need the peer's blocks at the data operation, which no
row has an access left to read, so it shows only through a later D-SACK.

Probes
~~~~~~

One RTT probe per flow is outstanding at a time. Below, O is the probe's
owner and Q the other endpoint.

* Start: a data-bearing packet from O in group (b) with a new-data
  outcome. ``PRS = {port[1:0], epoch, end_seq = e}``, ``PRT = {port[2],
  start = SFD time[34:0]}``, probe = 3 (O is A) or 4 (O is B).
* End: the first packet from Q with the ACK flag and ``ack >= end_seq``.
  The sample is ``(ack SFD time - start) mod 2^35`` ticks, reported as a
  kind 0 result clamped at 2^30, unless the probe is cancelled at that
  moment. After the end, or a cancellation at Q's acknowledgment, the
  probe is reserved for Q (probe = 1 or 2).
* Cancelled at Q's acknowledgment when the ack's epoch differs from the
  probe's (code 6), when the engine's own latest loss time of the probe's
  data port or of the ack's port is ``later`` than the probe's start
  (code 5), or when the sample is 2^34 or more (code 7).
* Cancelled by an old outcome from O while the probe is out (code 4), and
  by an aging checkpoint that finds it 2^34 ticks old or more (code 7).
  Both leave the probe idle and free (0).
* Release: a probe reserved for X becomes free (0) when X sends a
  data-bearing packet with no new data, or a pure ACK other than the one
  that ended the probe.

Each port holds one latest loss time per engine, and an engine compares
only its own eight. A flow lives in exactly one engine, so a descriptor
dropped into the other engine's FIFO can hide none of its segments and
leaves its probes alone. Each loss sets the loss times below.

========================================= ======================== ====================
Loss                                      Loss time                Engines
========================================= ======================== ====================
descriptor offered to a full FIFO, also   SFD time of the          the FIFO's engine
one whose reader is in reset              descriptor
frame whose SFD came while ``time_valid`` time of the drop         the engine that the
was low                                                            frame's hash picks
port disable (link or clock loss, port    ``eng_clk`` time of the  both, because the
reset, PORT_FORCE)                        disable                  flush empties both
                                                                   FIFOs
========================================= ======================== ====================

A frame dropped for want of a timestamp still has its engine, because the
drop is decided in the cycle in which its descriptor would have been
offered, when the hash of its key is complete. Only the latest loss of each
port and engine is held, so a loss after the acknowledgment but before its
operation also cancels. This errs toward fewer samples, never toward a
sample from a retransmission.

A loss that a port reports while the ``eng_clk`` domain is in reset is
acknowledged and not applied. No probe can span it. The reset forgets every
flow, so every probe after it starts at a data segment whose descriptor was
offered after the release, and so the segment's frame ends at most about
80 ns before the release. A loss that could spoil that probe's sample is a
later segment on the data port or an acknowledgment of the segment on the
ack port. Both begin after the segment's frame has ended, and their
descriptors are offered at least 512 ns after their SFD, which is after the
release, so neither can be a loss reported during the reset.

A loss time reaches the engine's compare at most about 160 ns after the
drop. That allows for a second loss that waits for the handshake of the
first on the same port and engine (about 70 ns), the two-flop capture into
``eng_clk`` and four registers on the way to the compare, one of them in
front of the engine's port select. The acknowledgment that covers a lost segment passes the tap
after that segment's frame, and its own descriptor is complete at least
512 ns after its SFD, so its operation always finds the loss in place.

Stalls
~~~~~~

* Start: a pure ACK (not RST) from E with window 0 and stall_E clear sets
  stall_E and writes ``STALL_E = {epoch, time[33:0]}`` of the packet.
* End: a packet from E with window above 0 while stall_E is set. A pure ACK
  adds ``(time - STALL_E.time) mod 2^34`` ticks, divided by 256 and
  truncated, to the stall time and 1 to the stall count, and reports a
  kind 4 result. A data-bearing packet closes the stall without duration
  (code 2). An epoch different from STALL_E's also closes without duration
  (code 3).
* Checkpoint: the aging scan adds the elapsed time in the same way without
  counting a stall, and sets STALL_X to the checkpoint time. Because the
  scan visits every slot once per idle period and the idle period is at
  most 2^33 ticks, no duration reaches 2^34.

FIN from E sets fin_E. RST sets rst. Every packet operation sets active.

Result messages
---------------

An operation reports its results in consecutive ``eng_clk`` cycles of its
write frame, at most one message per cycle per engine, with fields
``{engine, slot[13:0], port[2:0], kind[2:0], value[35:0]}``. ``port`` is
the receive port of the packet. The only internal operation that reports
is a checkpoint that cancels an old probe, and it gives the probe's data
port.

==== ================= ================================================================
Kind Meaning           value
==== ================= ================================================================
0    RTT sample        sample in ticks, clamped at 2^30
1    retransmission    payload_len
2    spurious          payload_len, or for a D-SACK 16 marker (1), 15 dir of the
                       packet, 11:0 dsack_len
3    reorder           payload_len
4    stall end         ticks since the stall's start or last checkpoint
5    lost measurement  code 0..7 in value[2:0]
6    untracked flow    0
7    new flow          0 (the summary entry of the slot is cleared)
==== ================= ================================================================

Per-flow RTT summary
--------------------

The statistics unit keeps 18 bits per flow, indexed by ``{engine, slot}``
(32,768 x 18, 32 EBR): ``{min[9:0] at 17:8, count[7:0] at 7:0}``. A kind 7
result writes zero. A kind 0 result with RTT v sets ``min = f(v)`` when
count is 0, else ``min = min(min, f(v))``, and increments count, saturating
at 255. The export reads the entry and writes zero.

Beside the summary the unit keeps two D-SACK flags per flow, bit 0 for A
and bit 1 for B (32,768 x 2, 4 EBR). A kind 7 result clears both, a D-SACK
sets the flag of the endpoint in value[15], and the export reads and
clears them with the summary.

``f`` is a 10-bit float ``{e[4:0], m[4:0]}`` whose codes sort like the
values:

* v < 32: e = 0, m = v (exact).
* v >= 32: with ``n = floor(log2 v)`` (5..30), e = n - 4 and m = bits
  ``n-1 .. n-5`` of v (truncated).

A code decodes as m for e = 0 and as ``(32 + m) * 2^(e-1)`` otherwise, so
the relative error is below 1/32 and 2^30 ticks is ``{26, 0}``.

Export record
-------------

A record is 16 32-bit words, sent big-endian (word 0 first, bit 31 first
byte's MSB). A field that does not apply is zero. An unseen endpoint's four
words are zero.

====== ======= ===========================================================
Word   Bits    Field
====== ======= ===========================================================
0      31:0    ip_lo
1      31:0    ip_hi
2      31:16   port_lo
2      15:0    port_hi
3      31:30   reason (0 idle, 1 closed, 2 forced)
3      29      incomplete
3      28      rst
3      27      engine
3      26      seen_a
3      25      seen_b
3      24      vlan_present (creator's first packet)
3      23:21   port of A (OPT_A)
3      20:18   port of B (OPT_B)
3      17:6    VLAN ID
3      5       stall_a open at export
3      4       stall_b open at export
3      3       A sent SACK blocks (sack_sent of ACK_A)
3      2       B sent SACK blocks (sack_sent of ACK_B)
3      1       A sent a D-SACK
3      0       B sent a D-SACK
4      31:30   first-seen epoch
4      29:28   export epoch
4      27:24   first-seen time[35:32]
4      23:20   export time[35:32]
4      19:14   zero
4      13:0    slot
5      31:0    first-seen time[31:0]
6      31:0    export time[31:0]
7      31:22   RTT minimum (summary float)
7      21:14   RTT sample count (saturating at 255)
7      13:0    zero
8      31:0    A bytes: ``(seq_high - isn - syn - fin) mod 2^32``
9      31:18   A retransmissions
9      17:8    A spurious retransmissions
9      7:0     A stalls
10     31:20   A reorders
10     19:4    A MSS
10     3:0     A window scale, 15 when absent
11     31:4    A stall time (units of 256 ticks)
11     3       A sack_ok
11     2       A ts_ok
11     1       A syn seen
11     0       A fin seen
12..15         B, as words 8..11
====== ======= ===========================================================

Counts include a pending event. The export time is the engine's time when
the record is built. It is not predicted to the tick, so a comparison
checks only that it is not earlier than the time at which the export was
decided. The slot number depends on the order in which the engine serves
packets that arrive within the crossing latency of each other on different
ports, so a comparison ignores the slot and the order of records. The scans
export such flows in slot order, so the earliest export of the group bounds
the export time of each of its records.

Export frame
------------

Records leave in UDP/IPv4 frames on the management port, up to 22 to a
frame. A frame is sent when 22 records are queued, or when at least one is
queued and the oldest has waited ``2^cfg_export_shift`` ticks.

=========== ====== =================================================================
Offset      Bytes  Field
=========== ====== =================================================================
0           6      destination MAC (collector MAC)
6           6      source MAC (device MAC)
12          2      EtherType 0x0800
14          1      0x45 (IPv4, IHL 5)
15          1      0x00 (DSCP, ECN)
16          2      total length = 36 + 64 n
18          2      identification = frame sequence number[15:0]
20          2      0x4000 (don't fragment)
22          1      TTL 64
23          1      protocol 17
24          2      header checksum
26          4      source address (device IPv4)
30          4      destination address (collector IPv4)
34          2      UDP source port (export port)
36          2      UDP destination port (export port)
38          2      UDP length = 16 + 64 n
40          2      UDP checksum, 0 (not computed)
42          1      export version, 2
43          1      record count n (1..22)
44          2      zero
46          4      frame sequence number
50          64 n   records
50 + 64 n   4      FCS
=========== ====== =================================================================

The header checksum is the ones' complement of the ones' complement sum of
the ten 16-bit words of the IPv4 header with the checksum field zero. The
frame sequence number starts at 0 after a ``sys_clk`` reset and increments
by one per frame, modulo 2^32, so the collector sees a lost frame as a gap.
A frame of 22 records is 50 + 1,408 + 4 = 1,462 bytes, and 1,482 bytes on
the wire with preamble and the minimum gap. The shortest frame (one record)
is 118 bytes and needs no padding.

Statistics
----------

The statistics unit runs on ``eng_clk``. It takes the result messages of
both engines through one queue per engine (32 entries) and serves the two
queues alternately, one message every four ``eng_clk`` cycles, so it drains
23.4 M results per second. A message that meets a full queue is lost and
counted in RESULT_LOST. Every counter below is an unsigned binary
count that wraps at its width, and the host takes differences between
snapshots.

Per-port counters
~~~~~~~~~~~~~~~~~

The receive counters are kept in each ``rx_clk`` domain, take only the
power-on reset and cross to ``eng_clk`` continuously, so a flush, a port
reset or a quiet port loses none of them. The flushed count is kept on
``eng_clk``.

=========== ================================================================
Counter     Counts, per port
=========== ================================================================
frames      good frames
bad         bad frames of every cause
fcs         frames with a wrong FCS
runt        frames shorter than 64 bytes
oversize    frames longer than 1,522 bytes
rx_er       frames with RX_ER
preamble    frames whose preamble or SFD was malformed
nontcp      good frames that are not TCP over IPv4
drop        descriptors dropped at the port (FIFO full or time not valid)
flushed     descriptors discarded by flushes of the port's two FIFOs
=========== ================================================================

The result counters count result messages by ``{port, kind}`` (64
counters) and kind 5 messages by ``{port, code}`` (64 counters), all 32 bits.
A D-SACK (kind 2 with the marker) is counted in its port's D-SACK counter
(8 counters of 32 bits, in the memory words 248 + port above the bins) and
not as kind 2.

Only the low 8 bits of each receive count cross, in Gray code through two
flops, and ``port_counters`` extends them to 32 bits on ``eng_clk``:

* It visits one of the 72 receive counters in every ``eng_clk`` cycle, so
  each counter is visited every 72 cycles (768 ns).
* A visit reads the counter's 32-bit total from an EBR, adds
  ``(low - total) mod 256`` and writes the total back. The low 8 bits of
  the total are the value seen at the previous visit.
* The totals start from zero in the first round after the ``eng_clk``
  power-on reset, which is also the power-on reset of every ``rx_clk``
  domain.

The ports are spread over the die, so every route between a port and
``port_counters`` runs from a register straight into a register, and the
logic of each stage stays inside one unit. ``port_counters`` sends the counter index one cycle
ahead of the visit. Each port registers the index, decodes it into a
registered one-hot select and registers the selected live and captured
values in Gray code. These land unchanged in ``port_counters``, where the
next stage picks the visited port and converts to binary beside the total
read from the EBR. The differences and the sums take two more stages, and
the total is written seven cycles after the visit starts, long before the
counter's next visit. The flush reports and the port enables also land in
plain registers before they are counted or traced.

The width follows from the highest rate and the longest gap between two
samples. A counter steps at most once per ``rx_clk`` cycle, because each
step comes from a one-cycle event flag. 768 ns is 96.01 cycles of a
125 MHz clock running 100 ppm fast, and the two-flop sample can lag by one
``rx_clk`` cycle more at one visit than at the next, so a visit sees at
most 98 steps. The pipeline delays every visit of a counter by the same
seven cycles and samples the port at the same stage, so the samples stay
72 cycles apart and the figure does not depend on the latency. 8 bits
tell apart up to 255 steps, a margin of 2.6, where 7 bits would leave 1.3. The unit testbench (``tb_port_counters``) steps one
counter of every port in every ``rx_clk`` cycle and measures at most 96.

The totals are exact only while ``eng_clk`` runs. If it stops for longer
than 255 steps of one counter, for example while the PLL is out of lock,
that total comes out short by a multiple of 256. A frame counter at line
rate with minimum frames needs 255 x 672 ns = 171 us for this, and a count
of malformed bursts can get there sooner.

RTT histogram
~~~~~~~~~~~~~

One histogram of 117 bins of 32 bits counts every RTT sample (kind 0) of
both engines, with v the clamped sample in ticks:

* v < 4: bin v.
* v >= 4: with ``n = floor(log2 v)`` (2..30), bin ``4 (n - 1) + v[n-1:n-2]``.

Each octave from 4 ticks up has four bins, and 2^30 falls in bin 116.

Jitter sums
~~~~~~~~~~~

Over the same samples the unit keeps the count (48 bits), the sum (64 bits)
and the sum of squares (96 bits) of v. Because v is at most 2^30, a square
is at most 2^60 and the sum of squares holds 2^36 samples of the largest
value before it wraps. With ``v = 2^18 h + l`` (h below 2^13, l below
2^18), ``v^2 = 2^36 h^2 + 2^19 h l + l^2``. The two cross products of the
square are equal, so three MULT18X18D form ``h^2``, ``h l`` and ``l^2``.
The requirements' table estimates four multipliers, which we keep as the
estimate, and the design reports three.

Snapshot
~~~~~~~~

A snapshot command captures every statistic at one point of the result
stream, covering the receive and flushed counters, the result counters, the
histogram, the jitter sums, the engine counters and RESULT_LOST. The unit
finishes the result in hand and latches the jitter sums and the time in
one ``eng_clk`` cycle. The same strobe latches the receive, flushed and
engine counters at the top level. The unit then copies the counter and bin
memory to the snapshot memory while results wait in their queues. Register
reads return the snapshot. ``snapshot_done`` goes high when the copy is
complete, and a snapshot requested during a copy is taken after it.

For the receive counters the strobe captures the 8-bit value of every
counter in its port. The next 72 visits, one per counter, then write
``total + (captured - total) mod 256`` into a snapshot EBR, where the total
still holds the count of the visit before the strobe. The value is thus
the count at the strobe although it is written up to 77 cycles later. A
strobe during this pass restarts it. A register read of any counter that
arrives from the strobe cycle to the end of the pass waits, and answers at
most 83 ``eng_clk`` cycles (885 ns) after the strobe, against 5 cycles
otherwise. The copy of the statistics unit takes at least 256 cycles, so a
read after ``snapshot_done`` never waits.

Engine counters
~~~~~~~~~~~~~~~

Each engine counts, in 32 bits, its flows in use (slots allocated), stash
entries in use, searches that reach level one, searches that reach level
two, TAG mismatches (retries), exports and frames in which an export waited
for credit. The first two are levels, the others wrap.

Aging and export
----------------

Each engine runs two scans over its slots. The idle scan uses
``I = cfg_idle_shift`` and the linger scan ``L = cfg_linger_shift``. Slot s
is visited by the idle scan when ``time mod 2^I`` passes ``s * 2^(I-14)``
and by the linger scan when ``time mod 2^L`` passes ``s * 2^(L-14)``, so
each scan passes every slot once per period. The scans read the free-slot
bitmap 32 slots at a time and pass a free slot without a frame. A slot in
use gets a visit, an internal operation that reads the status and writes
it back. A visit that falls due while the engine is busy waits, and the
scan catches up in later internal frames. A flow created in a slot after
the slot fell due in this period is first visited in the next period, so a
catch-up visit leaves it alone. To tell such a flow apart, an idle or
linger visit of slot s reads FIRST in its read cycle 0. With S the scan's
shift limited to 14..33 and t the time in cycle 1 of the visit's read
frame, the due time T is the latest time at or before t with ``T mod 2^S =
s * 2^(S-14)``. The visit leaves the flow alone, with no status write,
export or checkpoint, when ``(FIRST - T) mod 2^36`` and ``(t - FIRST) mod
2^36`` are both below 2^35, that is, when the flow's first packet came
between the due time and the visit. Both differences are needed, because
FIRST is a 36-bit time and a flow older than 2^35 ticks would otherwise
look new. A forced visit is never left alone. The two scans take turns at
every bitmap word. A slot allocated while its bitmap word is being read
can miss one visit in that period.

A flow is closed when both fin bits or rst are set.

* Idle scan, open flow: if active is set it is cleared, and an open stall
  or an outstanding probe queues a checkpoint. Otherwise an export with
  reason idle is queued and no checkpoint, so the record's stall time ends
  at the last checkpoint.
* Linger scan, closed flow: if active is set it is cleared, otherwise an
  export with reason closed is queued.
* The idle scan makes no change to a closed flow and the linger scan none
  to an open one.

A flow is therefore exported between one and two periods after its last
packet, later by the exports of its engine queued ahead of it. With the
reset values an idle flow leaves after 8.6 to 17.2 s and a closed flow after
1.07 to 2.15 s. ``cfg_idle_shift`` and ``cfg_linger_shift`` are limited to
22..33, and values outside are taken as the nearest limit. The upper limit
keeps the probe age check and the stall checkpoints within 2^34 ticks. The
lower one keeps the visits of both scans, 2^15 / 2^22 per tick, below one
frame in ten (an engine has 0.075 frames per tick). A simulation parameter
of ``rtt_top`` may set shorter periods for tests with light traffic, down to
a shift of 14, where consecutive slots fall due one tick apart. The
parameter replaces the shift in use, while AGING and REJOIN keep reading
their register values (0x00141B1E and 0x00000014 after power-on).
``cfg_export_shift`` is used as written.

An engine exports one flow at a time. An export starts only while
``export_credit`` is high, and a scan does not pass a flow that is waiting
to be exported or checkpointed, so a full export path holds flows in their
slots instead of dropping records. The engine counts the frames in which an
export waited. It writes an export-stall trace record when an export first
waits after the record FIFO was last empty (``export_drained``), so a
backlog writes one record per engine however often credit returns and
drops again within it.

Visits and exports share the issue stage with these timing rules.

* A visit decides in cycle 7 of its read frame, after FIRST has returned in
  cycle 5, so an export or checkpoint that it queues issues two frames
  after it at the earliest. The frame
  between takes a packet if one is ready. Otherwise it is lost, because a
  visit issued there is dropped and offered again later.
* The third frame of an export deletes the index entry and releases the
  slot. The allocator's search after a release holds the free-slot bitmap
  for about ten cycles, so a scan that reads the bitmap then offers its
  next visit too late for the second frame after the export, which takes
  no visit.

With the scans behind and no packet waiting, an export therefore takes
seven frames of its engine: the visits of the idle and the linger scan,
the dropped visit behind the one that decided, the three export frames and
the frame lost to the slot release. Under full load an export takes a visit
and its three frames, four internal frames of the one in five that
internal work gets.

A forced export (register command) makes each engine visit every slot in
order, as fast as internal frames allow, and export every flow in use with
reason forced.

The engine sends the export on its export bus, first the header word
(bit 35 zero, 34:33 reason, 32 engine, 31:18 slot, 17:0 status), then the
slot words TAG, KEY0, KEY1, FIRST, SEQ_A, INIT_A, OPT_A, CNT_A, STT_A,
SEQ_B, INIT_B, OPT_B, CNT_B, STT_B, ACK_A and ACK_B, each with its word
number, and ACK_B carries the last-word flag. Under load the three frames'
words arrive with packet frames between them, so the record builder
captures each engine's exports in two buffers, one filling while the other
waits for its summary. When an export's last word arrives, the builder
queues the read of the flow's RTT summary and D-SACK flags behind the
results already queued from that engine, so the read and clear come after
every result of the flow's own operations and before any result of a new
flow in the freed slot, whose first operation issues after the export's
third frame. It then computes the byte counts, applies pending events,
stamps the export time and writes the sixteen words to the record FIFO
(64 records in 2 EBR, crossing to ``sys_clk``). The FIFO holds the frame on
the wire, the next full frame and the exports in flight. An export holds
room in it from the cycle its header word reaches the record builder,
which is in the second frame after the export's start, until its record is
written. ``export_credit`` is high while the FIFO has room for two more
records beyond those, because each engine can have one export started
that is not yet counted.

Management port
---------------

The management port is an RGMII MAC pair. Transmit runs on ``sys_clk``
with TXC forwarded by an ODDRX1F, and receive on ``mgmt_rx_clk``. Received
frames pass whole to ``sys_clk`` through a 2-EBR frame FIFO. A received
frame is accepted when its FCS is good and its destination MAC is the
device MAC or broadcast. The port answers ARP requests for the device
IPv4 address, takes register requests sent to the device address and the
register port, and discards every other frame. Transmit serves, in this
order, a pending ARP reply, a pending register response, and an export
frame.

Register protocol
~~~~~~~~~~~~~~~~~

A request is the UDP payload of an IPv4 frame sent to the device address
and the register port. A frame with IPv4 options (IHL other than 5), a
fragment (MF set or a nonzero offset) or another address or port is not a
request and is discarded without an answer. Every field is big-endian.

======= ====== ================================================================
Offset  Bytes  Field
======= ====== ================================================================
0       1      version, 1
1       1      type: 0 request (in a response: 0x80 plus the response status)
2       2      command count n (1..128)
4       4      sequence number
8       8 n    commands
======= ====== ================================================================

A command is 8 bytes: operation (1 read, 2 write), a status byte (zero in a
request), the 16-bit register address and 32 bits of data (ignored for a
read). The IPv4 header checksum and the UDP checksum of a request are not
checked. A response goes to the source MAC, IPv4 address and UDP port of
the request it answers, from the register port, with the Ethernet, IPv4
and UDP headers of an export frame except that the identification is 0. It repeats the
header with type 0x80 plus the response status, and every command with its
status byte set and, for a read, the data read.

Commands are executed in order, each completing before the next starts.

==== ============================================================
Code Status of a command
==== ============================================================
0    done
1    no register at this address (a read returns 0)
2    write to a read-only register (no effect)
3    the register's clock domain is in reset (no effect, read 0)
4    the register is busy (an MDIO write while a frame runs, no effect)
==== ============================================================

==== ================================================================================
Code Response status
==== ================================================================================
0    request executed
1    malformed (wrong version or type, n outside 1..128, an operation other than
     1 or 2, or a payload shorter than 8 + 8 n bytes). No command is executed,
     the response is payload bytes 0..7 of the request with type 0x81, and the
     kept response and sequence number are unchanged
2    the number is the start number (see below). No command is executed, and the
     response is payload bytes 0..7 of the request with type 0x82
==== ================================================================================

The port keeps the sequence number and the full response of the last
executed request that contains a write (a COMMAND write included), with a
flag that a number is kept. At power-on nothing is kept. The first byte
received after power-on loads time[31:0] as the kept number, the start
number, with no response behind it, and sets the flag (STATUS bit 5). A
well-formed request is handled by its commands and its number, modulo
2^32:

* A request with only reads is executed whatever its number, and the kept
  number and response are unchanged.
* A request with a write and the kept number is answered with the kept
  response and not executed again, so a lost response never repeats a
  write. While the kept number is the start number, the answer has
  response status 2.
* A request with a write and the kept number + 1 is executed, and its
  number and response become the kept ones.
* A request with a write and any other number is a late copy of an older
  request. It is neither executed nor answered, and LATE_REQUESTS counts
  it.

The kept number, its flag and the kept response take only the power-on
reset. If a ``sys_clk`` reset cleared them, a copy of the last request
would execute again, the COMMAND write that caused the reset included.

The start number guards against copies that outlive a power-on. With
nothing kept, the first request with a write would execute whatever its
number, so a copy of a request that had executed before the power-on would
execute a second time. A constant start number would not help, because
every power-on would then reuse the same numbers. A copy from before the
power-on now executes only if its number is the start number + 1. The time
of the first frame depends on the PHY's link-up and on the collector. We
have not measured how much it varies between power-ons, so we give no
figure for that chance.

Sequence numbers are 32 bits. The collector never reuses a number while an
older copy of it can still be in the network. No modulus is safe by
itself, because a copy that outlives N requests aliases a new number
modulo N, and 32 bits only make the interval between reuses long. No
register read has a side effect, so a read-only request may execute any
number of times. The collector follows these rules:

* At its start, it reads STATUS and KEPT_SEQUENCE in a read-only request
  and numbers its next request with a write KEPT_SEQUENCE + 1. A read-only
  request carries a number that no earlier start of the collector has
  used, so the answer to an older read is not taken for its own.
* It sends a request with a write again under the same number until a
  response comes, and accepts a response only when its number and its
  echoed commands (operation, address and, for a write, data) equal those
  of the request.
* A response with the request's number and other commands, or with
  response status 2, means that another request took the number. The
  collector's request has not executed, and it is sent again under the
  next number.
* When the request stays unanswered, the collector reads KEPT_SEQUENCE. A
  value equal to the request's number or the one before means it keeps
  sending. Any other value means the device has powered up since, and the
  request may have executed before that. The collector reports its outcome
  as unknown, never sends it again, and continues from the value read.

A restarted collector cannot withdraw a request of its previous start that
is still in the network. Such a request can execute only under the number
that the new start read + 1, and then the echo shows the new start that its
number was taken. Once a request of the new start has been answered, no
request of the previous start can execute.

``model_regproto`` checks the device's and the collector's rules with lost,
duplicated and reordered messages, one power-on of the device and one
restart of the collector at any point. It checks that no request executes
twice, that an accepted response answers its own request, that a request
sent under a new number has not executed, and that no request of a previous
collector start executes after the new start's first answer. The start
number is modelled as one that no number in the network or in the collector
comes near, so the model does not show the chance of a collision. Its
planted faults are the any-other-number rule, numbers modulo 3, no replay,
a reset that forgets the kept number, a power-on with nothing kept, a
collector that skips the echo check and a collector that sends a request
of unknown outcome again.

Requests that arrive while one is being executed wait in the frame FIFO,
and a frame that finds the FIFO full is dropped and counted.

Register map
------------

Registers are 32 bits and addressed by word. Reset values are those after
power-on. Statistics registers read the last snapshot and are zero before
the first, and an ``eng_clk`` reset clears those that the reset table names.

=============== ============== ==== ============ ==============================================================
Address         Name           Acc  Reset        Contents and side effects
=============== ============== ==== ============ ==============================================================
0x0000          ID             R    0x52545402   design identifier and format version
0x0001          STATUS         R    \-           0 PLL locked, 2:1 epoch, 3 snapshot done (cleared by the next
                                                 snapshot command), 4 trace overflow, 5 a request number is
                                                 kept, 15:8 port enabled, 23:16 link up, 31:24 clock alive
0x0002          COMMAND        W    0            write 1 to act, reads 0: 0 snapshot, 1 forced export, 2 clear
                                                 trace overflow and lost count, 3 reset eng, 4 reset mgmt_rx,
                                                 5 reset sys (after the response has been sent), 6 move the
                                                 oldest trace record to TRACE_HI and TRACE_LO
0x0003          PORT_FORCE     RW   0x00000000   7:0 hold port k out (flushed and in reset) while bit k is set
0x0004          MDIO           RW   0x00000000   write starts a clause 22 frame: 28 read, 25:21 PHY, 20:16
                                                 register, 15:0 data, status 4 while busy. Read: 31 busy,
                                                 15:0 data of the last completed read frame
0x0005          MGMT_DROPPED   R    0            frames dropped at a full management frame FIFO (counted in
                                                 ``mgmt_rx_clk``, power-on reset only)
0x0006          KEPT_SEQUENCE  R    0            kept sequence number, valid while STATUS bit 5 is set
0x0007          LATE_REQUESTS  R    0            requests with a write ignored as late copies (power-on reset
                                                 only)
0x0010          DEVICE_MAC_HI  RW   0x00000252   15:0 first two bytes of the device MAC
0x0011          DEVICE_MAC_LO  RW   0x54540001   last four bytes of the device MAC
0x0012          DEVICE_IP      RW   0xC000020A   device IPv4 address (192.0.2.10)
0x0013          COLLECT_MAC_HI RW   0x0000FFFF   15:0 first two bytes of the collector MAC
0x0014          COLLECT_MAC_LO RW   0xFFFFFFFF   last four bytes of the collector MAC
0x0015          COLLECT_IP     RW   0xC0000201   collector IPv4 address (192.0.2.1)
0x0016          EXPORT_PORTS   RW   0xB798B798   31:16 UDP source port, 15:0 destination port (47000)
0x0017          REGISTER_PORT  RW   0x0000B799   15:0 register UDP port (47001)
0x0018          AGING          RW   0x00141B1E   5:0 cfg_idle_shift (30), 13:8 cfg_linger_shift (27),
                                                 21:16 cfg_export_shift (20)
0x0019          REJOIN         RW   0x00000014   5:0 rejoin stable time shift (20)
0x0020          TIME_LO        R    \-           time[31:0] when the request started to execute
0x0021          TIME_HI        R    \-           5:4 epoch, 3:0 time[35:32] of the same moment
0x0030          SNAP_COUNT     R    0            snapshots taken
0x0031          SNAP_TIME_LO   R    0            time[31:0] of the last snapshot
0x0032          SNAP_TIME_HI   R    0            5:4 epoch, 3:0 time[35:32] of the last snapshot
0x0033          RESULT_LOST    R    0            result messages lost to a full queue
0x0034..0x0035  RTT_COUNT      R    0            sample count, 0x0034 bits 31:0, 0x0035 bits 47:32
0x0036..0x0037  RTT_SUM        R    0            sum, 0x0036 bits 31:0, 0x0037 bits 63:32
0x0038..0x003A  RTT_SQUARES    R    0            sum of squares, 0x0038 bits 31:0 up to 0x003A bits 95:64
0x0040..0x00BF  PORT_COUNTERS  R    0            port p counter i at 0x0040 + 16 p + i, i = 0 frames, 1 bad,
                                                 2 fcs, 3 runt, 4 oversize, 5 rx_er, 6 preamble, 7 nontcp,
                                                 8 drop, 9 flushed, 10..15 read 0
0x0100..0x013F  RESULTS        R    0            results of port p, kind k at 0x0100 + 8 p + k
0x0140..0x017F  LOST           R    0            kind 5 results of port p, code c at 0x0140 + 8 p + c
0x0180..0x01F4  RTT_BINS       R    0            histogram bin b at 0x0180 + b
0x01F8..0x01FF  DSACK          R    0            D-SACK results of port p at 0x01F8 + p
0x0200..0x021F  ENGINE         R    0            engine g counter i at 0x0200 + 16 g + i, i = 0 flows in use,
                                                 1 stash in use, 2 searches that reach level one, 3 searches
                                                 that reach level two, 4 retries, 5 exports, 6 export waits,
                                                 7..15 read 0
0x0300          TRACE_STATUS   R    0            12:0 records stored (0..4,096), 16 overflow
0x0301          TRACE_LOST     R    0            records lost since the last clear, saturating
0x0302          TRACE_HI       R    0            bits 63:32 of the record taken by the last COMMAND bit 6
0x0303          TRACE_LO       R    0            bits 31:0 of the same record (both zero when the ring was
                                                 empty)
=============== ============== ==== ============ ==============================================================

Configuration registers (0x0010..0x0019) and PORT_FORCE take only the
power-on reset. A new AGING value takes effect at the next visit, and new
addresses and ports with the next frame sent. No read has a side effect.
Every register from 0x0030 up is in the ``eng_clk`` domain and read-only,
and a write to it returns status 2. COMMAND bits 0, 1, 2 and 6 act in the
``eng_clk`` domain, and while it is in reset the write returns status 3
and only the other bits act. An MDIO write while a frame runs has no
effect and returns status 4. MDIO bits 15:0 change only when a read frame
ends, and bit 31 stays set until they hold that frame's data. Every other
address inside 0x0000..0x0303 that is not listed (0x01F5..0x01F7 among
them) reads 0 with command status 1. The format version in ID bits 7:0 and
the export version are 2 from the SACK upgrade on, so the collector tells
the two images apart.

Event trace
-----------

The trace stores typed 64-bit records in a ring of 4,096 records (16 EBR,
each record two 36-bit words of which 32 bits are used) that the host
takes one at a time with COMMAND bit 6 and reads through TRACE_HI and
TRACE_LO.

========= ===========================================================
Bits      Field
========= ===========================================================
63:60     type
59:58     epoch
57:22     time[35:0]
21:0      detail
========= ===========================================================

Engine records carry the SFD time of the packet (or ``now`` for an internal
operation), and other records the ``eng_clk`` time at which the trace unit
accepts them. Engine detail is ``{engine 21, port 20:18, slot 17:4, code
3:0}``, with code zero except where listed.

==== =================== ==============================================================
Type Record              Detail
==== =================== ==============================================================
0    none                an empty read
1    overflow marker     21:0 records lost before this one (saturating)
2    link change         21:19 port, 18 link up, 17 clock alive, 16 enabled
3    port flush          21:19 port, 5:0 descriptors discarded by the flushes that the
                         record covers (saturating)
4    descriptor drop     21:19 port, 18 engine, 17 time not valid (0 FIFO full), one
                         record per run of drops (the first after an accepted descriptor)
5    untracked flow      21:19 port, 18 engine, 12:0 bucket b1
6    retransmission      engine detail
7    spurious            engine detail
8    reorder             engine detail
9    stall start         engine detail
10   stall end           engine detail
11   export stall        21 engine, written when an export first waits for credit after the
                         record FIFO was last empty
12   epoch change        1:0 new epoch
13   lost measurement    engine detail, code 0..7
14   domain reset        3:0 domain (0 sys, 1 eng, 2..9 rx0..rx7, 10 mgmt_rx)
15   D-SACK              engine detail, code 0 the packet's dir (the endpoint that sent it)
==== =================== ==============================================================

A D-SACK result writes a type 15 record and no type 7 record.

A run of descriptor drops that begins while the engines are in reset writes
no record, because the ring is cleared at the release.

Four sources have a queue of four records each: engine 0, engine 1, the
``eng_clk`` events (port flush, descriptor drop) and the ``sys_clk``
events through a crossing FIFO. In every ``eng_clk`` cycle the ring takes
one record from the first non-empty queue in that order. A queue is full
when it holds four records at the start of the cycle. A record that finds
its queue full, or that would be stored into a full ring, is lost.

* A loss sets the sticky overflow flag and increments the lost count and
  the count waiting for the next marker.
* While that count is above zero, an overflow marker carrying it is stored
  as soon as the ring has room, ahead of the records waiting in the
  queues, and the count restarts at zero.
* COMMAND bit 2 clears the overflow flag and the lost count but not the
  count waiting for the marker, so the marker still comes. Apart from the
  command, only an ``eng_clk`` reset clears them.

The ``sys_clk`` crossing takes only the power-on reset, and the ring takes
nothing from it while the ``eng_clk`` reset is asserted. A ``sys_clk``
record that arrives during that reset therefore waits in the crossing and
is taken after the release, with the time at which it is taken. A record
that finds the crossing full during the reset is lost, and its loss is
counted after the release as for any other loss.

Resets
------

Every domain has its own reset, asserted asynchronously and released
synchronously to its clock. FIFO pointers, their synchronizers, the
receive counters, the loss times and the configuration registers take only
the power-on reset. A FIFO whose reader is in reset reports full to its
writer, so no port accepts a transfer while the logic behind it is in
reset, and what it refuses is counted as dropped.

A reset of an ``rx_clk`` domain whose clock is running is first synchronized
into the domain as a request. The domain stops publishing descriptors and
updating its counters and loss times, acknowledges, and only then is the
reset asserted. Without this, an asynchronous assertion near a clock edge
could leave a half-updated pointer or counter, which the reset does not
clear. Only when the clock monitor reports the clock stopped is the reset
asserted directly, because then nothing in the domain can move. A
commanded ``mgmt_rx_clk`` reset is announced the same way, and while it is
announced the management receive side commits no frame, writes no byte to
the frame FIFO and counts no drop. An
``eng_clk`` reset is likewise announced first and taken at a frame
boundary, after the frame's writes have driven their data. A commanded
reset is announced to the engines for 32 ``eng_clk`` cycles after the
command is synchronized, and only then asserted. During the announcement
the engines issue no new operation, while the descriptor FIFOs still accept
descriptors, which the flush at the release discards and counts as flushed.
A loss of PLL lock asserts the reset at once. The SRAM
output registers and forwarded clock take no reset, and CE# stays high
during the reset and for two cycles after it.

================ ======================================================================
Reset            Effect
================ ======================================================================
power-on         Every register to its reset value, time base and epoch to zero, FIFOs
                 empty, index, status, stash and bitmap cleared, configuration to the
                 defaults. SRAM contents are left as they are.
PLL lock loss    ``sys_clk`` and ``eng_clk`` domains reset while out of lock, time base
                 restarts at lock with the epoch incremented, ``time_valid`` low, so
                 ports drop and count frames meanwhile. Flows in the engines are lost as
                 for an ``eng_clk`` reset. Configuration is kept.
``sys_clk``      Register protocol, ARP, management transmit and the export frame
                 sequence number restart. The frame on the wire is cut short and its
                 records are lost, which the collector sees as the sequence restart.
                 The kept number, its flag, the kept response and LATE_REQUESTS, the
                 time base, port monitor state and configuration are kept.
``eng_clk``      Engines, SRAM controllers, statistics, trace and record builder
                 reset. Every flow is forgotten without export. The result counters,
                 RESULT_LOST, the histogram, the D-SACK counters and the jitter sums
                 with their snapshot, and the trace ring, are cleared. SNAP_COUNT,
                 SNAP_TIME, ENGINE and PORT_COUNTERS keep the last snapshot until the
                 next. An engine serves packets again once its index is clear (about
                 2,304 cycles). Its status RAM is cleared behind that, in every cycle
                 without a status write, and a slot not yet cleared reads as zero. At
                 release each descriptor FIFO is flushed and its discards counted, and
                 a record half written into the record FIFO is discarded. Receive
                 counters reappear unchanged through their crossings.
``rx_clk[k]``    Port k's MAC, parser and hash restart and the frame in progress is
                 lost uncounted. The FIFO write side loses only its unpublished
                 descriptor. A frame counted as good whose descriptor is still
                 unpublished when the clock stops loses its descriptor, which no drop
                 or flushed count holds. Counters and loss times are kept. The engines
                 see the port disabled and flush its FIFOs, as for a port flush.
``mgmt_rx_clk``  Management receive restarts and the frame in progress is lost. A
                 request already in the frame FIFO is still executed.
================ ======================================================================

A reset of one ``rx_clk`` domain alone behaves the same for each of the
eight ports, so the table covers all eleven domains (``sys_clk``,
``eng_clk``, eight ``rx_clk`` and ``mgmt_rx_clk``).

Port flush and rejoin
---------------------

The ``sys_clk`` port monitor counts edges of ``rx_clk[k] / 16``, which the
port unit supplies, over windows of 256 ``sys_clk`` cycles, where a running
125 MHz clock gives 32. A window with fewer than 30 or more than 34 marks
the clock lost. The link is
lost when the in-band status shows link down or a speed other than 1000
Mb/s. The port is taken out on a clock or link loss or by PORT_FORCE.

1. The port is disabled towards the engines. Each engine flushes the port's
   FIFO and repeats the flush while the port stays disabled. Both of the
   port's loss times, as the engines see them, become the time of the
   disable, which is later than every loss the port reported before it, so
   every probe that spans the outage is cancelled in either engine. A loss
   that the port reports while disabled is older than the disable and is
   not applied. The flushed descriptors are counted and traced as given
   below.
2. The ``rx_clk[k]`` reset is requested and asserted as described above,
   and held.
3. The port rejoins when its clock and link have been good without a break
   for ``2^rejoin_shift`` ticks (8.4 ms at reset). The engines' side is
   enabled first and the ``rx_clk[k]`` reset is released 16 ``sys_clk``
   cycles later, so no descriptor written after the release can meet a
   flush.

The engines never wait on a port. A change of a port's link, clock or
enabled state writes a link change record, a port reset included, which
disables the port and enables it again at the release.

Every flushed descriptor is counted in the port's flushed counter and in
exactly one flush record (type 3) of its port, whose 6-bit count saturates
at 63:

* The first flushes of the port's two FIFOs after the port is disabled
  write one record together, holding what both discarded, also when that
  is nothing.
* Every later flush of either FIFO that discards at least one descriptor
  writes one more record, holding what it discarded.
* A flush that discards descriptors while a record of the port still waits
  to enter the trace adds them to that record.

An ``eng_clk`` reset disables every port towards the engines, so its
flushes write one record for every port. Records wait while the trace is
in reset and enter it after the release, so none is lost.

Timestamp alignment across ports
--------------------------------

RTTs pair timestamps from different ports, so every port's delay from the
SFD at its pins to its timestamp must agree within 16 ns. The delay is a
fixed number of ``rx_clk`` cycles (IDDR capture, MAC pipeline) plus the
age of the time value that the port samples. The spread between two ports
is made up of:

================================================ ========= ======================
Contribution                                     Spread    Source
================================================ ========= ======================
time value sampled asynchronously in ``rx_clk``   8 ns     one tick
Gray bus routes from the local registers          1.5 ns   routed check
RXC insertion delay to the global clock           1.0 ns   assumed, from report
PHY internal RXC delay (RGMII-ID)                 1.0 ns   assumed
pipeline length                                   0        same RTL for all ports
================================================ ========= ======================

The total is 11.5 ns against 16 ns. A clock offset of 100 ppm changes a
pipeline of 8 cycles by under 0.1 ps and is negligible. In simulation,
where routes are ideal, two ports that see an SFD at the same moment must
differ by at most one tick.

Budgets
-------

Rates and accesses
~~~~~~~~~~~~~~~~~~

* A minimum frame with preamble and gap is 84 bytes, so a port carries
  10^9 / 672 = 1.488 Mpps and the eight 11.90 Mpps. An engine must carry
  62.5% of that, 7.44 Mpps.
* One frame per 10 ``eng_clk`` cycles gives 9.375 M operations per second.
  When internal work is pending it takes one frame in five, which leaves
  7.50 M frames for packets, 0.8% above 7.44 M. Without pending internal
  work all 9.375 M frames are available.
* Export frames are internal frames like any other, so the 7.50 M frames
  hold while exports are pending. In release 1.0 an export's three frames
  went back to back, which left packets 8 frames of 13 (5.77 M per second)
  under a backlog of exports, and the 400 descriptors of an engine lasted
  about 240 us of it. The frames of an export still go back to back when a
  held packet of its slot is the only packet waiting, which lasts at most
  two frames.
* At 8 accesses per packet an engine needs 7.44 x 8 = 59.5 M accesses per
  second. The template allows 8 per 10 cycles, 75 M/s (80% of the bus),
  against the 65.6 M/s (70%) that the requirements assume.
* A port writes a descriptor in 10 ``rx_clk`` cycles and the shortest frame
  lasts 84 cycles. The engine reads one descriptor per frame.

FIFO depth
~~~~~~~~~~

An engine has 8 x 50 = 400 descriptors of buffer. If every port sends to
one engine at line rate, 11.90 - 9.375 = 2.53 Mpps accumulate and the FIFOs
fill in 158 us, or in 91 us when internal work takes its fifth (11.90 -
7.50 = 4.40 Mpps). After that the ports drop and count. In normal service
the engine falls behind only during an index search (at most two frames,
213 ns), which adds at most one descriptor per port. The architecture's
figure of 408 descriptors and 160 us assumed 51 per FIFO.

Block RAM
~~~~~~~~~

=========================================== ======= =======================================
Use                                         EBR     Derivation
=========================================== ======= =======================================
flow index, 2 engines                       64      2 x 4 ways x 8
slot status, 2 engines                      32      2 x 16,384 x 18 bits / 18,432
free-slot bitmap, 2 engines                 2       16,384 bits each
descriptor FIFOs                            32      two per port and engine
per-flow RTT summary                        32      32,768 x 18 bits / 18,432
per-flow D-SACK flags                       4       32,768 x 2 bits / 16,384
counters and bins, live and snapshot        2       256 words of 32 bits each
receive counter totals and snapshot         2       72 words of 32 bits each
record FIFO                                 2       64 records x 16 x 32 bits
management frame FIFO                       2       two maximum frames (4 KB)
register responses, working and kept        2       1,032 bytes each at most
event trace                                 16      4,096 x 2 words of 36 bits / 512
total                                       192     of 208 (92%)
=========================================== ======= =======================================

The plan set aside 40 EBR for statistics and 8 for management, 186 in all,
and the uses above need 38 and 4. The requirements' table estimated 120,
which the flow index alone (64) and the summary (32) show to be too low.
We keep 208 as the device limit and report the synthesized figure.

LUTs
~~~~

The requirements give 46,700 LUTs (56% of 83,640) by unit, and we hold
each unit to its figure. The flow index logic (candidate compare over 8
entries and the stash, the search with its ``other`` units, and the key
hash that an export recomputes) belongs to the engines' 12,000. Synthesis figures are recorded as they come.

The SACK upgrade may grow the parsers and engines together by a tenth of
the image and add no SRAM access. Synthesis of release 1.0 gives 37,165
LUT4 and 4,582 CCU2C, which is 46,329 LUT4 equivalents when a CCU2C counts
as two, so the limit is 4,633 LUT4 equivalents over the release 1.0
figures of the eight port units and the two engines from the same
synthesis.

Pins
~~~~

The Trellis database lists 365 pins for this package. Every pin's bank is
given there.

==== ============ ===== ===== ==========================================================
Bank Edge         Pins  Used  Use
==== ============ ===== ===== ==========================================================
0    top          56    56    SRAM 0 (DQ 36, A[1:0], CLK, CEN#, CE#, WE#, ADV, OE#, BW# 4),
                              management transmit (6), MDC, MDIO
1    top          48    48    SRAM 1 (DQ 36, CLK, CEN#, CE#, WE#, ADV, OE#),
                              management receive (6, RXC on PCLKT1_0)
2    right        48    35    taps 4 and 5 (12), SRAM 1 A[18:0] and BW# 4 (23)
3    right        64    12    taps 6 and 7
4    bottom       24    5     reset_n, LEDs
6    left         64    13    taps 2 and 3, oscillator (LLC_GPLL0T_IN)
7    left         48    29    taps 0 and 1 (12), SRAM 0 A[18:2] (17)
8    bottom       13    0     configuration
==== ============ ===== ===== ==========================================================

An SRAM needs 65 pins (19 address, 36 data, 6 control, 4 byte writes), with
ZZ, MODE and the extra chip enables strapped on the board. The
requirements say about 66. The top edge has 104 pins and the two SRAMs and
the management port need 144, so 40 SRAM pins go to banks 7 and 2. The
design uses 198 of 365 pins, which matches the requirements' "some 200".

Export rate
~~~~~~~~~~~

A frame of 22 records is 1,462 bytes. With its 8 bytes of preamble and SFD
and the 16 idle bytes that the transmitter leaves between frames sent back
to back, it takes 1,486 byte times, so 1 Gb/s carries 84,118 frames and
1.85 M records per second in full frames (1.8506 M). With no packet waiting
an engine exports one flow in seven frames (see *Aging and export*), which
is 1.34 M records per second, and the two engines produce 2.68 M, 45% more
than the port. A burst of exports can therefore outrun the port, and the
record FIFO and ``export_credit`` hold it back. Under full packet load
internal work gets 1.875 M frames per second and an export takes four of
them, a visit and its three frames, so an engine exports about 0.47 M
records per second and the two 0.94 M, half of what the port carries.
