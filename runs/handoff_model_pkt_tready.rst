Hold check of pkt_tready in the timing model
============================================

1. Miss
-------

The hand-off model check of the release run (r3, commit baa4d55) read one
input beyond the 3 ps tolerance, with no common path credit to cover it,
and carried it as a listed miss::

    SS LISTED MISS pkt_tready: hold slack 53.20 ps in the model, 58.71 ps in the block (-5.52, allowed -3.00 to 3.00, listed to -6.00)
    TT LISTED MISS pkt_tready: hold slack 35.81 ps in the model, 39.25 ps in the block (-3.44, allowed -3.00 to 3.00, listed to -4.00)

At FF the same input read -2.41 ps. Every other input agreed within
0.91 ps. The run h19 took copies of the r3 layout and views in a build
folder of its own, timed the flat block and wrote single models at SS
with parts of the design disabled, and then rebuilt the views with the
fix.

2. Diagnosis
------------

The wrapper treats ``pkt_tready`` as every other input. Its budgets are
343.30 ps early and 691.93 ps late at SS, from the same reference register
as the rest. With the hold false paths or the case analysis taken out of
the flat run, its worst hold path and slack stayed as they were, so no
exception or constant is lost in the model.

The model's hold table on the pin is larger than the flat block's
requirement by 5.44 ps at every clock and data slew tried (0 to 40 ps),
so the error is no interpolation. A model was then written with the hold check of
every endpoint but one disabled (``set_disable_timing`` on the check arcs),
for each of the 24 endpoints that the input reaches, and compared with the
flat run under the same arcs at a clock and data slew of 10 ps. The clock
gate enables agree to 0.01 ps and need 124 to 132 ps, far less than the
registers, so the model's figure does not come from a clock gating check.
It comes from the register ``u_pkt_out.head[2]``. The endpoints whose
requirement the model gives too large are listed below. The other ten
registers and the five enables agree to 0.01 ps.

=======================  ==================  ==================
Endpoint                 Falling input (ps)  Rising input (ps)
=======================  ==================  ==================
``u_pkt_out.head[0]``    +9.45               +6.07
``u_pkt_out.head[1]``    +5.50               +5.15
``u_pkt_out.head[2]``    +5.44               +5.29
``u_pkt_out.head[3]``    +5.37               +4.96
``u_pkt_out.tail[0]``    +5.73               +5.98
``u_pkt_out.tail[1:3]``  +6.68 to +6.69      +6.68
``u_pkt_out.pipe_stop``  +4.45               +4.45
=======================  ==================  ==================

Each of these registers loads through a mux that takes the ready input
both true and inverted (``pop`` and its complement for the head pointer).
A fixed delay given to one arc of the head[2] path at a time
(``set_assigned_delay``) left the difference at 5.44 ps on every arc up to
the mux, and took it to 0.20 ps on the mux's ``B1`` to ``Y`` arc. The flat
block times that arc at 31.30 ps, the model writer at 26.06 ps::

    flat block     13.027   31.300  471.622 v _094752_/Y (AO22x1_ASAP7_75t_R)
    model table    fall_constraint at 10 ps clock and data slew: 279.96 ps, flat block 274.52 ps

By default the router's timer times gate inputs that carry one signal as
switching together, which hastens early edges. The model writer propagates
one input at a time, so every gate that the input reaches by two routes
counts, however much other logic lies between. In the flat run the rule
applied only at gates fed from one net, which made the hold of
``req_valid`` 4.97 ps and of ``cpl_tvalid`` 4.48 ps smaller at SS than
without it, and it left ``pkt_tready`` alone. Sign-off's timer has no such
rule. With the rule off in the writer's session, the model's table equals
the flat block's requirement (274.52 ps).

3. Fix
------

The tool hook for the hand-off views turns the rule off before the model
is written, and both timing sessions of the check source the same hook,
so that the model, the flat block and the wrapper time each gate input on
its own, as sign-off does. The listed rows and the pending row were
removed.

4. Results
----------

The table below compares the views of r3 with those rebuilt by
``make handoff`` from a copy of the r3 ECO results (run h19). Sign-off's
timer read the port slacks of the flat block on the same netlist,
parasitics and constraints at each corner.

===================================================  ==============  ==============
Item                                                 r3              h19
===================================================  ==============  ==============
``pkt_tready`` hold, model minus block, SS/TT/FF     -5.52 / -3.44   -0.08 / -0.06
                                                     / -2.41         / -0.05
``req_valid`` hold in the block, SS                  48.58 ps        53.55 ps
``cpl_tvalid`` hold in the block, SS                 28.21 ps        32.68 ps
Most optimistic input, SS/TT/FF hold                 +0.68 / +0.91   +0.68 / +0.91
                                                     / +0.83         / +0.83
Input hold, block minus sign-off timer, SS           -5.99 to +0.04  -1.22 to +0.04
Input hold, block minus sign-off timer, TT           -3.22 to +0.06  -0.44 to +0.06
Input hold, block minus sign-off timer, FF           -3.21 to +0.15  -0.07 to +0.15
Input hold, model minus sign-off timer, SS           -6.58 to +0.45  -1.23 to +0.45
Input hold, model minus sign-off timer, TT           -3.71 to +0.61  -0.51 to +0.61
Input hold, model minus sign-off timer, FF           -3.26 to +0.84  -0.10 to +0.84
Listed misses                                        2               0
Model check, abstract check, self-test               pass, listed    pass
===================================================  ==============  ==============

No slack fell. In the flat block 585 input hold figures rose at SS, by
0.01 to 0.9 ps but for ``req_valid`` and ``cpl_tvalid``, three input setup
figures rose by up to 0.36 ps, and the outputs did not move. The self-test
failed the damaged model on ``cpl_tdata[0]`` alone (+19.90 ps) and the
damaged abstract on its pin's layer alone.

5. Not checked
--------------

The layout was not rebuilt: the views came from copies of the r3 ECO
results. Input setup against sign-off's timer did not change, and outputs
were not compared with it. A top that is timed by the router's own timer
with its default rule would see about 5 ps less hold margin on
``req_valid`` and ``cpl_tvalid`` in a flat run than with this model.
