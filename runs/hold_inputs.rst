Hold at the inputs and the ECO stage
====================================

1. Miss
-------

The four-lane layout that CI built from the RTL of b87b2b6 missed hold on
one input path in sign-off, in both modes and at every corner::

    fail hold/func/FF: -0.019565 ns (at least 0), cpl_tdata[492] to u_cpl_in.skid_data[492]$_DFFE_PP_/D

The flow's final report read the same path at -41.5 ps. The repair after
the clock tree then saw every input's earliest arrival 20 ps sooner than
the constraints give, an allowance set from one earlier comparison.

2. Comparison
-------------

The path was timed again on the routed layout that sign-off judged, with
the router's timer, in the ways the flow and sign-off differ. Each row of
the table below reads the constraint files afresh. Times are at FF, in ps.

===============================  ==============  ===========  =========  ======
Timing                           Reference       Data         Required   Slack
                                 register clock  arrival
===============================  ==============  ===========  =========  ======
sign-off (FF alone, its SPEF)    208.4           237.4        257.0      -19.6
FF alone, sign-off's SPEF        210.1           239.1        257.0      -18.0
SS and FF, sign-off's SPEF       209.8           238.7        257.0      -18.3
SS and FF, flow's extraction     205.5           235.1        252.7      -17.6
FF alone, extraction with vias   205.7           235.3        252.7      -17.4
===============================  ==============  ===========  =========  ======

Line by line, the capture clock (242.1 ps with sign-off's parasitics),
the data path (29.0 ps), the uncertainty (8 ps) and the library hold time
(6.9 ps) are the same in every row. Only the reference register that
``at_mean_arrival`` picks differs, by up to 3 ps, and the flow's own
extraction puts both clocks about 4 ps earlier. With several corners
loaded the mean moves by under 0.5 ps. On the final layout the flow's
timing and sign-off's therefore agree within 2.2 ps once the constraint
files are read afresh.

The 22 ps between the flow's report and sign-off came from two things
that the flow added itself. The 20 ps allowance stayed in the constraints
that every later step wrote, and the port budgets kept the reference
register chosen on placement estimates after the tree, which the final
report still used. Neither had a cause in extraction or derates.

3. Cause
--------

The allowance also kept the flow from repairing input hold. On the
layout of 18c8e1c the repair after the tree asked for 36 ps (allowance
and the 16 ps margin) and stopped at -20.3 ps with RSZ-0064 and RSZ-9487,
because the worst input paths run through the valid inputs into the
select of the port registers, whose setup slack is also small::

    req_valid (in)           172.49
    input1070/Y              183.81
    rebuffer2989/Y  (44)     200.49
    _122348_/Y (AO22x1)      220.48
    u_req_in.port_last/D     220.52   required 240.83   slack -20.31

Input hold was then left to the repair at global route and to chance.
In the CI layout of b87b2b6 the data branch of ``cpl_tdata[492]`` ended
without a hold buffer, with its capture register 34 ps after the
reference register's early clock at FF.

4. Fix
------

The allowance is gone, and the margin at the inputs is the flow's hold
margin of 16 ps. At global route the constraint files are read again, so
that the budgets count from the routed tree, and hold is repaired once
more against them. The final report reads the constraint files afresh
after the parasitics of each corner, as sign-off does.

Violations that remain on the routed database go to the ECO stage (make
eco). It extracts the database with the kit's rules and sign-off's via
resistances, times it at SS and FF against the constraint files, and
repairs what violates with ``repair_timing`` and then delay buffers
(``BUFx2_ASAP7_75t_R``) on the branch of the path with the most setup
slack. Only new and changed cells are legalized, and only the nets they
touch are routed again. Its hold margin of 5 ps covers the 2.2 ps between
its timing and sign-off's.

5. Results
----------

The table below gives the figures before and after, in ps. The rerun is
the RTL of b87b2b6 at four lanes, synthesized and laid out again with the
fixed flow and four threads (``make final``), so its layout is not the one
CI built.

=====================================  ==================  ==================
Figure                                 CI layout           Rerun, fixed flow
=====================================  ==================  ==================
Flow, after the tree, hold FF          not kept            +15.9
Flow, global route, hold FF            not kept            +16.0
Flow, final report, hold FF            -41.5 (allowance)   +13.4
Flow, final report, setup SS           +12.4               +7.5
ECO stage on entry, hold FF            -17.6               +13.4
ECO stage on exit, hold FF             +7.2                +13.4 (unchanged)
Sign-off, hold FF                      -19.6               +12.5
Sign-off, setup SS                     +10.4               +7.9
Sign-off after the ECO, hold FF        +7.5                +12.5 (no change)
=====================================  ==================  ==================

On the CI layout the ECO stage added two hold buffers (``hold1``,
``BUFx2``, and ``hold2``, ``BUFx4``) and routed three nets again, with no
router violation left. Setup stayed at +10.1 ps at SS. Run without
``repair_timing``, the delay buffers alone took the path to +5.9 ps with
two ``BUFx2_ASAP7_75t_R``. On the rerun nothing violated, and the stage
wrote the database unchanged. The cell list check passed on the ECO's
netlist (126,311 cells, 12.8% SLVT).

6. Sign-off
-----------

``signoff run signoff/txg.toml --only lock,design,slack,routing,antenna
-j 4`` on the ECO's output of the CI layout (``-D layout`` at its folder)
ended in::

    PASS  slack        36 of 36 items passed, 868 s
    PASS  routing      6 of 6 items passed, 945 s
    SIGNOFF PARTIAL txg (not signed off): 3 passed; not applicable: lock, antenna

It ran in the checkout of b87b2b6 with the fixed flow files, which has no
locked copy beside it, so lock was not applicable there. The same run
with ``--only lock`` in this checkout passed (2 of 2). The table below
gives sign-off's slack in ps, the same in both modes.

==========  ==========  =========  ==========================
Corner      Setup       Hold       ``skid_data[492]`` hold
==========  ==========  =========  ==========================
SS          +10.4       +29.8      +49.8 (was -12.9)
TT          +102.4      +18.0      +23.8 (was -16.6)
FF          +148.4      +7.5       +9.0 (was -19.6)
==========  ==========  =========  ==========================

The ECO stage read +7.2 ps at FF where sign-off reads +7.5 ps. The worst
hold path at FF (``cpl_tvalid`` into ``u_cpl_in.skid_data[297]``) met by
7.5 ps before the ECO too.

On the rerun, ``signoff run signoff/txg.toml --only slack -j 4`` on the
ECO's output passed (36 of 36 items). The table below compares the flow's
final report with it at FF for input paths, in ps.

=====================================================  =======  ========
Path                                                   Flow     Sign-off
=====================================================  =======  ========
``cpl_tdata[179]`` to ``u_cpl_in.main_data[179]``      +27.6    +24.2
``cpl_tdata[492]`` to ``u_cpl_in.skid_data[492]``      +41.2    +40.4
``ring_in_data[29]`` to ``u_ring.ring_out_data[29]``   +13.6    +12.5
worst hold, all endpoints                              +13.4    +12.5
=====================================================  =======  ========

The equivalence proof (``make equiv``) passed on the ECO's netlist of
the CI layout against the RTL of b87b2b6, in 25 s, and ``make handoff``
built every hand-off view from the ECO's output.

7. Not run
----------

Neither ``make ci`` nor the whole sign-off has run with the ECO stage in
the chain, so placement, grid,
DRC, LVS, power, IR drop and the electrical checks of the patched layout
are unjudged. The CI layout's database was rebuilt from sign-off's DEF of
it, since the flow's own database of that run was not kept. The ECO was
tried only on four-lane layouts, not on the one-lane layout that is now
being built. Its delay buffers were seen to work only with
``repair_timing`` left out, and its setup repair has never had a setup
violation to work on.
