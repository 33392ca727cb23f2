######################
TXG Design Review
######################

The plan was checked against the requirements apart from its writing, and
a second pass worked further cases through the plan. Each fault
below was shown with a concrete case. The table gives the case in short, its
severity, the fix now in the design and the run or check that covers it. The
runs are those of *TXG Transmit Gather Engine Specification*, section 12.
Rows R1 to R9 come from the first review and rows S1 to S5 from the second.

+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| ID | Failing case                                | Severity | Fix in the design                          | Covered by                      |
+====+=============================================+==========+============================================+=================================+
| R1 | Four short fragments crossing lines         | high     | Word mapping. Word n of a queue is in RAM  | mapping study, ``workload`` run |
|    | (offsets 56, 120, 184, 248), or four        |          | n mod 16, and the words of one read cycle  |                                 |
|    | fragments whose first lines share a bank,   |          | are at most 12 consecutive numbers, so no  |                                 |
|    | need two or four reads of one bank, so the  |          | RAM is read twice.                         |                                 |
|    | beat rate falls to 50% or 25%.              |          |                                            |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| R2 | Lane numbering restarted for each packet,   | high     | Every lane sees the whole read register    | ``workload`` run                |
|    | so back-to-back 65-byte packets at offset   |          | and serves the next piece whatever its     |                                 |
|    | 60 all used lane 0 and ran at 67%.          |          | packet, so no lane state carries across    |                                 |
|    |                                             |          | packets.                                   |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| R3 | Stripping the header after the merge made   | high     | Lanes place bytes at packet position less  | ``workload`` run                |
|    | a 60-byte frame two merged beats, so small  |          | 12, and the header bytes take a side path  |                                 |
|    | frames ran at 50%.                          |          | to the check.                              |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| R4 | The first beat at offset 60 needed three    | high     | The whole first beat is read in one cycle, | ``lanes`` run                   |
|    | line reads, 15 cycles against 14, and the   |          | done is set with the last write, and the   |                                 |
|    | checksum had no second stage.               |          | budget of 13 stages counts two checksum    |                                 |
|    |                                             |          | stages.                                    |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| R5 | One ``req_ready`` for all queues let a full | high     | Per-queue credits with returns on          | ``review`` run, Murphi          |
|    | queue block the request that a started      |          | ``tag_free_*``, and a packet starts only   | message model                   |
|    | packet in it waited for.                    |          | when its last fragment is requested or it  |                                 |
|    |                                             |          | fills its queue's four slots.              |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| R6 | A core reset cleared slots while host reads | high     | Outstanding bits survive resets, stale     | ``resets`` run                  |
|    | were in flight, so a reissued tag took the  |          | beats are discarded, held slots are        |                                 |
|    | old data, and registered readies still      |          | returned after their last beat, and the    |                                 |
|    | accepted in the first reset cycle.          |          | readies are gated by the synchronized      |                                 |
|    |                                             |          | reset.                                     |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| R7 | A header crossing a 512-byte boundary       | high     | The header is packet bytes 0 to 11         | ``review`` run                  |
|    | (first fragment of 8 bytes at offset 504)   |          | wherever fragments end, and only the       |                                 |
|    | was dropped as malformed.                   |          | stated rules drop a packet.                |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| R8 | M8 runs parallel to the M2 rails, so its    | high     | Vertical M5 straps at about 5.4 um join    | grid check, sign-off            |
|    | stacked vias reached about four rails in    |          | every rail to the mesh.                    | grid and IR checks              |
|    | ten and the rest floated.                   |          |                                            |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| R9 | At 18,000 flops four lanes could pass       | medium   | Lanes are lean. The estimate is 18,660     | cell counts at first            |
|    | 78,000 placed cells, and the sizing rule    |          | flops and 77,600 placed cells with four    | synthesis and placement         |
|    | would then pick three lanes and miss the    |          | lanes, and a miss of the rate below four   |                                 |
|    | beat rate.                                  |          | lanes is listed with its cause.            |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| S1 | A last beat held in the input register when | high     | The bit is cleared from the accepted port  | ``resets`` run, Murphi          |
|    | a core reset starts, or a tag whose read    |          | beat by logic that no reset clears. The    | message model                   |
|    | the reset ring engine never sends, leaves   |          | ring engine must send every issued read,   |                                 |
|    | its bit set for good, and the queue hangs   |          | or firmware writes FLUSH, which also       |                                 |
|    | with three credits.                         |          | returns the held slots.                    |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| S2 | A lane took four words per cycle, but a     | high     | Every lane takes the whole 256-byte read   | mapping study, ``workload`` run |
|    | 70-byte first fragment at offset 15 needs   |          | register and a rotate amount, so a lane    |                                 |
|    | six, so four-fragment 76-byte packets ran   |          | has no word limit.                         |                                 |
|    | at 50%.                                     |          |                                            |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| S3 | Resetting both domains cleared the bits     | high     | No reset clears the bits, alone or         | ``resets`` run                  |
|    | while the host read lived on, so its old    |          | together. Only FLUSH does.                 |                                 |
|    | data filled a new fragment and left         |          |                                            |                                 |
|    | without an error.                           |          |                                            |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| S4 | An asynchronous assertion reached the       | high     | Both edges of each reset pass through two  | ``resets`` run, sign-off        |
|    | synchronous-reset flops inside their setup  |          | plain flops, and the minimum lengths count | crossing check                  |
|    | window, half-resetting the logic and the    |          | the delay.                                 |                                 |
|    | ``cpl_tready`` handshake.                   |          |                                            |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| S5 | With line i of a fragment in bank           | high     | Word mapping, as for R1.                   | mapping study, ``workload`` run |
|    | (i + slot) mod 4, fragments of 34 bytes at  |          |                                            |                                 |
|    | offset 63 and 30 bytes at offset 15 need    |          |                                            |                                 |
|    | six words from the four RAMs of bank 2, so  |          |                                            |                                 |
|    | the rate is at most 67%.                    |          |                                            |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+

No finding was left without a fix. The first review found no fault in a ring
reset during a crossing or in scan shift with its clock gates, synchronizers
and chains. The ``resets`` run and the scan shift simulation still test both.

Review of the landed design
===========================

A review of the landed repository (its record, constraints, flow settings,
layout picture and pending list) found the faults below. Rows L1 to L5 give
them with their fixes.

+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| ID | Failing case                                | Severity | Fix in the design                          | Covered by                      |
+====+=============================================+==========+============================================+=================================+
| L1 | The first trial placed 74,294 cells at one  | high     | LANES is 1, the count nearest 78,000       | sizing record, ``lanes`` and    |
|    | lane and 104,211 at four, yet LANES stayed  |          | (77,021 placed at one lane and 88,802 at   | ``workload`` runs               |
|    | 4 (107,228 placed, 37% over 78,000),        |          | two on the current RTL). The throughput    |                                 |
|    | because the throughput goal counted beats   |          | goal counts beats against ceil(k / LANES)  |                                 |
|    | per cycle whatever the lane count.          |          | cycles.                                    |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| L2 | The flow repaired input hold against a 20   | high     | The guard is gone, the constraints are     | hold record, ECO stage, sign-   |
|    | ps guard, which also stopped the repair on  |          | read again at global route and in the      | off slack of the final layout   |
|    | paths whose setup is tight, and its final   |          | final report, and a scripted ECO stage     |                                 |
|    | report kept the guard, so cpl_tdata[492]    |          | repairs what is left on the routed         |                                 |
|    | reached sign-off at -19.6 ps at FF.         |          | database.                                  |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| L3 | The four-state check judged tag_free_* only | medium   | FLUSH runs to its end while the core is in | four-state check from the first |
|    | after a second core reset, because the      |          | reset, and the start-up sequence writes it | reset, ``resets`` and           |
|    | free-slot set loads from the outstanding    |          | before the first core reset ends. The bits | ``crossing`` runs               |
|    | bits, which have no reset.                  |          | still have no reset, so S1 and S3 hold.    |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| L4 | beat_rate_pct left out the 16 cycles after  | medium   | The figure counts whole windows. Reads go  | ``workload`` run, seeds 1, 3,   |
|    | back-pressure, where the drain lost 5 to 7  |          | on while the output buffer has room for    | 95 and 100                      |
|    | cycles, because reads stopped once two      |          | every beat that can reach it, and a fourth |                                 |
|    | beats were buffered.                        |          | buffer slot holds one more beat while the  |                                 |
|    |                                             |          | first read after the restart reaches the   |                                 |
|    |                                             |          | port. A window of one-fragment beats       |                                 |
|    |                                             |          | still loses 3 cycles at a queue switch     |                                 |
|    |                                             |          | after the restart (listed).                |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| L5 | The Liberty timing models were never read   | medium   | Each corner's model is timed in a one-     | hand-off checks and their self- |
|    | back, so an arc error would reach chip      |          | instance wrapper and compared port by port | test                            |
|    | integration unseen.                         |          | with the flat block, and the abstract is   |                                 |
|    |                                             |          | compared with the DEF.                     |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| L6 | The placer left input port buffers up to 69 | medium   | Each port buffer more than 10 um from its  | hand-off model check, release   |
|    | um from their pins, and the timing model    |          | pin is moved beside it after the clock     | run                             |
|    | read those inputs up to 3.9 ps optimistic   |          | tree. pkt_tready, 5.5 ps pessimistic in    |                                 |
|    | in hold, beyond the 3 ps tolerance.         |          | hold at SS, came from the router's joint   |                                 |
|    |                                             |          | timing of gate inputs in the model writer, |                                 |
|    |                                             |          | now off on both sides of the check.        |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+

Review of the one-lane change
=============================

The change to one lane was reviewed from the specification alone, with the
cases worked cycle by cycle. Every case became part of the ``onelane`` run.
Rows O1 to O8 give the findings, of which O3, O4 and O5 showed gaps in the
specification but no fault in the design.

+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| ID | Failing case                                | Severity | Fix in the design                          | Covered by                      |
+====+=============================================+==========+============================================+=================================+
| O1 | At one lane a first beat of k pieces whose  | high     | The rest of the first beat is served from  | ``onelane`` and ``lanes`` runs  |
|    | head fragment completes last left 16, 17    |          | the late read that already holds it, one   |                                 |
|    | and 18 cycles after that completion for k = |          | piece per cycle, and the contexts are read |                                 |
|    | 2, 3 and 4, against the bound of 14.        |          | on the head's last line, so such a beat    |                                 |
|    |                                             |          | takes 11 + (k - 1) cycles: 12, 13 and 14.  |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| O2 | A goal fixed at 100 beats per 100 cycles    | medium   | The goal counts beats against the cycles   | ``workload`` and ``lanes`` runs |
|    | cannot tell a one-lane block that is slower |          | that the lane rule allows. The             |                                 |
|    | than the lane rule from one that meets it,  |          | specification states the packet rate when  |                                 |
|    | and a 65-byte packet whose header is its    |          | the header is its own fragment.            |                                 |
|    | own fragment takes three read cycles, under |          |                                            |                                 |
|    | the 400 Gb/s packet rate.                   |          |                                            |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| O3 | If the read register were held during a     | high     | No fault: a read is issued only when its   | ``onelane`` run, stalls in      |
|    | stall, a write to the same RAMs would reach |          | data leaves the read register before a     | every cycle of beats of one to  |
|    | a half-merged beat.                         |          | stall can begin, and an assertion checks   | four pieces while other queues  |
|    |                                             |          | that no read lands in a held cycle. The    | write                           |
|    |                                             |          | specification now says so.                 |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| O4 | The specification gave no rule for when the | medium   | No fault in the RTL: the scheduler marks   | ``onelane`` run, split last     |
|    | merge closes a beat of several read cycles, |          | the first and last read cycle of each      | beats followed by idle and by   |
|    | so a split last beat could wait for, or     |          | beat. The specification states the rule.   | another packet                  |
|    | take bytes of, the next packet.             |          |                                            |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| O5 | A piece defined over the 76-byte window     | medium   | No fault: beat 1 draws on the next         | ``onelane`` run                 |
|    | would read a fragment that lies in packet   |          | fragment alone and takes one cycle.        |                                 |
|    | bytes 64 to 75 again for beat 1.            |          |                                            |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| O6 | The size derivation still rested on four    | medium   | The specification gives the measured       | sizing record                   |
|    | lanes and contradicted the choice of one.   |          | counts at one and two lanes.               |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| O7 | A packet of more than four fragments holds  | medium   | The specification states the wait and      | ``onelane`` run, eight          |
|    | the read path for a host round trip while   |          | leaves such packets out of the throughput  | fragments behind a 100-cycle    |
|    | its later fragments are requested, and the  |          | target.                                    | host                            |
|    | specification said that a started packet    |          |                                            |                                 |
|    | never waits.                                |          |                                            |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+
| O8 | 129 fragments of 512 bytes with req_pkt_len | low      | The context stores the length less one,    | ``onelane`` run                 |
|    | 512 wrapped the 16-bit packet position, so  |          | and the position has a 17th bit that stays |                                 |
|    | the length error was missed.                |          | set once it passes 65,535.                 |                                 |
+----+---------------------------------------------+----------+--------------------------------------------+---------------------------------+

Review of the area and power work
=================================

Rows A1 to A5 are faults of release 1.0 that its layout database and
records showed. Rows C1 to C4 come from a review of the chain order after
the clock tree, by a reviewer who had no part in it, against section 11 of
the specification and the test section of the integration notes, with the
16 chains of the first layout with the new order (commit 10edd60) traced
and timed.

+------+-----------------------------------------------+------------+----------------------------------------------+-----------------------------------+
| ID   | Failing case                                  | Severity   | Fix in the design                            | Covered by                        |
+======+===============================================+============+==============================================+===================================+
| A1   | 10,817 of the 90,666 routed cells of release  | medium     | The chains are ordered by leaf clock net     | repair-cell classes, scan shift   |
|      | 1.0 were hold cells, 6,941 of them on scan    |            | after the tree and before any hold repair.   | simulation, release 1.1 run       |
|      | inputs. 5,984 of the 6,104 shift paths that   |            |                                              |                                   |
|      | carried hold cells ran from one leaf clock    |            |                                              |                                   |
|      | net to another, because the chains were       |            |                                              |                                   |
|      | stitched by location before the tree existed. |            |                                              |                                   |
+------+-----------------------------------------------+------------+----------------------------------------------+-----------------------------------+
| A2   | The hold repair padded ends that already met  | medium     | Each hold repair pads only the ends under    | repair-cell classes, sign-off     |
|      | its margin, at the tree and again on global   |            | its margin, the buffers beyond the margin    | slack, release 1.1 run            |
|      | routes, so the completion input paths carried |            | are taken out after global route, and the    |                                   |
|      | about twice the delay that they needed and    |            | margins are 10, 12 and 12 ps at the tree,    |                                   |
|      | every other class ended a buffer or more past |            | global route and ECO stage.                  |                                   |
|      | the margin.                                   |            |                                              |                                   |
+------+-----------------------------------------------+------------+----------------------------------------------+-----------------------------------+
| A3   | Power and IR drop in shift mode were never    | medium     | The shift power is estimated at SS from the  | shift power estimate, release 1.1 |
|      | analysed, although shift opens every clock    |            | scan shift simulation's activity after every | record                            |
|      | gate.                                         |            | chain is full.                               |                                   |
+------+-----------------------------------------------+------------+----------------------------------------------+-----------------------------------+
| A4   | The specification states its targets at SS,   | medium     | Sign-off takes both at SS.                   | release 1.1 sign-off power and IR |
|      | the static IR drop among them, but sign-off   |            |                                              | checks                            |
|      | took power and IR drop at TT.                 |            |                                              |                                   |
+------+-----------------------------------------------+------------+----------------------------------------------+-----------------------------------+
| A5   | The flow's final report printed a static IR   | medium     | The flow's report leaves the analysis out,   | integration notes (power),        |
|      | drop of 7.16% on VDD at SS, with no record of |            | and the integration notes give what sign-    | release 1.1 record                |
|      | its power, activity or sources, beside sign-  |            | off's analysis assumes.                      |                                   |
|      | off's 1.58%.                                  |            |                                              |                                   |
+------+-----------------------------------------------+------------+----------------------------------------------+-----------------------------------+
| C1   | The chains started and ended where the order  | medium     | The leaf group nearest each scan port moves  | flow final report, clock report,  |
|      | was cut, 55 to 242 um from their scan ports   |            | to that end of its chain, which keeps the    | sign-off slack                    |
|      | against at most 117 um in release 1.0. Before |            | crossings. The ends lie within 184 um of     |                                   |
|      | repair scan_out[10] missed functional setup   |            | their ports, and the tree's cells are locked |                                   |
|      | by 139 ps, and the repair then pulled the     |            | before the repair.                           |                                   |
|      | tree apart.                                   |            |                                              |                                   |
+------+-----------------------------------------------+------------+----------------------------------------------+-----------------------------------+
| C2   | The integration notes still gave the chain    | medium     | The test section now gives the chains of     | order report of the released      |
|      | lengths, inversions and flop count of an      |            | release 1.1 and the order report that comes  | layout                            |
|      | earlier layout and said the chains were       |            | with the hand-off views.                     |                                   |
|      | stitched by placement.                        |            |                                              |                                   |
+------+-----------------------------------------------+------------+----------------------------------------------+-----------------------------------+
| C3   | Apart from the netlist, no file gave the      | low        | The ordering step writes each flop's chain,  | scan trace and its self-test      |
|      | order of the flops on each chain.             |            | position, inversions and leaf net. The hand- |                                   |
|      |                                               |            | off includes it, and the chain trace holds   |                                   |
|      |                                               |            | the netlist to it.                           |                                   |
+------+-----------------------------------------------+------------+----------------------------------------------+-----------------------------------+
| C4   | The figures of the ordering commit had no run | low        | The area recovery record gives each run of   | area recovery record              |
|      | record.                                       |            | this work.                                   |                                   |
+------+-----------------------------------------------+------------+----------------------------------------------+-----------------------------------+

The chains of the release 1.1 layout were found sound in length (1,148 or
1,149 flops on the core chains, 86 on chain 15), in crossings (663, one fewer than the leaves
of each chain, with no leaf entered twice), at the synchronizers (no chain
starts or ends on a first stage) and behind the 33 clock gates, whose flops
stay together except at the 7 cuts between chains. The order was the same
at one, two and eight threads.

Planted faults
==============

Sign-off plants each hazard below as a patch of the RTL and requires the
named bench run to fail with it (the ``[[fault]]`` entries of the sign-off
configuration). The table gives the review row behind each.

==================================  ====  ===================================  ===========
Planted fault                       Row   Hazard                               Failing run
==================================  ====  ===================================  ===========
``outstanding_core_reset``          R6    a core reset clears the              ``resets``
                                          outstanding bits
``both_resets_clear_outstanding``   S3    a reset of both domains clears them  ``resets``
``cpl_ready_ungated``               R6    ``cpl_tready`` open in reset         ``resets``
``port_hold_late``                  S4    the ready gate follows the reset     ``resets``
                                          one cycle late
``reset_unsynchronized``            S4    the core reset bypasses its          ``resets``
                                          synchronizer
``last_beat_lost_in_reset``         S1    the bit is cleared only when the     ``resets``
                                          last beat leaves the input register
``done_before_write``               R4    a fragment is done before its last   ``review``
                                          line is written
``pick_before_last_request``        R5    a packet is picked before its last   ``review``
                                          fragment is requested
``pick_pointer_stuck``              R5    the pick pointer does not move       ``review``
                                          after a grant
``read_over_full_buffer``           none  reads ignore a full write buffer     ``review``
``header_after_merge``              R3    the header is taken from the merged  ``malformed``
                                          beat
``header_first_fragment_only``      R7    the header keeps only the first      ``review``
                                          fragment's bytes
``position_bit16_not_sticky``       O8    bit 16 of the packet position keeps  ``onelane``
                                          only the last carry
==================================  ====  ===================================  ===========

``last_beat_lost_in_reset`` is caught when a core reset lands in a burst of
reads while one-word lines wait for the same RAMs, so that a last beat waits
in the input register for the writer when the reset clears it. The slot of
that tag is then never returned. ``read_over_full_buffer`` comes from the
arbitration rule of the specification rather than from a review row. It
leaves data and order intact, and is caught because ``cpl_tready`` then
stays low for 17 cycles in a row behind the burst of reads of the ``review``
run, against the four that *TXG Interface Specification*, section 3, allows.

The other rows have no planted fault, for the reasons below.

* R1, S2 and S5: a broken mapping either corrupts data, which the faults
  above already show, or lowers only the lane-rule rate, and a lower rate is
  judged by the throughput goal rather than by a failing run.
* R2: the design keeps no lane pointer, since every lane takes the whole
  read register.
* R8 and L2: a broken strap or a hold miss is a general fault of the
  sign-off grid and timing checks.
* O3: the ``onelane`` run was seen to fail on the broken design (two stall
  faults of the output stage), but they are not kept as planted faults.
* L1 to L5, O1, O2, O4 to O7: these rows concern sizes, figures, flow
  steps or the specification, or cases that the ``onelane`` run covers, and
  no patch of theirs was tried.

One further hazard was tried as a patch and is caught by no run: a stale
slot released when the port takes its last beat rather than when the writer
drops it. A slot released at the port is shown on ``tag_free_*`` in the
third cycle after the beat is taken, and a request in that cycle allocates
it from the fourth. The writer looks a beat up when it leaves the input
register, which is by the third cycle when the write buffer fills, so the
stale beat is dropped before the slot is reused. Only a table wait for a tag answered
at once, followed by a full buffer, makes a beat wait four cycles, and that
was seen once, for a fresh tag, in 40 trials of the ``resets`` case that
reuses stale slots at once behind a burst of reads. The patch is not kept,
and the hazard stays open as a gap of the bench.
