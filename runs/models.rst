Protocol models
===============

1. Models
---------

The slot, tag and completion protocol of TXG is checked by two Murphi
models with rumur before its RTL is written. Both run at the smallest size
at which requests collide, and every run must end within five minutes.

=======================  =====================================================  ============================
Model                    Content                                                Size
=======================  =====================================================  ============================
``txg_messages.m``       Messages between ring engine, host, completion port,   2 queues, 2 slots a queue,
                         writer, tracker and scheduler, with core resets and    packets of 1 or 3 fragments,
                         the start-up FLUSH. An unexpected message is an        2 beats a read, 1-beat
                         error.                                                 buffer, 2 core resets
``txg_tracker.m``        The tracker pipeline one clock edge per step: request  2 queues, 2 slots a queue,
                         intake, slot tables, done bits, round-robin pick,      packets of 1 or 3 fragments,
                         scheduler context reads, consume and tag_free.         up to 2 consumes an edge
=======================  =====================================================  ============================

A packet of three fragments is longer than its queue's two slots, so it
exercises the pick of a packet whose last fragment is not yet requested and
the refill of consumed slots. Queues are a symmetric scalarset in the
message model. Idle fields are undefined.

2. Properties
-------------

Each model checks the properties below, as assertions at the message or
edge where they apply, invariants, and a liveness property that every
started packet leaves and every tag comes back (``drains``). Rumur's
deadlock check is on, and a cover statement that is never reached is an
error.

============  ==========================================================================
Property      Checks
============  ==========================================================================
Ownership     A slot is allocated only when it is not allocated, its tag is not
              outstanding and its tag is not waiting for tag_free. A tag is never
              issued while its read is in flight. No free tag is set twice. The ring
              engine never holds a credit for a slot that it cannot use. Every
              requested fragment holds a slot (cycle model).
Data          A beat is written only into the fragment whose read it answers. A
              fragment leaves with all its beats. The scheduler uses the context of
              the fragment that holds the slot (cycle model).
Order         Fragments leave per queue in request order, and a packet is picked only
              at its first fragment.
Deadlock      From every state every packet can leave and every tag can return, after
              the last reset and with the single FLUSH used. An eligible queue is
              passed over by fewer grants than there are queues (cycle model).
============  ==========================================================================

3. Runs
-------

Both models ran with ``make model`` (rumur 2025.02.02, gcc -O2 -mcx16,
4 threads). The times are the verifiers' own, and most of each is the
single-threaded liveness proof.

=================  ==========  ===========  ======  ==============
Model              States      Rules fired  Time    Result
=================  ==========  ===========  ======  ==============
``txg_messages``   7,061,005   25,375,904   120 s   no error found
``txg_tracker``    213,041     2,869,860    59 s    no error found
=================  ==========  ===========  ======  ==============

Every cover statement was reached, for example a stale beat discarded
(2,306,800 times), a stale last beat freeing its slot, a core reset with a
beat between port and writer, an allocation and a consume in one queue at
one edge (89,520), two fragments consumed at one edge and a context read
meeting a write.

4. Counterexamples
------------------

Each seeded fault below is a way of building the design that the model
writer had to rule out. ``make model-faults`` builds the models with each
fault and fails unless every one is found. The figures are from one run.
Each counterexample becomes a testbench case, given at full size.

=====  =========================================  ===============================  ===========  ==========================================
Fault  Design choice                              Found                            States,      Testbench case
                                                                                   steps
=====  =========================================  ===============================  ===========  ==========================================
M1     A slot whose free tag still waits for      free tag lost                    2,776, 13    After a core reset and FLUSH, spend every
       tag_free can be allocated                                                                credit at once on single-fragment packets
                                                                                                with prompt completions. Every tag_id must
                                                                                                be one returned on tag_free and not issued
                                                                                                since, and every queue ends with 4 credits.
M2     The writer drops stale beats by looking    stale data written into a live   997, 13      Core reset between the beats of a read.
       up slot_allocated when the beat reaches    fragment                                      Send the stale last beat while the writer
       it                                                                                       is held off by a read-heavy drain, then
                                                                                                reuse the returned tag at once. The new
                                                                                                packet must carry only its own data.
M3     The outstanding bit is cleared by the      deadlock                         1,435,219,   Core reset 1 to 4 cycles after a cpl_tlast
       writer, not by the port handshake                                           30           acceptance. The tag must return after the
                                                                                                reset.
M4     A tag driven on tag_* in the first cycle   deadlock                         4,387, 12    Sweep the core reset over the cycles around
       of a core reset is lost                                                                  a request acceptance. The ring engine sends
                                                                                                the read of every tag seen, and the tag
                                                                                                must return after its stale completion.
M5     FLUSH clears outstanding bits without      deadlock                         10, 4        Start-up: core reset with outstanding bits
       returning the freed tags                                                                 unknown, then FLUSH. Each of the 128 tags
                                                                                                must appear on tag_free exactly once.
M6     The ring engine presents requests in one   deadlock                         1,832,130,   Queue A holds four done single-fragment
       order over all queues                                                       43           packets, queue B streams a six-fragment
                                                                                                packet. B4 is presented while A has no
                                                                                                credit, and both packets must finish.
T1     Request intake gives a slot consumed in    every requested fragment holds   151, 7       A request for a queue accepted in the cycle
       the same cycle to a new request            a slot                                        that its lowest slot is consumed, swept
                                                                                                over the cycles around it. The new tag
                                                                                                differs and both packets leave in order.
T2     The pick offer is registered one cycle     queue picked twice               221, 7       Two queues whose single-fragment packets
       ahead without the grant                                                                  become done in one cycle. Each leaves once.
T3     The scheduler keeps contexts of slots      context of another fragment      6,157, 12    A six-fragment packet whose refilled slots
       that were not valid when read                                                            get offsets and lengths unlike those of the
                                                                                                fragments before. Data must match.
=====  =========================================  ===============================  ===========  ==========================================

The trace of M2 is the shortest case of the hazard: a read of two beats
whose first beat is accepted, a core reset, the stale last beat accepted
and its tag returned, a new request on the same tag, and only then the
stale beat at the writer. The trace of M6 ends with queue B waiting for
its third fragment while the ring engine holds queue A's next request
without credit and queue A waits behind B in the scheduler.

Two further runs of the message model settled the role of the pick
condition. With the condition removed (a packet is picked as soon as its
head fragment is done) the model finds no error in 10,149,709 states
(182 s), because the ring engine presents every queue independently. With
the ring engine of M6 the same model deadlocks after 4,155,157 states, as
it does with the condition. The condition therefore only keeps the
scheduler from waiting on a fragment that has not been requested. Freedom
from deadlock rests on per-queue credits and a ring engine that never holds
one queue behind another.

5. Rules the specification must state
-------------------------------------

The models pass only with the rules below, which the model writer had to
decide.

#. A slot is usable for a request only when it is not allocated, its tag is
   not outstanding and its tag is not waiting in the free set. At the ports,
   tag_valid only names a tag returned on tag_free and not issued since.
#. A completion beat is marked stale when it is accepted at the port (tag
   outstanding, slot not allocated), and the mark travels with the beat.
   The writer never decides this from the slot state of a later cycle.
#. The outstanding bit clears in the cycle in which the cpl_tlast beat is
   accepted at the port, whatever a core reset does to the beat after that.
#. Every tag driven on tag_* has its host read sent, including a tag driven
   in the first cycle of a core reset for a request accepted just before it.
   The ring engine must take that tag even though it shares the reset.
#. A FLUSH puts the tag of every slot whose outstanding bit it clears, and
   that is not allocated, into the free set.
#. FLUSH is written only while no host read is in flight. A completion for
   a tag that is not outstanding is outside the protocol, and the
   specification must say that it is accepted and dropped, so that the
   completion stream never stalls.
#. After a core reset the free set holds exactly the slots whose tags are
   not outstanding, and frees that were waiting before the reset are
   dropped with the ring engine's credits.
#. The ring engine must present a request for any queue that has credit,
   whatever it holds for queues without credit.
#. The pick reads the registered slot_valid, slot_done, busy and head state
   of its own cycle. An offer computed a cycle ahead must be masked with the
   grant and busy of that cycle.
#. slot_done rises in the cycle after the last line's write, with no bypass
   into the pick.
#. An allocation and a consume never meet one slot at one edge (rule 1
   ensures it). The tracker should assert this.
#. The scheduler uses a context only from a read issued in a cycle in which
   the slot's slot_valid was high and the slot was not consumed. It drops a
   slot's context when it consumes the slot and all contexts at the end of
   a packet, and reads again while its next fragment's context is unknown.
#. The pick pointer moves only on a grant, and pick_ready may be low in any
   cycle. An eligible queue waits for at most 31 grants to other queues.
#. tag_free may return pending tags in any order.

6. What the models leave out
----------------------------

The message model leaves out: data bytes, offsets, lanes and the read path
(the mapping study covers RAM accesses); the header check and drops (a
dropped packet frees its slots like a packet that is sent); the ring
clock, the FLUSH handshake and ring resets (FLUSH is one atomic step, once,
after power-up); reset length and synchronizers (a core reset is one
atomic step, at most two in a run); pick fairness (any eligible queue may
be picked); writer and read arbitration (the writer takes a beat in any
later step); packets of two or four to six fragments; power-up patterns
other than every outstanding bit set. A tag_free reaches the ring engine in
the step that sends it.

The cycle model leaves out: core and ring resets, outstanding bits and the
host (a fragment may become done in any cycle after its allocation, which
is sooner than a real read); data, beats, lanes, RAM reads and the
wr_urgent stall (a consume takes one fragment or two a cycle); the one
register stage of request intake (a request is allocated at the edge that
accepts it); the 2-bit sequence number (the model uses one bit for two
slots); tag_free order (lowest tag first); and a scheduler that is full
while another queue is eligible, which two queues cannot reach, so
pick_ready is held low at random instead.
