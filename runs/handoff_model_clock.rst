Timing model offset at the clock pin
====================================

1. Failure
----------

The model check of h16 failed on nearly every ``clk`` input at every
corner, with one offset on all of them. The slow corner read::

    cpl_tdata[0]: setup slack 30.99 ps in the model, 27.73 ps in the block (+3.25, allowed -3.00 to 3.00)
    cpl_tdata[0]: hold slack 87.52 ps in the model, 91.38 ps in the block (-3.87, allowed -3.00 to 3.00)

Every output passed. h17 ran the check again on copies of the h16 views
(``make handoff-check``) and got the same figures to the last digit.

2. Diagnosis
------------

The two runs' paths from ``cpl_tdata[0]`` at SS agree on the launch. Both
take the reference register's late arrival (434.59 ps) and add the 355 ps
budget, with no common path credit on either side, and the port's own
driver gives 3.79 ps in the block and 3.82 ps in the model. The capture
differs at the clock port::

    flat block   16.492  133.812   46.553  757.653 ^ clk (in)
                         138.146   12.477  770.130 ^ clkbuf_0_clk/A
    model        16.492  121.703   52.154  763.254 ^ clk (in)

The ``BUFx2_ASAP7_75t_R`` that the constraints put on every input drives
the ``clk`` pin in both runs. In the block it sees the extracted net, 14.9 fF
of wire over about 110 um from the pin at the middle of the north edge
to ``clkbuf_0_clk``, and the wire's resistance hides most of that load. In
the model it sees the pin's 17.1 fF as one lumped capacitance and is
5.6 ps slower. The wire's own 12.5 ps is inside the model's setup arc,
which reads 2.3 ps less than the block's path from the pin because of the
faster slew, so the net offset is 3.3 ps.

The derates are applied alike in both runs (the late drive delay is 1.14
times the early one in each), and the check's reference arrival is the
block's own figure. Three trials on copies of the check, none of them
committed, separated the causes at SS:

=============================================  ===================  ===================
Trial                                          Input setup (ps)     Input hold (ps)
=============================================  ===================  ===================
h16 as built, ``BUFx2`` on ``clk``             +3.27 (worst +3.38)  -3.88 (worst -3.95)
``BUFx16f`` on ``clk`` in both runs            +3.74 (worst +3.85)  -4.42 (worst -4.50)
``clk`` pin given the block's arrival, slew    -0.51 (worst -3.03)  +0.63 (worst +3.11)
=============================================  ===================  ===================

Each figure is the median difference over the 689 compared inputs, with
the worst in brackets. With the block's clock at the pin the model agrees
from the pin on, and the remaining outliers are ``cpl_tdata[388]``,
``[392]`` and ``[422]``, whose port nets carry 8.0 to 9.2 fF and show the
same lumped load effect on the data side (up to -3.89 ps setup and
+4.30 ps hold at FF). The stronger driver changed the figure little, so the
lumped pin load is the error and not the weak driver.

3. Decision
-----------

The offset is an error of the model on this layout, which any top that
times with it will see. The check is correct and is left failing, with
its tolerances unchanged. The fix belongs in the layout: the root buffer
of ``clk`` placed at its pin, so that the pin carries about 2 fF. Until the
views are built again from such a layout, a top adds 4.2 ps to the setup
requirement of every ``clk`` input.

The self-test now asks for an optimistic failure at the damaged hold
check, because the undamaged model already fails there as pessimistic.
On the h16 views the damaged model read +16.13 ps, and the pattern matches
nothing in the undamaged model's report.

====================  ==================  ==================  ==================
Largest input miss    SS                  TT                  FF
====================  ==================  ==================  ==================
h16, setup            +3.38 ps            +4.08 ps            +4.11 ps
h16, hold             -3.95 ps            -4.92 ps            -4.81 ps
h17, setup            +3.38 ps            +4.08 ps            +4.11 ps
h17, hold             -3.95 ps            -4.92 ps            -4.81 ps
====================  ==================  ==================  ==================

4. Fix in the layout
--------------------

The flow now places the root buffer of each clock 2.5 um from its pin
after the tree (commit f2b5951). On that layout (run h18) the check passes
at every corner: the most optimistic input is +0.11 ps in setup at SS and
+2.80 ps in hold at FF (``cpl_tdata[398]``), and the flow's timing is
+19.2 ps of setup at SS and +13.0 ps of hold at FF.

5. Not checked
--------------

The four-lane layout's clock pin net was not measured, since its views
are gone, so that its pass rests on the h4 figures alone. The table gives SS, and the other two
trials also ran at TT and FF. The tolerance of 2 ps for the timers'
other differences does not cover port nets of 8 fF and more, and it was
not derived again.
