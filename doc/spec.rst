########################################
TXG Transmit Gather Engine Specification
########################################

=========
1 Design
=========

TXG gathers the fragments of virtio-net transmit packets from host read
completions, puts them back into descriptor order for each of 32 queues,
checks the virtio-net header and sends every packet to the segmentation block
as 64-byte AXI4-Stream beats, with its offload fields and a partial checksum.
The chip has two copies, one for each 400 Gb/s port. Both copies use one
netlist, because the register ring addresses them by hop count.

The block is one flat level, module ``txg``, on ASAP7 with the restricted
libraries of section 7. It runs at 1.40625 GHz and holds about 78,000 placed
standard cells and 20 SRAM macros. Ports, registers and every transfer rule
are given in *TXG Interface Specification*. This document is the plan of the
implementation.

1.1 Data flow
-------------

The ring engine sends fragment requests of up to 512 bytes. Request intake
gives each request a slot of its queue, its byte position in the packet and a
run of word numbers in the reorder buffer. It writes the fragment's context
and returns the tag one cycle later. The host answers each tag with one
completion beat per 64-byte host line. The completion writer stores the words
of each line that hold kept bytes, and marks the fragment done at the edge
that writes its last line.

The reorder tracker offers, round robin, a queue whose head packet may start.
The read scheduler reads that queue's four contexts and walks the packet beat
by beat. For each beat it reads the words of up to ``LANES`` fragment pieces
from the sixteen RAMs in one cycle into a shared read register. Each fragment
lane rotates its piece into place and masks it, the merge stage ORs the lanes
into one beat, the header check takes the 12 header bytes of the first beat
and decides whether the packet is sent, and the checksum stage adds the beat
into the partial checksum. The output register drives the beat east to the
segmentation block.

A beat that draws on k fragments takes ceil(k / ``LANES``) read cycles. The
block is built with one lane (section 6), so a beat takes one read cycle for
each fragment that it draws on, and beats that draw on one fragment each leave
at one beat per cycle. The throughput target is counted by this rule.

=============================
2 Clocks, resets and modes
=============================

2.1 Clocks
----------

The block has two clocks, listed below with their periods per mode and their
uncertainty.

=====  ============  ==============================  ==============  =======================  ================
Clock  Port          Mode ``func``                   Mode ``shift``  Setup uncertainty        Hold uncertainty
=====  ============  ==============================  ==============  =======================  ================
core   ``clk``       711.1 ps (1.40625 GHz)          5 ns            20 ps                    8 ps
ring   ``ring_clk``  10 ns, asynchronous to ``clk``  5 ns            300 ps (20 ps in shift)  8 ps
=====  ============  ==============================  ==============  =======================  ================

The core clock is nine times the port's 156.25 MHz reference, which covers
65-byte packets at 400 Gb/s in two beats each. At one lane this holds when
the header and the payload of such a packet lie in one fragment. A packet
whose header is a fragment of its own takes three read cycles, which gives
469 million packets per second against the 588 million that 400 Gb/s needs
for 65-byte packets with 20 bytes of preamble and gap. The only paths between the
clocks are in the ring node (section 3.7). They are two four-phase handshakes
through two-flop synchronizers and a hold register whose value stays stable
from its capture until the ring side has copied it. Each crossing is bounded in
the constraints by a maximum delay, without a hold check.

Timing is closed at three corners. SS (0.63 V, 100 C) is the setup and hold
corner, TT (0.70 V, 25 C) is used for power, IR drop and clock slew, and FF
(0.77 V, 0 C) is the second hold corner. OCV is 5% on cells and nets and 10%
on the SRAM and regfile macros, which have only a typical view. Figures that
rest on the macro views are estimates.

2.2 Modes
---------

Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. Mode ``shift`` holds
both at 1 and runs both clocks at 200 MHz. Scan chains stay inside one clock
domain, so the clocks remain asynchronous in both modes.

2.3 Resets
----------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous at the port. Each is passed as data through two
plain flops of its own clock in ``txg_reset_sync``, so assertion and release
are both synchronous, and only the second flop's output is used. The ring
domain's flops take their synchronous reset from that output. The core's
flops take it from one more register, so that the wide reset tree has a whole
cycle, and the core therefore enters and leaves reset three edges after its
port. Synchronous resets are used because the kit's scan flops have no
asynchronous reset. While the synchronized reset is asserted every
clock gate is enabled, so that the flops behind a closed gate are cleared too.

A core reset alone clears the datapath, the slots, the queues, the word
pointers, the pending free tags and the core's counters. It does not clear the
per-tag outstanding bits, because the PCIe controller shares no reset with
the block and its reads survive. ``cpl_tready``, ``req_ready``, ``pkt_tvalid``,
``tag_valid`` and ``tag_free_valid`` are ANDed, as the last gate before the
port, with the inverse of the second synchronizer flop ORed with a lightly
loaded copy of the core's reset register. They are therefore low from one
cycle before the logic enters reset until the first cycle after it leaves. After the reset the block returns one free tag for
every slot that is free.

A ring reset alone clears the ring node, its frame registers, ``CONTROL`` and
the register mirrors. The core keeps running with its state.

No reset clears the outstanding bits, alone or together. They are set when a
tag is issued, cleared when the last beat of that tag is accepted at the port,
and cleared all at once by ``CONTROL.FLUSH``, except those that *TXG
Interface Specification*, section 9, keeps (row "A FLUSH and a tag issue").
The clear from the port
handshake uses logic that the core reset does not clear, so a last beat
accepted in the cycle before a reset is never lost. The core side of the
FLUSH crossing has no reset, so a FLUSH runs to its end while the core is in
reset. The start-up sequence uses this to clear the bits before the first
core reset ends, which makes every output defined from the first cycle after
it.

The minimum lengths below are derived from the synchronizers, the cycles the
logic needs to clear, and the neighbours that share each reset.

===================================================  ===========  ==============
Item                                                 ``rst_n``    ``ring_rst_n``
===================================================  ===========  ==============
Port edge seen one cycle late at assertion           1            1
Port edge seen one cycle early at release            1            1
Clock gates opened through their enable register     1            0
Every flop cleared                                   1            1
Offset from the neighbours that share the reset      2            1
Reserve for a neighbour with a longer synchronizer   2            0
Minimum length at the port, in cycles of its clock   8 (5.7 ns)   4 (40 ns)
===================================================  ===========  ==============

The neighbours on ``rst_n`` are the ring engine and the segmentation block,
and those on ``ring_rst_n`` are the ring master and the other nodes of the
ring. A reset that the block saw and a neighbour missed would leave the ring
engine holding credits for slots that the block has cleared, so every block on
a reset must be in reset together for the two cycles that clear it. The ring
node has no clock gate, so it needs one clearing cycle. The core side of a
ring handshake sees the ring's request fall within three ``clk`` cycles, well
inside a ring reset. Both resets may come in any order and may overlap.

=======================
3 Units and pipeline
=======================

3.1 Units
---------

Each unit below is one module in its own file. SRAMs, clock gates and
synchronizers sit behind wrappers (``txg_ram_256x128``,
``txg_regfile_32x46``, ``txg_clock_gate``, ``txg_sync`` and
``txg_reset_sync``).

================  ===========================================================
Module            Function
================  ===========================================================
``txg_cpl_in``    input register and skid buffer for completions, registered
                  ``cpl_tready``, port handshake copy for the outstanding bits
``txg_req_in``    slot allocation, word pointer and packet position per
                  queue, context write, outstanding bits, tag and free tag
                  outputs
``txg_writer``    per-tag line counter and word offset, write buffer of two to
                  four lines, RAM arbitration against reads
``txg_tracker``   per-slot valid, done and order, per-queue head and count of
                  picked fragments, round-robin pick over 32 queues
``txg_ctx``       four ``fakeregfile_32x46``, one per slot, addressed by queue
``txg_rob``       sixteen ``fakeram_256x128`` and their address select
``txg_sched``     walks a picked packet beat by beat, forms pieces, rotate
                  amounts and RAM rows, reports consumed fragments
``txg_xbar``      shared 2048-bit read register at the RAM pins and its fan-out
                  to the lanes
``txg_lane``      (``LANES`` copies) two-stage rotator into window position and
                  byte mask
``txg_merge``     OR of the lanes, accumulation over the read cycles of one beat
``txg_hdr``       header bytes from beat 0, drop decision, 64-byte output beat
``txg_csum``      two-stage ones-complement sum from ``csum_start``
``txg_pkt_out``   output register and skid buffer
``txg_ring``      ring node, registers, counters and the crossings to ``clk``
================  ===========================================================

3.2 Slots, order and the pick
-----------------------------

A tag is ``{queue, slot}``. Request intake allocates the lowest-numbered slot
of the queue that is free, where a slot is free from the cycle in which its
tag is shown on ``tag_free_*`` until a request takes it. Counting a slot as
free only from its return keeps the pending free set exact, because a slot can
never be freed a second time while its first return is still waiting. A 2-bit
sequence number per queue gives each fragment its order, and the head is the
fragment whose sequence number equals the queue's head sequence.

The tracker counts, for each queue, the fragments that the pick has handed
to the scheduler and that are not yet consumed. The first packet of a queue
that is not yet picked starts at that count in sequence order from the
head. A queue is eligible when that packet's first fragment is valid and
done and its last fragment is valid, or when nothing of the queue is picked
and all four slots are valid. A started packet of up to four fragments
therefore never waits for a request that has not been made, and the next
packet of a queue is picked while the one before it streams. A packet of
more than four fragments starts when it fills the four slots and is picked
alone. Its queue is not eligible again until the scheduler reports its end.
Its fifth fragment can be requested only after the first slot returns, so
the scheduler then waits a host round trip for each refill and reads no
other queue meanwhile. Such packets are outside the throughput target.

The pick grants one queue per cycle, and each grant moves the round-robin
pointer for the next, so it is a one-cycle loop. Eligibility is registered at
the edge that sets a done bit, which leaves only the arbiter in the loop.
Beside it, the tracker registers for each queue whether the packet behind
its first unpicked packet is eligible, and in which slot it starts. When no
other queue is waiting, that packet is offered in the cycle in which the
packet before it is taken, so the packets of one queue are picked in
consecutive cycles. A done event that completes the first unpicked packet
of a queue is offered in its own cycle when no queue is waiting.

The scheduler reads the four contexts of the picked queue, orders them by
sequence number and walks the packet, waiting on any fragment that is not yet
done. A fragment whose last byte has been read is reported consumed. The
tracker then clears its slot and request intake puts its tag into the pending
free set. For a packet of more than four fragments the scheduler re-reads the
queue's contexts as slots are refilled. The next packet is picked while the
current one streams, so packets follow without a gap, also behind a packet
read straight from its contexts (section 3.5).
Back-pressure on ``pkt_tready`` stalls the read pipeline and never drops
data. The stall holds the scheduler and every stage from the lanes to the
output, but never the read register. A read is issued only in a cycle after
which the stall cannot begin before its data has left the read register, so
data read from the RAMs is always taken in the cycle after the read, and a
write to the same RAMs during the stall cannot reach a beat.

3.3 Reorder buffer mapping
--------------------------

The reorder buffer is addressed in 128-bit words. Each queue owns a ring of
128 word numbers (2 KB), and request intake keeps a 7-bit word pointer for it.
A fragment at host offset ``addr`` with length ``len`` covers host words
w0 = ``addr[8:4]`` to w1 = ``(addr + len - 1)[8:4]``. It is given the
queue's pointer as its ``base``, and the pointer then advances by
w1 - w0 + 1. Host word w of the fragment becomes word number
n = ``base`` + (w - w0) mod 128, which is stored in RAM n mod 16 at row
``{queue, n[6:4]}``.

Consecutive fragments of a queue therefore hold consecutive word numbers. The
pieces that one read cycle serves are consecutive parts of consecutive
fragments, so their words form one contiguous run. A piece of L bytes covers
at most floor((L + 14) / 16) + 1 words, so up to four pieces within the 76
bytes of a beat cover at most 12 words, and no two of them fall in the same
RAM, whatever the offsets. At one lane a read cycle serves one piece of at
most six words. A completion line writes at most four consecutive RAMs
(mod 16). Four live fragments of at most 32 words each fit the 128-word ring,
so the pointer never overruns live data. A core reset sets every pointer to 0.

The earlier mapping put line i of a fragment in bank (i + slot) mod 4, with
four RAMs per bank. It fails when a queue holds a 76-byte packet in three
fragments: the header in slot 0, 34 bytes at offset 63 in slot 1 and 30 bytes
at offset 15 in slot 2. The second line of slot 1 and the first line of slot 2
both fall in bank 2 and need three words each, which is six words from four
RAMs. No rotation of columns helps, so such beats take two cycles and 32
queues of them run at 67% at best. The word mapping has no banks, so no
placement of words can make two pieces collide.

3.4 Read path
-------------

Output beat b of a packet carries payload bytes 64b to 64b + 63, which are
packet bytes 64b + 12 to 64b + 75. A lane works on the 76-byte window of
packet bytes 64b to 64b + 75, in which positions 0 to 11 are used only in
beat 0, where they hold the header. A piece is the part of one fragment that
falls in the beat. Pieces are served in fragment order, up to ``LANES`` per
read cycle, and the merge stage accumulates the read cycles of one beat. The
scheduler marks the read cycles that start and end each beat. The merge stage
starts a new beat on the first and passes the beat on after the last, so a
beat never waits for, or takes bytes of, the packet after it.

For each read cycle the scheduler finds n_start, the word number of the first
byte of the first piece, and RAM m reads row ``{queue, n[6:4]}`` with
n = n_start + ((m - n_start) mod 16). The sixteen outputs are registered in
one 256-byte read register. Every lane receives the whole register, a rotate
amount R and a byte range from p_lo to p_hi within the window. Lane output
byte p is read-register byte (p + R) mod 256 for p in the range, and 0
elsewhere, with a 76-bit byte-valid mask. For a piece of a fragment with
``addr``, ``base`` and packet position ``pos`` in beat b the amount is
R = (16 ``base`` + ``addr[3:0]`` + 64b - ``pos``) mod 256.

The rotator works from the most significant bit of R. Its first stage rotates
by 128, 64, 32 and 16 bytes and keeps only the bytes still needed (203, 139,
107 and 91 bytes wide). Its second stage rotates by 8, 4, 2 and 1 bytes
(83, 79, 77 and 76 bytes) and applies the mask. The header check takes bytes
0 to 11 of beat 0 and forwards bytes 12 to 75 as the output beat. Lanes are
clock gated when idle.

3.5 Latency budget
------------------

A fragment's first output beat must leave within 14 cycles of its last
completion beat when nothing else is in flight, and the target is 13 cycles.
The budget below counts register stages for a single-fragment packet whose
last completion beat is accepted in cycle 0. Each stage ends in a register or
a RAM clock edge, and the first output beat is valid on ``pkt_*`` in cycle
11. The whole first beat, at any offset, is read in one cycle, so the offset
does not change the count.

=====  ===============================  ======================================
Stage  Unit                             Work
=====  ===============================  ======================================
1      ``txg_cpl_in``                   input register takes the beat
2      ``txg_writer``                   beat register and line table lookup
3      ``txg_writer``, ``txg_rob``,     RAM write of the last line, done bit,
       ``txg_tracker``, ``txg_ctx``     eligibility and direct offer of the
                                        queue, context prefetch
4      ``txg_sched``                    pick taken, rows of all sixteen RAMs
                                        and raw contexts registered
5      ``txg_rob``, ``txg_sched``       RAM read, context fields into the
                                        next-packet buffer
6      ``txg_xbar``, ``txg_sched``      read register, packet window loaded
7      ``txg_lane``, ``txg_sched``      rotate by 128, 64, 32, 16 bytes,
                                        group planned
8      ``txg_lane``, ``txg_merge``      rotate by 8, 4, 2, 1 bytes, mask and
                                        OR into the beat register
9      ``txg_hdr``, ``txg_csum``        header decision, checksum stage 1
10     ``txg_hdr``, ``txg_csum``        delay stage, checksum stage 2
11     ``txg_pkt_out``                  output register
=====  ===============================  ======================================

Stage 3 holds three events at one edge. The writer stores the fragment's
last line, the tracker sets its done bit, and when that completes the head
of a queue that is otherwise eligible while no other queue is waiting, the
tracker offers the queue at once. While the scheduler is idle, the context
regfiles are read at the same edge for the queue of that line, on the port
that no pick or re-read is using, so the pick in stage 4 finds its contexts
already read. A prefetch that the pick does not name is dropped. Its slot
mask is taken at the read, because a slot allocated at that edge is written
too late for it.

A packet picked while the scheduler is idle is read straight from its
context data, all sixteen RAMs from its first word, and its first group is
planned in stage 7, when that data enters the lane register. The read
register then holds every piece of beat 0, and the whole packet when its
last word is within 16 words of its first. The scheduler serves the
following groups from it, one per cycle, as long as each piece was done in
the cycle of that read, which is the cycle that pushes the packet into the
next-packet buffer. At one lane a first beat of k pieces whose first
fragment completes last therefore leaves k - 1 cycles after a single-piece
one. The first normal read after such a chain reaches the lanes three
cycles after the chain's last group, so a chain that cannot reach the
packet's end stops inside beat 0.

A packet that its late read serves alone has every fragment allocated and
done at that read and its last word among the sixteen read. Its group count
is known when it enters the next-packet buffer, one group for each beat of
up to ``LANES`` pieces, and a counter then runs to its last group, halting
while a stall holds a late group. Every packet behind such packets takes a
late read of its own, timed so that its data enters the read register in the
cycle after their last group, so it follows them at the lane rule. That read
is issued at the packet's context request, at its pick when the contexts of
its queue are still in the raw register from an earlier read, or from the
raw register, where the packet waits with further picks held back. A stall
ends the wait and the packet goes the normal way, so the next-packet buffer
fills for the restart. A late entry keeps the done bits of its read, so its
late groups never take a fragment written after the read. Whether a
packet takes one group is found one cycle before its push from the contexts
of its read, its mask and its done bits, so the packet behind it can follow
in the next cycle at any lane count. A read's mask leaves out a slot
consumed in the cycle of the read, because such a slot can be returned and
reused while its old context is still held in the raw register.

When a later fragment completes last, the packet is already in the window.
The readiness of a window entry is loaded from the writer's done event, at
the edge that sets the done bit, because the fragment's last line is in the
RAMs from that edge. The walk then reads the fragment in the next cycle, as
the late read of a head does. If R pieces of the beat remain from that
fragment to the beat's end, they take ceil(R / ``LANES``) read cycles, and
the beat leaves 10 + ceil(R / ``LANES``) cycles after the late completion
beat. A queue holds four fragments, so R is at most 4, in a later beat of a
longer packet too. The table below gives the first-beat latency that the
``lanes`` run of the testbench measures (simulator, seed 1) for k fragments
of 76 / k bytes, rounded down, at offsets 60 and 63. The ``onelane`` run
gives the same figures for its late-fragment cases, and 10 + R cycles for a
late fragment that opens the last R pieces of beat 1 or beat 2. The
four-piece beat with the first fragment late, and a later beat whose last
four pieces wait for a late fragment, meet the bound and miss the target by
one cycle.

======  ====================  ====================  ====================  ====================
Pieces  First fragment late   Second fragment late  Third fragment late   Fourth fragment late
======  ====================  ====================  ====================  ====================
1       11
2       12                    11
3       13                    12                    11
4       14                    13                    12                    11
======  ====================  ====================  ====================  ====================

3.6 Header check and checksum
-----------------------------

The header is packet bytes 0 to 11 wherever the fragment boundaries fall. The
check decides in one cycle, before the first beat leaves, and a dropped packet
sends no beat but still frees its slots. The checksum adds 32 big-endian
16-bit words per cycle, with the bytes below ``csum_start`` masked, and swaps
the bytes of its result when ``csum_start`` is odd. Output beats pass through
the same two stages as the sum, so the sum is ready on the last beat. The drop
rules, the error bit and the exact sum are defined in *TXG Interface
Specification*, section 5.

3.7 Ring node
-------------

The ring node registers every frame for one ``ring_clk`` cycle and serves the
five registers of *TXG Interface Specification*, section 6. FLUSH crosses to
the core as a four-phase request and acknowledge through two-flop
synchronizers. The request rises at the ``ring_clk`` edge that takes the
write, and ``CONTROL`` bit 0 reads 1 until the acknowledge has fallen again,
so a write in that time starts no second flush. The core clears the
outstanding bits in one cycle when the request arrives, and keeps those of
the tags shown on ``tag_*`` in the three cycles before. The request reaches
the core two or three ``clk`` edges after the write, so those cycles hold
every tag shown in the ``clk`` cycle in which the write edge falls or later.
They can also hold the tags of at most one cycle before it, which then stay
outstanding. The read-only registers are mirrors. The ring raises a
snapshot request, the core captures its counters and status into a hold
register that no reset clears and raises its acknowledge, and the ring copies
the hold register into the mirrors when the acknowledge arrives. The core
counts ``drop_event`` and ``len_error_event`` pulses from the header check.

3.8 Output buffer
-----------------

The output register drives ``pkt_*`` and has a skid buffer of four slots
behind it, so the output stage holds up to five beats. The register loads
from the oldest slot, or from the header stage when the buffer is empty. The
head and tail pointers are one-hot and the empty flag is a register of its
own, so the wide output mux is selected by flops alone, and ``pkt_tready``
reaches only clock gate enables and the control flops of this stage.

A read cannot be held once issued. Its data enters stage 3 two cycles later,
and every stage must move in that cycle. Two registered signals therefore
control the read side. Both depend on N, the number of beats that the output
stage holds in the next cycle, and both are formed for either value of
``pkt_tready`` before it arrives. Their conditions are given below.

==============  ==============================================================
Signal          Asserted in the next cycle when
==============  ==============================================================
``pipe_stop``   N plus the beats that the merge, decision and header stages
                hold in the next cycle is 6 or more
``pipe_hold``   the header stage holds a beat in the next cycle, and N is 5,
                or N is 2 or more with no read in flight
==============  ==============================================================

``pipe_stop`` keeps the scheduler from issuing reads. ``pipe_hold`` holds
stage 3 and every stage from the lanes to the header stage. Only the beats in
the merge, decision and header stages can reach the output stage before a
read issued now lands, so the read always finds room for them, and
``pipe_hold`` may rise in any later cycle. An assertion in the RTL checks in
every testbench run that no beat is written into a full slot.

When ``pkt_tready`` rises after a stall, the beats of the output stage leave
first while the held stages restart. The first new read issues one to three
cycles after the rise and reaches ``pkt_*`` eight cycles after its issue. The
stall holds every stage at once, so a stage that was empty when the buffer
filled stays empty, and the stream then shows a gap a few cycles after the
restart. With four slots the restart loses at most three cycles of the lane
rule in any window of the workload runs. Three slots lost up to four, which
kept the workload figure below 100.

=============
4 Memories
=============

The 64 KB reorder buffer is sixteen ``fakeram_256x128`` (1RW, 16.72 x 84 um,
pins on one long edge in M4). Its 4096 rows of 16 bytes hold 32 queues of 128
words. The macros have no byte mask, so a partial line writes whole words, and
bytes outside a fragment are never read. A RAM takes either a read or a write
in a cycle. Reads go first, and a write waits for a cycle in which its RAMs
are free, except that a full write buffer holds the reads for one cycle.
The buffer therefore stays full for at most two cycles, the beat register
waits one more cycle for the line table of a tag answered at once, and the
skid register adds one, so ``cpl_tready`` is low for at most four cycles in
a row outside a reset. Every bench run stays at two.

Fragment context is held in four ``fakeregfile_32x46`` (1R1W, 6.08 x 16.8 um),
one per slot index and addressed by queue, so the four contexts of a queue are
read in one cycle. The write mask is tied to all ones. The kit's model of this
regfile has wrong ports, so the project carries its own simulation model. The
block holds 20 macros in all. The context format is given below.

=========  ===========  =======================================================
Bits       Field        Meaning
=========  ===========  =======================================================
[8:0]      ``addr``     host offset in the 512-byte window
[17:9]     ``len``      length in bytes less one, 0 to 511
[18]       ``first``    first fragment of its packet
[19]       ``last``     last fragment of its packet
[36:20]    ``pos``      byte position in the packet, or ``req_pkt_len`` in
                        bits [35:20] when ``first`` is set (the position is
                        then 0)
[43:37]    ``base``     word number of the fragment's first word
[45:44]    ``seq``      order of the fragment in its queue
=========  ===========  =======================================================

Request intake keeps, for each queue, a 17-bit packet position, the 7-bit word
pointer and a 2-bit sequence counter. Bits [15:0] of the position wrap, and
bit 16 is set when they carry and stays set until the next first fragment. The
length check compares the 17-bit end of the last fragment with
``req_pkt_len``, so a packet of more than 65,535 bytes never matches.
Placement reads only the low bits of the position. The writer keeps, for each
tag, a 3-bit host line counter loaded with ``addr[8:6]`` and the 7-bit offset
``base`` - ``addr[8:4]`` mod 128.

============
5 Budgets
============

5.1 Ports
---------

The port budgets below hold in mode ``func`` and count from the mean clock
arrival at the registers. A ready output takes its interface's figure. Minimum
delays are 0, the driver is ``BUFx2_ASAP7_75t_R`` and the load 4 fF. Every
port is registered directly at the boundary, apart from the reset gate on the
valid and ready outputs.

=============================  ===================  ============================
Ports                          Input delay          Output delay
=============================  ===================  ============================
``cpl_*``                      355 ps               355 ps (``cpl_tready``)
``req_*``                      285 ps               320 ps (``req_ready``)
``tag_*``                                           320 ps
``pkt_*``                      285 ps               285 ps
                               (``pkt_tready``)
``ring_in_*``                  4 ns
``ring_out_*``                                      4 ns
=============================  ===================  ============================

Completions leave 711 - 355 - 20 = 336 ps for the wire and the setup of the
input register, so that register stands at the west pins. The synchronized
core reset reaches the gates on the ready outputs within the same budget.

5.2 RAM paths
-------------

The RAM's clock to output is 218 ps in its typical view, or 240 ps with the
10% derate. A read leaves 711 - 240 - 50 (setup) - 20 = about 400 ps for the
wire from the RAM pins to the read register, so each RAM's 128 bits of the
read register stand in the pin channel beside it. On the input side, 711 - 50
(clock to output) - 55 (RAM setup with derate) - 20 = 586 ps cover the
writer's arbitration against ``rd_en``, the address select in ``txg_rob`` and
the wire to the farthest RAM. These figures rest on the typical macro view and
are estimates.

5.3 Rotator, checksum and pick
------------------------------

The rotator has eight levels of 2:1 selects, and without a mux cell each level
is an ``AO22x1`` fed with both polarities of its select. Four levels fit a
cycle with the wire from the read register, so the rotator gets two stages.
The checksum reduces 32 words in about eight carry-save levels, then needs an
end-around carry add and the accumulation, so it gets two stages, which the
latency budget counts. The 32-queue pick must close in one cycle at SS with
margin. Its eligibility is registered, so the loop holds only the rotating
priority arbiter, the pointer update and the regfile address.

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty, must
come within 5% of the period before the layout goes on.

=========
6 Size
=========

The parameter ``LANES`` (1 to 4, default 1) moves the size most. With L lanes
a beat drawing on k fragments takes ceil(k / L) cycles, so lanes are kept
lean, with no line queue and no carry word. The first estimate per unit is
given below for four lanes.

================  ========  ============  =====================================
Unit              Flops     Logic cells   Basis
================  ========  ============  =====================================
``txg_cpl_in``    1,170     600           two registers of 585 bits, skid select
``txg_req_in``    1,430     2,600         25 bits per queue, four 128-bit slot
                                          sets, 32:1 reads of queue state
``txg_writer``    2,500     5,700         128 x 10 tag table, two buffered
                                          lines, 4-word rotate, 128:1 table read
``txg_tracker``   910       1,800         6 bits per slot, 4 per queue, arbiter
``txg_rob``       0         300           address selects of 16 RAMs
``txg_ctx``       0         0             regfiles only
``txg_sched``     1,000     5,000         four contexts, piece and rotate
                                          arithmetic, RAM rows
``txg_xbar``      2,048     0             read register
``txg_lane`` x 4  5,720     29,800        1,430 and 7,450 per lane
``txg_merge``     720       1,500         76-byte beat and mask, OR of the lanes
``txg_hdr``       800       600           header, 64-byte beat with fields
``txg_csum``      780       1,900         beat stage, masks, carry-save tree
``txg_pkt_out``   1,360     700           output register and skid buffer
``txg_ring``      220       300           frames, mirrors, handshakes
Total             18,660    50,800
================  ========  ============  =====================================

A lane's first stage has (203 + 139 + 107 + 91) x 8 = 4,320 selects and its
second (83 + 79 + 77 + 76) x 8 = 2,520, which with the mask logic make about 7,450
cells. Its registers hold 91 bytes after the first
stage and 76 bytes with their mask after the second, about 1,430 flops. The
total is 69,460 synthesized cells. Placement adds about 7,000 buffers, the
clock tree about 1,000 and the clock gates about 150, which gives about 77,600
placed cells, fill and tap cells excluded. Each lane comes to about 10,000
placed cells.

The cell area follows from the same counts. The flops are 18,660 x 0.3645 =
6,800 um\ :sup:`2` as ``SDFHx1``, the lane selects 27,360 x 0.1312 = 3,590
um\ :sup:`2`, the other logic about 23,440 x 0.10 = 2,340 um\ :sup:`2`, and the
buffers, tree and gates about 650 um\ :sup:`2`. The estimate is 13,400
um\ :sup:`2`.

Synthesis and placement of the complete RTL found each lane near the
estimate, about 10,000 placed cells, but the fixed part near 67,000 cells
against the estimated 38,000. The writer, the scheduler and request intake
are the largest fixed units. The table below gives the counts of the RTL
that holds every fix before the lane change, placed cells without fill, tap
and macros.

=====  ===========  =========  ============
LANES  Synthesized  Registers  Placed cells
=====  ===========  =========  ============
1      66,183       16,589     77,021
2      76,875       17,405     88,802
=====  ===========  =========  ============

The first trial, on the first complete RTL, placed 104,211 cells at four
lanes.

``LANES`` is set to the value whose placed count comes nearest 78,000, which
is one lane. The parameter stays in the RTL, so that a derivative with more
lanes can be built. The limit is twice 78,000 placed cells.

=============
7 Cell list
=============

The restricted Liberty files are made by script from the kit for the RVT, LVT
and SLVT flavours at SS, TT and FF, by removal only, so the kit's decks still
apply. Three groups are removed:

* Combinational cells whose drive strength is not a whole number (``xp33``,
  ``xp5``, ``x1p5`` and the like), with the fillers kept.
* AND-OR and OR-AND compound gates (``AO*``, ``OA*``, ``AOI*``, ``OAI*``,
  ``A2O1A1*``, ``O2A1O1*``) with more than four inputs.
* Every SLVT sequential cell and clock gate.

Synthesis, every flow step and sign-off use these files. A project script
reads every netlist that the flow writes (synthesis, scan, placement, clock
tree, route and each ECO), fails on any cell outside the restricted set and
reports the Vt mix. SLVT must stay at or below 32% of standard-cell
instances, with fill, tap and decap cells excluded. The largest kept mux
gate is ``AO22``, so every 2:1 select in the lanes and the writer costs one
cell, and no 4:1 select fits in one cell.

==============
8 Floorplan
==============

The outline is 1.5:1, taller than wide, and the starting utilization is 58%,
counted as cell and macro area over core area. The macro area is 16 x 16.72 x
84 = 22,472 um\ :sup:`2` of RAM and 4 x 6.08 x 16.8 = 409 um\ :sup:`2` of
regfile, 22,880 um\ :sup:`2` in all. The one-lane synthesis gives 9,969
um\ :sup:`2` of cells, so the core needs (9,969 + 22,880) / 0.58 = 56,636
um\ :sup:`2`, and at 1.5:1 its width is (56,636 / 1.5)\ :sup:`1/2` = 194.3
um. The core is 194.3 x 291.6 um (58.0%), and the die adds a margin of 2.16
um on every side, which makes it 198.6 x 295.9 um. The floorplan derives
the outline from the synthesized netlist in this way at every run.

The sixteen RAMs stand in two rows along the north and south edges, eight in
each, RAMs 0 to 7 in the north row and 8 to 15 in the south row, in order from
west to east. They form facing pairs (RAMs 2k and 2k + 1) around a vertical
pin channel of about 12 um, the west RAM of a pair with its pins on its east
edge and the east RAM with its pins on its west edge. The RAM's read outputs
lie in the half of its pin edge nearest its origin. The north row is therefore
placed in MY (west RAM) and R0 (east RAM), and the south row in R180 and MX,
so that the read outputs face the band between the rows in both. Four pairs
take 4 x (2 x 16.72 + 12) = 182 um of the 194.3 um width, which leaves 4.2 um
between the backs of neighbouring pairs, and the band between the rows is
291.6 - 2 x 84 = 123.6 um high. Each channel holds the read register
words, the address select and the write-data buffers of its two RAMs.

The band runs from west to east in the order of the data flow.
``txg_cpl_in``, ``txg_req_in``, ``txg_tracker``, the four context regfiles and
``txg_writer`` stand in the west. ``txg_sched``, the lanes and ``txg_merge``
stand in the middle, and ``txg_hdr``, ``txg_csum`` and ``txg_pkt_out`` in the
east. ``txg_ring`` stands at the north side of the band, near the middle. The
cells fill about 30% of the area outside the macros, which leaves tracks for
the read register's fan-out of 2,048 bits to the lane.

The four regfiles stand in one row across the middle of the band, as two
back-to-back pairs with their pins facing outwards and 16 um between the
pairs, so that the block is only 16.8 um high and the writer's west to east
wires pass above and below it.

The pins are placed by edge as listed below.

=========  ==========================================  ==========  ==========
Edge       Ports                                       Pins        Layers
=========  ==========================================  ==========  ==========
west       ``cpl_*``, ``req_*``, ``tag_*``             646         M4, M6
east       ``pkt_*``                                   682         M4, M6
north      ``clk``, ``ring_clk``, ``rst_n``,           126         M5, M7
           ``ring_rst_n``, ``ring_in_*``,
           ``ring_out_*``, ``scan_*``, ``test_mode``
=========  ==========================================  ==========  ==========

West and east pins stay within the height of the band. The completion and
packet buses stand in byte order at an even pitch, each byte with its keep
bit, and their control and user pins in the middle. The requests and tags
take the north 16 um of the west edge, next to the request intake. North
pins route over the RAM row on M5 to M7, which the RAMs leave free because
they block only M1 to M4. Signals route on M1 to M7.

===============
9 Power grid
===============

M8 and M9 carry only power, as a mesh over the whole block, and the block's
supply pins are its M9 straps. M8 runs horizontally, parallel to the M1 and M2
rails, so it cannot reach them directly. Vertical M5 straps at a pitch of
about 5.4 um (100 placement sites) therefore cross every rail, and each layer
pair from M5 to M9 is joined by straps of its own, as the table below gives.
M6 and M7 straps lie under the M8 and M9 straps of their net. A via stack
from M5 straight to M8 would leave M6 and M7 pads as wide as the M8 strap,
and M6 and M7 may be at most 640 nm wide.

=====  ==========  ==========  ========  =====================================
Layer  Direction   Width (um)  Pitch     Purpose
=====  ==========  ==========  ========  =====================================
M1/M2  horizontal  0.018       row       cell rails
M5     vertical    0.120       5.4 um    rail taps, RAM supply rails
M5     vertical    0.120       0.384 um  over each regfile only
M6     horizontal  0.288       2.16 um   over each regfile only
M7     vertical    0.544       2.16 um   over each regfile only
M6     horizontal  0.544       10.8 um   under M8
M7     vertical    0.544       10.8 um   under M9
M8     horizontal  1.600       10.8 um   mesh
M9     vertical    1.600       10.8 um   mesh and supply pins
=====  ==========  ==========  ========  =====================================

The pitch is that of one net, and the other net's strap follows at the
same width. The core straps cross each RAM at least three times for each
net to reach its M4 supply rails. A 6.08 um regfile draws up to 8 mW
through rails 0.1 um wide and takes one core strap of each net, which left
it 4 to 5% below the supply in the first sign-off run. Each regfile
therefore has a mesh of its own on M5 to M7, which reaches every rail
within 0.2 um and joins the M8 straps that cross the regfile. The straps take about 8 of every 112
M5 tracks (7%) and 10% of the M6 and M7 tracks, which count in the routing
budget of the read register fan-out.

Static IR drop must stay within 3% of the supply per rail, 21 mV at TT. The
analysis takes 2.5 mW for each RAM (40 mW in all), 0.4 mW for each regfile
(1.6 mW) and the cells' power from the workload run's activity. With the cells
at an estimated 50 mW and a local density of 70% in the lane, a VDD rail
draws about 2 uA per um. Between straps 5.4 um apart its drop at the midpoint
is 2 uA/um x 28 ohm/um x (5.4 um)\ :sup:`2` / 8, about 0.2 mV, so the budget
is spent in the vias and the mesh. These power figures are estimates until
the workload run gives the activity.

==========
10 Clock
==========

The core clock enters in the middle of the north edge and is built as one tree
with a bounded skew target of about 30 ps at SS, so that the tree builder
does not spend skew on timing. The RAM and regfile clock pins hang on the
register tree, not on a separate macro tree, so the RAM edge and the read
register edge stay within the same bound and the read budget of section 5.2
holds. The ring clock enters beside it and drives a small tree of about 220
flops in the ring node. Clock gates are ``ICGx1_ASAP7_75t_R`` behind
``txg_clock_gate``, on the idle lanes and on the stage registers that a stall
holds. A gate sits early in the tree, so an enable from an input port has
little time, and the ECO stage gives each gate whose enable has under 10 ps
of setup slack the LVT cell of the same size, whose setup time at SS is
about 15 ps shorter.

=========
11 Test
=========

Scan is full, with 16 chains. Chains 0 to 14 run on ``clk`` and hold
1,181 or 1,182 flops each. Chain 15 runs on ``ring_clk`` and holds the 85
flops of the ring clock domain. Flops are swapped to scan flops after the
floorplan and stitched by location after the first global placement, and
``scan_out`` is tied low in the RTL until then.

Once the clock tree is built, and before any hold repair, the chains are
ordered again by leaf clock net. The tree is walked depth first from its
root, taking the nearest branch first, so that the flops of one leaf net
(the output of a leaf buffer or of a clock gate) follow one another by
nearest neighbour, and a chain passes to another leaf only where a group
ends, most often to a sibling below the same buffer. The order is cut into
15 core chains of equal count, which take the core scan ports by their
centres from west to east. In each chain the leaf group nearest the scan
input moves to its front and the one nearest the scan output to its end,
and no chain ends on a synchronizer's first stage. Launch and capture of a shift path then share their whole clock
path on almost every flop, and the 5% OCV on the unshared part of the tree
no longer calls for hold buffers there. The chain report is written after
this step, and the shift simulation compares the traced chains with it.

The ``SDFH`` cells have only a QN output, so every chain inverts at each
flop, and the shift simulation expects that. Clock gates take
``test_mode`` on their SE pin, so every gate is open in test. Shift runs at
200 MHz on both clocks, and a 1,182-flop chain loads in 5.9 us. The shift
simulation flushes a pattern through every chain.

=================
12 Verification
=================

The reference model and this specification come before the RTL. The
self-checking testbench is written from *TXG Interface Specification*
independently of the RTL, and checks every output against the model. Its runs are listed below.

==============  ===============================================================
Run             Content
==============  ===============================================================
``workload``    sustained traffic over all queues with the offset patterns of
                the design review, beats of up to four fragments, back-to-back
                small packets, windows that start after ``pkt_tready`` has
                filled the output, and the activity for power
``lanes``       beats of one to four fragments and of more than four short
                fragments, each timed against the lane rule, and uncontended
                single-fragment packets at offsets 0, 53 to 63 and 60, lengths
                up to 200 bytes
``onelane``     first beats of several pieces with each fragment late in turn,
                each held to its latency limit, beats after a 12-byte
                fragment at packet bytes 64 to 75, each due by the lane rule
                or 14 cycles after the last completion beat of its fragments,
                whichever is later, a late fragment that opens the last one to
                four pieces of beat 1 or beat 2, each due within 14 cycles, stalls in every cycle of a beat while
                other queues write the RAMs, split last beats, a packet of
                eight fragments behind a slow host, and packets of 128, 129,
                130 and 257 fragments of 512 bytes
``review``      the directed cases of the design review (deadlock sequence,
                header at offset 504, drop rules, length error), a burst of
                reads of the RAMs that the first lines of fresh fragments need,
                and series of one queue whose first completion comes last
                (four one-beat, four two-beat and two three-beat packets,
                and one-beat packets of one to three fragments behind a
                head of two or three fragments) and of three queues behind
                a stall, each beat held to the lane rule, slots returned and
                refilled while the scheduler reads their queue ahead, and
                random short packets on one to three queues with a host
                that answers within three cycles, and the later-beat cases of
                ``onelane``
``resets``      each reset alone in mid-traffic, both together, at their
                minimum lengths, from a random start, in each phase of the
                ring crossings, with stale completions, FLUSH, and an access in
                the first cycle after each reset, a core reset asserted at the
                edge that takes a request answered at once, core resets that
                land while lines wait behind reads, stale slots reused in
                the cycle of their return, tags shown around the ring edge
                that takes a FLUSH write, held across a core reset, and a
                second FLUSH write while one runs
==============  ===============================================================

Every run also checks that ``cpl_tready`` is never low for more than four
cycles in a row outside a reset. The series of one queue and the FLUSH cases
also run alone (``queue_order`` and ``flush_window``), and ``make
bench-lanes4`` runs those two on a block built with four lanes, which the
sign-off bench cannot build because it overrides no parameter.

Each window that starts after ``pkt_tready``
has filled the output, in the workload, review and second runs, is held to
the restart allowance of *TXG Interface Specification*, section 5.1. Counted
from the window's first beat, no beat may leave more than three cycles later
than the lane rule allows.

The workload run prints ``FIGURE lane_rule_rate_pct``, the output beats per
100 of the cycles that the lane rule allows, which is the sum of
ceil(k / ``LANES``) over the window's beats. A window is a stretch in which
every needed completion is already in the buffer, ``pkt_tready`` is high and
each beat draws on one to four fragments. Every cycle of the window counts,
including the restart after ``pkt_tready`` rises. Its goal is 100. Every run that measures latency prints
``FIGURE first_beat_cycles``, the largest count over its uncontended fragments
from the cycle in which a fragment's last completion beat is accepted to the
cycle in which the first output beat holding one of its bytes is valid, or
its packet's first beat when all its bytes lie in the header. Its
target is 13 and its limit 14, checked over all runs.

The ordering and replay rules of the tags are model-checked in Murphi before
the RTL is written. The message model has two queues of two slots, the ring
engine with its credits, the host with reads in flight, both resets and
FLUSH, and treats any message that a state does not expect as an error. The
pipeline model follows the tracker, scheduler and writer cycle by cycle with
their tables and only the stalls stated here. Both check slot ownership,
that data reaches only its own fragment, per-queue order and freedom from
deadlock. Data is represented by the read that delivered it, and byte values,
lengths and the header check are left out. Each counterexample becomes a
testbench case.

A mapping study enumerates offsets, lengths and beats of up to four fragments
and checks that every read cycle touches each RAM at most once, that every
line write touches at most four RAMs, and that no write reaches a live word of
another fragment. A grid check at the first floorplan confirms that every rail
connects to the mesh. A four-state simulation shows that no control output is
unknown after reset.

Sign-off draws 30 mutants over all modules and 20 more in the control logic,
and the testbench must catch 26 and 14 of them. The draw of the current RTL
(sign-off's mutant check in the release run of commit a3cd4a4) caught 25 of
30 and 19 of 20, and set aside one change of a RAM's idle pins. The
survivors are listed below by their numbers in that draw, together with the
context write-enable mutant of an earlier draw (109), which ``make proofs``
still proves. Survivor 24 is caught by the review run's case of a long
packet behind a waiting fragment, added after that run, and sign-off's
mutant check of commit d3f8434 with that case caught 26 of 30 and 19 of
20. A survivor marked
equivalent has a proof, which ``make proofs`` runs together with a broken
copy that must fail. The others are open, with the reason that no run
catches them. The same four open changes survived the draw of the RTL of
faa2e0b, where each was applied by hand to a copy of the RTL and every bench
run was repeated in the project's simulator with the changed copy beside
the design, on the same inputs, every output port compared in every cycle.
No port differed for 22, 27, 28 and 29, and 101 changed only the timing of
the restart. That comparison was not repeated on the current RTL.

======  ================================  ==========================================  =====================
Mutant  Change                            Reason                                      Status
======  ================================  ==========================================  =====================
109     ``txg_req_in``, ``span_valid``    ``ctx_wr_data`` loads in every cycle. The   equivalent, proof
        stuck at 1 as the enable of       regfiles take write data only with          ``ctx_data_enable``
        ``ctx_wr_data``                   ``ctx_wr_en``, and with the data compared
                                          only under that enable every output of the
                                          request intake agrees by induction.
22      ``txg_req_in``, ``req_ready``     In the one cycle in which ``port_hold``     open, not visible
        stuck at 1 in ``queue_hit``       leads the logic's reset, a request that is  at a port
                                          offered allocates a slot, which the reset
                                          clears a cycle later. A request offered in
                                          that cycle latches another slot number, so
                                          ``tag_id`` differs while ``tag_valid`` is
                                          low, where *TXG Interface Specification*,
                                          section 7, gives it no meaning. Nothing
                                          else reads the slot in that cycle.
28      ``txg_sched``, reset value of     ``b1_valid`` is high through the reset and  open, not visible
        ``b1_valid`` inverted             in the first cycle after it, so one group   at a port
                                          that the scheduler did not plan enters
                                          stages 3 and 4. Its fields are those of
                                          the scheduler in reset, with no piece
                                          served and no beat end, so no lane loads
                                          and no beat closes, and the first group of
                                          the next packet starts its beat afresh.
29      ``txg_sched``, ``head + 1``       With one lane ``run_last[1]`` feeds only    open, not visible
        taken as ``head`` for             ``have_last``, which then misses a last     at a port
        ``run_last[1]``                   fragment one place behind the head, and
                                          the contexts of fresh slots are read once
                                          more, which can delay one pick by a
                                          cycle. Every run gave the same output,
                                          cycle for cycle, as the design.
27      ``txg_sched``, ``consumed[3]``    Window entry 2 loses its readiness at a     open, not visible
        stuck at 1 where a step clears    step while the head is entry 3. With one    at a port
        ``win_ready`` of entry 2          lane a walk reads only the head and a
                                          chain only the entry after it, and the
                                          entry takes its readiness back in the
                                          cycle after the head first moves, one
                                          move before a chain could read it.
24      ``txg_tracker``, picked flag of   A picked slot that is still unread counts   caught by the review
        slot 66 stuck at 0                as the end of the packet behind it, which   run since d3f8434
                                          is then sent with that fragment.
101     ``txg_pkt_out``, ``count_stay     The output stages are never held in a       open, timing only
        >= 3`` stuck at 0 in              cycle in which a beat leaves, so beats
        ``hold_pop``                      move into the buffer and ``pipe_stop``
                                          can fall a cycle later. The restart after
                                          back-pressure moves by up to two cycles
                                          either way and no beat changes. Every
                                          window stayed within the three cycles of
                                          the restart allowance, as with the design.
======  ================================  ==========================================  =====================
