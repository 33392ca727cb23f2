Context prefetch for a late head fragment
=========================================

1. Miss
-------

At one lane, a first beat of four pieces whose head fragment completes
last left 15 cycles after that completion, against the bound of 14. The
``lanes`` run of the testbench (simulator, seed 1) printed::

    lanes latency 4 fragments at offsets 60 and 63, fragment 0 last, first beat after 15 cycles
    FIGURE lanes_first_beat_cycles 15

A trace of that case on the RTL of 364582f, with the last completion beat
accepted at the edge that ends cycle 0, gave the account below. Edge n is
the edge that ends cycle n.

=====  ==========================================================
Edge   Event
=====  ==========================================================
0      completion beat into the input register
1      beat register of the writer
2      RAM write of the last line, done bit, eligibility and
       direct offer of the queue
3      context regfiles read for the picked queue
4      rows of all sixteen RAMs registered (late read), raw contexts
5      RAM read, contexts into the next-packet buffer
6      read register, packet window loaded
7      coarse rotate of piece 0, late group planned
8      piece 0 merged, coarse rotate of piece 1 (chained)
9      piece 1 merged, piece 2 rotated
10     piece 2 merged, piece 3 rotated
11     piece 3 merged, beat complete
12     header decision, checksum stage 1
13     delay stage, checksum stage 2
14     output register, ``pkt_tvalid`` seen in cycle 15
=====  ==========================================================

The lane takes one piece per cycle, so edges 8 to 11 cannot shrink at one
lane, and the four edges after the merge hold the checksum of the whole
beat. Edge 3 was the only one that did no work of this packet's own: the
context read waited for the pick register, although the writer had named
the queue one cycle before.

2. Fix
------

While the scheduler is idle, the context regfiles are now read at edge 2
for the queue of the last line that the writer offers, on the port that
no pick or re-read is using. When the pick in cycle 3 names that queue and
slot, it takes the prefetched contexts and issues the late read at once,
so every later edge moves one cycle earlier. A prefetch that the pick does
not name is dropped before the raw stage. The tracker and its pick loop
are unchanged (commit 22b1eef).

The first bench run with the prefetch failed in ``onelane``::

    ERROR t=1000000 cycle=1406: f5_alone_offsets_0_0_0: beat 1 draws on 1 fragment but took 4 cycles

The host's order had changed with the shorter latency, and the third
fragment of that packet now finished after the pick but before the late
read. The late window took its readiness from the done bits at the pick,
so the chained groups stopped before beat 1, and a normal read after the
chain costs three cycles. The older RTL takes readiness at the pick in the
same way, so the same order would stop its chain too (not run). The
next-packet buffer now takes the done bits of its push cycle, which is
the cycle whose edge reads the RAMs for a late packet, so the window
counts every fragment written before that read.

3. Results
----------

The table below compares the RTL of 364582f with that of 22b1eef. Bench
figures are from the simulator at seed 1 unless marked, and the layout
figures from the flow's final report (``make eco FLOW_THREADS=3``).

=============================================  ============  ============
Figure                                         364582f       22b1eef
=============================================  ============  ============
``lanes_first_beat_cycles`` (lanes run)        15            14
``first_beat_cycles`` (lanes run)              12            12
Single-fragment latency cases (lanes run)      12            11
Four pieces, second fragment late              14            14
``lane_rule_rate_pct``, workload seed 1        100.2         100.1
``lane_rule_rate_pct``, workload seed 3        99.7          99.8
``lane_rule_rate_pct``, seeds 1 to 24, mean    100.02        100.03
``lane_rule_rate_pct``, sign-off bench         99.9          100.1
Synthesis cells                                65,949        67,370
Synthesis worst slack, before repair           -191.0 ps     -321.0 ps
Synthesis layout estimate (FLOW-040)           -52 ps        -31 ps
Setup WNS at SS, final                         +19.2 ps      +27.8 ps
Hold WNS at FF, final                          +13.0 ps      +13.6 ps
Routed standard cells                          87,960        87,672
Router violations                              0             0
=============================================  ============  ============

The lane-rule figures move both ways because the shorter latency changes
the host's order from the first latency case on, so later windows hold
other packets. At seed 1 the first three rounds are equal, and round 4
holds 380 beats instead of 440. Over 24 seeds the mean is unchanged. The
prefetch never runs inside a window, where the scheduler is active.

The sign-off bench (``signoff run signoff/txg.toml --only bench``) passed
16 of 16 items with ``bench_lanes_first_beat_cycles=14``,
``bench_first_beat_cycles=12`` and ``bench_lane_rule_rate_pct=100.1``. The
four-state check and the cell list check passed on the new netlists, and
the equivalence check proved the ECO stage's netlist equal to the RTL.
The 364582f layout figures are those of the release run, not of a run
beside this one, and the synthesis figures of both columns are runs of
the same script at three threads. The worst paths before repair are in
logic that the change leaves alone (the window load from the next-packet
buffer and the writer's line table), and no path of the new logic is
among the worst 200 endpoints.

4. Not run
----------

Coverage, mutants, gate-level simulation and the whole sign-off were not
run on this RTL. The two four-piece cases at 14 cycles meet the bound and
miss the target of 13 by one cycle.
