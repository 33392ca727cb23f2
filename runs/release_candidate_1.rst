First release candidate
=======================

This record keeps the runs of the first release candidate, commit
f2b5951. Release 1.0 is described in ``runs/release_1_0.rst``.

1. Run
------

The candidate is commit f2b5951, the frozen RTL of 223163b with the flow
of the one-lane closure. ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=5 FLOW_THREADS=8`` ran from a clean clone of that commit,
with an empty build folder, from 23:20 UTC. It built the libraries, the
synthesis, the layout and the ECO stage, and then ran the whole sign-off
and the project's seven checks side by side. Later commits change
documents, records and the pending list only.

The run had not ended when this record was written, 1 hour 45 minutes in,
because the design rule check still had most of its windows to run. The
verdict line, the power and IR figures, and ``runs/signoff.csv`` are
therefore missing. ``signoff run --release`` was not run, because the
pending list still holds open rows, and the release bars allow none.

2. Project checks
-----------------

Every project check of ``make signoff`` passed on the release layout.

=================  ======  ==================================================
Check              Result  Figure
=================  ======  ==================================================
``check-cells``    pass    4 netlists, 0 unapproved cells, SLVT 11.70% of
                           87,960 routed cells
``equiv``          pass    ECO netlist equal to the RTL (scan inputs at 0)
``scan-shift``     pass    16 chains, 1,102 to 1,103 flops on ``clk``, 86 on
                           ``ring_clk``
``xcheck``         pass    every control output known from the first reset
``proofs``         pass    context write-enable mutant proved equivalent,
                           broken copy fails
``clock-report``   pass    register skew 23.6 ps at SS, port registers within
                           12.3 ps of the mean
``handoff``        pass    timing model within tolerance at SS, TT and FF,
                           abstract equal to the DEF
=================  ======  ==================================================

3. Sign-off checks
------------------

The checks below had ended when this record was written, each with the
line that the run printed.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 17 s
  PASS  design       14 of 14 items passed, 19 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    6 of 6 items passed, 49 s
  PASS  equiv        6 of 6 items passed, 154 s
  PASS  lvs          7 of 7 items passed, 314 s
  PASS  grid         7 of 7 items passed, 392 s
  PASS  placement    4 of 4 items passed, 1924 s
  PASS  crossings    7 of 7 items passed, 2056 s
  PASS  parasitics   3 of 3 items passed, 4230 s
  PASS  electrical   13 of 13 items passed, 4231 s
  PASS  slack        36 of 36 items passed, 4234 s
  PASS  corners      17 of 17 items passed, 4235 s
  PASS  bench        16 of 16 items passed, 4430 s
  PASS  macros       11 of 11 items passed, 5235 s
  PASS  rtl          6 of 6 items passed, 5307 s

Not ended: drc (21 of 120 windows judged, no marker in them), routing,
power, ir, clocks, sdc, constrained, exceptions, coverage, mutants,
gatesim, faults, goals and record. Coverage and mutants passed in CI on
the same commit (below).

The bench printed ``FIGURE lane_rule_rate_pct 99.9`` for the workload run
at seed 1 and 100.4 at seed 95, so the goal of at least 100 will fail. The
same run in the project's simulator gives 100.2, because the two
simulators draw different stimulus. The loss is the restart after
back-pressure, and the miss now stands in the pending list with its
cause. The first-beat figure is 12 cycles, and the lanes run prints
``lanes_first_beat_cycles 15`` for a four-piece first beat whose head
fragment completes last (listed).

4. Continuous integration
-------------------------

``bash .ci/run`` on a fresh clone of f2b5951, with an empty home folder,
passed all 20 steps in 84 minutes while the release run went on beside it:
the layout through the ECO stage, the cell, floorplan and early checks,
sign-off's routed-layout checks, equivalence, scan shift, four-state and
hand-off checks with their self-tests, and sign-off's bench, coverage and
mutant checks.

5. Layout figures
-----------------

The flow's final report of the release layout gives the figures below.

=============================  ==========================
Item                           Value
=============================  ==========================
Setup WNS at SS                +19.2 ps (TNS 0)
Hold WNS at FF                 +13.0 ps
ECO stage                      nothing to repair
Global route overflow          none
Router violations              0
Die                            198.666 x 295.920 um
Utilization, routed            64.1%
Standard cells, routed         87,960
=============================  ==========================

6. Second run of the candidate
------------------------------

The same layout was judged again by ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=6`` from a clean clone of commit 364582f, which changes only
documents, records and the pending list after f2b5951. Every project check
passed, and every sign-off check passed except the goals, which read::

  OPEN  goals        1 of 2 items passed, 0 s
        fail bench_lane_rule_rate_pct: 99.9 (at least 100)

The design rule check judged its 120 windows with no marker beyond the
stock rules (101,629 stock markers in 14 rules). The static IR drop was
1.61% (11.3 mV) on VDD and 1.84% (12.9 mV) on VSS. Five mutants survived
(21, 26, 27, 100 and 102), above the bars. The run was stopped after 115
minutes, while the planted faults were being built, because the RTL had
been changed for the throughput goal, so that check and the record have no
result for this candidate.
