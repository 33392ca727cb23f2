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
no strap pin. The core is about 204 x 306 um, taller than wide, and holds 20
SRAM macros. The ports and registers are specified in *TXG Interface
Specification*.

======================
2 Clocks and resets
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

======================
3 Start-up sequence
======================

Firmware brings each copy up in the order below, which *TXG Interface
Specification*, section 7.1, gives with the minimum length of each step.

1. Hold ``rst_n`` and ``ring_rst_n`` low from power-up with both clocks
   running, ``ring_rst_n`` for at least 4 ``ring_clk`` cycles.
2. Release ``ring_rst_n`` and keep ``rst_n`` low.
3. Read ``ID`` (index 0) of each copy over the ring and check 0x54584701.
4. With no host read in flight, write 1 to ``CONTROL`` (index 1) of each
   copy, and read it until bit 0 reads 0 (at least 8 ``ring_clk`` cycles).
5. Release ``rst_n``, which has then been low for at least 160 ns.
6. Start the ring engine. It begins with no credits and gains one for every
   slot that the block returns on ``tag_free_*``, 128 for each copy.

The outstanding bits are unknown after power-up. A FLUSH runs to its end
while the core is in reset, so step 4 clears them before the core leaves its
first reset, and every output, ``tag_free_*`` included, is defined from the
first cycle after it. The project's four-state check runs this sequence and
judges every control output from that cycle. After a core reset alone no FLUSH is
needed, as long as the ring engine has sent the host read of every tag it
received. After any event that loses reads for issued tags, such as a reset
of the PCIe controller, firmware waits until the host has no read in flight
and writes FLUSH again. FLUSH must never be written while reads are in
flight.

===================
4 Ring addressing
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
the chip's ring wiring fixes.

=================
5 Hand-off views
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
| GDS          | layout merged with the kit's cells; the   | one                          |
|              | RAMs and regfiles stay empty cells, since |                              |
|              | the kit has no layout for them            |                              |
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

Each timing model is written in a session with only its own corner's
libraries loaded, because a session with several corners gives the fast
model the slow corner's clock-to-output delays. The models leave out the
exceptions that name internal pins (the crossing bounds), so paths through
the synchronizers are not in them.

The views are built from the layout that ``HANDOFF_LAYOUT`` names, which is
the final routed layout unless an ECO database takes its place.

5.1 Timing model against the layout
-----------------------------------

``make handoff`` times each corner's model in a wrapper that instances the
block once, with the port delays, drivers and loads of mode ``func`` and the
5% derates that a top applies to every instance. The flat block is timed in
a session of its own for the same corner, on the routed netlist, the
hand-off parasitics and the block's own constraints. The setup and hold slack
of every port is compared, and a port whose check exists on one side only
fails.

The block's budgets count from a register clock pin inside it, which the
model hides. The wrapper therefore takes that pin's clock arrival in the
flat run as a number: the late arrival for a late launch, the early one for
an early launch or capture. The model's delay arcs carry no derate, while
its setup and hold checks hold the block's own, so a top must derate the
instance as it derates any cell. Without that the outputs read 13 to 32 ps
optimistic at SS.

The difference is the model's slack minus the block's. It is allowed in the
range below, where the credit is the common clock path credit that the flat
path takes against the reference register. The model cannot carry that
credit, so it may be pessimistic by it, but it may never be optimistic by
more than the tolerance.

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

The results on the hand-off views of the four-lane layout (commit b87b2b6)
are listed below. Every difference beyond the tolerance is the common path
credit, up to 35 ps at SS on the tag outputs, and the rest stays within
1.8 ps.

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

5.2 Abstract against the layout
-------------------------------

The abstract is compared with the routed DEF. Pin names, directions, uses,
layers and rectangles must be equal within 1 nm (one database unit), so the
edge that each pin meets is equal too, and every signal pin must reach the
block's edge on M1 to M7. The ``VDD`` and ``VSS`` pins must be exactly the M9
straps of their nets, and M8 and M9 must carry no signal wire. The
obstructions, together with the pins, must cover every shape of the layout
on M1 to M9 (wires, special wires, cells and macros on the layers of their
own views). A wider obstruction is allowed, since the abstract blocks every
layer in use over the whole die, M9 included, so the top meets the block at
its pins alone. On the four-lane views the 1,454 signal pins and both supply
nets matched, with 19 straps each, and every layer was covered.

5.3 Self-test
-------------

``make handoff-selftest`` damages a copy of each view and expects its
comparison to fail on the damage. In the slow model the hold check of
``cpl_tdata[0]`` is lowered by 20 ps, and in the abstract that pin is moved
from M4 to M5. On the four-lane views the model check failed on that hold
check alone (+20.0 ps) and the abstract check on that pin's layer alone.

=========
6 Power
=========

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, which run
vertically over the whole block. The chip's grid must connect to every strap
along its length. M8 and M9 carry only power, and signals use M1 to M7.

The block keeps its static IR drop within 3% per rail, measured from its M9
pins, with 2.5 mW for each of the 16 RAMs and 0.4 mW for each of the 4
regfiles. The drop in the chip's grid above the pins adds to this, so the
chip's budget must leave room for both. The cells draw an estimated 50 mW at
the workload run's activity, and the macros 41.6 mW.

=====================
7 Pins and timing
=====================

The pins stand on three edges as listed below. West and east pins lie within
the band between the two RAM rows, and no pin is placed on the south edge.

=====  ============================================================  ======
Edge   Ports                                                         Layers
=====  ============================================================  ======
west   ``cpl_*``, ``req_*``, ``tag_*``                               M4, M6
east   ``pkt_*``                                                     M4, M6
north  clocks, resets, ``ring_in_*``, ``ring_out_*``, scan and test  M5, M7
=====  ============================================================  ======

Every port is registered directly at the boundary. The port budgets count
from the mean clock arrival at the block's registers and assume a
``BUFx2_ASAP7_75t_R`` driver and a 4 fF load. They are 355 ps for
``cpl_*``, 285 ps in and 320 ps out for ``req_*``, 320 ps for ``tag_*``,
285 ps for ``pkt_*`` and 4 ns for the ring, in mode ``func``. The chip must
deliver each input and take each output within the rest of the period.

=========
8 Test
=========

The block has 16 scan chains. Chains 0 to 14 run on ``clk`` and chain 15 on
``ring_clk``, with ``scan_in[i]`` and ``scan_out[i]`` at the ends of chain i.
Shift holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks at
200 MHz. ``test_mode`` opens every clock gate. The chains invert at every
flop, so a pattern leaves each chain inverted if the chain has an odd number
of flops. In functional use ``scan_en`` and ``test_mode`` are tied to 0.
