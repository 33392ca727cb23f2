Release 1.1 run
===============

1. Run
------

Release 1.1 is commit cddbf1e. It keeps the RTL, the outline, the
constraints and the targets of release 1.0 (commit 3946fa6) and changes the
layout flow: the scan chains are ordered by leaf clock net after the tree,
hold repair pads only the ends under its margin and a trim takes out the
hold buffers beyond it, no buffers are kept from timing-driven global
placement, the tree's cells are locked once it is built, and the ECO stage
repairs slew and keeps 12 ps of hold (``runs/area_recovery.rst``). The
limits now take power and static IR drop at SS and hold the frozen outline
as a goal.

The figures were recorded first. ``signoff run --record`` with the bench,
size, placement, routing, power, slack, constrained and exceptions checks
ran on the build of dcf2cf5 (run r6), and its ``runs/signoff.csv`` is
committed in cddbf1e, which changes nothing else.
``make signoff SIGNOFF_JOBS=10 FLOW_THREADS=8`` without ``--record`` then
ran from a clean clone of cddbf1e with an empty build folder and the lock
folder beside it (run r7). It built the libraries, the synthesis, the
layout and the ECO stage, and ran the whole sign-off with the project's
scripts beside it, in 160 minutes. It ended in::

  SIGNOFF PASS txg: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  signoff check-cells: pass
  signoff equiv: pass
  signoff scan-shift: pass
  signoff xcheck: pass
  signoff proofs: pass
  signoff clock-report: pass
  signoff handoff: pass
  signoff repair-cells: pass
  signoff shift-power: pass
  signoff power-groups: pass

Its record check compared the figures of r6 with its own and passed (19
of 19). The ECO stage's DEF and netlist and the synthesized netlist of r7
equal those of the build that r6 read.

2. Project checks
-----------------

The project's checks of ``make signoff`` gave the results below in r7.

==================  ======  ==================================================
Check               Result  Figure
==================  ======  ==================================================
``check-cells``     pass    4 netlists, 0 unapproved cells, SLVT 10.80% of
                            80,511 routed cells
``equiv``           pass    ECO netlist equal to the RTL (scan inputs at 0)
``scan-shift``      pass    16 chains, 2,306 shifts, no mismatch, each flop
                            where the order report puts it
``xcheck``          pass    every control output known from the first reset
``proofs``          pass    context write-enable mutant proved equivalent,
                            broken copy fails
``clock-report``    pass    register skew 25.2 ps at SS, insertion 353.1 ps
                            on average
``handoff``         pass    model within 3 ps (inputs) and 7 ps (outputs) at
                            SS, TT and FF beyond the common path credit,
                            abstract within 1 database unit
``repair-cells``    pass    2,575 hold cells, 33 on scan inputs alone, 663
                            leaf crossings
``shift-power``     pass    14.1 mW of standard cells at SS in shift
``power-groups``    pass    34.1 mW of standard cells at SS on the workload,
                            169.5 mW with the macro figures
==================  ======  ==================================================

3. Sign-off checks
------------------

The lines of r7 are listed below.

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 12 s
  PASS  structure    6 of 6 items passed, 34 s
  PASS  design       14 of 14 items passed, 56 s
  PASS  crossings    7 of 7 items passed, 70 s
  PASS  lvs          7 of 7 items passed, 169 s
  PASS  placement    4 of 4 items passed, 560 s
  PASS  grid         7 of 7 items passed, 586 s
  PASS  rtl          6 of 6 items passed, 1626 s
  PASS  electrical   13 of 13 items passed, 1630 s
  PASS  parasitics   3 of 3 items passed, 1631 s
  PASS  slack        36 of 36 items passed, 1633 s
  PASS  corners      17 of 17 items passed, 1634 s
  PASS  equiv        6 of 6 items passed, 3247 s
  PASS  macros       11 of 11 items passed, 3261 s
  PASS  routing      6 of 6 items passed, 3315 s
  PASS  bench        16 of 16 items passed, 3325 s
  PASS  coverage     3 of 3 items passed, 3351 s
  PASS  power        4 of 4 items passed, 3388 s
  PASS  ir           2 of 2 items passed, 3539 s
  PASS  gatesim      24 of 24 items passed, 3816 s
  PASS  drc          3 of 3 items passed, 4000 s
          note: 102998 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 4151 s
  PASS  exceptions   3 of 3 items passed, 4453 s
  PASS  constrained  19 of 19 items passed, 4453 s
  PASS  clocks       16 of 16 items passed, 4453 s
  PASS  sdc          21 of 21 items passed, 4454 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       13 of 13 items passed, 4954 s
  PASS  record       19 of 19 items passed, 0 s
          ir: drop/VDD 1.9489 % (at most 3), 12.3 mV at u_ctx.g_slot[2].u_regfile.u_macro
          ir: drop/VSS 1.3971 % (at most 3), 8.8 mV at clkbuf_macro_11
          slack: hold/func/FF 0.006162 ns, u_sched.rd_row[87] to u_rob.g_ram[10] addr_in[7]
          slack: setup/func/SS 0.029315 ns, u_sched.raw_ctx[138] to u_sched.g_next[3].entry_fits

4. Before and after
-------------------

The table below compares release 1.1 with release 1.0. Cells are routed
standard cells from ``make repair-cells``, power is sign-off's at SS on the
workload (r5s for release 1.0, the same checks at SS on the layout of r5),
shift power is ``make shift-power`` (sh10 on copies of release 1.0's netlist
and parasitics, sh11 on release 1.1's), and the clock figures come from the
project's clock report at SS.

==================================  ==================  ==================
Figure                              1.0 (r5, r5s)       1.1 (r6, r7)
==================================  ==================  ==================
Routed standard cells               90,666              80,511
Placed cells (sizing rule)          79,682              76,630
Hold cells                          10,817              2,575
  on scan inputs only               6,941               33
  on flop D pins                    966                 832
  on logic inputs                   2,422               1,383
  on macro inputs                   337                 99
  on output ports                   151                 228
Rebuffer cells                      9,029               4,829
Load_slew and remap cells           1,433               3,348
Clock tree buffers and gates        919                 865
Standard-cell power, SS             34.95 mW            34.10 mW
  clock tree                        6.55 mW             6.10 mW
  flops                             15.52 mW            15.76 mW
  hold cells                        1.12 mW             0.56 mW
  rebuffer and repair cells         6.57 mW             6.38 mW
  other logic and port buffers      5.19 mW             5.30 mW
Total power with macro figures, SS  170.25 mW           169.46 mW
Shift power, standard cells, SS     14.64 mW            14.13 mW
Setup slack, SS (sign-off)          +28.4 ps            +29.3 ps
Hold slack, all corners (sign-off)  +11.8 ps            +6.2 ps (FF)
Register skew, SS                   23.0 ps             25.2 ps
Mean insertion delay, SS            375.2 ps            353.1 ps
Static IR drop at SS, VDD           1.95% (12.3 mV)     1.95% (12.3 mV)
Static IR drop at SS, VSS           1.54% (9.7 mV)      1.40% (8.8 mV)
SLVT share                          10.36%              10.80%
Wire length (sign-off)              1.025 m             1.026 m
Standard-cell area (sign-off)       13,458.8 um2        12,704.7 um2
==================================  ==================  ==================

The hold slack is lower than in release 1.0 because the margins that paid
for it are lower. The worst end is a RAM address input at FF, which
sign-off reads 6 ps below the ECO stage, and it stays over the aim of
5 ps. The 228 hold cells on output ports serve the packet outputs against
their minimum output delay of 0, on the tree of this layout. The DRC
deck's stock markers rose from 101,836 in 13 rules to 102,998 in 14, all
in rules that stock blocks break too, with no violation judged.

5. Targets of this release
--------------------------

=========================================  ===============  =================================
Target                                     Aim              Release 1.1
=========================================  ===============  =================================
SIGNOFF PASS, every project script passes  yes              yes, 10 of 10
Setup at SS in sign-off                    at least +14 ps  +29.3 ps
Hold at every corner in sign-off           at least +5 ps   +6.2 ps (FF)
Die area (frozen outline)                  at most 58,790   58,789.2 um2
Placed cells (sizing rule)                 about 78,000     76,630
Routed standard cells                      under 86,000     80,511
Scan input hold cells                      under 1,500      33 (663 leaf crossings)
SLVT share                                 at most 32%      10.80%
Unapproved cells                           0                0 in every netlist
Static IR drop at SS                       within 3%        1.95% (12.3 mV) (VDD)
Lane-rule rate, first beat                 100, 14          100.6 and 100.8, 14 (r6)
Standard-cell power at SS                  10% below 1.0    2.4% below (34.10 against 34.95 mW)
=========================================  ===============  =================================

The power aim is missed. The hold and rebuffer cells that went drew little
power: the hold cells fell from 1.12 to 0.56 mW, and the repair after
placement and the tree put 2,041 load_slew buffers where the placement had
kept 8,071 rebuffer cells, so repair power fell only from 6.57 to 6.38 mW.
The large share is the flops that no clock gate shuts. In r6 the 7,945
enable registers with a feedback multiplexer draw 11.2 mW, 1.41 uW each,
against 0.48 uW for each of the 9,367 gated flops, and the writer's 2,697
alone draw 4.0 mW. Gating them is an RTL change (a clock gate wrapper on
each wide enable group, with ``test_mode`` on its test enable), which
release 1.1 does not make: it would change the synthesized netlist, the
equivalence proof and the planted faults' patches of the writer, and
needs a frozen RTL of its own. Only the removal of cells was tried for
this aim.

6. Not run
----------

``signoff run --release`` was not run, because one row stays open in the
pending list: the queue switch loss of 3 cycles after a restart in windows
of one-fragment beats, which the RTL of release 1.0 keeps. CI was not run by
hand on the release commit; the layout, sign-off and project steps of r7
cover its steps, and it runs on landing. The mutant, coverage and fault
figures come from r7 on the unchanged RTL and bench. The shift power is an
estimate of the shift cycles alone, on the flow's parasitics, without
glitches. No timed gate-level simulation was run.
