RTL freeze
==========

The RTL is frozen at commit 18c8e1c ("Offer a queue again at the end of
its packet when no other queue waits"), the last change to ``rtl/``. It
was frozen once the steps of the first full pass had run on it: the bench
in both simulators, coverage and mutants, synthesis, the layout through
GDS, the scan shift simulation, the four-state check, the equivalence
proof of the routed netlist and a whole sign-off run
(``runs/signoff_second.rst``).

The outline is the one that the floorplan derives from the one-lane RTL of
commit 7466e7d at a starting utilization of 58%, given in the table below
from run fp3 (``runs/floorplan_one_lane.rst``). The four-lane outline of
the frozen RTL was 209.034 x 311.580 um.

===========================  ===========================
Item                         Value
===========================  ===========================
Die                          198.612 x 295.920 um
Die area                     58,773 um2
Core                         194.3 x 291.6 um (56,655 um2)
Starting utilization         58.0% (cells and macros)
RAMs and regfiles            16 ``fakeram_256x128``, 4 ``fakeregfile_32x46``
Placed standard cells        77,292
Scan flops                   16,589 in 16 chains
===========================  ===========================

Later RTL changes need a reason from a report, a review or a failing
test, given in the commit and here.

The last change before the freeze came from the bench: the workload run's
one idle cycle between two queues' packets (bench_beat_rate_pct 99.9
against the goal of 100), which the tracker's offer at the end of a
packet removed (``runs/layout_second.rst`` for its layout).

Later changes
-------------

The table below lists each RTL change after the freeze with its reason.

=======  ==========================================  ==========================================
Commit   Reason                                      Change
=======  ==========================================  ==========================================
b87b2b6  the second run at seed 22 and the workload  ``win_ready`` holds while a late group
         run at seed 95 failed with a wrong byte in  waits to be planned
         beat 0 (``runs/late_group_readiness.rst``)
=======  ==========================================  ==========================================

