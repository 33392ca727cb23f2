##########################
TXG Integration Notes
##########################

===========
1 Block
===========

TXG is the virtio-net transmit gather engine of one 400 Gb/s port. It takes
fragment requests from the ring engine and host read completions from the
PCIe controller, and sends packets to the segmentation block. The chip has
two copies, which share one netlist and one set of views, because the
register ring addresses each copy by its place on the chain and the block has
no strap pin. The block is a hard macro of 198.6 x 295.9 um with 20 SRAM
macros inside, built with one fragment lane (``LANES`` = 1). The ports and
registers are specified in *TXG Interface Specification*.

The figures in these notes come from the runs below, and each figure names
its run by the short name in the first column.

=====  ==========================================================  ========  ======================
Run    Content                                                     Commit    Outcome used here
=====  ==========================================================  ========  ======================
t16    layout of the one-lane floorplan through routing and the    20733cd   final report, scan
       ECO stage                                                             chains, DEF
t16c   the project's clock report on the final layout of t16 at    20733cd   insertion delay, skew
       SS, TT and FF, with extracted parasitics
s16    sign-off's timing and clock checks on the final layout of   20733cd   slack check passed
       t16
h16    ``make handoff`` on the final layout of t16                 20733cd   views, model check
                                                                             failed
h17    the model check of h16 again, on copies of its views, with  f629662   cause of the input
       trials of the clock pin's drive                                       offset
r1     ``make signoff`` from a clean checkout of the first         f2b5951   stopped, figures
       release candidate                                                     superseded
r2     ``make signoff`` from a clean checkout of the RTL with the  12ef33c   hand-off model check
       fourth output slot and the context prefetch                           failed
r3     ``make signoff`` from a clean checkout, the second          baa4d55   see each section
       release candidate, with the project's checks
h18    ``make handoff`` on the layout of the frozen RTL with the   f2b5951   model and abstract
       clock root buffers at their pins                                      checks passed
h19    ``make handoff`` on copies of the r3 layout, with each      cd7714c   model and abstract
       gate input timed on its own                                           checks passed
r4     ``make signoff`` from a clean checkout, before the hand-    fde2cd6   SIGNOFF PASS, model
       off fix, with the project's checks                                    check by a listed miss
r5     ``make signoff`` from a clean checkout, the release run,    3946fa6   SIGNOFF PASS, every
       with the project's checks and the hand-off views                      project check passed
r5s    sign-off's power and IR checks at SS on the layout of r5,   3946fa6   power and IR drop of
       with the limits of release 1.1                                        release 1.0 at SS
r6     sign-off with ``--record`` on the bench, size, placement,   dcf2cf5   figures recorded,
       routing, power, slack and exception checks of the release             power by group
       1.1 layout
sh11   ``make shift-power`` on the layout of release 1.1           dcf2cf5   shift power estimate
r7     ``make signoff`` from a clean checkout, the release 1.1     cddbf1e   SIGNOFF PASS, every
       run, with the project's checks and the hand-off views                 project check passed
r8     ``make signoff`` with ``--record`` from a clean checkout,   a3cd4a4   mutant check failed,
       the first release 1.2 candidate, with the project's checks            28 checks and every
       and the hand-off views                                                project check passed
r9     ``make signoff`` with ``--record`` from a clean checkout,   5b5d4a5   SIGNOFF PASS, every
       the release 1.2 run, with the project's checks and the                project check passed;
       hand-off views                                                        layout equal to r8's
r10    ``make signoff`` with ``--record`` from a clean checkout,   0517052   SIGNOFF PASS, every
       the release 1.3 run, with the project's checks and the                project check passed
       hand-off views
r11    ``make signoff`` with ``--record`` from a clean checkout,   db1a544   SIGNOFF PASS, every
       the release 1.4 run, with the project's checks and the                project check passed
       hand-off views
r11c   the project's clock report on the ECO stage's layout of     db1a544   insertion delay, skew
       r11 at SS, TT and FF, with extracted parasitics
d1     whole sign-off run of the one-lane RTL on the floorplan     a638336   stopped before power,
       before the one-lane floorplan change                                  no report
h4     hand-off views of the four-lane layout and their checks     b87b2b6   model and abstract
                                                                             checks passed
s3     third whole sign-off run, on the four-lane layout           08c3efb   SIGNOFF PASS, power,
                                                                             IR drop
=====  ==========================================================  ========  ======================

t16 was built from the design files of 20733cd. Later changes to the
scheduler, the repair margins or the outline are not in its figures, which
must be refreshed from the layout that is handed over. d1 judged an older
layout of the same RTL, and it stopped after 58 minutes, past its
equivalence and placement checks, without writing a report. Figures of h4
and s3 come from the four-lane block, whose outline, pins and lanes differ,
and are kept for comparison.

===============
2 Placement
===============

The outline is a rectangle, taller than wide, with the origin at its lower
left corner in orientation R0. The core is inset by 2.16 um on every side,
and every cell and supply shape lies at least 2.13 um inside the die edge.
Signal wires reach the die edge only at the pins, and along the south edge
no shape comes nearer than 2.13 um. The figures below are those of t16.

====================  ===========================  ==================
Item                  Size                         Area
====================  ===========================  ==================
Die (abstract SIZE)   198.558 x 295.920 um         58,757 um\ :sup:`2`
Core                  194.238 x 291.600 um         56,640 um\ :sup:`2`
Core margin           2.16 um on each side
RAM rows              84.0 um at north and south   22,472 um\ :sup:`2`
Band between rows     y = 86.16 to 209.76 um
Utilization           64.2% routed (58% at start)
====================  ===========================  ==================

The floorplan derives the outline from the synthesized cell area at every
run, so the die moves by a few tens of nanometres between runs (198.612 um
wide in d1). The chip floorplan must take the size from the abstract that
is handed over, not from this table.

The two copies may be placed in R0, MX, MY or R180. A mirror keeps every
routing layer's direction, so the same views serve both copies, and the
only effect is that the pin edges move with it (in MY the completion pins
face east). R90 and R270 turn the preferred directions of the layers and
are not allowed. The abstract of h16 carries no ``SYMMETRY`` statement, so a top
tool that reads it strictly offers R0 alone until one is added. Which copy
serves which port follows from the order of the register ring (section 5),
never from a pin or a strap.

The abstract blocks M1 to M9 over the whole die, so the top routes no
signal and no supply over the block, and meets it at its pins alone. Only
the ``Pad`` layer above M9 stays free, for the top's supply (section 8.2).
The south edge has no pin, so another block, or the second copy in MX, may
abut it directly. The west, east and north edges need a routing channel
outside the die for their pins, and a neighbour must not abut them.

======================
3 Clocks and resets
======================

The block takes the clocks listed below. Both must run while either reset is
asserted, because every flop inside has a synchronous reset.

============  ==================  ===========  =======================
Port          Source              Frequency    Relation
============  ==================  ===========  =======================
``clk``       port reference x 9  1.40625 GHz  none to ``ring_clk``
``ring_clk``  register ring       100 MHz      asynchronous to ``clk``
============  ==================  ===========  =======================

Each reset is active low and may be asserted asynchronously, in any order,
and the two may overlap. Inside, each is synchronized on both edges by two
flops of its own clock. The resets are shared as listed below, and every block
that shares a reset must see the whole pulse.

==============  ===============================  ===============  =====================
Port            Shared with                      Not shared with  Minimum length
==============  ===============================  ===============  =====================
``rst_n``       ring engine, segmentation block  PCIe controller  8 ``clk`` cycles
``ring_rst_n``  ring master, other ring nodes                     4 ``ring_clk`` cycles
==============  ===============================  ===============  =====================

The PCIe controller shares no reset with the block, so its reads survive
both resets. The block tracks them with outstanding bits that no reset clears
(*TXG Interface Specification*, section 8).

3.1 Clock insertion delay and skew
----------------------------------

Each clock enters on the north edge, where its root buffer stands 2.5 um
from the pin, and is built as one tree inside the block. The insertion
delays below run from the clock pin to the register clock pins, with the
early and late arrivals averaged, at each corner of the project's clock
report in r11c. The RAM and regfile clock pins hang on the register tree,
and their arrivals are listed apart. The slew is the largest at any sink.

======  ============  ================  ========  =========  ========  =========  =========
Corner  Clock         Sinks             Min (ps)  Mean (ps)  Max (ps)  Skew (ps)  Slew (ps)
======  ============  ================  ========  =========  ========  =========  =========
SS      ``clk``       17,725 registers  351.9     367.5      383.0     31.1       64.1
SS      ``clk``       24 macro pins     334.9     358.9      381.5     46.6       90.8
SS      ``ring_clk``  85 registers      144.3     145.5      147.8     3.5        30.4
TT      ``clk``       17,725 registers  252.7     265.8      276.0     23.3       44.6
TT      ``clk``       24 macro pins     247.2     264.2      275.1     27.9       80.2
TT      ``ring_clk``  85 registers      100.2     102.2      104.6     4.3        21.3
FF      ``clk``       17,725 registers  195.7     207.9      217.8     22.1       37.5
FF      ``clk``       24 macro pins     196.6     210.0      218.0     21.4       75.2
FF      ``ring_clk``  85 registers      75.3      77.7       80.1      4.8        16.5
======  ============  ================  ========  =========  ========  =========  =========

These figures come from the report script run on the ECO stage's layout,
which is the one handed over. ``make clock-report`` reads the flow's layout
from before the ECO stage gives three clock gates the LVT flavour of their
size (section 12), and there the register skew at SS is 27.1 ps (r11). The
2,088 port registers on ``clk`` lie within 13.9 ps of the mean arrival at
SS, and the 48 on ``ring_clk`` within 1.8 ps (r11c). The register skew at
SS is 31.1 ps against the tree's aim of about 30 ps, which the tree step
read as 26.6 ps on its estimated wires (r11). The macro clock pins take
their clock from a buffer beside their pins, whose output slew is the
largest of the tree. The tree's cells are locked once it is built, so that
later repairs leave it as it was balanced, and the ECO stage changes only
the flavour of those clock gates.

The top must balance its own clock to the block's ``clk`` pin against the
neighbours' registers with these insertion delays. The timing model takes
the tree inside its arcs (section 7), so a top that times with the model
needs no separate latency figure.

======================
4 Start-up sequence
======================

Firmware brings each copy up in the order below, which is that of *TXG
Interface Specification*, section 7.1, with the minimum length of each
step. Both clocks run throughout.

====  ================================================  ==============================
Step  Action                                            Minimum
====  ================================================  ==============================
1     hold ``rst_n`` and ``ring_rst_n`` low from        ``ring_rst_n`` low for 4
      power-up                                          ``ring_clk`` cycles
2     release ``ring_rst_n`` and keep ``rst_n`` low     3 ``ring_clk`` edges until the
                                                        node serves frames
3     write 1 to ``CONTROL`` (index 1) of each copy     1 ``ring_clk`` cycle
      (FLUSH), with no host read in flight
4     keep ``rst_n`` low and read ``CONTROL`` until     8 ``ring_clk`` cycles from the
      bit 0 reads 0                                     write
5     release ``rst_n``                                 none
6     start the ring engine with no credits             none
====  ================================================  ==============================

``rst_n`` is thus low for at least 16 ``ring_clk`` cycles (160 ns) at
power-up, far longer than its own 8 ``clk`` cycles. A read of ``ID``
(index 0) of each copy between steps 2 and 3 returns 0x54584701 and shows
that both nodes serve frames. After step 5 each copy returns its 128 slots on
``tag_free_*``, one per cycle, and the ring engine gains one credit for
each.

The outstanding bits are unknown after power-up. A FLUSH runs to its end
while the core is in reset, so step 4 clears them before the core leaves its
first reset, and every output, ``tag_free_*`` included, is defined from the
first cycle after it. The project's four-state check runs this sequence and
judges every control output from that cycle. After a core reset alone no
FLUSH is needed, as long as the ring engine has sent the host read of every
tag it received. After any event that loses reads for issued tags, such as a
reset of the PCIe controller, firmware waits until the host has no read in
flight and writes FLUSH again. FLUSH must never be written while reads are
in flight.

===================
5 Ring addressing
===================

A ring frame carries a hop count, and each node decrements it as the frame
passes. The node that sees a count of 0 serves the frame, so a frame sent
with count h is served by the node h places down the chain. Each node adds
one ``ring_clk`` cycle, and a chain holds at most 16 nodes. A frame returns to
the ring master with count h - N (mod 16), where N is the number of nodes.
With the two copies as the only nodes the counts are as below.

=================  ==============  ==================
Node on the chain  Hop count sent  Hop count returned
=================  ==============  ==================
first copy         0               14
second copy        1               15
=================  ==============  ==================

Which copy serves which port follows only from the order of the chain, which
the chip's ring wiring fixes. ``ring_out_*`` of the first copy drives
``ring_in_*`` of the second, and both groups stand in the middle of the
north edge, so the top wire between them is short when the copies stand
side by side.

==========
6 Pins
==========

The block has 1,454 signal pins and the two supply pins of section 8.2.
Every signal pin is a rectangle on the die edge, on M4 and M6 on the west
and east edges and on M5 and M7 on the north edge. The pin map of t16 is
listed below, with positions along the edge from the die origin in R0.
Later layouts keep each interface on its edge, but the pin placer sets the
order and extent of its pins anew, so the abstract of the layout handed
over gives each pin's position.

=====  ======================================  =====  ===============  ====================  ========
Edge   Ports                                   Pins   Layers           Extent (um)           Pitch
=====  ======================================  =====  ===============  ====================  ========
west   ``cpl_*``                               586    M4 293, M6 293   y = 90.25 to 188.69   0.168 um
west   ``req_*``                               44     M4 25, M6 19     y = 189.80 to 196.81  0.163 um
west   ``tag_*`` and ``tag_free_*``            16     M4 11, M6 5      y = 199.12 to 205.74  0.44 um
east   ``pkt_*``                               682    M4 341, M6 341   y = 90.25 to 205.65   0.169 um
north  ``clk``, ``ring_clk``, ``rst_n``,       4      M5 2, M7 2       x = 97.17 to 105.23
       ``ring_rst_n``
north  ``ring_in_*``                           44     M5 29, M7 15     x = 105.32 to 122.41  0.40 um
north  ``ring_out_*``                          44     M5 25, M7 19     x = 106.86 to 124.14  0.40 um
north  ``scan_en``, ``test_mode``              2      M5 1, M7 1       x = 98.58 to 98.60
north  ``scan_in``, ``scan_out``               32     M5 1, M7 31      x = 6.10 to 192.46    13.25 um
                                                                                             per pair
south  none                                    0
=====  ======================================  =====  ===============  ====================  ========

The pitch is the mean spacing of neighbouring pins of the group on both
layers together. On the buses each layer alone has a pitch of 0.336 um on
M4 and 0.320 to 0.384 um on M6. The completion and packet buses stand in
byte order, each byte with its keep bit, and their valid, ready, last and
user pins stand in the middle (y = 138.7 to 140.2 um west, 139.1 to
156.9 um east). West and east pins lie within the band between the RAM
rows. The pin shapes are 24 x 84 nm on M4 and M5, 32 x 70 nm on M6 and
32 x 69 nm on M7, width by depth into the block.

===================================
7 Port budgets and timing model
===================================

The port budgets below are the locked budgets of mode ``func``. They count
from the mean clock arrival at the block's registers, with a
``BUFx2_ASAP7_75t_R`` driver and a 4 fF load on every port, and every port
is registered directly at the boundary. The input delay is the time that
the chip may take outside the block, and the output delay the time that the
chip needs outside it.

=============================  ===========  ============  =============================
Ports                          Input delay  Output delay  Left inside the block
=============================  ===========  ============  =============================
``cpl_*``                      355 ps       355 ps        336 ps in, 336 ps out
``req_*``                      285 ps       320 ps        406 ps in, 371 ps out
``tag_*``, ``tag_free_*``                   320 ps        371 ps out
``pkt_*``                      285 ps       285 ps        406 ps in, 406 ps out
``ring_in_*``, ``ring_out_*``  4 ns         4 ns          5.7 ns in, 5.7 ns out
=============================  ===========  ============  =============================

The ready outputs (``cpl_tready``, ``req_ready``) take their interface's
output delay, and ``pkt_tready`` the input delay of ``pkt_*``. The last
column is the period less the budget and the setup uncertainty (20 ps on
``clk``, 300 ps on ``ring_clk``), counted from the same mean arrival.

The worst slack of each interface against its budget, in the flat timing
of the block that the model check of h16 makes, is listed below for setup
at SS and hold at FF. Sign-off's own port figures (s16) passed as well, and
they are the block's timing where the two differ.

=========================  =========  =====================  ========  =====================
Ports                      Setup, SS  At port                Hold, FF  At port
=========================  =========  =====================  ========  =====================
``cpl_*`` inputs           +2.8 ps    ``cpl_tdata[298]``     +10.4 ps  ``cpl_tvalid``
``cpl_tready``             +88.7 ps                          +65.4 ps
``req_*`` inputs           +22.9 ps   ``req_queue[2]``       +31.2 ps  ``req_valid``
``req_ready``              +150.5 ps                         +58.0 ps
``tag_*``, ``tag_free_*``  +65.6 ps   ``tag_id[0]``          +47.1 ps  ``tag_free_id[6]``
``pkt_tready``             +28.4 ps                          +28.0 ps
``pkt_*`` outputs          +113.5 ps  ``pkt_tvalid``         +32.1 ps  ``pkt_tdata[333]``
``ring_in_*``              +4.76 ns   ``ring_in_hop[1]``     +24.1 ps  ``ring_in_data[16]``
``ring_out_*``             +5.40 ns   ``ring_out_data[19]``  +68.1 ps  ``ring_out_data[17]``
=========================  =========  =====================  ========  =====================

The completion inputs keep only 2.8 ps at SS, which is less than the
model's input offset of section 11.1. The chip must therefore keep the
completion inputs within their 355 ps, and a top that times with the model
must add the offset there.

A top that times the block with its timing model sees the block's side of
each budget as an arc from the ``clk`` or ``ring_clk`` pin. The model's
setup and hold arcs at each input, and its clock-to-output arcs at each
output, include the clock tree of section 3.1, so the chip meets the block
when its own path to or from each pin fits the period less the model's
arc. ``make handoff``
checks the model against the flat block port by port, as section 11.1
gives, and accepts a difference only within the tolerances given there. The
model carries no derate on its delay arcs, so the top must derate the
instance as it derates any cell.

==============
8 Power
==============

8.1 Power and static IR drop
----------------------------

Power is analysed at SS (0.63 V, 100 C), the corner of the
specification's targets, with the activity of the testbench's sustained
workload run in mode ``func``, by sign-off's power check. The RAMs and
regfiles have only typical models, so the analysis takes their Liberty
power and adds the specification's 2.5 mW for each RAM and 0.4 mW for each
regfile, and every figure in this section is an estimate. The table below
gives the power by cell group from sign-off's instance table (``make
power-groups``): release 1.3 in r10 and release 1.4 in r11.

==========================================  ==========  ==========
Group (SS, workload activity, mW)           1.3 (r10)   1.4 (r11)
==========================================  ==========  ==========
clock tree (buffers and gates)              6.243       6.453
flops                                       16.566      16.441
hold cells                                  0.684       0.798
rebuffer and other repair cells             6.812       7.183
port buffers                                0.407       0.372
other logic                                 5.010       4.839
standard cells                              35.722      36.086
macros (Liberty)                            93.753      93.744
macros (specification's figures)            41.600      41.600
total                                       171.075     171.430
==========================================  ==========  ==========

In release 1.1 (r6) the 7,945 flops that no clock gate shuts (enable
registers with a feedback multiplexer) drew 11.2 mW, 1.41 uW each, against
4.5 mW for the 9,367 gated flops, 0.48 uW each, and the writer's 2,697
alone drew 4.0 mW. Release 1.2 added 498 flops to the scheduler and tracker,
and its standard cells drew 1.8 mW more than the 34.1 mW of release 1.1
(r6). Release 1.3 kept the 17,810 flops of release 1.2, and its standard
cells drew 0.2 mW less than the 35.9 mW of release 1.2 (r8), of which the
flops accounted for 0.12 mW. Release 1.4 keeps the same flops, and its
standard cells draw 0.36 mW more than those of release 1.3. Its layout has
2,690 more hold, rebuffer and repair cells, which draw 0.48 mW more.

The static IR drop takes the cells' power from the same analysis and the
macros' power as above, at SS. It assumes an ideal source on each of the
18 M9 pin shapes of the net, at 0.63 V, so it covers the block's own grid
from its M9 pins down to the cell rails. The drop in the chip's grid above
the pins, and in its vias onto the straps, adds to it, so the chip's budget
must leave room for both within the specification's 3% per rail.

The results are listed below against the specification's 18.9 mV (3%)
per rail at SS.

=====  ===========================  ===========================
Net    1.3 (r10)                    1.4 (r11)
=====  ===========================  ===========================
VDD    12.3 mV (1.95%)              12.3 mV (1.95%)
VSS    8.7 mV (1.39%)               10.5 mV (1.66%)
=====  ===========================  ===========================

The flow's final report no longer analyses IR drop. Up to release 1.0 it
ran the router's static analysis at the slow corner and 0.63 V, with every
net at the timer's default activity, the macros' Liberty power without the
specification's figures, and sources modelled as the tool's default bump
array on the top layer. It read 251 mW and 7.16% on VDD for release 1.0, a
figure that rests on none of the specification's assumptions, so the
analysis is left out and sign-off's is the block's figure.

Shift mode is estimated from the scan shift simulation of the final
netlist at 200 MHz (``make shift-power``, in r11).
The activity is taken after every chain is full, over 1,190 shift cycles of
both clocks, and the power at SS with the shift constraints, both test
inputs at 1. The estimate leaves out glitches, the capture cycles, the
macros' read data (their models in this simulation hold their outputs at
0), the specification's macro figures, which it gives for function, and
any activity of the functional inputs, which the tester holds idle.

==========================================  ==========  ==========
Group (SS, mW)                              Function    Shift
==========================================  ==========  ==========
clock tree (buffers and gates)              6.453       1.758
flops                                       16.441      6.412
hold cells                                  0.798       0.166
rebuffer and other repair cells             7.183       3.512
port buffers                                0.372       0.082
other logic                                 4.839       3.313
standard cells                              36.086      15.243
macros (Liberty)                            93.744      15.526
==========================================  ==========  ==========

Shift draws 15.2 mW of standard-cell power, 42% of the workload's, and
about 76 pJ a cycle against 26 pJ at 1.40625 GHz. With the macros it stays
far below the functional figure, so function remains the case for the
grid and its IR drop.

8.2 Supply pins
---------------

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, which run
vertically over the whole core. M8 and M9 carry only power, and signals use
M1 to M7. The straps of t16 are listed below.

=====  ======  ==========  =======  ============================  ================
Net    Straps  Width (um)  Pitch    Strap centres, x (um)         Length, y (um)
=====  ======  ==========  =======  ============================  ================
VDD    18      1.60        10.8 um  8.56 + 10.8 n, n = 0 to 17    2.151 to 293.769
VSS    18      1.60        10.8 um  3.16 + 10.8 n, n = 0 to 17    2.151 to 293.769
=====  ======  ==========  =======  ============================  ================

The chip's grid must join every strap along its length, because the IR
analysis assumes that each strap is held at the supply over its whole
length. M9 is blocked over the die, so the join comes from the ``Pad`` layer
above it. Horizontal ``Pad`` straps of each net cross all 36 M9 straps, and
a ``VIA9Pad`` array is placed wherever a ``Pad`` strap crosses a strap of
its own net. The drop along a strap between two ``Pad`` straps adds to
the block's figure, so the ``Pad`` pitch should stay near the 10.8 um of
the block's own M8 mesh. Because the ``Pad`` straps cross every M9 strap,
the same top grid serves a copy in any of the orientations of section 2,
although a mirror in MY moves each strap to 198.558 um less its x above.

=========
9 Test
=========

The block has 16 scan chains. Chains 0 to 14 run on ``clk`` and chain 15 on
``ring_clk``, with ``scan_in[i]`` and ``scan_out[i]`` at the ends of chain i.
Shift holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks at
200 MHz. ``test_mode`` opens every clock gate. In functional use ``scan_en``
and ``test_mode`` are tied to 0.

The chains are ordered by leaf clock net once the tree is built (*TXG
Transmit Gather Engine Specification*, section 11), so their contents and
the chain numbers that hold one flop more change between layouts. The
chain lengths of the release 1.4 layout (run r11) are listed below. The
``SDFH`` scan flops have only an inverted output, so every chain inverts at
each flop, and a chain with an odd number of flops gives its pattern back
inverted.

=====================================  ============  ======  ==============  ===============
Chains                                 Clock         Flops   Pattern at end  Load at 200 MHz
=====================================  ============  ======  ==============  ===============
1, 2, 4, 5, 6, 8, 9, 12, 13 and 14     ``clk``       1,182   true            5.91 us
0, 3, 7, 10 and 11                     ``clk``       1,181   inverted        5.91 us
15                                     ``ring_clk``  85      inverted        0.43 us
=====================================  ============  ======  ==============  ===============

The chains hold all 17,810 flops of the block, 17,725 on ``clk`` and 85 on
``ring_clk``. The hand-off views include the order report
(``txg_scan_order.rpt``), which gives each flop's chain, its position from
the scan input, the number of inversions from the scan input to its state,
and its leaf clock net. The test program takes the chain order from it,
and the scan check holds the handed-over netlist to it.

=====================
10 Throughput
=====================

The block is built with one fragment lane. A beat that draws on k
fragments takes ceil(k / ``LANES``) read cycles, which at one lane is k
cycles. Beats that each draw on one fragment therefore leave at one beat per
cycle, and every fragment boundary inside a beat costs one more cycle. A
packet of b beats whose payload lies in one fragment with its header takes
b cycles, and one whose header is a fragment of its own takes b + 1.

The core clock of 1.40625 GHz covers 65-byte packets at 400 Gb/s when the
header and the payload lie in one fragment. The table below gives the case.
Line rate counts 20 bytes of preamble and gap for each packet.

=============================================  ==========  ====================
Case                                           Cycles      Packets per second
=============================================  ==========  ====================
65-byte packet, header and payload in one      2           703 million
fragment
65-byte packet, header as its own fragment     3           469 million
400 Gb/s line rate, 65-byte packets                        588 million
=============================================  ==========  ====================

With the header as its own fragment, two-beat packets keep line rate from
87 bytes, because 3 cycles of 711.1 ps need at least 107 bytes on the line.
Packets of 65 to 86 bytes then fall short, to 80% of line rate at 65 bytes.
One-beat packets take 2 cycles and keep line rate from 52 bytes, and
packets of three beats or more keep it at every length. The ring engine
should therefore give the header and the start of the payload in one
fragment for short packets. The throughput target is counted by the lane
rule, as *TXG Transmit Gather Engine Specification*, section 12, gives.

=================
11 Hand-off views
=================

``make handoff`` builds the views below in ``build/handoff`` from the final
routed database, after the layout if it is not yet built. Timing views rest
on the typical SRAM and regfile models with a 10% derate, so their macro
figures are estimates.

+--------------+-------------------------------------------+------------------------------+
| View         | Content                                   | Corners and modes            |
+==============+===========================================+==============================+
| Database     | routed database and its DEF               | one                          |
+--------------+-------------------------------------------+------------------------------+
| GDS          | layout merged with the kit's cells, in    | one                          |
|              | which the RAMs and regfiles stay empty    |                              |
|              | cells, since the kit has no layout for    |                              |
|              | them                                      |                              |
+--------------+-------------------------------------------+------------------------------+
| LEF          | abstract with the signal pins, the M9     | one                          |
|              | supply straps as ``VDD`` and ``VSS`` pins |                              |
|              | and every layer blocked over the die      |                              |
+--------------+-------------------------------------------+------------------------------+
| Liberty      | timing model of the boundary, written     | SS, TT and FF, mode ``func`` |
|              | without input drivers                     |                              |
+--------------+-------------------------------------------+------------------------------+
| Netlist      | Verilog of the routed block, scan         | one                          |
|              | stitched, without physical cells          |                              |
+--------------+-------------------------------------------+------------------------------+
| SPEF         | parasitics extracted with the kit's one   | one, for every corner        |
|              | set of rules                              |                              |
+--------------+-------------------------------------------+------------------------------+
| SDC          | clocks, port budgets against a register   | ``func`` and ``shift``       |
|              | clock pin, exceptions and case analysis   |                              |
+--------------+-------------------------------------------+------------------------------+
| Cell report  | cell list check and Vt mix of the routed  | one                          |
|              | netlist                                   |                              |
+--------------+-------------------------------------------+------------------------------+
| Scan order   | each flop's chain, position, inversions   | one                          |
|              | from the scan input and leaf clock net    |                              |
+--------------+-------------------------------------------+------------------------------+

Each timing model is written in a session with only its own corner's
libraries loaded, because a session with several corners gives the fast
model the slow corner's clock-to-output delays. Each gate input is timed on
its own, as in sign-off, because the router's timer by default times inputs
that carry one signal as switching together (section 11.1). The models
leave out the exceptions that name internal pins (the crossing bounds), so
paths through the synchronizers are not in them.

The views are built from the layout that ``HANDOFF_LAYOUT`` names, which is
the final routed layout unless an ECO database takes its place. The
commands below rebuild them from a clean checkout, each after the ones
above it.

==========================  ==================================================
Command                     What it builds
==========================  ==================================================
``make libs``               the restricted Liberty files
``make synth``              the synthesized netlist at the slow corner
``make final``              the layout through routing and GDS
``make eco``                the timing repair on the routed database, whose
                            output the views take
``make handoff``            every view above, with the checks of sections
                            11.1 and 11.2
``make handoff-selftest``   the self-test of section 11.3
==========================  ==================================================

``make handoff`` alone runs every step above it that is out of date, so it
is enough on a clean checkout.

11.1 Timing model against the layout
------------------------------------

``make handoff`` times each corner's model in a wrapper that instances the
block once, with the port delays, drivers and loads of mode ``func`` and the
5% derates that a top applies to every instance. The flat block is timed in
a session of its own for the same corner, on the routed netlist, the
hand-off parasitics and the block's own constraints. Both sessions take
the tool setting that the model was written with. The setup and hold slack
of every port is compared, and a port whose check exists on one side only
fails.

The block's budgets count from a register clock pin inside it, which the
model hides. The wrapper therefore takes that pin's clock arrival in the
flat run as a number: the late arrival for a late launch, the early one for
an early launch or capture. The model's delay arcs carry no derate, while
its setup and hold checks hold the block's own, so a top must derate the
instance as it derates any cell. Without that the outputs read 13 to 32 ps
optimistic at SS (h4).

The difference is the model's slack minus the block's. It is allowed in the
range below, where the credit is what the port's worst slack in the flat
block loses when the timer gives no common clock path credit. The model
cannot carry that credit, so it may be pessimistic by it, but it may never
be optimistic by more than the tolerance. The credit is not that of the
worst path alone: on the release 1.1 layout the worst setup path to
``tag_valid`` at SS had 15.7 ps of credit, and a path 0.6 ps behind it
32.6 ps, which the model follows.

=========  =========  =======================================
Ports      Tolerance  Allowed difference
=========  =========  =======================================
inputs     3 ps       -(3 ps + credit) to +3 ps
outputs    7 ps       -(7 ps + credit) to +7 ps
=========  =========  =======================================

Each tolerance adds the model's table interpolation to 2 ps for the
timers' other differences (the distributed port net against the model's
lumped pin capacitance, slews, and tables rounded to 0.01 ps). The
interpolation bound is h^2/8 times the table's largest curvature over the
interval in use (h). Input checks are read at clock slews of about 25 ps
and data slews of 10 to 20 ps, where the bound is 0.3 ps on each axis.
Output arcs are read at about 10 fF, where the bound is 4.8 ps at SS, 3.1 ps
at TT and 2.5 ps at FF. The reset ports ``rst_n`` and ``ring_rst_n`` are not
compared, because their paths are bounded by ``set_max_delay`` to the
synchronizers, which the model leaves out. The clock ports have no data
check, and ``scan_en`` and ``test_mode`` are held constant in this mode.

The results of h16, on the views of the one-lane layout, are listed below.
Every output passes, and the largest differences are the common path
credit at the scan outputs. The inputs fail at every corner, all but one of
them on ``clk``. Their setup slack in the model is larger than in the block by up
to 3.4 ps at SS and 4.1 ps at TT and FF, and their hold slack smaller by
up to 4.0 ps at SS and 4.9 ps at TT and FF, with no credit to cover it.
The offset is nearly the same on every ``clk`` input, because the model
puts the ``clk`` registers about 4 ps later than the flat run does. The
cause is given after the table.

======  =====  ============  ====================  ====================  ===================  ==============  ======
Corner  Check  Largest (ps)  At port               Most optimistic (ps)  At port              Inputs failing  Result
======  =====  ============  ====================  ====================  ===================  ==============  ======
SS      setup  -47.9         ``scan_out[10]``      +3.4                  ``req_valid``        605 of 689      fail
SS      hold   -39.6         ``scan_out[10]``      +2.2                  ``ring_in_data[3]``  632 of 689      fail
TT      setup  -20.1         ``scan_out[6]``       +4.1                  ``req_queue[0]``     633 of 689      fail
TT      hold   -16.9         ``cpl_tready``        +2.8                  ``ring_in_data[3]``  641 of 689      fail
FF      setup  -15.9         ``scan_out[6]``       +4.1                  ``cpl_tdata[192]``   632 of 689      fail
FF      hold   -11.8         ``ring_out_data[2]``  +2.4                  ``ring_in_data[3]``  639 of 689      fail
======  =====  ============  ====================  ====================  ===================  ==============  ======

The offset is an error of the model on this layout, not of the check, so
the check was left failing (h17). The ``clk`` pin is placed at the middle of
the north edge, and its net runs about 110 um to the root buffer of the
tree. Of the pin's 17.1 fF, 14.9 fF is that wire. The flat run times the
port's driver into the extracted wire, whose resistance hides most of it,
while the model can give the pin only as one lumped capacitance, and the
same driver is slower into that. The model's arcs are right from the pin
itself. With the wrapper's ``clk`` pin given the flat run's arrival and slew
in place of the driver, the median input differs by 1.6 ps or less at
every corner. The drive delays into the ``clk`` pin, early and late, are
listed below for the ``BUFx2_ASAP7_75t_R`` of the port budgets.

======  ================  ================  ==========
Corner  Flat block (ps)   Model (ps)        Difference
======  ================  ================  ==========
SS      46.6, 53.0        52.2, 59.6        +5.6, +6.6
TT      27.1, 30.7        32.9, 37.6        +5.8, +6.9
FF      16.6, 18.7        22.5, 25.6        +5.9, +7.0
======  ================  ================  ==========

The wire's own delay to the root buffer (12 to 15 ps) is inside the model's
arcs, and the slower slew into them takes back about 2 ps. A stronger driver
does not remove the error, since a ``BUFx16f_ASAP7_75t_R`` on ``clk`` still
left the ``clk`` inputs 3.7 ps optimistic in setup at SS, 2.7 ps at TT and
1.9 ps at FF, so the error is not the budgets' weak driver alone.

The flow therefore places the root buffer of each clock 2.5 um from its
pin after the tree is built, so that the pin carries the buffer's input
and a short wire. On the layout of commit f2b5951 (run h18) the check
passed at every corner.

The same lumped-load effect appeared at data inputs whose port buffer the
placer had put beside its loads, up to 69 um from the pin. On the layout
of commit 12ef33c (run r2) ``cpl_tdata[406]`` read 3.5 to 3.9 ps
optimistic in hold at every corner. The flow now also moves each input
port buffer that lies more than 10 um from its pin to the core edge beside
the pin (``runs/handoff_port_buffers.rst``). The results of r3, on the
views of the released layout, are listed below.

======  =====  ============================  ================================  ==================
Corner  Check  Most optimistic input (ps)    Largest pessimism (ps)            Result
======  =====  ============================  ================================  ==================
SS      setup  +0.08 (``scan_in[7]``)        -22.0 (``ring_out_data[20]``)     pass
SS      hold   +0.68 (``scan_in[14]``)       -21.4 (``ring_out_data[20]``)     listed miss
TT      setup  +0.06 (``cpl_tdata[384]``)    -33.4 (``scan_out[3]``)           pass
TT      hold   +0.91 (``scan_in[0]``)        -33.0 (``scan_out[3]``)           listed miss
FF      setup  +0.06 (``cpl_tdata[384]``)    -17.2 (``pkt_tdata[487]``)        pass
FF      hold   +0.83 (``scan_in[0]``)        -17.0 (``scan_out[13]``)          pass
======  =====  ============================  ================================  ==================

The largest pessimism is the common path credit, which the model cannot
carry. In r3 one input was beyond the tolerance: the model read
``pkt_tready`` 5.5 ps pessimistic in hold at SS and 3.4 ps at TT, with no
credit to cover it, and the check carried it as a listed miss
(``flow/handoff_listed.tsv``). The router's timer by default times gate
inputs that carry one signal as switching together, which hastens early
edges, and sign-off's timer has no such rule. The model writer propagates
one input at a time, so it applied the rule to every gate that
``pkt_tready`` reaches by two routes, such as the head, tail and stop
muxes of ``u_pkt_out``, which take the ready input both true and inverted.
The flat run applied it only at gates fed from one net, where it made
``req_valid`` and ``cpl_tvalid`` read about 5 ps less hold slack at SS
than sign-off's timer gives. The model and both sessions of the check now
time each gate input on its own (``runs/handoff_model_pkt_tready.rst``),
and the list of misses is empty. The results of h19, on views rebuilt from
copies of the r3 layout, are listed below.

======  =====  ============================  ================================  ======
Corner  Check  Most optimistic input (ps)    Largest pessimism (ps)            Result
======  =====  ============================  ================================  ======
SS      setup  +0.08 (``scan_in[7]``)        -22.0 (``ring_out_data[20]``)     pass
SS      hold   +0.68 (``scan_in[14]``)       -21.4 (``ring_out_data[20]``)     pass
TT      setup  +0.06 (``cpl_tdata[384]``)    -33.4 (``scan_out[3]``)           pass
TT      hold   +0.91 (``scan_in[0]``)        -33.0 (``scan_out[3]``)           pass
FF      setup  +0.06 (``cpl_tdata[384]``)    -17.2 (``pkt_tdata[487]``)        pass
FF      hold   +0.83 (``scan_in[0]``)        -17.0 (``scan_out[13]``)          pass
======  =====  ============================  ================================  ======

``pkt_tready`` now reads 0.08 ps pessimistic in hold at SS, 0.06 ps at TT
and 0.05 ps at FF. No port's slack fell against r3, in the model or in the
block. Against sign-off's timer on the same netlist, parasitics and
constraints, the model's input hold slack lies between 1.23 ps below and
0.45 ps above at SS, 0.51 below and 0.61 above at TT, and 0.10 below and
0.84 above at FF. In r3 the lower ends were 6.58, 3.71 and 3.26 ps below,
and the upper ends were the same.

The release run r5 rebuilt every view from a clean checkout and ran the
same check on them. It passed at SS, TT and FF with an empty list of
misses, and gave the same most optimistic inputs and largest differences as
h19.

The results of h4, on the hand-off views of the four-lane layout, are
listed below. Every difference beyond the tolerance there is the common
path credit, up to 35 ps at SS on the tag outputs, and the rest stays
within 1.8 ps.

======  =====  ============  ==================  ====================  ====================  ======
Corner  Check  Largest (ps)  At port             Most optimistic (ps)  At port               Result
======  =====  ============  ==================  ====================  ====================  ======
SS      setup  -35.7         ``tag_free_valid``  +0.2                  ``ring_in_data[20]``  pass
SS      hold   -35.7         ``tag_id[5]``       +1.5                  ``cpl_tdata[22]``     pass
TT      setup  -16.3         ``scan_out[10]``    +0.3                  ``ring_in_data[20]``  pass
TT      hold   -16.2         ``scan_out[10]``    +1.5                  ``cpl_tdata[22]``     pass
FF      setup  -25.0         ``tag_id[3]``       +0.3                  ``ring_in_data[20]``  pass
FF      hold   -24.9         ``tag_id[2]``       +1.6                  ``cpl_tdata[22]``     pass
======  =====  ============  ==================  ====================  ====================  ======

Note that the comparison holds the model to the flat run's own choice of
reference register. Timers can pick different registers near the mean
arrival, and the budgets then take that register's own early and late
arrivals. On the sign-off layout of the same commit, the flat port slacks of
this check and of sign-off differ by up to 46 ps in output hold at SS
(``scan_out[12]``) and 3.6 ps at the input ``cpl_tdata[492]``, so the
figures of sign-off, not of this check, are the block's timing.

11.2 Abstract against the layout
--------------------------------

The abstract is compared with the routed DEF. Pin names, directions, uses,
layers and rectangles must be equal within 1 nm (one database unit), so the
edge that each pin meets is equal too, and every signal pin must reach the
block's edge on M1 to M7. The ``VDD`` and ``VSS`` pins must be exactly the M9
straps of their nets, and M8 and M9 must carry no signal wire. The
obstructions, together with the pins, must cover every shape of the layout
on M1 to M9 (wires, special wires, cells and macros on the layers of their
own views). A wider obstruction is allowed, since the abstract blocks every
layer in use over the whole die, M9 included, so the top meets the block at
its pins alone. On the views of r3 the 1,454 signal pins and both supply
nets matched, with 18 straps each, and M1 to M9 were covered over the whole
die. On the four-lane views of h4 both nets had 19 straps.

11.3 Self-test
--------------

``make handoff-selftest`` damages a copy of each view and expects its
comparison to fail on the damage. In the slow model the hold check of
``cpl_tdata[0]`` is lowered by 20 ps, and in the abstract that pin is moved
from M4 to M5. On the views of h4 the model check failed on that hold check
alone (+20.0 ps) and the abstract check on that pin's layer alone. Because
the undamaged model of h16 already fails on that input as pessimistic in
hold (-3.9 ps), the self-test asks for an optimistic failure there. In h17
the damaged model read +16.1 ps on that check, and the abstract check
failed on that pin's layer alone. The self-test also lists a miss on
``cpl_tdata[1]``, which passes, and expects the check to fail on that
stale row.

=====================
12 Runs and estimates
=====================

The layout of t16, its DEF and its final report were read for sections 2,
6 and 8.2. The release 1.4 layout (r11, commit db1a544) differs from t16 in
its RTL, repair margins, frozen outline, clock root buffers, input port
buffers, scan order and hold repair, and in the flavour of some clock
gates, but not in the edges of its pins or in its straps. The ECO stage
gives each clock gate whose enable has less than 10 ps of setup slack the
LVT flavour of its size, and in r11 it swapped three of the output slots'
clock gates in ``u_pkt_out``. The pin placer orders the request, tag, ring
and control pins within their regions anew in each layout, so the chip must
take their positions from the abstract rather than from section 6.

In release 1.4 the scheduler loads window readiness from the writer's done
event instead of the done bit. This change of the RTL made the flow build
the layout anew, and synthesis gave 72,283 cells in r11 against 70,702 in
r10, with the same 17,810 flops. Sections 3.1, 8.1 and 9 give the figures
of the release 1.4 layout, and the tables of section 8.1 compare them with
those of the release 1.3 layout (r10, commit 0517052). r11 ended in SIGNOFF
PASS, and every project check passed, the hand-off model check with no
listed miss, as in r10.

The lane-rule rate of the workload run is 100.6 in sign-off's bench (seed
1) and 100.9 at seed 95 in r11, against 100.5 and 100.8 in r8, r9 and r10.
Every power and IR figure, and every timing figure of a path through a RAM
or regfile, rests on the kit's typical-only macro models and is an
estimate.
