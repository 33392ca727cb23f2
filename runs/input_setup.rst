Setup at the completion inputs
==============================

1. Miss
-------

The one-lane layout of 6850fba met every setup path at SS except the
completion inputs. The flow's final report read::

    u_cpl_in.main_data[356]/D   cpl_tdata[356]   -7.11 ps   (TNS -80.1 ps)

and the ECO stage took the layout only to +0.1 ps, so no margin was left
for sign-off. The worst path carried four hold buffers between the input
buffer and the register, 144 ps of its 260 ps of data delay at SS::

    cpl_tdata[356] (in)           796.49
    input553/Y     (BUFx2)        829.89
    hold22572/Y    (BUFx4)        871.45
    hold22573/Y    (BUFx4)        912.47
    hold22574/Y    (BUFx2)        944.10
    _089640_/Y     (AO22x2)       989.37
    _106271_/Y     (AO22x1)      1021.65
    hold34023/Y    (BUFx2)       1051.86   required 1044.75   slack -7.11

2. Diagnosis
------------

The final layout was timed again one corner a session, as sign-off
times it. The table below gives the clock arrivals in ps. The reference
register is the one that the port budgets count from in the flow's
session with both corners loaded.

========================================  ==============  ==============
Clock pin                                 SS early, late  FF early, late
========================================  ==============  ==============
mean of all registers                     405.0           213.2
reference, ``u_sched.g_next[1]`` (gated)  372.6, 437.4    196.7, 229.8
``u_cpl_in.main_data[356]``               371.5, 429.1    200.7, 231.3
``u_cpl_in.skid_data[307]``               371.1, 428.7    201.0, 231.8
========================================  ==============  ==============

The 1,178 registers of ``u_cpl_in`` lie within 13 ps of the mean at
both corners (midpoints 392.7 to 407.2 ps at SS, 202.3 to 222.1 ps at
FF), and the reference lies on the mean. The 66 ps between the
reference's late clock and the capture's early clock at SS is therefore
almost all derate on two unshared tree paths of 400 ps, which an input
delay with a reference pin gets no pessimism credit for. The 5 ps by
which the capture registers lie before the mean at SS is the rest. Delaying the port registers' leaves
would gain setup only by giving up FF hold, which the flow already
repairs to its limit on these paths, so it was not tried.

The hold buffers were the part that could be won back. At FF the
extracted layout left the completion registers 16 to 55 ps of hold
(``main_data[356]`` 44.3 ps, worst path through ``cpl_tvalid``), where
the repairs had stopped at their 16 ps margin. The same endpoint read
+1.1 ps after the tree, +3.2 ps on global routes and +26.6 ps when
extracted (``skid_data[355]``). The estimates of both steps read these
paths' hold 15 to 25 ps tighter than the final layout, and their setup
5 to 11 ps looser. The repairs let hold buffers take setup down to the
5 ps margin, so that the extracted layout ended 7 ps short. The tree
step put 8,469 hold buffers in, and global route 4,283 more (3,738 in the
repair of the step and 694 after the constraints were read again).

3. Fix
------

A first trial took out again the 962 hold buffers that global route had
put on the ``cpl_tdata`` and ``cpl_tkeep`` cones. Setup did not move
(-7.1 ps, now through ``cpl_tvalid`` and its select buffers) and
``skid_data[124]`` missed hold by 4.0 ps, so the change was reverted.

The repairs now keep more setup in hand than the estimates lose: 15 ps
after the tree and 20 ps on global routes, where the steps set their own
margin. Hold repair then stops short of setup on the input paths, and
the tree and the route repair on better wires take the rest. No hold
miss was left at any step.

4. Results
----------

The table below gives the flow's figures (both corners in one session)
in ps, setup at SS and hold at FF.

=========================  ==================  ==============  ==============
Figure                     6850fba             32203f6         b52ab50
=========================  ==================  ==============  ==============
tree, setup, hold          +5.3, +1.1          +5.3, +1.1      +15.8, +0.9
global route, setup, hold  -2.2, +1.0          +11.5, +1.1     +13.3, +2.1
final, setup (TNS), hold   -7.1 (-80.1), +9.7  +5.4 (0), +4.6  +6.2 (0), +3.8
ECO stage, setup, hold     +0.1, +9.8          +5.4, +4.6      +6.2, +3.8
hold buffers, final        12,752              not counted     12,648
cell area (um2)            36,381              36,380          36,418
=========================  ==================  ==============  ==============

The 6850fba column is the layout of main that the change starts from. The
other two are ``make final eco`` with four threads, from the placement of
that layout. Global route kept free tracks on every edge, and the router
left no violation. The worst setup path of b52ab50 is ``cpl_tkeep[44]``
to ``u_cpl_in.skid_keep[44]`` (+6.2 ps), which still carries five hold
buffers, and its worst hold path is ``cpl_tdata[210]`` to
``u_cpl_in.skid_data[210]`` (+3.8 ps).

5. Sign-off
-----------

``signoff run signoff/txg.toml --only lock,design,slack,clocks,electrical
-j 3`` ran on the ECO stage's output of b52ab50::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 15 s
    PASS  electrical   13 of 13 items passed, 442 s
    PASS  slack        36 of 36 items passed, 443 s

The table below compares sign-off's worst slack in the functional mode,
in ps, with its run on the ECO stage's output of 6850fba (slack only).

=========  ===============================  ===============================
Check      6850fba                          b52ab50
=========  ===============================  ===============================
setup, SS  +3.8 (``cpl_tdata[334]``)        +10.6 (``cpl_tkeep[44]``)
hold, FF   +11.1 (``cpl_tvalid``)           +5.6 (``cpl_tvalid``)
hold, SS   not read                         +25.0
=========  ===============================  ===============================

Sign-off times each corner alone, and a session with SS alone picked
another reference register on 6850fba (``u_xbar.g_column[3].column[101]``)
than the flow's session with both corners. Sign-off reads setup 4 ps
better than the flow's report.

6. Open
-------

The aim of 10 ps of setup at SS in the flow's final report is not met:
+6.2 ps is the best figure, though sign-off reads +10.6 ps. The clocks
check ran for 25 minutes without a result and was stopped, so it is unjudged. The margins are set inside the hook scripts,
not beside the other repair settings, and the hold left at FF in the
flow's report fell from +9.7 to +3.8 ps.
