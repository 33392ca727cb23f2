Release 1.4: first beat of a late fragment behind the head
==========================================================

1. Fault
--------

With one lane, a late fragment that is not the head of its packet left its
first beat 11 + R cycles after its last completion beat, R being the pieces
of that beat from the late fragment to the beat's end. A queue holds four
fragments, so R reaches 4 only in a later beat of a packet of five or more
fragments, and that case took 15 cycles against the bound of 14. Release
1.2 gave the same figures. Four lanes took 12 cycles in every such case.

The packet is already in the scheduler's window when such a fragment
completes. The walk reads an entry only when its ``win_ready`` bit is set,
and that register was loaded from the tracker's done bit, itself a register
set by the writer's done event. The fragment's words were therefore read
one cycle after the done bit showed, although the last line is in the RAMs
from the edge that sets it. The late read of a head takes the done event
directly and was not affected.

2. Mend
-------

The scheduler takes the writer's done event (``done_valid``,
``done_tag``) and loads readiness from it at the edge that sets the done
bit, wherever readiness was loaded from the done bit:

* the walk's reload of a window entry (``cur_done_next``),
* the entries loaded from re-read contexts,
* the switch to a waiting packet, whose done bits in the next-packet buffer
  now follow the events too (``switch_done``).

A late entry keeps the done bits of its late read, as before, so a late
group never takes a fragment written after its read. The fragment is read
two cycles after its done event, the same distance as the late read of a
head, and the RAM write of its last line is a cycle older than that read.

3. Tests
--------

Eleven cases in ``lane_fault_later_beat`` run in the onelane run (one lane,
sign-off's bench) and in ``queue_order_cases``, which the review run and
``make bench-lanes4`` call. Each answers every read but one at once,
refills included, checks that the beats before the late fragment's beat
have left and no more, and then times the beat that holds the late
fragment's first byte from its last completion beat. The table below
gives the cycles (simulator, seed 1) on the RTL of release 1.3 (0517052)
and on 450e417, built with one to four lanes.

=====================================  ====  =  ============================  ============================
Case                                   Beat  R  0517052, lanes 1 / 2 / 3 / 4  450e417, lanes 1 / 2 / 3 / 4
=====================================  ====  =  ============================  ============================
``later_beat_76_10_10_10_34_late_1``   1     4  **15** / 13 / 13 / 12         14 / 12 / 12 / 11
``later_beat_76_10_10_10_34_late_2``   1     3  14 / 13 / 12 / 12             13 / 12 / 11 / 11
``later_beat_76_10_10_10_34_late_3``   1     2  13 / 12 / 12 / 12             12 / 11 / 11 / 11
``later_beat_76_10_10_10_34_late_4``   1     1  12 / 12 / 12 / 12             11 / 11 / 11 / 11
``later_beat_80_20_20_20_late_1``      1     3  14 / 13 / 12 / 12             13 / 12 / 11 / 11
``later_beat_80_20_20_20_late_2``      1     2  13 / 12 / 12 / 12             12 / 11 / 11 / 11
``later_beat_80_20_20_20_late_3``      1     1  12 / 12 / 12 / 12             11 / 11 / 11 / 11
``later_beat_eight_fragments_late_4``  2     4  **15** / 13 / 13 / 12         14 / 12 / 12 / 11
``later_beat_eight_fragments_late_5``  2     3  14 / 13 / 12 / 12             13 / 12 / 11 / 11
``later_beat_eight_fragments_late_6``  2     2  13 / 12 / 12 / 12             12 / 11 / 11 / 11
``later_beat_eight_fragments_late_7``  2     1  12 / 12 / 12 / 12             11 / 11 / 11 / 11
=====================================  ====  =  ============================  ============================

The first case is the five-fragment packet whose fragment 2 completes last
(``late`` counts from 0), and the eighth the packet of eight fragments whose
fragment 5 completes last. On 0517052 the onelane and review runs fail on
those two cases; at two to four lanes every case passes on both RTLs. On
450e417 the twelve runs of the design file, queue_order and flush_window
at four lanes, and onelane and queue_order at two and three lanes pass.

The existing latency cases moved as the mend predicts. A beat whose late
fragment is not its first piece leaves one cycle earlier (the ``lanes``
run's table in *TXG Transmit Gather Engine Specification*, section 3.5), as
does a fragment after a 12-byte header fragment (12 to 11 cycles). Beats
whose first fragment completes last, and single-fragment packets, keep
their figures (10 + k and 11). The workload's lane-rule rate read 100.7 at
seed 1 (100.5 on 0517052) and 100.8 at seed 95.

4. Layout trials
----------------

``make eco`` at eight threads on 450e417 (run t2) gave setup -2.6 ps at SS
after the flow and -2.3 ps after the ECO stage, and sign-off's slack check
on it failed on one end::

  fail setup/func/SS: -0.002857 ns (at least 0), pkt_tready to
  u_pkt_out.g_slot[2].u_gate.u_icg/ENA; 1 of 38093 endpoints miss

The path from ``pkt_tready`` to the enable of the output slot's clock gate
is an input buffer and three SLVT gates, 115 ps as in release 1.3, but the
new tree put the mean clock arrival of the port registers, from which the
input budget counts, 14.5 ps later (402.4 against 387.9 ps), and the clock
gate's own clock 6 ps earlier. Synthesis aimed at a period 12 ps shorter
than for release 1.3, because its estimate of the worst path changed, and
gave 1,581 more cells (72,283 against 70,702, with 17,810 flops in
both), mostly inverters, AO22 and AND2 gates, so placement, the tree and
the repair differ throughout.

The ECO stage now gives each clock gate whose enable has less than 10 ps of
setup slack the LVT flavour of its size, whose setup time at SS is about
15 ps shorter (``ICGx1``: 57 against 41 ps at the smallest slews), on the
same footprint. On the same routed database (run t3, db1a544) three gates
were swapped and the stage read setup +3.7 ps and hold +12.2 ps. Sign-off's
slack check passed 36 of 36 with setup +8.9 ps, from ``raw_ctx`` to
``late_tail[2]``, the gates at +11.7 to +19.0 ps, and hold +9.1 ps.

5. Release run (r11)
--------------------

``make signoff SIGNOFF_JOBS=10 FLOW_THREADS=8 SIGNOFF_ARGS=--record`` ran
from a clean clone of db1a544 with an empty build folder (run r11). It
built the libraries, the synthesis, the layout and the ECO stage, ran the
whole sign-off with the project's scripts beside it, and took 1 hour 22
minutes. The ECO stage gave the same figures as t3 (setup -2.6 ps before,
+3.7 ps after, hold +12.2 ps), so the release layout equals the trial's::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 22 s
  PASS  design       14 of 14 items passed, 26 s
  PASS  structure    6 of 6 items passed, 69 s
  PASS  equiv        6 of 6 items passed, 162 s
  PASS  grid         7 of 7 items passed, 178 s
  PASS  lvs          7 of 7 items passed, 389 s
  PASS  placement    4 of 4 items passed, 460 s
  PASS  crossings    7 of 7 items passed, 501 s
  PASS  bench        16 of 16 items passed, 758 s
  PASS  macros       11 of 11 items passed, 758 s
  PASS  rtl          7 of 7 items passed, 764 s
  PASS  parasitics   3 of 3 items passed, 785 s
  PASS  electrical   13 of 13 items passed, 785 s
  PASS  slack        36 of 36 items passed, 791 s
  PASS  corners      17 of 17 items passed, 793 s
  PASS  coverage     3 of 3 items passed, 842 s
  PASS  power        4 of 4 items passed, 1216 s
  PASS  gatesim      24 of 24 items passed, 1217 s
  PASS  routing      6 of 6 items passed, 1687 s
  PASS  ir           2 of 2 items passed, 1714 s
  PASS  drc          3 of 3 items passed, 1839 s
          note: the deck ran on 120 of the die's 600 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1941 s
  PASS  exceptions   3 of 3 items passed, 3118 s
  PASS  clocks       16 of 16 items passed, 3118 s
  PASS  constrained  19 of 19 items passed, 3119 s
  PASS  sdc          21 of 21 items passed, 3120 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       13 of 13 items passed, 1497 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS txg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Sign-off's timing reports give setup at SS of +8.9 ps, from
``u_sched.raw_slot[1]`` to ``u_sched.late_tail[2]``, with ``pkt_tready``
to the clock gate of the output register next at +11.7 ps, and hold at FF
of +9.1 ps, from ``u_sched.rd_row[81]`` to RAM 10. Static IR drop at SS is
12.3 mV (1.95%) on VDD and 10.5 mV (1.66%) on VSS. The DRC deck ran on 120
of the die's 600 windows and judged no marker; the 103,998 markers that it
listed lie in the 13 rules that stock blocks break too. The mutant check
caught 26 of 30 and 19 of 20, the survivors 22, 27, 28, 29 and 101 as in
r10. Coverage read 99.86% of lines (1,459 of 1,461) and 99.75% of branches
(400 of 401); the branch not reached is the scheduler's chain index past
the window, as in r10. The bench's goal for the first beat reads 11
cycles, the single-piece figure of the lanes run; the lanes run's four-piece
beat with its head late and the onelane run's later-beat cases with R = 4
give 14, and the later-beat cases give 10 + R in sign-off's bench as in the
simulator. The lane-rule rate of the workload is 100.6 at seed 1 and 100.9
at seed 95.

6. Project checks
-----------------

The project's checks ran beside sign-off in r11 and all passed.

==================  ======  ==================================================
Check               Result  Figure
==================  ======  ==================================================
``check-cells``     pass    8 netlists, 0 unapproved cells, SLVT 16.54% of
                            87,249 routed cells
``equiv``           pass    ECO netlist equal to the RTL (scan inputs at 0)
``scan-shift``      pass    16 chains, 2,372 shifts, no mismatch
``xcheck``          pass    every control output known from the first reset,
                            RTL and netlist
``proofs``          pass    context write-enable mutant proved equivalent,
                            broken copy fails
``clock-report``    pass    register skew 27.1 ps at SS, insertion 368.4 ps
                            on average, on the flow's layout before the ECO
                            stage
``handoff``         pass    model within 3 ps (inputs) and 7 ps (outputs) at
                            SS, TT and FF, abstract within 1 database unit
``repair-cells``    pass    3,450 hold cells, 33 on shift paths
``shift-power``     pass    15.2 mW of standard cells at SS in shift
``bench-lanes4``    pass    both runs at four lanes, with the new cases
``power-groups``    pass    36.1 mW of standard cells at SS on the workload,
                            171.4 mW with the macro figures
==================  ======  ==================================================

``make clock-report`` reads the flow's final layout, which the ECO stage's
gate swap follows. The same report script, run by hand on the ECO stage's
layout at SS, gave register skew 31.1 ps (351.9 to 383.0 ps, mean 367.5 ps)
and port registers within 13.9 ps of the mean. The three LVT gates pass the
clock about 4 ps sooner, which lowers the earliest register arrival. Sign-off's
clock checks judged the ECO stage's layout and passed.

7. Before and after
-------------------

The table below compares release 1.4 (r11) with release 1.3 (r10), from the
same scripts as in the release 1.3 record.

==================================  ==================  ==================
Figure                              1.3 (r10)           1.4 (r11)
==================================  ==================  ==================
Synthesized cells                   70,702              72,283
Flops                               17,810              17,810
Placed cells (sizing rule)          80,445              82,505
Routed standard cells               84,066              87,249
Hold cells                          2,994               3,450
Rebuffer cells                      5,889               6,882
Standard-cell power, SS             35.72 mW            36.09 mW
Total power with macro figures, SS  171.08 mW           171.43 mW
Shift power, standard cells, SS     14.76 mW            15.24 mW
Setup slack, SS (sign-off)          +11.6 ps            +8.9 ps
Hold slack, all corners (sign-off)  +7.1 ps (FF)        +9.1 ps (FF)
Register skew, SS, flow's layout    31.3 ps             27.1 ps
Register skew, SS, ECO layout       31.3 ps             31.1 ps (by hand)
Mean insertion delay, SS            353.6 ps            368.4 ps
Static IR drop at SS, VDD           1.95% (12.3 mV)     1.95% (12.3 mV)
Static IR drop at SS, VSS           1.39% (8.7 mV)      1.66% (10.5 mV)
SLVT share                          13.56%              16.54%
==================================  ==================  ==================

The RTL adds only the done event's comparisons in the scheduler, and the
flop count is unchanged. Synthesis aimed at a period 12 ps shorter and gave
1,581 more cells, and placement, the tree and hold repair added the rest, so
the placed count is 5.8% over 78,000, against 3.1% in release 1.3. The
sign-off limit of 156,000 synthesized cells holds.

8. Targets of this release
--------------------------

=========================================  ===============  =================================
Target                                     Aim              Release 1.4
=========================================  ===============  =================================
First beat of a late fragment              14 cycles        10 + R at one lane, at most 14
                                                            (R = 4); 11 at four lanes
First-beat table, section 3.5              no case slower   every case equal or one cycle
                                                            faster
Setup at SS in sign-off                    at least 0       +8.9 ps
Hold at every corner in sign-off           at least 0       +9.1 ps (FF)
Lane-rule rate of the workload             at least 100     100.6 (seed 1), 100.9 (seed 95)
Die area (frozen outline)                  at most 58,790   58,789.2 um2
Synthesized cells                          at most 156,000  72,283
Placed cells (sizing rule)                 about 78,000     82,505 (5.8% over)
Mutants caught (all, control)              85% and 70%      26 of 30, 19 of 20 (r11)
Whole sign-off from a clean checkout       SIGNOFF PASS     SIGNOFF PASS (r11)
=========================================  ===============  =================================

9. Not run
----------

``signoff run --release`` was not run, because the restart-loss row stays
open in the pending list; this release does not change the next-packet
buffer's refill after a stall. Sign-off's bench runs the block as built,
with one lane. The four-lane runs of ``make bench-lanes4`` use the
project's simulator, and the runs at two and three lanes were made by hand
and are not part of ``make``. No timed gate-level simulation was run. The
layout was built anew by the flow, and the ECO stage's gate swap is part of
``make eco``, so no separate ECO script or patch is kept for this release.
The synthesis was not steered back toward release 1.3's cell count, since
its aim follows its own estimate of the worst path.

CI (``bash .ci/run``) ran by hand on a clean clone of db1a544 with an
empty ``HOME`` and nothing beside it (run c12), and passed all 26 steps in
61 minutes, the four-lane bench with the new cases, coverage and mutants
among them.
