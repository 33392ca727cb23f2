Release 1.3: slot reuse during a read-ahead, and one-group late packets
=======================================================================

1. Faults
---------

Release 1.2 (RTL of 98ba447) had two faults in the scheduler path that
reads a packet straight from its contexts, each shown by a bench case on
that RTL.

=====  ====================================================  =====================================================
Fault  Case on the RTL of release 1.2                        Cause
=====  ====================================================  =====================================================
1      Four one-fragment packets of queue 0 take the four    A read's slot mask was slot_valid in the cycle of the
       slots, and each later packet takes a slot in the      read, and ``raw_live`` removed only the consumes of
       cycle of its return. Packet 4 (64 bytes, 52 payload)  the cycle after it. Packet 0's slot was consumed in
       left as two beats with packet 0's shape, at one and   the cycle of a prefetch read of queue 0, stayed live,
       at four lanes. Random short packets on one queue      was returned and reused, and the pick of packet 4
       sent wrong lengths and bytes within 30 rounds at      took packet 0's context from ``raw_ctx`` through
       every seed tried.                                     ``raw_relabel``. Pick reads meet the same cycle.
2      At four lanes, a one-beat packet of two fragments     ``fresh_one`` counted one group only for a packet of
       whose first fragment completes 61 cycles after the    one fragment in beat 0, so the late read of the packet
       others, followed by two one-beat packets, left in     behind a one-beat packet of several fragments waited
       cycles 986, 988 and 989 where the lane rule gives     for the raw stage's count, one cycle later than the
       986, 987 and 988. Four more series fail the same      lane rule.
       way.
=====  ====================================================  =====================================================

2. Mends
--------

Fault 1. The pick and prefetch masks leave out the slots that the consume
report names in the cycle of the read, so ``request_mask``, ``raw_mask``
and ``raw_live`` hold only slots live at the read, and ``raw_live`` follows
the later consumes as before. A held context can then serve only a slot
that has not been consumed since it was read. The other registers that
keep a mask, done bits or contexts from an earlier read were checked.
``raw_mask`` and the next-packet buffer's entries keep the mask of their
load; a slot consumed after the load holds an earlier packet's fragment,
whose sequence number lies behind the head, so neither the raw stage's
set of fragments in the packet, which ends at the first last fragment
from the head, nor the walk, which ends at the packet's end, reaches it.
A late entry's frozen done bits name only its own fragments. The re-read
mask holds only slots not yet in the window, which are not consumed before
they load.

Fault 2. ``one_group()`` takes the four contexts of the read with its mask
and done bits. A packet is one group when its head and up to ``LANES`` - 1
fragments behind it are in the mask, done and within beat 0, and the last
of them ends within the sixteen words read. That implies the raw stage's
``raw_closed`` with a count of one, so the packet behind is never read
early. With one lane the test is the old one.

3. Tests
--------

The cases below run in ``queue_order_cases``, which the review run (one
lane) and ``make bench-lanes4`` (four lanes) call. Each fails on the RTL of
release 1.2 and passes on the RTL of 0517052 in the project's simulator.

========================================  ===============  ==============================  ==========================
Case                                      Lanes            RTL of release 1.2              RTL of 0517052
========================================  ===============  ==============================  ==========================
``slot_reuse_after_read_ahead``           1 and 4          packet 4 two beats, tkeep all   one beat, tkeep
                                                           ones, tlast 0                   0x000F_FFFF_FFFF_FFFF
``slot_reuse_short_packets_random``       1 and 4          wrong packet in round 1         30 rounds, 1,640 packets
                                                           (review), round 0 (four lanes)  (review)
``late_two_fragment_then_one_one``        4                986, 988, 989                   986, 987, 988
``late_header_fragment_then_one_one``     4                1074, 1076, 1077                1073, 1074, 1075
``late_two_fragment_then_two``            4                1162, 1164                      1160, 1161
``late_three_fragment_then_one``          4                1248, 1250                      1245, 1246
``late_one_then_two_fragment_then_one``   4                1334, 1335, 1337                1330, 1331, 1332
========================================  ===============  ==============================  ==========================

The beat cycles count from the bench's start and shift with what ran before,
so each case's own lane-rule check, not the absolute cycle, is what fails.
At one lane the late-head series meet the rule on both RTLs. By hand, the
twelve runs of the design file and the queue_order and flush_window runs
also passed at two, three and four lanes on the RTL of 0517052 (simulator,
seed 1, 42 runs).

4. Layout trial
---------------

``make eco`` at eight threads on the working tree that became 0517052
(run t1) gave setup +6.7 ps at SS and hold +12.4 ps at FF after the ECO
stage (+7.1 ps before it). The worst setup ends are ``late_tail`` of the
scheduler, from ``raw_ctx`` through the raw stage's group count, which the
mends leave as it was; the placement moved it from the completion inputs,
the worst ends of release 1.2's trials. With one lane the new
``one_group()`` reduces to the old test, and the only added logic is the
consume mask on the pick and prefetch reads, so the flop count stays at
17,810. The release run's netlists equal t1's.

5. Release run (r10)
--------------------

``make signoff SIGNOFF_JOBS=10 FLOW_THREADS=8 SIGNOFF_ARGS=--record`` ran
from a clean clone of 0517052 with an empty build folder (run r10). It
built the libraries, the synthesis, the layout and the ECO stage, ran the
whole sign-off with the project's scripts beside it, and took 1 hour 37
minutes::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 24 s
  PASS  design       14 of 14 items passed, 26 s
  PASS  structure    6 of 6 items passed, 76 s
  PASS  grid         7 of 7 items passed, 175 s
  PASS  equiv        6 of 6 items passed, 218 s
  PASS  placement    4 of 4 items passed, 253 s
  PASS  crossings    7 of 7 items passed, 294 s
  PASS  lvs          7 of 7 items passed, 475 s
  PASS  bench        16 of 16 items passed, 783 s
  PASS  rtl          7 of 7 items passed, 956 s
  PASS  macros       11 of 11 items passed, 976 s
  PASS  electrical   13 of 13 items passed, 1167 s
  PASS  parasitics   3 of 3 items passed, 1172 s
  PASS  slack        36 of 36 items passed, 1182 s
  PASS  corners      17 of 17 items passed, 1182 s
  PASS  coverage     3 of 3 items passed, 1254 s
  PASS  power        4 of 4 items passed, 1355 s
  PASS  routing      6 of 6 items passed, 1388 s
  PASS  gatesim      24 of 24 items passed, 1548 s
  PASS  ir           2 of 2 items passed, 1641 s
  PASS  drc          3 of 3 items passed, 2007 s
          note: the deck ran on 120 of the die's 600 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 2077 s
  PASS  exceptions   3 of 3 items passed, 3638 s
  PASS  clocks       16 of 16 items passed, 3639 s
  PASS  constrained  19 of 19 items passed, 3640 s
  PASS  sdc          21 of 21 items passed, 3642 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       13 of 13 items passed, 1802 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS txg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Sign-off's timing reports give setup at SS of +11.6 ps, from
``u_sched.raw_ctx[44]`` to ``u_sched.late_tail[2]``, with ``pkt_tready``
to the clock gate of output buffer slot 3 next at +15.4 ps, and hold at FF
of +7.1 ps, from ``u_sched.rd_row[84]`` to RAM 10. Static IR drop at SS is
12.3 mV (1.95%) on VDD and 8.7 mV (1.39%) on VSS. The DRC deck ran on 120
of the die's 600 windows and judged no marker; the 102,685 markers that it
listed lie in the 14 rules that stock blocks break too. The mutant check
drew the mutants of r9 and caught 26 of 30 and 19 of 20, the survivors 22,
27, 28, 29 and 101. Coverage read 99.86% of lines (1,452 of 1,454) and
99.75% of branches (400 of 401); the branch not reached is the scheduler's
chain index past the window (line 1100), as in r9.

6. Project checks
-----------------

The project's checks ran beside sign-off in r10 and all passed.

==================  ======  ==================================================
Check               Result  Figure
==================  ======  ==================================================
``check-cells``     pass    8 netlists, 0 unapproved cells, SLVT 13.56% of
                            84,066 routed cells
``equiv``           pass    ECO netlist equal to the RTL (scan inputs at 0)
``scan-shift``      pass    16 chains, 2,372 shifts, no mismatch
``xcheck``          pass    every control output known from the first reset,
                            RTL and netlist
``proofs``          pass    context write-enable mutant proved equivalent,
                            broken copy fails
``clock-report``    pass    register skew 31.3 ps at SS, insertion 353.6 ps
                            on average
``handoff``         pass    model within 3 ps (inputs) and 7 ps (outputs) at
                            SS, TT and FF, abstract within 1 database unit
``repair-cells``    pass    2,994 hold cells, 33 on shift paths
``shift-power``     pass    14.8 mW of standard cells at SS in shift
``bench-lanes4``    pass    both runs at four lanes, with the new cases
``power-groups``    pass    35.7 mW of standard cells at SS on the workload,
                            171.1 mW with the macro figures
==================  ======  ==================================================

7. Before and after
-------------------

The table below compares release 1.3 (r10) with release 1.2 (r9), from the
same scripts as in the release 1.2 record.

==================================  ==================  ==================
Figure                              1.2 (r9)            1.3 (r10)
==================================  ==================  ==================
Synthesized cells                   71,211              70,702
Flops                               17,810              17,810
Placed cells (sizing rule)          80,018              80,445
Routed standard cells               84,856              84,066
Hold cells                          3,148               2,994
Rebuffer cells                      5,855               5,889
Standard-cell power, SS             35.92 mW            35.72 mW
Total power with macro figures, SS  171.30 mW           171.08 mW
Shift power, standard cells, SS     14.94 mW            14.76 mW
Setup slack, SS (sign-off)          +29.9 ps            +11.6 ps
Hold slack, all corners (sign-off)  +8.9 ps (FF)        +7.1 ps (FF)
Register skew, SS                   32.6 ps             31.3 ps
Mean insertion delay, SS            379.2 ps            353.6 ps
Static IR drop at SS, VDD           1.95% (12.3 mV)     1.95% (12.3 mV)
Static IR drop at SS, VSS           1.61% (10.1 mV)     1.39% (8.7 mV)
SLVT share                          15.14%              13.56%
==================================  ==================  ==================

Synthesis gave 509 fewer cells for nearly the same logic, and placement
then added 427 more repair cells than in r9, so the placed count is 3.1%
over 78,000. The setup margin at SS fell to +11.6 ps on the raw stage's
group count, whose logic is unchanged; it moves with placement as the
completion inputs did in release 1.2's trials.

8. Targets of this release
--------------------------

=========================================  ===============  =================================
Target                                     Aim              Release 1.3
=========================================  ===============  =================================
A held context never serves a reused slot  every case       every case of the bench, one to
                                                            four lanes
Packets of one queue at the lane rule      LANES 1 to 4     every case of the bench, one to
                                                            four lanes
Setup at SS in sign-off                    at least 0       +11.6 ps
Hold at every corner in sign-off           at least 0       +7.1 ps (FF)
First-beat bound                           14 cycles        12; 14 for a four-piece beat
Lane-rule rate of the workload             at least 100     100.5 (seed 1), 100.8 (seed 95)
Die area (frozen outline)                  at most 58,790   58,789.2 um2
Synthesized cells                          at most 156,000  70,702
Placed cells (sizing rule)                 about 78,000     80,445
Mutants caught (all, control)              85% and 70%      26 of 30, 19 of 20 (r10)
Whole sign-off from a clean checkout       SIGNOFF PASS     SIGNOFF PASS (r10)
=========================================  ===============  =================================

9. Not run
----------

``signoff run --release`` was not run, because the restart-loss row stays
open in the pending list; this release does not change the next-packet
buffer's refill after a stall. Sign-off's bench runs the block as built,
with one lane. The four-lane runs of ``make bench-lanes4`` use the
project's simulator, and the runs at two and three lanes were made by hand
and are not part of ``make``. No timed gate-level simulation was run. No
ECO or metal change was made: the layout was built anew by the flow, so no
ECO script or patch is kept for this release.

CI (``bash .ci/run``) ran by hand on a clean clone of 0517052 with an
empty ``HOME`` and nothing beside it (run c11), and passed all 26 steps in
65 minutes, the four-lane bench with the new cases, coverage and mutants
among them.
