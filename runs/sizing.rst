Lane count sizing trial
=======================

1. Runs
-------

The whole design was synthesized at the slow corner with the restricted
libraries at each lane count, then floorplanned at 58% utilization and
placed with a setup repair at placement (ideal clocks). The RTL was the
first complete version, before the bench passed. The commands were
``TXG_LANES=L TXG_THREADS=4`` on the synthesis script and
``make -f flow/flow.mk place FLOW_NETLIST=build/synth_lanes/LL/txg.v``
with four threads.

The table below gives the counts. Placed cells exclude taps and the 20
macros.

=====  ==========  =========  ===========  ==================  ======================
LANES  Synthesized  Registers  Placed cells  WNS before repair   WNS after repair (SS)
=====  ==========  =========  ===========  ==================  ======================
1      63,836      16,451     74,294       -95.9 ps            0 ps
2      72,833      17,267     83,635       -167.3 ps           0 ps
3      83,515      18,083     95,464       -133.9 ps           0 ps
4      91,289      18,895     104,211      -155.5 ps           +23.2 ps
=====  ==========  =========  ===========  ==================  ======================

Each lane costs about 8,000 synthesized and 10,000 placed cells, as the
plan estimated, but the fixed part of the design is about 64,000 placed
cells against the plan's 38,000. The writer, the scheduler and request
intake are the largest fixed units.

2. Decision
-----------

One lane comes nearest 78,000 placed cells. With one lane a beat that
draws on four fragments takes four cycles, so the throughput goal (one
beat per cycle while each beat draws on at most four fragments, a locked
sign-off goal) could not be met by any workload that exercises it. Only
four lanes meet that goal. ``LANES`` therefore stays at 4, and the placed
count of 104,211 stands as a miss against the planned 78,000, within the
locked ceiling of 156,000. The miss is listed in the pending file.

3. What was not done
--------------------

The fixed part was not trimmed before this trial. Candidates are the
writer's per-tag table and write buffer, the output buffer depth and the
scheduler's next-packet buffer.
