Late group readiness after a long stall
=======================================

1. Failure
----------

Bench runs at seeds outside the sign-off list failed on the RTL of
08c3efb, the layout that had passed the whole sign-off. Two of them are::

    +test=second +seed=22
    ERROR t=511000 cycle=719: queue 0 beat 0 byte 60 is 00, expected b2 (queue 0 pkt_len 76 bytes 76 fragments 4)
    +test=workload +seed=95
    ERROR t=2698000 cycle=3795: queue 30 beat 0 byte 56 is 40, expected 68 (queue 30 pkt_len 505 bytes 505 fragments 4)

2. Cause and fix
----------------

A late group reads all 16 RAMs in the cycle its window loads, while only
the head fragment may be done. In the second run at seed 22 the read
happened at cycle 559 and a ``pkt_tready`` stall held the group in stage 3
until cycle 714. Meanwhile ``win_ready`` followed the fragments that
finished after the read, so the late walk planned them from the stale
read register and sent their bytes as zeros or old data.

``win_ready`` now holds its loaded value while ``late_busy`` is set and the
late walk has not yet planned the group (commit b87b2b6, six lines in the
scheduler). The added term is one more priority branch on four flops,
beside the pick loop's paths but not on them.

3. Results
----------

Both seeds are now bench runs, so the bench has twelve. The table below
gives the figures before and after the fix.

================================  ===============  ===============
Figure                            08c3efb          b87b2b6
================================  ===============  ===============
second, seed 22                   FAIL             pass
workload, seed 95                 FAIL             pass
Sign-off bench items              14 of 14         16 of 16
bench_beat_rate_pct (seed 1)      100              100
bench_first_beat_cycles           12               12
workload, seed 3 / seed 100       100 / 99.9       100 / 99.9
================================  ===============  ===============

The bench figures come from ``signoff run signoff/txg.toml --only
lock,design,bench``; the seed 3 and seed 100 rates from the same bench
binary run by hand.

CI rebuilt the layout of b87b2b6 from a fresh clone. The flow closed
setup at +12.4 ps at its slow corner, and the routed checks of sign-off
passed but for hold, which one endpoint misses in both modes at every
corner::

    fail hold/func/FF: -0.019565 ns (at least 0), cpl_tdata[492] to u_cpl_in.skid_data[492]$_DFFE_PP_/D; 1 of 40542 endpoints miss, by 0.01956 ns in all
    fail hold/func/SS: -0.012872 ns (at least 0), cpl_tdata[492] to u_cpl_in.skid_data[492]$_DFFE_PP_/D; 1 of 40542 endpoints miss, by 0.01287 ns in all

The layout before the fix met hold by 5.1 ps at FF, so the change moved
the placement enough for the flow's input hold repair to leave this one
input path short. The flow's own final report shows it too, at -41.5 ps
with its 20 ps input allowance. It stands in ``signoff/pending`` with its
figures until an ECO on the routed database adds a delay buffer to it.
With that row, ``signoff run signoff/txg.toml --only lock,design,slack``
on the same layout ends with slack open (30 of 36 items pass) and setup
slack of +10.4 ps at SS. On the same synthesis netlist and layout,
``--only size,gatesim,rtl,structure`` passed: gatesim 24 of 24 (the twelve
bench runs on both netlists), rtl 6 of 6, structure 6 of 6, size 2 of 2.
CI's mutant check with the twelve runs passed with the same four
survivors as before.

4. Not run
----------

The whole sign-off run has not been made on this RTL, so crossings,
power, IR drop, DRC, LVS and the electrical checks of the new layout stand
unjudged by sign-off. The row ``whole_run_after_fix`` of
``signoff/pending`` keeps this open.
