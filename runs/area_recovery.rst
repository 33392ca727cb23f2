Area recovery: scan order, hold repair and placement buffers
==============================================================

1. Starting point
-----------------

Release 1.0 (commit 3946fa6, run r5) routed 90,666 standard cells. The
repair-cell classes of its ECO netlist (``make repair-cells``, which reads
the final netlist with the netlists of every earlier step) gave the
baseline below.

=====================================  ======
Class (r5)                             Cells
=====================================  ======
hold cells                             10,817
  on scan inputs only                  6,941
  on flop D pins                       966
  on logic inputs                      2,422
  on macro inputs                      337
  on output ports                      151
rebuffer cells                         9,029
  of them added at placement           8,071
other repair cells (remap, load_slew)  1,433
=====================================  ======

Of the 17,296 shift paths that start at a flop, 6,104 carried hold cells,
and 5,984 of those ran from one leaf clock net to another. The chains were
stitched by location after global placement, before the tree, so a shift
path mostly crossed between leaves, and 5% OCV on the unshared part of a
tree of about 375 ps called for more delay than a QN to SI path has.

A path-by-path reading of the same database at FF (extracted wires,
sign-off's derates, the worst path through each chain end) found the other
hold classes padded beyond need. The table below gives the medians in ps,
where the need is capture less launch less the common path credit, plus
the uncertainty and the library hold time, and the slack without is the
slack less the delay of the path's hold buffers.

============  ======  ======  =======  ======  =====  ======  ============  =====  =======
Class         Ends    Launch  Capture  Credit  Hold   Need    Hold buffers  Slack  Without
============  ======  ======  =======  ======  =====  ======  ============  =====  =======
input port    1,812   192.3   227.2    0       7.6    49.6    34.6          30.3   -5.9
flop D        194     191.4   223.4    13.0    7.9    34.6    13.9          33.2   +16.7
logic input   166     191.9   226.5    13.7    50.0   62.4    19.0          43.8   +19.7
macro input   238     194.9   221.6    14.7    50.0   67.2    29.5          39.4   +8.0
output port   151     185.0   224.5    16.8    0      30.7    16.1          46.1   +30.0
============  ======  ======  =======  ======  =====  ======  ============  =====  =======

The completion inputs need about 50 ps of delay against a minimum input
delay of 0, of which the 5% derate on two unshared tree paths of about
200 ps makes 25 ps, and they kept a median of 30 ps of hold slack. The
flop-to-flop D paths kept a median of 17 ps without any of their buffers.
The macro inputs need the RAMs' and regfiles' flat 50 ps hold time. The repair pads ends
that already meet its margin (the router reports them as RSZ-9495, 864 such
ends on one routed database), at the tree and again on global routes. Late
regfile clocks and gated branches were not a cause: regfile clock pins
arrive at or before the register mean, and gated and ungated leaves within
3 ps of each other.

2. Runs
-------

Each run below is a full flow from the same synthesis at eight threads.
Slacks are the flow's final report, in ps, setup at SS and hold at FF; for
a6 to a9 hold is the ECO stage's, whose margin it keeps. Cells are routed
standard cells from ``make repair-cells``.

======  ========  ========================================  ======  =====  ======  ======  =========
Run     Commit    Change                                    Setup   Hold   Cells   Hold    Rebuffer
======  ========  ========================================  ======  =====  ======  ======  =========
r5      3946fa6   release 1.0                               +28.3   +12.0  90,666  10,817  9,029
a1      5a8d101   chains ordered by leaf clock net          +34.3   +14.9  83,904  3,888   9,212
a2      trial     a1, no buffers kept from timed global     +24.7   +15.0  -       3,936   4,880
                  placement
a3      trial     a2, hold margin 10 ps                     +20.7   +9.1   -       4,313   4,885
a4      10edd60   a2, repair of missed ends only, trim      +24.0   +8.9   80,628  2,610   4,852
                  after global route, margins 10/12/8 ps
a6      eecf339   a4, ECO slew repair, ECO hold margin 12   +24.0   +12.2  80,634  2,616   4,852
a7      a83885f   a6, leaf groups nearest the ports at the  -       -      -       -       -
                  chain ends (stopped at global route,
                  setup -106.5 ps after the trim)
a8      97ccc9d   a7, trim keeps buffers that isolate a     +28.2   +12.4  80,779  2,602   5,011
                  load, ECO round on hold under its margin
a9      225bc43   a8, tree cells locked before repair,      +23.7   +12.5  80,511  2,575   4,829
                  macro taps searched over 250 um
======  ========  ========================================  ======  =====  ======  ======  =========

The ordering step of a1 (``flow/scan_order.tcl``) walks the built tree
depth first and cuts the order into 15 core chains, which gave 716 leaf
crossings on 718 leaves (663 on 665 from a2 on, whose placement differs).
Hold cells on scan inputs fell from 6,941 to 255, of which 208 sat on paths
within one leaf, since the margin of 16 ps was larger than a direct QN to
SI path gives at FF.

Timing-driven global placement buffers and sizes against ideal clocks, and
its buffers were 8,071 of release 1.0's rebuffer cells. In a2 they are left
out (``GPL_KEEP_OVERFLOW = 0``), and repair after placement and after the
tree puts in what the placed paths need: 4,880 rebuffer cells and 2,110
load_slew cells against 9,212 and 105. The worst setup paths are still the
completion input registers, at +24.7 ps, so the removed buffers were not
needed by the final timing. On the released layout (r6) sign-off's worst
setup path is ``u_sched.raw_ctx[138]`` to ``u_sched.g_next[3].entry_fits``
at +29.3 ps at SS.

A lower margin alone (a3) gave more hold cells, not fewer, because the
repair at global route padded met ends again. From a4 on each repair pads
only the ends under its margin, and after the hold repair on global routes
a trim takes out every hold buffer whose path keeps the margin and 2 ps
without it, at most one buffer of each chain and worst path a round. Its
first trial, which took every buffer with enough slack of its own, took two
buffers of one path in one round and left hold at -15.6 ps, so a round now
blocks the whole chain and the worst path of each buffer it takes. On a4
the repair of the stock global route step added 1,753 hold buffers, the
trim took out 1,006 in four rounds, and the repair that follows found no
end under its margin.

In a7 the trim took out a hold buffer that also kept two RAM write data
pins, 46 fF away, off an OAI22x1, and setup on global routes fell to
-106.5 ps, so the step stopped at its setup floor. From a8 on a buffer that
drives more than one input, or a wire over 20 um, stays.

3. Sign-off on a4 and its fixes
-------------------------------

``signoff run --only slack,electrical,clocks`` on the a4 layout (run
so-try2) gave::

  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 1 pins over; worst rebuffer54253/Y 0.3342 ns (at most 0.32)
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  figures: period_ns=0.7111 setup_slack_ns=0.030063 hold_slack_ns=0.003684

The slew miss is an inverter that drives address pins of two RAMs apart,
which the flow's estimates kept under the limit. The ECO stage now starts a
round on a slew miss of its extraction and repairs it first, which resized
that inverter.

The hold of 3.7 ps is ``u_req_in.ctx_wr_data[9]`` into ``wdata_in[9]`` of
regfile 3, which the ECO stage read at 8.9 ps. Over the 21,293 ends under
40 ps at FF, sign-off read hold 0.75 ps lower than the stage at the median,
3.6 ps lower at the 1% point, and up to 10.5 ps lower on regfile inputs,
whose capture clock passes the tap and macro buffers beyond the point that
it shares with the launch. The ECO's hold margin is therefore 12 ps, under
which the stage had 6 ends. It padded them with 6 buffers and routed 16
nets again, with no router violation. The stage also had not been redone
when only its margin changed, so its settings are now an input of its step.

``signoff run --only slack,electrical`` on a6 (run so-try3) passed::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  figures: period_ns=0.7111 setup_slack_ns=0.030586 hold_slack_ns=0.009023

The hold of a6 (+9.0 ps) is lower than release 1.0's +11.8 ps because the
margins that paid for it are lower, and it stays above the aim of 5 ps.

4. Hand-off model check
-----------------------

On a6 the model check failed at SS on ``tag_valid`` setup: the model read
52.8 ps against 86.0 ps in the block, 33.2 ps pessimistic, where the worst
block path had 15.7 ps of common path credit and the allowance was 22.7 ps.
A path 0.6 ps behind it carried 32.6 ps of credit, and the model, which
cannot carry credit, follows that path. The check now takes a port's credit
as what its worst slack loses when the timer gives no credit, so the same
port reads 32.4 ps of credit and passes. Its self-test fails as before.

5. Chain ends and the clock tree
--------------------------------

A review of the order found the chain ends 55 to 242 um from their scan
ports, and before the tree step's repair ``scan_out[10]`` missed its
functional budget by 138.7 ps. In a7 the leaf group nearest each port moves
to that end of its chain, which keeps the 663 crossings, and the ends lie
within 184 um of their ports.

The project's clock report of a8 then gave a register skew of 57.3 ps at
SS against 23.0 ps in release 1.0, and one RAM clock pin 63 ps after the
mean. Register arrivals at the tree step ran from 380 to 401 ps before the
repair and to 448 ps after it: the repair's cell moves took the first
buffer below the gate of crossbar column 2 away from the gate (0.7 fF of
wire grew to 4.2 fF), and the gate's x1 drive made that branch's 128
registers 47 ps late. In a9 the tree's cells are locked before the
repair. The macro clock tap of RAM 15 had found no feed within 150 um and 16
trials nearer than 82 ps after the mean, and the search now covers 250 um
in 32 trials. The clock report of a9 at SS:

=====  ================  ========  =========  ========  =========
Run    Sinks             Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
=====  ================  ========  =========  ========  =========
r5     17,226 registers  364.4     375.2      387.4     23.0
r5     24 macro pins     356.9     371.2      381.3     24.3
a8     17,226 registers  338.9     350.8      396.2     57.3
a8     24 macro pins     337.3     350.1      406.8     69.5
a9     17,226 registers  339.5     353.1      364.7     25.2
a9     24 macro pins     320.3     342.0      355.6     35.2
=====  ================  ========  =========  ========  =========

6. Result
---------

The table below gives the classes of a9 against r5, from ``make
repair-cells``.

=====================================  ======  ======
Class                                  r5      a9
=====================================  ======  ======
standard cells                         90,666  80,511
hold cells                             10,817  2,575
  on scan inputs only                  6,941   33
  on flop D pins                       966     832
  on logic inputs                      2,422   1,383
  on macro inputs                      337     99
  on output ports                      151     228
rebuffer cells                         9,029   4,829
load_slew cells                        66      2,041
remap cells                            1,367   1,307
clock tree buffers and inverters       886     832
=====================================  ======  ======

Of the 2,575 hold cells, 1,227 start at a completion input port buffer
(``cpl_tdata``, ``cpl_tkeep``, ``cpl_tuser``) and most of the 1,297 that
start at logic lie behind the completion input select. These serve the
minimum input delay of 0 against the tree, which the specification sets,
and stay. The scan order left 663 crossings on 665 leaves. Of the 33 hold
cells on scan inputs, 18 sit on crossing paths, whose launch and capture
share the tree only above their leaf buffers, 6 on paths within one leaf,
and the rest behind a scan input port or other buffers.

7. Not run
----------

The a2 and a3 trials ran in a separate working tree and were not run
through sign-off. The shift paths were timed by sign-off only in its shift
mode, and no scan simulation with delays was run. The trim keeps a margin
on global-route estimates, and sign-off's own slack is the only check of
it on the extracted layout.
