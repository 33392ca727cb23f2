RTL freeze
==========

The RTL was frozen first at commit 18c8e1c with four lanes, and changed
once after that for a data fault (b87b2b6). It was opened again for the
change to one lane, which the sizing rule calls for (``runs/sizing.rst``),
and frozen again at commit 223163b. After that freeze the sign-off bench
missed the throughput goal (99.9 against 100) and a four-piece first beat
missed the 14-cycle bound by one cycle, so the RTL was opened a third time
for those two fixes, and is frozen at commit faa2e0b, which merges them.
The changes since the first freeze are listed below with their reasons.

The outline is frozen with it. The floorplan derived it from the
synthesis of the frozen RTL at a starting utilization of 58% and an
aspect ratio of 1.5:1, and the settings now fix the core, so that later
netlists cannot move it. The table below gives the outline, from the
layout run fz of commit 79af528 (``runs/runs.rst``).

===========================  ==============================================
Item                         Value
===========================  ==============================================
Die                          198.666 x 295.920 um
Die area                     58,789 um2
Core                         194.346 x 291.600 um (56,671 um2)
Starting utilization         58.0% (9,976.6 um2 of cells, 22,880.3 um2 of
                             macros)
RAMs and regfiles            16 ``fakeram_256x128``, 4 ``fakeregfile_32x46``
RAM rows                     4 x (2 x 16.72 + 12) = 181.8 um of the 194.3 um
                             core width, band 123.6 um high
===========================  ==============================================

Later RTL changes need a reason from a report, a review or a failing
test, given in the commit and here.

Changes since the first freeze
------------------------------

The table below lists each RTL change after the first freeze with its
reason.

=======  ==========================================  ==========================================
Commit   Reason                                      Change
=======  ==========================================  ==========================================
b87b2b6  the second run at seed 22 and the workload  ``win_ready`` holds while a late group
         run at seed 95 failed with a wrong byte in  waits to be planned
         beat 0 (``runs/late_group_readiness.rst``)
7466e7d  the sizing rule: one lane places nearest    ``LANES`` = 1
         78,000 cells
0cbb1ff  the four-state check judged ``tag_free_*``  FLUSH runs to its end while the core is
         only after a second core reset (review      in reset
         row L3)
2d78a71  the drain after back-pressure lost 5 to 7   reads go on while the output buffer has
556464f  cycles a window (review row L4)             room for every beat that can reach it,
1fd9124                                              and a waiting late group keeps moving
28c0368  a packet past 65,535 bytes missed its       17-bit packet position with a sticky top
3bcbc63  length error (review row O8)                bit, length less one in the context
327094d  a first beat whose head fragment completes  the rest of that beat is served from the
         last took 16 to 18 cycles (review row O1)   late read
22b1eef  a four-piece first beat whose head          the contexts of a queue are read when its
         fragment completes last took 15 cycles      last line is written, one cycle ahead of
         (``runs/late_head_prefetch.rst``)           the pick
2a296a7  the sign-off workload run read 99.9         a fourth output buffer slot with one-hot
58a162a  against the goal of 100, lost at the        selects
         restart after back-pressure
         (``runs/output_buffer_restart.rst``)
=======  ==========================================  ==========================================
