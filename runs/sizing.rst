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

2. Recount of the current RTL
-----------------------------

The RTL of commit 7466e7d, which holds every fix since the first trial,
was counted again at one and two lanes in the same way: synthesis with
``LANES`` set on the command line (four threads), then the floorplan at
58% utilization and placement with its setup repair (four threads, ideal
clocks), each with its own build folder. The table below gives the
counts, placed cells again without taps and the 20 macros.

=====  ===========  =========  ============  =================  ======================  ========================
LANES  Synthesized  Registers  Placed cells  WNS before repair  WNS after repair (SS)   Core (die)
=====  ===========  =========  ============  =================  ======================  ========================
1      66,183       16,589     77,021        -316.1 ps          0 ps                    194.29 x 291.60 um
                                                                                        (198.61 x 295.92 um)
2      76,875       17,405     88,802        -54.1 ps           0 ps                    198.13 x 297.00 um
                                                                                        (202.45 x 301.32 um)
=====  ===========  =========  ============  =================  ======================  ========================

One lane places 979 cells under 78,000 and two lanes 10,802 over it.
The first trial's figure for four lanes, 104,211, had grown to 107,228
by the last four-lane layout.

3. Decision
-----------

``LANES`` is set to 1, the count whose placed cells come nearest
78,000. The throughput target follows the requirement's lane rule: a
beat that draws on k fragments takes ceil(k / ``LANES``) cycles, so the
goal is judged as output beats per 100 of the cycles that this rule
allows. The parameter stays in the RTL and the bench, so that a
derivative with more lanes can be built.

An earlier decision kept four lanes, because the throughput goal then
counted beats per cycle whatever the lane count, which one lane cannot
reach for beats of several fragments. The goal now follows the lane
rule, and that reason has gone.

4. Count of the RTL frozen at faa2e0b
-------------------------------------

The context prefetch and the fourth output buffer slot were added after
the decision. The layout flow of that RTL (``make eco``, eight threads,
the frozen outline) gives the counts below, placed cells again without
taps and the 20 macros, read from the placement database after its
setup repair.

===========  ===========  ============  =================================
LANES        Synthesized  Placed cells  Routed cells (with hold buffers)
===========  ===========  ============  =================================
1            68,610       79,682        90,926
===========  ===========  ============  =================================

The placed count is 1,682 cells (2.2%) over 78,000. In the prefetch's own
trial the synthesized count rose from 65,949 to 67,370
(``runs/late_head_prefetch.rst``), and the fourth output slot adds 680
flops.

5. What was not done
--------------------

The fixed part was not trimmed. Candidates are the writer's per-tag
table and write buffer, the output buffer depth and the scheduler's
next-packet buffer. Three and four lanes were not counted again.
