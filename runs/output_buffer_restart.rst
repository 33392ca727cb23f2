Restart after back-pressure and the fourth output slot
======================================================

1. Failure
----------

The locked goal ``bench_lane_rule_rate_pct`` of 100 was missed on the
frozen RTL: sign-off's workload run read 99.9 at seed 1, and the
simulator read 100.2 at seed 1 and 99.7 at seed 3. Every lost cycle fell
in the first 16 cycles of a window, after ``pkt_tready`` rose.

2. Diagnosis
------------

A scratch monitor outside the repository printed the output stage and the
read pipeline in every cycle of the workload run at seeds 1 and 3. In every
window the stall had left the output register and its three slots full,
with one or two of the held stages empty. At seed 1, window 1::

    before the rise  N=4  header=1 decision=1 merge=0 lanes=1 stage3=0
    pipe_stop        high in the rise cycle and the next (R, R+1)
    pipe_hold        high in R, R+1 and R+2
    first read       R+2, its beat of two pieces on pkt_* at R+11
    pkt_tvalid low   R+6, R+8, R+9, R+10, R+14

The merge stage was empty because the beat in the lanes was the last
piece of a two-fragment beat, whose first piece had already entered the
merge register. That gap is paid for by the lane rule and came back as a
gained cycle. Stage 3 was empty because the write side had taken the RAMs
(``wr_urgent``) in the cycle of the last read before the buffer filled, and
``pipe_stop`` then rose. Once the buffer is full a read can issue only when
the merge, decision and header stages are empty too, so the hole stays
through the stall. After the rise ``pipe_stop`` stays high one more cycle
(the buffer less the popped beat and the two beats in the header and
decision stages still make five), so the first read issues at R+2 and
reaches ``pkt_*`` eight cycles later. The windows with one-fragment beats,
which have no gained cycles to set against the loss, lost four cycles each
(window 3 of both seeds).

A read issued in cycle R+1 leaves its first beat at R+9, so a seamless
restart needs nine cycles of beats held at the rise. The five held stages
and four places of the output stage hold nine when all are full, which the
stop rule almost never leaves. A tighter stop rule that counts the
pipe_hold already decided for the next cycle was tried with three slots and
gave 100.1, 99.9, 100.4 and 100.0 at seeds 1, 3, 95 and 100, which does not
meet the goal with margin. A fourth slot raises the output stage to five
beats and both thresholds by one.

3. Fix
------

Commits 58a162a and 2a296a7 give ``txg_pkt_out`` four slots. The head and
tail pointers are one-hot, the empty flag is a register formed for both
``pkt_tready`` outcomes, and the output register takes the late incoming
beat through a single mux, which it selects only when the buffer is empty.
No array is indexed by a pointer, so synthesis no longer warns that the
slot arrays are read past their end.

4. Results
----------

The workload's ``FIGURE lane_rule_rate_pct`` in the simulator, run as
``make bench`` runs it with ``+test=workload +seed=N``, is given below.

====  =================  ===============
Seed  Three slots        Four slots
====  =================  ===============
1     100.2              100.7
3     99.7               100.4
95    100.3              100.9
100   100.0              100.6
====  =================  ===============

Sign-off's bench (``signoff run signoff/txg.toml --only bench``) passes
all 16 items on 2a296a7 and reads ``bench_lane_rule_rate_pct`` 100.7 at seed
1, against 99.9 on the frozen RTL in the release run. Its run at seed 95
prints 100.9.

Ten more seeds (2 and 4 to 12) gave 100.0 to 100.3 with three slots and
100.1 to 100.9 with four. With four slots no window of these 14 seeds
lost more than three cycles, against four with three slots. All twelve
runs of ``make bench`` pass on both.

The layout was built with ``make eco`` on both commits, with three
threads for the flow. The flow's final report, the cell list check and a
timing run at SS on each final database with its extracted parasitics and
the functional constraints give the figures below.

===============================  ===============  ===============
Item                             364582f          2a296a7
===============================  ===============  ===============
Setup WNS at SS                  +19.2 ps         +19.5 ps
Hold WNS at FF                   +13.0 ps         +9.8 ps
Global route overflow            0 (35)           0 (10)
Router violations                0                0
Standard cells, routed           87,960           90,365
Utilization, routed              64.1%            64.6%
Worst setup into txg_pkt_out     +27.1 ps         +54.9 ps
Worst setup to pkt_*             +110.2 ps        +114.3 ps
===============================  ===============  ===============

The worst path into ``txg_pkt_out`` runs from ``pkt_tready`` in both
layouts, to ``slot_full[2]`` on 364582f and to the output register's clock
gate enable on 2a296a7. The worst hold path at FF on 2a296a7 is a scan
input of ``u_merge.beat_data[305]``, outside the output stage. The fourth
slot costs 2,405 routed cells, 680 of them the slot's flops.
``make equiv`` proves the ECO netlist of 2a296a7 equal to the RTL. On that
layout sign-off's ``slack`` and ``electrical`` checks pass, with setup slack
+20.7 ps and hold slack +10.6 ps, and its ``coverage`` check passes with
99.8% of lines and 99.7% of branches, none of them uncovered in
``txg_pkt_out``.

5. Not checked
--------------

Sign-off's mutants, netlist simulations and the checks of the whole run
beyond those above were not run on the four-slot RTL. The bound of three lost cycles is read from the
workload runs and is not proved.
