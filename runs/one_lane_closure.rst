One-lane closure
================

1. Runs
-------

The change to one lane was laid out several times while the RTL and the
flow moved. Each run below went from synthesis through routing and the
ECO stage with the flow's own settings, and the run names are those of
the run table. Slack is in ps, setup at SS and hold at FF, from the
flow's final report unless the row says sign-off.

======================  =================================  ======  ======  ===========================================
Run                     Change under test                  Setup   Hold    Result
======================  =================================  ======  ======  ===========================================
l1 (240d46c)            ``LANES`` = 1, four-lane outline   +10.4   +5.7    sign-off slack met in both modes (hold FF
                        derived anew, 20 ps input guard                    +13.5); nothing failed under the pending
                                                                           row of the four-lane hold miss
ln (a638336)            RTL fixes of the start-up, the     -5.5    +13.1   ECO repaired setup to 0.0; sign-off read
                        read pipeline and the 17-bit                       +6.1 and +13.6
                        position; input guard removed
t16 (6850fba)           floorplan for one lane             -7.1    +9.7    ECO to +0.1; completion inputs worst
t8 (6850fba)            as t16, hold margin 8 ps           -7.9    +8.4    not kept: 1,600 fewer hold buffers, no
                                                                           gain in setup
lt (223163b)            late read serves the head's beat   +7.2    +14.4   completion inputs still worst
fz (79af528)            frozen outline, repair margins     +20.1   +13.0   ECO had nothing to repair
                        of 15 and 20 ps after the tree
                        and on global routes
======================  =================================  ======  ======  ===========================================

2. Completion inputs
--------------------

From t16 on, the only setup misses were the completion inputs into the
input and skid registers of ``u_cpl_in``, 7.1 ps at worst:

::

  u_cpl_in.main_data[356]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1044.75 1051.86   -7.11 (VIOLATED)
  u_cpl_in.skid_data[307]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1031.29 1037.45   -6.15 (VIOLATED)

Their clocks were within 13 ps of the mean arrival, so useful skew had
nothing to give. The paths carried up to five hold buffers, placed after
the tree and on global routes against estimated wires that read their
hold 15 to 25 ps tighter than the extracted layout. The repairs now keep
15 ps of setup in hand after the tree and 20 ps on global routes, so that
hold buffers stop short of the inputs' setup (``runs/input_setup.rst``).
On fz the final report gives +20.1 ps of setup at SS and +13.0 ps of hold
at FF, and the ECO stage found nothing to repair.

3. Cell count
-------------

The placed count of the sizing rule, taken after placement without taps
and macros, is 77,021 at one lane (within 2% of 78,000). The routed fz
layout holds 88,825 cells, of which 11,495 are hold buffers. A hold margin of 8 ps
instead of 16 ps (t8) saved 1,600 of them and no setup, so the margin was
kept.

4. Not checked
--------------

Power, IR drop, DRC and LVS of these layouts were judged only in the
whole run that follows the freeze (``runs/signoff_fourth.rst``). The
clocks check of t16 did not finish.
