#################################
TXG Interface Specification
#################################

===========
1 Overview
===========

TXG takes fragment requests from the ring engine and answers each with a tag.
The host answers each tag with the read completions of its fragment, and TXG
sends the packets that the fragments form, in request order for each queue,
to the segmentation block. It checks each packet's virtio-net header, drops
malformed packets and adds the offload fields and a partial checksum.
Firmware reaches its registers over a daisy-chained register ring.

Every port on ``clk`` is sampled and driven at the rising edge of ``clk``,
and every port on ``ring_clk`` at the rising edge of ``ring_clk``. A transfer
on a valid and ready pair takes place in a cycle in which both are high.
``tag_*`` and ``tag_free_*`` have no ready and must be taken in every cycle.
In the text below a cycle is a ``clk`` cycle unless it says otherwise.

=========
2 Ports
=========

The block has the ports listed below. Widths are in bits, and a bus is
numbered from its width less one down to 0.

==================  =====  ===  ========  ===================================
Port                Width  Dir  Clock     Meaning
==================  =====  ===  ========  ===================================
``clk``             1      in             core clock, 1.40625 GHz
``rst_n``           1      in   async     core reset, active low
``ring_clk``        1      in             ring clock, 100 MHz
``ring_rst_n``      1      in   async     ring reset, active low
``cpl_tvalid``      1      in   clk       completion beat valid
``cpl_tready``      1      out  clk       completion beat accepted when high
                                          with ``cpl_tvalid``
``cpl_tdata``       512    in   clk       byte i is the host byte whose
                                          address is i mod 64
``cpl_tkeep``       64     in   clk       bytes of the requested fragment,
                                          at least one
``cpl_tuser``       7      in   clk       tag, ``{queue[4:0], slot[1:0]}``
``cpl_tlast``       1      in   clk       last beat of the tag
``req_valid``       1      in   clk       fragment request valid
``req_ready``       1      out  clk       low only while the core is in reset
``req_queue``       5      in   clk       queue
``req_addr``        9      in   clk       byte offset in a 512-byte aligned
                                          host window
``req_len``         10     in   clk       length, 1 to 512, with
                                          ``req_addr + req_len`` <= 512
``req_first``       1      in   clk       first fragment of a packet
``req_last``        1      in   clk       last fragment of a packet
``req_pkt_len``     16     in   clk       packet length with the 12-byte
                                          header, read with ``req_first``
``tag_valid``       1      out  clk       tag issued for the request
                                          accepted in the cycle before
``tag_id``          7      out  clk       issued tag, ``{queue, slot}``
``tag_free_valid``  1      out  clk       a slot is returned
``tag_free_id``     7      out  clk       returned tag, one credit
``pkt_tvalid``      1      out  clk       packet beat valid
``pkt_tready``      1      in   clk       segmentation block takes the beat
``pkt_tdata``       512    out  clk       byte i is payload byte 64j + i
                                          of beat j
``pkt_tkeep``       64     out  clk       contiguous from byte 0, all ones
                                          but on the last beat
``pkt_tlast``       1      out  clk       last beat of the packet
``pkt_tuser``       103    out  clk       offload fields, queue, error and
                                          checksum (section 5.2)
``ring_in_valid``   1      in   ring_clk  frame valid
``ring_in_hop``     4      in   ring_clk  hop count
``ring_in_write``   1      in   ring_clk  write (1) or read (0)
``ring_in_addr``    6      in   ring_clk  register index
``ring_in_data``    32     in   ring_clk  write data, or any value on a read
``ring_out_valid``  1      out  ring_clk  frame valid
``ring_out_hop``    4      out  ring_clk  hop count
``ring_out_write``  1      out  ring_clk  write (1) or read (0)
``ring_out_addr``   6      out  ring_clk  register index
``ring_out_data``   32     out  ring_clk  write data or read result
``scan_en``         1      in   static    scan shift enable
``test_mode``       1      in   static    test mode, opens every clock gate
``scan_in``         16     in   both      chain inputs, 0 to 14 on ``clk``,
                                          15 on ``ring_clk``
``scan_out``        16     out  both      chain outputs, as ``scan_in``
==================  =====  ===  ========  ===================================

``scan_en`` and ``test_mode`` are held at 0 in functional operation. The
design of the scan chains is given in *TXG Transmit Gather Engine
Specification*, section 11.

===============
3 Completions
===============

Each completion beat carries bytes of one 64-byte aligned host line, in
place, so byte i of ``cpl_tdata`` is the byte whose host address ends in i
(mod 64). ``cpl_tuser`` holds the tag. The beats of a tag are the lines that
its fragment touches, one beat for each line in address order, and
``cpl_tlast`` marks the last. A fragment at ``addr`` with length ``len`` has
((``addr`` + ``len`` - 1) >> 6) - (``addr`` >> 6) + 1 beats. ``cpl_tkeep``
marks exactly the bytes of the fragment that lie in the line, so every beat
keeps at least one byte.

Beats of different tags may interleave in any pattern. ``cpl_tready`` can be
low while the write buffer waits for its RAMs, for at most four cycles in a
row outside a core reset, and it is low in every cycle in which the core is
in reset. What happens to an accepted beat
depends on the state of its tag, as listed below. A slot is allocated from the
acceptance of its request until its fragment is consumed or a core reset
clears it.

+-----------------+-----------------+-------------------------------------+
| Slot of the tag | Outstanding bit | Outcome                             |
+=================+=================+=====================================+
| allocated       | set or clear    | words written, fragment done after  |
|                 |                 | its last beat                       |
+-----------------+-----------------+-------------------------------------+
| not allocated   | set             | beat discarded, slot returned after |
|                 |                 | the last beat                       |
+-----------------+-----------------+-------------------------------------+
| not allocated   | clear           | beat discarded, no other effect     |
+-----------------+-----------------+-------------------------------------+

===============================
4 Requests, tags and credits
===============================

4.1 Requests
------------

A request names a queue and one fragment of host memory inside one 512-byte
aligned window (``req_addr`` + ``req_len`` <= 512, ``req_len`` from 1 to
512). The ring engine splits fragments at these boundaries. A packet is the
run of fragments of one queue from a request with ``req_first`` to the next
request with ``req_last``, in request order, and a fragment with both bits is
a packet by itself. ``req_pkt_len`` is read only with ``req_first`` and holds
the packet length including its 12-byte virtio-net header. Requests for the
next packet of a queue may follow before the current packet has left.

4.2 Tags
--------

For a request accepted in cycle t, ``tag_valid`` is high in cycle t + 1 with
``tag_id`` = ``{req_queue, slot}``. The slot is the lowest-numbered free slot
of the queue. Every accepted request gets exactly one tag. If a core reset
holds the outputs low in cycle t + 1, no tag is shown and the request is lost
with its slot.
A tag is issued in the cycle in which it is shown on ``tag_*``.

4.3 Credits and returned tags
-----------------------------

Each queue has four slots. A slot is free from the cycle in which its tag is
shown on ``tag_free_*`` until a request takes it, so a credit can be spent
in the cycle in which it is returned. The ring engine holds one
credit for each free slot, gains one for every tag of the queue returned on
``tag_free_*`` and spends one for every accepted request. It presents a
request only for a queue with a credit. ``req_ready`` is low only while the
core is in reset, so a full queue never holds up another. The outcome of a
request without a credit is not defined.

A slot is returned once its fragment has been consumed, which happens when
its last byte has been read into the output pipeline or its packet has been
dropped. A return can therefore come before the packet's last beat leaves on
``pkt_*``. A slot waits from shortly after its fragment is consumed, and at
the latest from the cycle in which the last beat of its packet leaves, until
its tag is shown. A slot held by a read from before a core reset is returned
when its outstanding bit clears (section 8). Such a slot waits from the third
cycle after the last beat of its read is accepted, and at the latest from the
sixth, unless a core reset holds the outputs low before then. After a core
reset every slot due is waiting from the first cycle after the reset.

Returns leave one per cycle. A return leaves in every cycle that follows a
cycle in which a slot waits, unless a core reset holds the outputs low in
either of the two cycles. The tags form eight groups of sixteen, and group g
holds the tags of queues 4g to 4g + 3. The groups take turns. After a return
from group g, the next return comes from the first of groups g + 1 to 7 and
then 0 to g that has a slot waiting in the cycle before that return. The
order inside a group is free.

After a core reset the ring engine starts with no credits. The block returns
every slot whose tag is not outstanding, one per cycle, from no later than the
fourth cycle after the reset. An idle block has returned all of them within
132 cycles of the end of the reset.

============
5 Packets
============

5.1 Beats
---------

The packet is the bytes of its fragments in request order. Bytes 0 to 11 are
the virtio-net header and the rest is the payload, P bytes long, where P is
the sum of the fragment lengths less 12. The packet leaves as ceil(P / 64)
beats, and byte i of beat j is payload byte 64j + i. ``pkt_tkeep`` is all
ones on every beat but the last, which keeps its lowest P - 64(ceil(P / 64) -
1) bytes. ``pkt_tlast`` marks the last beat.

Once ``pkt_tvalid`` is high it stays high, and the beat stays unchanged, until
``pkt_tready`` takes it. ``pkt_tvalid`` may fall between the beats of a
packet, but the beats of two packets never interleave. Packets of one queue
leave in request order.

Between queues the packets are served in turn. A packet starts in the cycle
in which its first beat leaves on ``pkt_*``. The head packet of a queue may
start once the last completion beat of its first fragment has been accepted,
its last fragment or its fourth fragment has been requested, and the last
beat of the packet before it in its queue has left. Such a packet is not
passed over. From 32 cycles after it may start, and after the next 16
packets of any queue have started (these may already be in the output
pipeline), no other queue starts two packets before it starts. The rule does
not cover a packet that follows a dropped packet of its queue, because the
drop cannot be seen at the ports. Within these limits the order between
queues is free.

The block is built with one fragment lane. An output beat that draws on k
fragments takes ceil(k / ``LANES``) cycles, which is k cycles with one lane,
where k counts the fragments with bytes in packet bytes 0 to 75 for beat 0
and in packet bytes 64j + 12 to 64j + 75 for beat j. A dropped packet takes
the read cycles of its beats by this rule, although it sends none. With
``pkt_tready`` high and every needed completion already accepted, beats
leave at that rate, except that the first beats after ``pkt_tready`` rises
again can lose up to three cycles in all, and the first beat of a fragment
whose last completion beat arrives with nothing else in flight leaves within
14 cycles of that beat.

5.2 Sideband fields
-------------------

``pkt_tuser`` carries the fields below. Header fields of two bytes are
little-endian. Fields marked for the last beat are 0 on every other beat, and
header bytes 10 and 11 (``num_buffers``) are ignored.

========  ===============  ==========  ==============================
Bits      Field            Valid on    Meaning
========  ===============  ==========  ==============================
[7:0]     ``flags``        every beat  header byte 0
[15:8]    ``gso_type``     every beat  header byte 1
[31:16]   ``hdr_len``      every beat  header bytes 2 and 3
[47:32]   ``gso_size``     every beat  header bytes 4 and 5
[63:48]   ``csum_start``   every beat  header bytes 6 and 7
[79:64]   ``csum_offset``  every beat  header bytes 8 and 9
[84:80]   ``queue``        every beat  queue of the packet
[85]      ``error``        last beat   fragment lengths differ from
                                       ``req_pkt_len``
[101:86]  ``csum``         last beat   partial checksum (section 5.4)
[102]     ``csum_valid``   last beat   ``flags`` bit 0 (NEEDS_CSUM)
========  ===============  ==========  ==============================

5.3 Header check
----------------

With payload_len = ``req_pkt_len`` - 12, a packet is dropped when any of
these holds:

1. ``req_pkt_len`` is 12 or less, or its fragments hold 12 bytes or fewer.
2. ``flags`` has a bit set other than bit 0 (NEEDS_CSUM) and bit 1
   (DATA_VALID).
3. NEEDS_CSUM is set and ``csum_start`` + ``csum_offset`` + 2 exceeds
   payload_len.
4. ``gso_type`` with bit 7 (ECN) cleared is not 0 (NONE), 1 (TCPV4), 3 (UDP),
   4 (TCPV6) or 5 (UDP_L4).
5. ECN is set and ``gso_type`` is otherwise NONE.
6. ``gso_type`` is not NONE, and ``gso_size`` is 0, NEEDS_CSUM is clear or
   ``hdr_len`` exceeds payload_len.

A dropped packet sends no beat on ``pkt_*``, adds one to ``DROPPED``, and its
slots are returned as usual. A packet that is sent while the sum of its
fragment lengths differs from ``req_pkt_len`` has the error bit set on its
last beat and adds one to ``LEN_ERRORS``. The sum is not cut to 16 bits, so
a sent packet whose fragments hold more than 65,535 bytes always has the error
bit. The packet always ends at its ``req_last`` fragment, whatever
``req_pkt_len`` says. A dropped packet never counts in ``LEN_ERRORS``.

5.4 Partial checksum
--------------------

``csum`` is the 16-bit ones-complement sum, folded and not inverted, of the
payload bytes from ``csum_start`` to the end of the packet. The bytes are
taken as big-endian 16-bit words counted from ``csum_start``, and an odd last
byte is the high byte of a word whose low byte is 0. The words are added as
integers and the sum is folded (the bits above 15 are added back to bits 15
to 0) until it fits in 16 bits. A range with no byte gives 0. The sum is
formed whatever NEEDS_CSUM says, and ``csum_valid`` tells whether the
segmentation block uses it.

For example, take a payload of seven bytes 00 11 12 34 AB CD FF (hex). With
``csum_start`` = 2 the words are 0x1234, 0xABCD and 0xFF00. Their sum is
0x1BD01, which folds to 0xBD01 + 0x1 = 0xBD02. With ``csum_start`` = 1 the
words are 0x1112, 0x34AB and 0xCDFF, the sum is 0x113BC, and ``csum`` is
0x13BD. With ``csum_start`` = 7 ``csum`` is 0.

==================
6 Register ring
==================

A ring frame has the fields ``valid``, ``hop``, ``write``, ``addr`` and
``data``. The node registers every frame for one ``ring_clk`` cycle, so a
frame on ``ring_in_*`` in one cycle leaves on ``ring_out_*`` in the next. A
valid frame that arrives with ``hop`` = 0 is addressed to this node. A write
then writes the register and leaves with its data unchanged, and a read leaves
with ``data`` replaced by the register's value. Every valid frame leaves with
``hop`` less one (mod 16) and its other fields as described. An invalid frame
leaves invalid with every other field 0. A frame sent with ``hop`` = h
therefore reaches the node h places down the chain, and a chain can hold at
most 16 nodes.

The registers are listed below. Other indices read 0 and ignore writes, and
writes to read-only registers are ignored.

=====  ==============  ======  ==========  ========================================
Index  Name            Access  Reset       Meaning
=====  ==============  ======  ==========  ========================================
0      ``ID``          RO      0x54584701  block identifier
1      ``CONTROL``     RW      0           bit 0 ``FLUSH``, write 1 to clear every
                                           outstanding bit, reads 1 until the core
                                           has done so, other bits read 0
2      ``DROPPED``     RO      0           bits [15:0] count packets dropped by the
                                           header check since the core reset, and
                                           wrap, other bits read 0
3      ``LEN_ERRORS``  RO      0           bits [15:0] count packets sent with the
                                           error bit since the core reset, and
                                           wrap, other bits read 0
4      ``STATUS``      RO      0           bit 0 is set while some tag is
                                           outstanding, other bits read 0
=====  ==============  ======  ==========  ========================================

The read-only registers are mirrors of the core's state. A read returns a
value that the core held at most 16 ``ring_clk`` cycles earlier, except
during a core reset, when the mirrors keep the values taken before it. The
age counts back from the ``ring_clk`` edge that samples the read frame. The
core counts a dropped packet when its first beat reaches the header check,
before the first beat of any later packet is valid on ``pkt_*``, and a length
error before the last beat of its packet is valid. A write of
``CONTROL`` with bit 0 set starts a flush, unless one is already running,
and a write with bit 0 clear has no effect. A flush runs while bit 0 reads 1,
so a second write in that time is ignored. The outstanding bits are
cleared, and bit 0 reads 0 again, within 8 ``ring_clk`` cycles of the write,
also while the core is in reset.

===========
7 Resets
===========

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active
low and may be asserted at any time, in any order, and may overlap. The table
below gives what each clears.

+----------------------+------------------------------------------+----------------------------------+
| Reset                | Cleared                                  | Kept                             |
+======================+==========================================+==================================+
| ``rst_n`` alone      | datapath, slots, queues, word pointers,  | outstanding bits, ring node and  |
|                      | pending returns, ``DROPPED`` and         | its registers                    |
|                      | ``LEN_ERRORS`` counts                    |                                  |
+----------------------+------------------------------------------+----------------------------------+
| ``ring_rst_n`` alone | ring node, frame registers, ``CONTROL``, | all core state, outstanding bits |
|                      | register mirrors                         |                                  |
+----------------------+------------------------------------------+----------------------------------+
| both                 | all of the above                         | outstanding bits                 |
+----------------------+------------------------------------------+----------------------------------+

``rst_n`` must be low for at least 8 ``clk`` cycles and ``ring_rst_n`` for
at least 4 ``ring_clk`` cycles. The derivation of both lengths is given in
*TXG Transmit Gather Engine Specification*, section 2.3. Counted from the
first edge of its clock after the port changes, the valid and ready outputs
of the core are low from the second ``clk`` edge after ``rst_n`` falls, and
the first cycle after the reset begins at the third edge after ``rst_n``
rises. The ring node drops every frame sampled from the third ``ring_clk``
edge after ``ring_rst_n`` falls, and serves the frame sampled at the third
edge after it rises. A port change within the setup time of an edge can move
each of these by one edge. Transfers in the cycles before the outputs go low
are ordinary transfers.

The valid and ready outputs of the core are ``cpl_tready``, ``req_ready``,
``pkt_tvalid``, ``tag_valid`` and ``tag_free_valid``. They stay low until
the first cycle after the reset, so no transfer is accepted while the core
is in reset. The data outputs of ``pkt_*``, ``tag_*`` and ``tag_free_*``
carry no meaning while their valid is low. The ring keeps serving frames, as
section 9 describes. While the ring node is in reset, ``ring_out_valid`` and
every other ``ring_out_*`` bit are low, frames on ``ring_in_*`` are dropped,
and the core runs on.

The first cycle after a core reset is the first cycle in which ``req_ready``
is high. ``cpl_tready`` is high in that cycle too, and a completion beat or a
request presented then is accepted. Returns of free slots begin as section 4.3
gives, and ``pkt_tvalid`` stays low until a packet is ready. After a ring
reset, a frame presented in the first ``ring_clk`` cycle is served.
``CONTROL`` reads 0, and the read-only registers read 0 until their first
refresh, at most 16 ``ring_clk`` cycles after the reset or, while the core is
in reset, after the core reset ends.

7.1 Start-up
------------

The outstanding bits have no reset, so at power-up they hold any value, and
the slots that a core reset returns are taken from them. The core is therefore
kept in reset at power-up until a FLUSH has cleared them. A FLUSH runs to its
end while the core is in reset, so with the sequence below every output of
the block is defined from the first cycle after the first core reset.

The steps and their minimum lengths are listed below. Both clocks run
throughout.

====  ===========================================  ==============================
Step  Action                                       Minimum
====  ===========================================  ==============================
1     ``rst_n`` and ``ring_rst_n`` low from        ``ring_rst_n`` low for 4
      power-up                                     ``ring_clk`` cycles
2     ``ring_rst_n`` high, ``rst_n`` still low     3 ``ring_clk`` edges until the
                                                   node serves frames
3     write ``CONTROL`` with bit 0 set (FLUSH)     1 ``ring_clk`` cycle
4     ``rst_n`` still low, ``CONTROL`` read until  8 ``ring_clk`` cycles from the
      bit 0 reads 0                                write
5     ``rst_n`` high                               none
====  ===========================================  ==============================

``rst_n`` is thus low for at least 16 ``ring_clk`` cycles (160 ns) at
power-up. After step 5 the block returns all 128 slots, one per cycle, as
section 4.3 gives, and the ring engine may start. A read of ``CONTROL`` that
returns 0 shows that the bits are clear, so ``rst_n`` may rise in any cycle
after it.

If the core leaves its first reset before the FLUSH, the block still returns
every slot exactly once, but the slots returned before the FLUSH, and the
cycles in which they leave, depend on the power-up state of the bits.

===============================
8 Outstanding tags and FLUSH
===============================

Each of the 128 tags has an outstanding bit, which tells that a host read for
it may still be in flight. The bit is set from the cycle after the tag is
issued on ``tag_*``. It is cleared from the cycle after the last beat of the
tag is accepted on ``cpl_*``, and every bit is cleared by a FLUSH. No reset
clears it, alone or together with the other, because the PCIe controller
shares neither reset and its reads survive both. After power-up the bits are
unknown until the FLUSH of the start-up sequence (section 7.1), and ``STATUS``
bit 0 shows whether any is set.

After a core reset a slot whose tag is outstanding is held by the stale read.
It is neither allocated nor free. Beats of that tag are accepted and
discarded, and when the bit clears the slot is returned on ``tag_free_*``.
The stale read can thus never write into a fragment requested after the reset.

FLUSH clears at once the outstanding bits of the tags issued before it, as
section 9 gives, and returns the slots that they held. FLUSH must be written
only when the host has no read for the block in flight. A bit that
FLUSH clears while its read is still in flight no longer protects that read
against a later core reset.

=================================
9 Requests that meet
=================================

The outcome, or the freedom of order, is given below for each case in which
two requests meet on one address or resource.

+-------------------------------------+-------------------------------------------------+
| Case                                | Outcome                                         |
+=====================================+=================================================+
| Beats of two tags interleaved on    | Allowed beat by beat. Each beat goes to its own |
| ``cpl_*``                           | tag's words, and each fragment is done after    |
|                                     | its own last beat, so the outcome does not      |
|                                     | depend on the interleaving.                     |
+-------------------------------------+-------------------------------------------------+
| A request and the consumption of a  | The consumed slot is not free until its tag     |
| slot of its queue in one cycle      | is shown on ``tag_free_*``, so the request      |
|                                     | takes another free slot with its credit.        |
+-------------------------------------+-------------------------------------------------+
| A read and a write on one RAM in    | The read goes first and the write waits. A      |
| one cycle                           | full write buffer holds the reads for one       |
|                                     | cycle. Only timing can be seen at the ports,    |
|                                     | because a word is read only after its fragment  |
|                                     | is done and rewritten only after it is          |
|                                     | consumed.                                       |
+-------------------------------------+-------------------------------------------------+
| Several slots returned at once      | They leave one per cycle, the groups in turn as |
|                                     | section 4.3 gives, in any order inside a group. |
+-------------------------------------+-------------------------------------------------+
| Head packets of several queues that | They start in turn, within the bound that       |
| may start                           | section 5.1 gives.                              |
+-------------------------------------+-------------------------------------------------+
| A return and a tag of one queue in  | Both count, each to the credits of its          |
| one cycle                           | queue.                                          |
+-------------------------------------+-------------------------------------------------+
| A ring access during a core reset   | The frame is served as usual. Read-only         |
|                                     | registers return their mirrors, which keep      |
|                                     | the last values taken before the reset until    |
|                                     | the first refresh after it. A FLUSH written     |
|                                     | then clears the outstanding bits as usual.      |
+-------------------------------------+-------------------------------------------------+
| A FLUSH and a tag issue             | A tag shown on ``tag_*`` in the ``clk`` cycle   |
|                                     | in which the ``ring_clk`` edge that samples the |
|                                     | write falls, or later, stays outstanding. A tag |
|                                     | shown in the cycle before may stay outstanding  |
|                                     | as well.                                        |
+-------------------------------------+-------------------------------------------------+
| A FLUSH and the last beat of a tag  | The bit is clear.                               |
| in one cycle                        |                                                 |
+-------------------------------------+-------------------------------------------------+
| A stale beat and a new request on   | They cannot meet. The stale tag's slot is not   |
| the same slot                       | free until its last beat has been accepted      |
|                                     | and its tag is shown on ``tag_free_*``. A       |
|                                     | request in the cycle of that last beat takes    |
|                                     | another slot.                                   |
+-------------------------------------+-------------------------------------------------+
| A core reset in the cycle after the | The bit was cleared by the accepted beat, and   |
| last beat of a tag                  | the slot is returned after the reset.           |
+-------------------------------------+-------------------------------------------------+
| A core reset during a FLUSH         | The reset does not stop the FLUSH. The bits     |
|                                     | are cleared, and ``CONTROL`` bit 0 reads 0,     |
|                                     | within 8 ``ring_clk`` cycles of the write.      |
+-------------------------------------+-------------------------------------------------+
| A ring reset during a FLUSH         | The bits are cleared or not, and ``CONTROL``    |
|                                     | bit 0 reads 0.                                  |
+-------------------------------------+-------------------------------------------------+
| ``pkt_tready`` low                  | The beat stays on ``pkt_*`` unchanged and the   |
|                                     | read pipeline stalls.                           |
+-------------------------------------+-------------------------------------------------+

==============================
10 Integration obligations
==============================

The ring engine must meet these rules:

* It presents a request only for a queue with a credit, and keeps its
  credits as section 4.3 gives.
* It never lets a request that waits for a credit hold up a request of
  another queue. A packet of more than four fragments can start before its
  fifth fragment is requested (section 5.1), and it then holds ``pkt_*``
  until that fragment is read. If the engine holds back that request while
  it waits for the credit of a queue whose four slots hold complete packets
  queued behind the started one, the block stops for good.
* It presents only legal requests, as section 4.1 gives.
* It takes every tag and every returned tag in the cycle in which it is
  shown.
* It sends the host read of every tag it has received, even across a core
  reset, so that the last beat of every tag arrives.

Firmware must write FLUSH at power-up while the core is still in reset, as
section 7.1 gives. It must write FLUSH again, once the host's reads have
ended, after any event that cancels reads for issued tags, such as a reset of
the ring engine that drops tags or a reset of the PCIe controller. It must
never write FLUSH while reads are in flight.

The host must send completions only for issued tags, as section 3 gives.
The first beat of a tag comes no earlier than the cycle after the tag is
shown on ``tag_*``. The segmentation block shares ``rst_n`` with the block
and may hold ``pkt_tready`` low for any number of cycles.
