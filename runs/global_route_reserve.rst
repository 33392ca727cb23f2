Global route capacity reserve
=============================

The global route of the tree step's database (run 4 of the macro clock
record) was repeated with different capacity reserves on M2 to M7. The
router counts two kinds of excess: gcell edges with no free track, which
it refuses, and edges that use part of the reserve but still have free
tracks, which it reports and accepts. It also foretells how full the
tightest area of the die will be for the detailed router.

1. Reserves tried
-----------------

The table below gives the first global route of each reserve, before the
repairs of the step.

=============================================  ===========  ==============  ========  ============
Reserve M2, M3, M4, M5, M6, M7                 Edges over   Tracks over     Tightest  Die over
                                               reserve      reserve         area      100%
=============================================  ===========  ==============  ========  ============
0.25 on all (platform)                         1,723        1,886           110%      1.7%
0.20 on all                                    574          606             111%      2.5%
0.30, 0.20, 0.10, 0.15, 0.05, 0.10             95           95              117%      3.3%
0.10 on all                                    57           57              not read  not read
0.35, 0.30, 0.25, 0.25, 0.20, 0.20 (chosen)    1,707        1,854           108%      1.5%
=============================================  ===========  ==============  ========  ============

The whole step with the platform's reserve, on the tree of the pair
buffers (run 2 of the macro clock record), ended with 1,879 tracks over
the reserve after its repairs. No reserve left an edge short of tracks. The last 20 to 60 edges over
the reserve stayed at every setting, padding the cells under them did not
move them, and they lie at the M5 straps in the lane band
(x = 142 to 170 um, y = 130 to 170 um), where the via stacks down from M8
take M6 and M7 tracks. A smaller reserve only moved wires into the
crowded lane band, so the chosen one keeps the most on the lower layers,
which carry the pin access, and the least on M6 and M7.

The router's routability check on the placed database gave::

    [INFO GRT-9041] The design will route. The tightest area, (161.9, 169.9) (164.2, 172.1) um,
    asks for 108% of what detailed routing fills with ease; 1% of the die asks for over 100%,
    and what passes 115% adds up to 0 tracks.

2. Result
---------

With the chosen reserve, the step's last route, after hold and setup
repair, ended with::

    [INFO GRT-9010] 1574 gcell edges exceed the adjusted capacity by 1653 tracks; all have free tracks.

The flow takes this as a route without overflow: the router refuses an
edge without a free track, and the tool settings check the log for it.
Detailed routing then ended with no violation after five iterations in
18 seconds, which bears the choice out. The edges over the reserve are
listed in the step's congestion report and were not examined one by one.
