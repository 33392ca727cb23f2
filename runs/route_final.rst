Clock tree, route and final layout
==================================

The flow ran from the placed database of the 104,211-cell netlist
(``3_place.odb``, the netlist before the RTL was finished) through the
clock tree, global and detailed route, fill, the final report and the GDS
merge, with the settings of ``flow/config.mk`` and eight threads::

    make final FLOW_OUT=build/pnr -o $PWD/build/pnr/results/asap7/txg/base/3_place.odb
    make clock-report FLOW_OUT=build/pnr -o $PWD/build/pnr/results/asap7/txg/base/3_place.odb

The whole run took 2 min 7 s, and a second run from the same database
took 1 min 54 s and gave the same figures.

1. Timing by step
-----------------

The table below gives the worst slack and total negative slack of each
step in ps. The tree step is timed on placement estimates after its
repair, global route on its own estimates, and the final layout on
extracted parasitics read at each corner.

=================  ========  ========  ========  ========  ========  ========
Step               Setup SS  TNS SS    Hold SS   Setup FF  Hold FF   TNS hold
=================  ========  ========  ========  ========  ========  ========
Tree, no repair    -64.0     -539.9    -27.7     +144.3    -25.5     -11,514
Tree, repaired     +0.4      0         +20.8     +133.1    +9.9      0
Global route       +2.1      0         +19.0     +137.6    +10.6     0
Final, extracted   +4.2      0         +14.3     +148.0    +7.4      0
=================  ========  ========  ========  ========  ========  ========

No slew, capacitance or fanout limit is broken at the end. The worst
setup end is ``u_pkt_out.pkt_tuser[101]`` (+4.2 ps) and the worst hold
end the scan input of ``u_sched.lane_end[12]`` (+7.4 ps at FF, inside
the 10 ps that the repairs aim for but met).

2. Route
--------

The global route left no gcell edge short of tracks, and 1,574 edges over
the layer reserve by 1,653 tracks (see the record of the reserve). The
detailed router needed five iterations and 18 s::

    [INFO DRT-0199]   Number of violations = 9420.
    [INFO DRT-0199]   Number of violations = 2618.
    [INFO DRT-0199]   Number of violations = 1164.
    [INFO DRT-0199]   Number of violations = 512.
    [INFO DRT-0199]   Number of violations = 283.
    [INFO DRT-0199]   Number of violations = 0.

It reported no antenna violation, and the check of the final DEF found
signal wires on M1 to M7 only, supply straps on M1, M2, M5, M8 and M9, and
every floorplan and scan target of the placed layout still met. Signal
wire is 1,398 mm with 1.33 million vias.

3. Cells and area
-----------------

The table below counts the standard cells of each netlist that the flow
wrote, without taps and fillers. Every one passed the cell list check.

=================  ========  =======  =======  ==========
Netlist            Cells     LVT      SLVT     SLVT share
=================  ========  =======  =======  ==========
Placement          104,211   -        -        -
Tree               111,740   22,464   10,367   9.3 %
Global route       115,203   20,406   14,061   12.2 %
Final              115,203   20,406   14,061   12.2 %
=================  ========  =======  =======  ==========

The placed netlist of the earlier flow folder was not written out, so its
flavours were not counted.

The tree step added 6,588 hold buffers and global route 3,196 more. Cells,
taps and macros cover 64.1% of the core (16,661 um2 of cells, 350 um2 of
taps and 22,880 um2 of macros in 62,272 um2), against 62.5% after
placement.

4. Clock trees
--------------

The tree builder made 1,054 buffers in nine levels for ``clk`` and 19 for
``ring_clk``. Each of the 20 macros has a clock buffer and a tap of its
own. The table below gives the clock arrival at the rising-edge registers
of the final layout, from ``scripts/clock_report.tcl`` with one corner
loaded and extracted wires. Each pin's arrival is the middle of its early
and late arrival.

======================  ========  ========  ========  ================
Figure                  SS        TT        FF        unit
======================  ========  ========  ========  ================
clk mean arrival        379.4     271.8     210.6     ps
clk register skew       33.9      26.5      24.0      ps
Macros from the mean    -14..+18  -7..+19   -6..+20   ps
Port registers, worst   15.9      10.3      7.6       ps from the mean
Clock pin slew          60.0      42.3      35.6      ps
ring_clk mean arrival   118.7     82.2      61.9      ps
ring_clk skew           9.0       8.5       8.4       ps
======================  ========  ========  ========  ================

The skew of ``clk`` is a little over the 30 ps that the tree was built to
at SS. The tree builder reported 22 ps on its own estimate and foretold up
to 33 ps more from routing. The port registers stay well inside
sign-off's 30 ps, and the clock pin slew at TT inside its 60 ps.

5. What was not run
-------------------

Sign-off was not run on this layout, since its configuration reads the
layout of the main flow folder (``build/flow``). KLayout's DRC and LVS were
not run. The final report's own drop analysis, with the platform's
assumed power and every strap fed, gave a worst drop of 60 mV on VDD and
57 mV on VSS at 0.63 V. That is not sign-off's figure, which uses the
specified macro power and the block's pins, but it is far over 3% and is
left to the power grid. The netlist is the earlier one; the flow has to
run again on the finished RTL.
