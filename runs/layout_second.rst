Second layout pass: grid, regfile drop, ports and hold
======================================================

1. Starting point
-----------------

The first whole sign-off run (``runs/signoff_first.rst``) left four layout
items open: DRC markers on the power grid (483 of M6.W.2 and 77 of
V7.M7.EN.1), static drop at the context regfiles (VDD 3.99%, VSS 5.11%
against 3%), ``cpl_tvalid`` without an input buffer, and a layout older
than the last RTL change. Each layout below was built by ``make final``
with eight threads and judged by ``signoff run --only`` on its own folder
(``-D layout=FOLDER``). The RTL of m10 is that of 3ac4c69; every later
layout has the tracker change of 18c8e1c.

2. Grid
-------

The M5 straps reached the 1.6 um M8 straps through stacked vias, and the
vias left M6 and M7 pads as wide as M8, over the 640 nm limit of those
layers, with V7 cuts on a 0.12 um M7 pad. M6 and M7 now carry 0.544 um
straps under the M8 and M9 straps of their net, and each layer pair has
its own vias, with cut pitches of 78 nm from V5 to V7 and 114 nm on V8.
Sign-off's DRC on m10 found no marker beyond the rules that stock blocks
break (131 of 651 windows checked)::

    FAIL  drc          3 of 4 items passed, 2037 s
            fail pending/*: nothing fails under the pending row txg:drc: remove the row

3. Regfile drop
---------------

Sign-off takes each macro's power in at one point near its middle. A
regfile draws about 8.1 mW there (the RAMs 6.4 mW) through M4 rails 0.1 um
wide, and the core's M5 pitch of 5.4 um gave each 6.08 um regfile one
strap of each net. The table below gives the worst drop of the runs that
tried a regfile grid of its own. The rest of the die stays under 7 mV.

=======  ==================================================  ========  ========
Layout   Regfile grid                                        VDD       VSS
=======  ==================================================  ========  ========
first    core straps only                                    3.99%     5.11%
m10      M5 every 1.08 um                                    under 3%  4.84%
r3       M5 every 0.384 um, M6 every 2.16 um                 8.59%     13.66%
pa       M5 every 0.384 um                                   under 3%  3.77%
pe       M5 every 0.384 um, M6 and M7 every 2.16 um, to M8   under 3%  under 3%
=======  ==================================================  ========  ========

In r3 the regfiles' own M6 straps replaced the core M6 straps over them
but met no core M7 strap of VSS, so the VSS rails of two regfiles reached
the mesh only sideways. The pe grid gives each regfile an M5 to M7 mesh
that joins the core M8 straps crossing it, and it is the grid of the final
layout.

4. Ports, hold and test trees
-----------------------------

Repair after the tree had moved the loads of ``cpl_tvalid`` off its port
buffer. Every signal input now gets a buffer before that repair, and the
net from the port to it is held. Buffered after global route instead,
``cpl_tvalid`` missed setup by 18 ps at global route, with no repair left
to recover it.

Sign-off measured hold on paths from inputs 14 ps worse than the flow did,
since its extraction puts the port flops' clock later than the flow's
estimates. The layout m10 (hold margin 10 ps) missed by 17 ps at FF in 661
endpoints. The repairs now see every input's earliest arrival 20 ps sooner
than the constraints give, with a hold margin of 16 ps.

With ``scan_en`` and ``test_mode`` held at 0 in the flow, no repair saw the
slews of their trees, and sign-off found 380 ps at the clock gates' test
pins against 320. The flow now leaves both free once the tree is built,
and a slew margin of 15% covers the difference of extraction. A setup
margin of 10 ps was tried and dropped, because the repair then took back
the hold buffers of 7,800 endpoints.

5. Results
----------

The table below gives the flow's final report and sign-off's figures for
each layout, in ps. The flow's hold from r3 on includes the 20 ps
allowance on inputs, so its negative figures there are met.

=======  ===========  ==========  ==========  ============  ============  ===================
Layout   Flow setup   Flow hold   Sign-off    Sign-off      Electrical    Note
         SS           FF          setup SS    hold FF
=======  ===========  ==========  ==========  ============  ============  ===================
m10      +5.4         -2.9        +10.0       -17.0         SE slews      hold margin 10
r2       +13.0        +10.6       +18.2       +3.7          SE slews      hold margin 16
r3       +13.9        -1.3        +10.7       +13.6         SE slews      input allowance
r4       +11.2        -0.0        +8.8        +12.1         pass          test inputs free
pa       -1.3         +4.7        +5.4        +9.7          pass          regfile M5 only
pe       -1.9         +5.5        +13.4       +5.1          -             final grid
=======  ===========  ==========  ==========  ============  ============  ===================

The final layout in ``build/flow`` is pe built again from the committed
files, and gave the same flow figures (-1.9 ps setup and +5.5 ps hold at
the flow's final step, 40,610 um2 of cell area, 26 gcell edges over the
layer reserve, all with free tracks). Its whole sign-off run is recorded
in ``runs/signoff_second.rst``.

6. Clock tree
-------------

``make clock-report`` measured the final layout's tree with its extracted
parasitics, one corner a session. The table below gives the spread of the
clock arrival over the 18,951 registers of ``clk`` and the 24 macro clock
pins, in ps. The tree's target is 30 ps of skew at SS.

======  ===========  ==========  ===========  ==========  ============
Corner  Insertion    Register    Register     Macro pins  ``ring_clk``
        mean         skew        slew         skew        skew
======  ===========  ==========  ===========  ==========  ============
SS      363.1        30.7        61.5         92.4        5.5
TT      260.5        24.7        44.1         64.6        4.2
FF      202.6        23.5        36.1         48.2        4.0
======  ===========  ==========  ===========  ==========  ============

At SS the macro pins lie within 22 ps of the registers' mean, except RAM
15 (61 ps early) and RAMs 3 and 12 (31 and 27 ps late), whose paths meet
setup and hold in sign-off's timing. The core is 62,900 um2 at 64.6%
utilization, counting fillers and decaps as free.

7. Not done
-----------

The flow's own report and sign-off still differ by up to 14 ps on input
hold, and the allowance of 20 ps is set from one comparison. The flow's
final setup slack moved between -1.9 and +13.9 ps over these layouts
with no change to the setup paths' logic.
