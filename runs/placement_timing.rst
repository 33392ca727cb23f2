Placed timing of the complete RTL
=================================

1. Runs
-------

Both runs synthesized the whole design with four lanes (``make synth``) and
placed it with six threads (``make -f flow/flow.mk place`` into
``build/flow_rtl1`` and ``build/flow_rtl2``), with scan flops swapped in,
clock gates, 5% OCV derates and the setup uncertainty, at the SS corner and
with ideal clocks. The endpoint lists came from a separate session on the
placed database with placement parasitics.

2. First run (commit fac9786)
-----------------------------

After the setup repair at placement, 368 endpoints still failed. The worst
groups are listed below.

=========================  =========  ==========
Endpoint group             Endpoints  Worst (ps)
=========================  =========  ==========
u_tracker.pick_queue       5          -114.8
u_tracker.above            27         -111.8
u_csum.part                71         -84.1
u_req_in.port_tag          2          -78.6
u_req_in.member_above      10         -64.1
u_sched.win_ends_here      4          -40.3
u_sched.rd_en              14         -29.7
u_writer.start_table       211        -24.1
=========================  =========  ==========

The worst path ran from ``pick_queue`` through a decode of the offered
queue, the masked and unmasked priority selects and the grant encoder back
to ``pick_queue`` (20 gate levels, 777 ps). Checksum stage 1 held the byte
mask and four carry-save levels. The request port path decoded
``req_queue`` into an AND-OR select 13 levels deep behind the 285 ps input
budget. The free-tag pointer inside each group of sixteen tags was updated
from the pick of the same cycle.

3. Fixes (commit 51c4c3c)
-------------------------

- The offered queue is a one-hot register, so the pick loop starts from
  flops. An assertion ties it to ``pick_queue``.
- Checksum stage 1 keeps two carry-save levels and registers 15 vectors;
  stage 2 takes the rest of the tree.
- Every queue's free-slot choice is ready before the request, and the five
  queue bits steer a binary select tree.
- The preferred position inside a free-tag group turns every cycle on its
  own counter, which the interface allows (tags return in any order).

4. Second run (commit 51c4c3c)
------------------------------

The table below compares the two runs.

=======================  ==========  ==========
Figure                   First run   Second run
=======================  ==========  ==========
WNS before repair        -115.4 ps   -314.3 ps
WNS after repair         -114.8 ps   0.0 ps
TNS after repair         -7,889 ps   0 ps
Failing endpoints        368         0
Placed cells             104,270     105,633
Utilization              62.4%       62.3%
=======================  ==========  ==========

The second run's start lies further from closure because its worst
unrepaired path now runs through a lane, which placement repair mends by
sizing. The cell-list check passes on the placed netlist (RVT 75.4%, LVT
16.5%, SLVT 8.1%), and the floorplan check passes on every item.

5. Not yet checked
------------------

The slack is with ideal clocks. Clock tree insertion, hold repair and
routed parasitics come next, and the fast corner was not judged here.
