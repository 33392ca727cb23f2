Floorplan for one lane
======================

Commit 7466e7d set ``LANES`` to 1. The outline and the band between the
RAM rows were derived at four lanes, so the floorplan was derived again
from the one-lane synthesis and the band was laid out again from its
placement pictures, its global route congestion and its worst paths.
Every run below was built by ``make grt`` or ``make final`` with six
threads from the committed files. The placements were read from the
flow's pictures and from a map that colours each register by its unit,
drawn for this study and not kept.

1. Outline
----------

Synthesis gives 66,163 standard cells, 16,589 of them registers, and the 20
macros. The floorplan
counts 9,968.8 um2 of cells and 22,880.3 um2 of macros, and derives the
outline at 58% and 1.5:1::

    [INFO FLW-0910] cells 9968.8 um2, macros 22880.3 um2, core 194.29 x 291.60 um, die 198.61 x 295.92 um

The table below gives the outline against the four-lane one.

======================  ==========================  ==========================
Item                    Four lanes (b87b2b6)        One lane (7466e7d)
======================  ==========================  ==========================
Die                     209.034 x 311.580 um        198.612 x 295.920 um
Die area                65,131 um2                  58,773 um2
Core                    204.7 x 307.3 um            194.3 x 291.6 um
Starting utilization    58.0%                       58.0%
RAM row, needed         181.8 um                    181.8 um
RAM row, available      204.7 um                    194.3 um
Gap between pairs       7.6 um                      4.2 um
Band height             139.3 um                    123.6 um
======================  ==========================  ==========================

The two RAM rows still fit, with four pairs of 2 x 16.72 + 12 um in the
194.3 um width. The gaps between the backs of neighbouring pairs shrink
to 4.2 um, which leaves rows 1.2 um wide beside the 1.5 um keep-outs.

2. Findings on the first layout
-------------------------------

Run fp1 took the one-lane outline with the four-lane layout scripts. It
met setup at global route (+5.3 ps) without overflow, but the pictures
showed three faults of the band.

* The regfiles stood two high with a 21.6 um gap, a quarter of the way
  into the band. The writer grew around them, and its west to east wires
  to the far RAM channels, with the regfiles' read data to the
  scheduler, all passed through the gap. The ends of the gap held 47 of
  the 66 entries of the congestion report (x = 50 to 62 um, y = 144 to
  152 um), with up to three tracks over the reserve on one edge.
* The completion bus was placed as one ordered group and packed into y =
  90 to 146 um of the 115 um west edge, with the requests and tags at y =
  146 to 160 um. The request intake lay north of its pins, beside the
  tracker, and the completion input register spread up the band away from
  its pins.
* The packet bus on the east edge packed into y = 108 to 189 um in the
  same way.

The worst setup paths at global route were completion inputs into
``u_cpl_in`` (+5.3 ps), whose budget holds four hold buffers of the input
allowance. The worst hold path at FF was ``cpl_tvalid`` into
``u_cpl_in.main_keep[18]`` (+1.6 ps with the 20 ps input allowance).

3. Changes
----------

Run fp2 places the four regfiles in one row across the middle of the
band, as two back-to-back pairs with 16 um between them, centred at 22.5%
of the core width so that the row stays in the west third. The block is
16.8 um high instead of 55.2 um, and the writer's wires pass above and
below it. The gcell edges over the reserve fell from 73 to 9, and the
congestion report from 66 entries to 20::

    fp1  [INFO GRT-9010] 73 gcell edges exceed the adjusted capacity by 74 tracks; all have free tracks.
    fp2  [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.

Run fp3 places each data bus in byte order at an even pitch on M4 and M6,
every byte with its keep bit, and its control and user pins in the
middle, where the skid buffer's enable tree starts. The requests and tags
take the north 16 um of the west edge, next to the request intake. The
completion input register and the packet output register now stand in
one column along their edges, and setup after placement rose from +14.5
to +17.4 ps.

4. Results
----------

The table below gives the flow's figures of each run in ps, setup at SS
and hold at FF with the 20 ps input allowance. Area is cell and macro
area in um2, and cells are standard cells without taps and fillers.

=====  ==============  ======  ====  ======  ==========  ===  ======  ======
Run    Stage           WNS     TNS   Hold    Overflow    DRC  Area    Cells
=====  ==============  ======  ====  ======  ==========  ===  ======  ======
fp1    placement       +14.1   0     -       -           -    35,190  77,021
fp1    global route    +5.3    0     +1.6    0 (74)      -    36,455  90,480
fp2    placement       +14.5   0     -       -           -    35,200  77,479
fp2    global route    +5.1    0     +15.0   0 (9)       -    36,411  90,558
fp3    placement       +17.4   0     -       -           -    35,211  77,292
fp3    global route    +5.0    0     -11.2   0 (10)      -    36,358  89,736
fp3    final           +6.7    0     -1.5    -           0    36,358  89,736
=====  ==============  ======  ====  ======  ==========  ===  ======  ======

The hold figures of fp3 are inputs into ``u_cpl_in.main_data`` from
``cpl_tvalid``, whose registers took their clock 47 ps after the mean
arrival at FF at global route. Both lie inside the input allowance, so the flow
counts them as met. The detailed router cleared its markers in 18 s::

    [INFO DRT-0199]   Number of violations = 4835.
    [INFO DRT-0199]   Number of violations = 993.
    [INFO DRT-0199]   Number of violations = 373.
    [INFO DRT-0199]   Number of violations = 151.
    [INFO DRT-0199]   Number of violations = 121.
    [INFO DRT-0199]   Number of violations = 0.

``make flow-check`` passed on the placed and the final DEF (utilization
62.1% after placement), and ``make check-cells`` passed on all eight
netlists, with 7.95% SLVT in the final one.

5. Sign-off checks of the routed layout
---------------------------------------

``make routed`` ran sign-off's routed checks on the final layout of fp3
in their own folder. The table below gives its slack in ps, worst over
the endpoints of each mode and corner.

======  =========  =========  =========  =========  =========  =========
Mode    Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
======  =========  =========  =========  =========  =========  =========
func    +6.1       +110.0     +162.7     +30.5      +22.8      +12.2
shift   +180.0     +448.4     +591.8     +30.5      +22.8      +12.2
======  =========  =========  =========  =========  =========  =========

The worst hold end at FF is the scan input of a read register bit
(``u_xbar.g_column[15].column[5]``, from ``u_pkt_out.pkt_tdata[1]``), and no
completion input is among the worst, so the input hold miss of the
four-lane layout is gone here. The checks of placement, grid, routing,
macros, corners, sdc, constrained and exceptions passed, in 36 minutes
with four jobs. The slack check failed on the pending list alone, whose
row for the input hold miss no longer fails::

    FAIL  slack        36 of 37 items passed, 580 s
            fail pending/hold/*: nothing fails under the pending row txg:slack:hold/*: remove the row

    SIGNOFF FAIL txg (not signed off): 10 passed; failed: slack; not applicable: antenna; not run: bench, ...

6. Open items
-------------

* The cell count at the end is 89,736 against the plan's 78,000. The
  placement has 77,292, and the hold repairs after it add 12,367 buffers.
  Of these, 5,372 feed a logic gate and the rest a register or macro pin
  directly, 2,113 of them in ``u_pkt_out`` and 1,622 in ``u_sched``.
* The pending rows ``txg:slack:hold/*`` and ``placed_cells`` describe the
  four-lane layout. The first must go for the slack check to pass on this
  layout, and the second needs the one-lane figure.
* The rows of 1.2 um between the backs of RAM pairs hold endcaps, ring
  registers and repair buffers of the write-data nets, and 7 of the 15
  congestion entries of fp3 lie there, one track over the reserve each.
  A keep-out over them was not tried.
* The placer leaves an empty patch of about 14 x 12 um east of the
  regfile row, which costs nothing at this utilization.
* Static IR drop was not run on the moved regfiles. Their own mesh and
  its joins to the M8 straps are unchanged.
* The whole sign-off run was not made, nor ``make early``, the
  equivalence proof or the scan shift simulation of this layout.
