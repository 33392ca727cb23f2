Second release candidate
========================

This record keeps the run of the second release candidate, commit
baa4d55. Release 1.0 is described in ``runs/release_1_0.rst``.

1. Run
------

The candidate is commit baa4d55: the RTL frozen at faa2e0b (one lane, the
context prefetch and the fourth output buffer slot) with the flow that
places each input's port buffer beside its pin. ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=6 FLOW_THREADS=8`` ran from a clean clone
of that commit with an empty build folder (run r3). It built the libraries,
the synthesis, the layout and the ECO stage, and ran the whole sign-off and
the project's seven checks side by side, in 125 minutes. It ended in::

  SIGNOFF FAIL txg (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record
  signoff handoff: FAIL

Every other sign-off check and six of the seven project checks passed.
``signoff run --release`` was not run, because the pending list holds
open rows.

The run of commit 12ef33c (run r2), the same RTL and bench on the layout
before the port buffer change, had gone the same way on every check that
does not read the layout, and its hand-off model check had failed on
inputs whose port buffers lay far from their pins. That failure and its
fix are in ``runs/handoff_port_buffers.rst``.

2. Planted faults
-----------------

The fault check could not plant one fault, so it failed::

  error done_before_write: patch exited with 1: 1 out of 1 hunk FAILED

Its patch had been written before the writer gained the output for the
context prefetch, and no longer applied. The other faults were not judged
in r3, since their builds were stopped once that check could no longer
pass, and the machine's disk then ran full while sign-off copied the
project for them. The patch was rebased in commit 35adc2c. In the
project's simulator, each of the 13 patches, applied to the RTL of the
release, makes its named bench run fail. A fault run of its own,
``signoff run signoff/txg.toml --only faults`` on a clean clone of the
later commit 35adc2c (run f1, 76 minutes), then ended in::

  PASS  faults       13 of 13 items passed, 4547 s

On the rebased patch the ``review`` run, which the fault names, failed with
3 errors in sign-off's simulator. No whole run has judged it. In the
run of 12ef33c (r2), on the same RTL and bench, the other 12 faults each
failed their named bench run in sign-off's simulator::

  ERROR faults       12 of 13 items passed, 4791 s
          error done_before_write: patch exited with 1: 1 out of 1 hunk FAILED

3. Project checks
-----------------

The project's checks of ``make signoff`` gave the results below on the
release layout.

=================  ======  ==================================================
Check              Result  Figure
=================  ======  ==================================================
``check-cells``    pass    4 netlists, 0 unapproved cells, SLVT 10.36% of
                           90,666 routed cells
``equiv``          pass    ECO netlist equal to the RTL (scan inputs at 0)
``scan-shift``     pass    16 chains, 1,148 to 1,149 flops on ``clk``, 86 on
                           ``ring_clk``
``xcheck``         pass    every control output known from the first reset
``proofs``         pass    context write-enable mutant proved equivalent,
                           broken copy fails
``clock-report``   pass    register skew 23.0 ps at SS, port registers within
                           10.6 ps of the mean
``handoff``        fail    ``pkt_tready`` hold 5.5 ps pessimistic at SS and
                           3.4 ps at TT, against 3 ps
=================  ======  ==================================================

The hand-off miss is listed, with its figure, in the pending list. The
model check now carries it as a listed miss within a bound (commit
827b9d5). ``make handoff`` and ``make handoff-selftest`` of the later
commit, run on the build of r3 without rebuilding its views, then
passed::

  SS LISTED MISS pkt_tready: hold slack 53.20 ps in the model, 58.71 ps in the block (-5.52, allowed -3.00 to 3.00, listed to -6.00)
  SS model check: pass with listed misses (tolerance 3.0 ps at inputs, 7.0 ps at outputs)
  TT model check: pass with listed misses (tolerance 3.0 ps at inputs, 7.0 ps at outputs)
  FF model check: pass (tolerance 3.0 ps at inputs, 7.0 ps at outputs)
  abstract check: pass (tolerance 1 database units)

4. Sign-off checks
------------------

The lines of r3 are listed below.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 20 s
  PASS  design       14 of 14 items passed, 21 s
  PASS  structure    6 of 6 items passed, 59 s
  PASS  equiv        6 of 6 items passed, 1947 s
  PASS  placement    4 of 4 items passed, 1985 s
  PASS  lvs          7 of 7 items passed, 2024 s
  PASS  grid         7 of 7 items passed, 2089 s
  PASS  rtl          6 of 6 items passed, 3934 s
  PASS  electrical   13 of 13 items passed, 3972 s
  PASS  parasitics   3 of 3 items passed, 3974 s
  PASS  slack        36 of 36 items passed, 3981 s
  PASS  corners      17 of 17 items passed, 3981 s
  PASS  coverage     3 of 3 items passed, 3984 s
  PASS  crossings    7 of 7 items passed, 4011 s
  PASS  bench        16 of 16 items passed, 4339 s
  PASS  macros       11 of 11 items passed, 5432 s
  PASS  routing      6 of 6 items passed, 5528 s
  PASS  power        4 of 4 items passed, 5703 s
  PASS  ir           2 of 2 items passed, 6134 s
  PASS  gatesim      24 of 24 items passed, 6172 s
  PASS  drc          3 of 3 items passed, 6533 s
          note: 101836 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 6689 s
  PASS  exceptions   3 of 3 items passed, 6933 s
  PASS  clocks       16 of 16 items passed, 6934 s
  PASS  constrained  19 of 19 items passed, 6934 s
  PASS  sdc          21 of 21 items passed, 6936 s
  PASS  goals        2 of 2 items passed, 0 s
  ERROR faults       0 of 10 items passed, 334 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared

The goal ``bench_lane_rule_rate_pct`` reads 100.6 (seed 1) and 100.8 (seed
95) in sign-off's bench, and the four-piece first beat whose head fragment
completes last leaves after 14 cycles (``bench_lanes_first_beat_cycles``).
The mutant check caught 26 of 30 and 19 of 20, with survivors 21, 25, 26,
27 and 101.

5. Results
----------

The table below compares the release run with the second run of the first
candidate (``runs/release_candidate_1.rst``), on the layout of f2b5951.

==================================  ==================  ==================
Figure                              f2b5951             r3 (baa4d55)
==================================  ==================  ==================
Lane-rule rate, sign-off bench      99.9                100.6
Four-piece late-head first beat     15 cycles           14 cycles
Setup slack, SS (sign-off)          met                 +28.4 ps
Hold slack, FF (sign-off)           met                 +11.8 ps
Routed cells                        87,960              90,666
Synthesized cells                   65,929              68,590
Static IR drop, VDD                 1.61%               1.58%
Power at TT, workload               not recorded        178.2 mW
Coverage, lines and branches        99.8%, 99.7%        99.8%, 99.7%
Mutants caught                      27/30, 18/20        26/30, 19/20
Hand-off model check                pass                listed miss
==================================  ==================  ==================

The power and IR figures rest on the kit's typical-only macro views, with
the specification's 2.5 mW per RAM and 0.4 mW per regfile added, so they
are estimates. The clock is 375.0 ps late at SS on average, with 23.1 ps
of skew.

6. Not run
----------

CI (``bash .ci/run``) was not run by hand on the release commit. Its
layout, sign-off and project steps are those of the release run, and the
self-tests of the project checks passed on builds of 12ef33c and baa4d55.
Power and IR drop in mode ``shift`` were not analysed. The bench was not
run at seeds other than its own inside sign-off.
