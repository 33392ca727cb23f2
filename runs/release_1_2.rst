Release 1.2: queue order, FLUSH and the cell-list check
=======================================================

1. Faults
---------

Release 1.1 (RTL of faa2e0b) had four faults, each shown with a case on the
released RTL.

=====  ====================================================  =====================================================
Fault  Case on the RTL of faa2e0b                            Cause
=====  ====================================================  =====================================================
1      Four one-beat packets of one queue, whose first       A queue was busy from its grant until the consume
       completion came 80 cycles after the others, left 6    report of its packet's end, so its next packet was
       cycles apart (602, 608, 614, 620 in the bench) where  picked only after the last read of the one before.
       the lane rule allows 1. Four two-beat packets took    Behind that, a packet read straight from its contexts
       22 cycles for 8 beats, two three-beat packets 10 (13  planned its groups three cycles after its read, and
       with four lanes), and twelve one-beat packets of      the packet behind it was read only after its last
       three queues behind a stall ran 6 cycles behind the   group; with four lanes the chain of groups from a
       lane rule where 3 are allowed.                        late read also stopped at beat 0.
2      A tag shown 4 cycles after the ring edge that took a  The write set flush_want, which became the request at
       FLUSH write lost its outstanding bit. After a core    the next ring_clk edge, and the pulse two
       reset its slot was returned, the next request took    synchronizer flops later cleared every bit and stale
       its tag again, and the stale read's beat completed    flag, so every tag issued in the 15 or so clk cycles
       the new fragment. With requests in every cycle, the   after the write edge lost its bit.
       tags shown up to W+15 lost their bits.
3      A second FLUSH write one to four ring_clk cycles      Every write with bit 0 set set flush_want, also while
       after the first kept CONTROL bit 0 at 1 until W+10    a flush ran.
       and started a second flush.
4      ``make signoff`` read the synthesis and final         The netlist list was a wildcard over build/, and the
       netlists only (4 in the 1.1 record), and CI left      check depended on the libraries alone.
       out 2_floorplan.v and 3_place.v.
=====  ====================================================  =====================================================

2. Mends
--------

Fault 1. The tracker marks each slot that the pick has handed to the
scheduler and keeps, per queue, the sequence number of the first fragment
not picked. A queue is eligible when that packet's first fragment is done
and its last fragment is valid, so its next packet is picked while the one
before it streams, and the packet behind a taken one is offered in the
cycle of the take. A packet whose end is not in the slots is picked alone
and holds its queue until its end is consumed, as before. The scheduler
works out, when a late packet enters the next-packet buffer, how many
groups its late read serves, counts down to the last of them, and reads the
packet behind it straight from its contexts so that its data reaches the
read register in the cycle after that group. The chain of groups from a late
read runs past beat 0 at any lane count when the read holds the whole
packet. The tracker's first version (commit 32a6c77) left 4 cycles after a
late packet; that is what the scheduler change removes.

Fault 2. The ring raises the flush request at the edge that takes the
write. Request intake keeps the tags shown in the three cycles before the
pulse, which span the two-flop crossing, and the pulse spares their
outstanding bits and stale flags. A tag shown in the cycle of the write edge
or later keeps its bit, and one shown in the cycle before may keep it.

Fault 3. A flush runs until its acknowledge has fallen again, which CONTROL
bit 0 shows, and a write in that time is ignored. One write reads 0 again
from W+6 in the bench.

Fault 4. ``check-cells`` takes the synthesized netlist, 2_floorplan.v,
3_place.v, 4_cts.v, 5_1_grt.v, 5_route.v, 6_final.v and the ECO stage's
6_final.v as prerequisites, and its self-test adds a missing netlist, which
fails.

3. Tests
--------

The review run ends with the four series of fault 1 and the resets run with
the FLUSH cases of faults 2 and 3, since sign-off's bench keeps twelve runs.
The same cases run alone as ``+test=queue_order`` and
``+test=flush_window``, and ``make bench-lanes4`` runs both on a block
built with four lanes. On the RTL of faa2e0b the review and resets runs
and both four-lane runs fail; on the current RTL every run passes.

====================================  ==============================  ==============================
Case (bench, one lane)                RTL of faa2e0b                  Current RTL
====================================  ==============================  ==============================
four one-beat packets                 6 cycles apart                  consecutive cycles
four two-beat packets                 22 cycles for 8 beats           8 cycles
two three-beat packets                10 cycles for 6 beats           6 cycles
3 queues of 4 one-beat, after stall   6 cycles behind (3 allowed)     2 cycles behind
tag at W+4 across a core reset        slot returned, tag reused,      slot held, new tag 0x49,
                                      old data sent                   new data sent
requests every cycle after W          14 slots returned early         none
second write at W+1 to W+4            bit 0 reads 1 until W+10        reads 0 from W+6
====================================  ==============================  ==============================

A scratch testbench outside the repository ran the scheduler series with
one to four lanes, the twelve bench runs at four lanes, and the lanes,
workload, review, random and onelane runs at two and three. One case
remains off the lane rule with two or more lanes: a packet behind a one-beat
packet of several fragments that was read late one cycle before it
follows one cycle late (*TXG Transmit Gather Engine Specification*,
section 3.5). It does not arise with the one lane that the block is built
with.

4. Layout trials
----------------

Each trial below is ``make eco`` at eight threads on the working tree of
the commit named, with the frozen outline and flow; f3 and f4 ran on
uncommitted states of the scheduler between 3c61044 and 4aa7d96. Slack is the ECO
stage's at SS (setup) and FF (hold).

=======  ========  ==========  =======  ===============================================
Trial    Commit    Setup (ps)  Hold     Worst setup ends, and what followed
=======  ========  ==========  =======  ===============================================
f1       339ae6c   +3.3        +12.2    completion inputs; synthesis put the tracker's
                                        picked count among its worst paths (-297 ps)
f2       3c61044   +28.4       +12.2    completion inputs, after the picked flags
f3       (none)    +9.8        +12.0    late_tail, from the group count at the raw stage
f4       (none)    +20.3       +12.2    completion inputs, after narrowing that arithmetic
f5       4aa7d96   +4.2        +12.7    completion inputs (five hold buffers each)
f6       98ba447   +23.0       +12.1    completion inputs
=======  ========  ==========  =======  ===============================================

The completion input paths, from ``cpl_tdata`` and ``cpl_tvalid`` to the
input and skid registers, carry hold buffers against their minimum input
delay of 0, and their setup margin moves by 20 ps between placements of
nearly the same netlist. Sign-off read +5.5 ps of setup and +7.9 ps of
hold on f5 (run so5).

5. Release runs
---------------

First candidate (r8)
~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_JOBS=10 FLOW_THREADS=8 SIGNOFF_ARGS=--record`` ran
from a clean clone of a3cd4a4 with an empty build folder and the lock
folder beside it (run r8). It built the libraries, the synthesis, the
layout and the ECO stage, ran the whole sign-off with the project's scripts
beside it, and recorded its figures in ``runs/signoff.csv``, which a later
commit holds. No earlier run of this layout recorded them, so its record
check had nothing to compare. The synthesized netlist, the ECO stage's DEF
and its netlist equal those of f6. It ran for 5 hours 8 minutes and ended in SIGNOFF FAIL, with the lines
below.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 20 s
  PASS  design       14 of 14 items passed, 22 s
  PASS  structure    6 of 6 items passed, 53 s
  PASS  grid         7 of 7 items passed, 98 s
  PASS  lvs          7 of 7 items passed, 301 s
  PASS  equiv        6 of 6 items passed, 2864 s
  PASS  placement    4 of 4 items passed, 2892 s
  PASS  crossings    7 of 7 items passed, 2921 s
  PASS  parasitics   3 of 3 items passed, 3264 s
  PASS  electrical   13 of 13 items passed, 3264 s
  PASS  slack        36 of 36 items passed, 3268 s
  PASS  corners      17 of 17 items passed, 3269 s
  PASS  bench        16 of 16 items passed, 3622 s
  PASS  rtl          7 of 7 items passed, 3683 s
  PASS  exceptions   3 of 3 items passed, 5573 s
  PASS  constrained  19 of 19 items passed, 5573 s
  PASS  clocks       16 of 16 items passed, 5574 s
  PASS  sdc          21 of 21 items passed, 5574 s
  PASS  coverage     3 of 3 items passed, 6142 s
  PASS  power        4 of 4 items passed, 6245 s
  PASS  routing      6 of 6 items passed, 6246 s
  PASS  macros       11 of 11 items passed, 6248 s
  PASS  ir           2 of 2 items passed, 6496 s
  PASS  gatesim      24 of 24 items passed, 6518 s
  PASS  drc          3 of 3 items passed, 6793 s
          note: the deck ran on 120 of the die's 600 windows; --seed draws others
  FAIL  mutants      1 of 2 items passed, 8105 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       13 of 13 items passed, 9836 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL txg (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, record

Every project check beside it passed (check-cells, equiv, scan-shift,
xcheck, proofs, clock-report, handoff, repair-cells, shift-power,
bench-lanes4 and power-groups).

Sign-off's timing reports of r8 give setup at SS of +29.9 ps, from
``pkt_tready`` to the clock gate of output buffer slot 0, and hold at FF of
+8.9 ps, from ``u_sched.rd_row[23]`` to RAM 2. Static IR drop at SS is
12.3 mV (1.95%) on VDD and 10.1 mV (1.61%) on VSS. The DRC deck ran on 120
of the die's 600 windows and judged no marker; the 105,065 markers that it
listed lie in the rules that stock blocks break too.

The mutant check drew the same changes that survived the draw of release
1.1 (22, 27, 28, 29 and 101 in this draw), and one more, 24, which holds
the picked flag of queue 16's slot 2 at 0. Commit d3f8434 adds the review
run's case of a long packet behind a waiting fragment, which fails with that
change and passes without it in the project's simulator. Sign-off's mutant
check of d3f8434 (``signoff run --only mutants``, run m2) drew the same
mutants and passed::

  PASS  mutants      2 of 2 items passed, 3308 s

with 26 of 30 and 19 of 20 caught, the survivors 22, 27, 28, 29 and 101.

CI on the first candidate
~~~~~~~~~~~~~~~~~~~~~~~~~

CI ran on ff631d1, which holds d3f8434 and the records above, and failed:
25 of its 26 steps passed, and sign-off's coverage check stopped with an
error after 3,620 s, its compile of the bench not finished within the
check's limit of 60 minutes (20 minutes times the patience of 3). In r8 the
same compiles had taken 47 minutes (bench) and 51 minutes (coverage), and
most of the faults check's 9,836 s went to its thirteen.

The cause was the bench's one main process, which called every test
sequence. Sign-off's simulator inlines each task into the process that
calls it, so that process became one C++ function of 290,000 lines in a
file of 22 MB, and the compiler's time grows faster than the function's
length. Commit 5b5d4a5 runs each test in a process of its own, started
when the common preamble is done; an unknown test name still fails. The
largest function is then 56,000 lines, and the coverage build compiled in
1 minute 37 seconds at four jobs on an idle machine. Every run of the
design file and the queue_order and flush_window runs print the same
lines as before in the project's simulator, and the twelve runs of the
design file print the same lines as r8's bench in sign-off's simulator,
beside the review case of d3f8434.

Release run (r9)
~~~~~~~~~~~~~~~~

The same command ran from a clean clone of 5b5d4a5 with an empty build
folder (run r9). It took 1 hour 15 minutes and ended in SIGNOFF PASS::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 21 s
  PASS  design       14 of 14 items passed, 58 s
  PASS  structure    6 of 6 items passed, 63 s
  PASS  placement    4 of 4 items passed, 201 s
  PASS  grid         7 of 7 items passed, 208 s
  PASS  crossings    7 of 7 items passed, 210 s
  PASS  lvs          7 of 7 items passed, 377 s
  PASS  bench        16 of 16 items passed, 430 s
  PASS  parasitics   3 of 3 items passed, 436 s
  PASS  electrical   13 of 13 items passed, 437 s
  PASS  slack        36 of 36 items passed, 441 s
  PASS  corners      17 of 17 items passed, 442 s
  PASS  coverage     3 of 3 items passed, 824 s
  PASS  equiv        6 of 6 items passed, 932 s
  PASS  rtl          7 of 7 items passed, 1046 s
  PASS  power        4 of 4 items passed, 1127 s
  PASS  routing      6 of 6 items passed, 1197 s
  PASS  macros       11 of 11 items passed, 1240 s
  PASS  gatesim      24 of 24 items passed, 1245 s
  PASS  ir           2 of 2 items passed, 1478 s
  PASS  drc          3 of 3 items passed, 1680 s
          note: the deck ran on 120 of the die's 600 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1785 s
  PASS  clocks       16 of 16 items passed, 2893 s
  PASS  exceptions   3 of 3 items passed, 2893 s
  PASS  constrained  19 of 19 items passed, 2893 s
  PASS  sdc          21 of 21 items passed, 2895 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       13 of 13 items passed, 1304 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS txg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The mutant check drew the mutants of r8 and caught 26 of 30 and 19 of 20,
the survivors 22, 27, 28, 29 and 101. Coverage read 99.86% of lines (1,429
of 1,431) and 99.75% of branches (398 of 399); the branch not reached is in
the scheduler at line 1058, as in r8. The synthesized netlist, the ECO
stage's DEF and netlist, the 17 figures written to ``runs/signoff.csv``
and the logs of the eleven project checks equal r8's, so the layout
figures of r8 above are r9's too.

6. Project checks
-----------------

The project's checks ran beside sign-off in r8 and in r9, with equal logs.

==================  ======  ==================================================
Check               Result  Figure
==================  ======  ==================================================
``check-cells``     pass    8 netlists (synthesis, 2_floorplan, 3_place,
                            4_cts, 5_1_grt, 5_route, 6_final and the ECO
                            stage's), 0 unapproved cells, SLVT 15.14% of
                            84,856 routed cells
``equiv``           pass    ECO netlist equal to the RTL (scan inputs at 0)
``scan-shift``      pass    16 chains, 2,372 shifts, no mismatch, each flop
                            where the order report puts it
``xcheck``          pass    every control output known from the first reset
``proofs``          pass    context write-enable mutant proved equivalent,
                            broken copy fails
``clock-report``    pass    register skew 32.6 ps at SS, insertion 379.2 ps
                            on average
``handoff``         pass    model within 3 ps (inputs) and 7 ps (outputs) at
                            SS, TT and FF beyond the common path credit,
                            abstract within 1 database unit
``repair-cells``    pass    3,148 hold cells, 37 on scan inputs alone, 588
                            leaf crossings
``shift-power``     pass    14.9 mW of standard cells at SS in shift
``bench-lanes4``    pass    both cases at four lanes
``power-groups``    pass    35.9 mW of standard cells at SS on the workload,
                            171.3 mW with the macro figures
==================  ======  ==================================================

7. Before and after
-------------------

The table below compares release 1.2 with release 1.1. Cells are routed
standard cells from ``make repair-cells``, power is sign-off's at SS on the
workload by ``make power-groups``, shift power is ``make shift-power``, and
the clock figures come from the project's clock report at SS.

==================================  ==================  ==================
Figure                              1.1 (r6, r7)        1.2 (r8)
==================================  ==================  ==================
Synthesized cells                   68,590              71,211
Flops                               17,312              17,810
Placed cells (sizing rule)          76,630              80,018
Routed standard cells               80,511              84,856
Hold cells                          2,575               3,148
  on scan inputs only               33                  37
  on flop D pins                    832                 807
  on logic inputs                   1,383               1,836
  on macro inputs                   99                  112
  on output ports                   228                 356
Rebuffer cells                      4,829               5,855
Load_slew and remap cells           3,348               4,632
Clock tree buffers and gates        865                 788
Standard-cell power, SS             34.10 mW            35.92 mW
Total power with macro figures, SS  169.46 mW           171.30 mW
Shift power, standard cells, SS     14.13 mW            14.94 mW
Setup slack, SS (sign-off)          +29.3 ps            +29.9 ps
Hold slack, all corners (sign-off)  +6.2 ps (FF)        +8.9 ps (FF)
Register skew, SS                   25.2 ps             32.6 ps
Mean insertion delay, SS            353.1 ps            379.2 ps
Static IR drop at SS, VDD           1.95% (12.3 mV)     1.95% (12.3 mV)
Static IR drop at SS, VSS           1.40% (8.8 mV)      1.61% (10.1 mV)
SLVT share                          10.80%              15.14%
==================================  ==================  ==================

The scheduler's read-ahead and the tracker's picked flags add 2,600
synthesized cells and 498 flops, and placement, the tree and repair add
their share, so the placed count is 2.6% over 78,000 where it was 1.8%
under. The worst setup end in sign-off is the clock gate enable of an
output buffer slot from ``pkt_tready``; the completion input paths follow
within 0.2 ps. The register skew is over the tree's aim of about 30 ps;
its latest registers are the scheduler's raw context registers behind their
clock gate.

8. Targets of this release
--------------------------

=========================================  ===============  =================================
Target                                     Aim              Release 1.2
=========================================  ===============  =================================
Packets of one queue at the lane rule      every case       every case of the bench, one and
                                                            four lanes
Tags issued after a FLUSH write kept       every tag        every tag of the bench cases
A second FLUSH write ignored               W+1 to W+4       ignored, reads 0 from W+6
Every netlist of the flow checked          8 netlists       8 netlists, 0 unapproved cells
Setup at SS in sign-off                    at least 0       +29.9 ps
Hold at every corner in sign-off           at least 0       +8.9 ps (FF)
First-beat bound                           14 cycles        12; 14 for a four-piece beat
Lane-rule rate of the workload             at least 100     100.5 and 100.8
Die area (frozen outline)                  at most 58,790   58,789.2 um2
Placed cells (sizing rule)                 about 78,000     80,018
Mutants caught (all, control)              85% and 70%      26 of 30, 19 of 20 (r9)
Whole sign-off from a clean checkout       SIGNOFF PASS     SIGNOFF PASS (r9)
=========================================  ===============  =================================

9. Not run
----------

``signoff run --release`` was not run, because one row stays open in the
pending list: the restart loss of 3 cycles in windows of one-fragment beats,
whose cause is the next-packet buffer's refill after a stall, which this
release does not change. The four-lane runs use the simulator alone;
sign-off's bench runs the block as built, with one lane. No timed
gate-level simulation was run.

CI (``bash .ci/run``) ran by hand on a clean clone of 5b5d4a5 with an
empty ``HOME`` (run c9), beside r9 for its first 40 minutes, and passed
all 26 steps in 68 minutes; its coverage check compiled and ran the bench
within its limit, and its mutant check passed. CI ran again by hand on a
clean clone of 4561eb9, which changes only the README and the records
after 5b5d4a5, with an empty ``HOME`` and nothing beside it (run c10), and
passed all 26 steps in 67 minutes.
