######################
TXG Design Review
######################

The plan was reviewed against the requirements by reviewers who had no part in
it, and a second review worked further cases through the plan. Each fault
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
