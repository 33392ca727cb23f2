Release 1.0 run
===============

1. Run
------

Release 1.0 is commit 3946fa6: the RTL frozen at faa2e0b (one lane, the
context prefetch and the fourth output buffer slot), the frozen outline and
the flow with its input port buffers and its ECO stage, as in the second
candidate (``runs/release_candidate_2.rst``). Since that candidate the
bench times each beat of the one-lane cases from its own completions, holds
every fill-and-drain window to the restart allowance of three cycles, and
the rebased fault patch plants ``done_before_write`` again. The timing model
and both sides of its check time each gate input on its own
(``runs/handoff_model_pkt_tready.rst``). The RTL, the constraints and the
layout flow are those of the candidate.

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10 FLOW_THREADS=8`` ran
from a clean clone of that commit with an empty build folder (run r5). It
built the libraries, the synthesis, the layout and the ECO stage, and ran
the whole sign-off and the project's seven checks side by side, in
190 minutes. It ended in::

  SIGNOFF PASS txg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  signoff check-cells: pass
  signoff equiv: pass
  signoff scan-shift: pass
  signoff xcheck: pass
  signoff proofs: pass
  signoff clock-report: pass
  signoff handoff: pass

The same command with ``SIGNOFF_JOBS=6`` ran from a clean clone of commit
fde2cd6 (run r4), which lacks the hand-off fix and the restart check, and
ended in::

  SIGNOFF PASS txg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Its clone had no lock folder beside it, so its lock check had nothing to
compare. ``signoff lock`` in that clone, with the folder in place, then
passed. All seven project checks passed in r4, the hand-off model check by
its listed miss on ``pkt_tready`` (5.52 ps at SS, 3.44 ps at TT), and the
fault check passed 13 of 13, the rebased ``done_before_write`` included.

Runs r3, r4 and r5 built the same layout: the ECO stage's DEF and netlist
and the synthesized netlist have equal content in all three builds, so the
layout figures of the second candidate hold for release 1.0.

2. Project checks
-----------------

The project's checks of ``make signoff`` gave the results below in r5.

=================  ======  ==================================================
Check              Result  Figure
=================  ======  ==================================================
``check-cells``    pass    4 netlists, 0 unapproved cells, SLVT 10.36% of
                           90,666 routed cells
``equiv``          pass    ECO netlist equal to the RTL (scan inputs at 0)
``scan-shift``     pass    16 chains, 2,306 shifts, no mismatch
``xcheck``         pass    every control output known from the first reset
``proofs``         pass    context write-enable mutant proved equivalent,
                           broken copy fails
``clock-report``   pass    register skew 23.0 ps at SS, insertion 375.2 ps
                           on average
``handoff``        pass    model within 3 ps (inputs) and 7 ps (outputs) at
                           SS, TT and FF, abstract within 1 database unit
=================  ======  ==================================================

The hand-off model check read every port within its tolerance with an
empty list of misses::

  SS hold: 1448 ports, largest difference -21.39 ps at ring_out_data[20] (block 200.96, model 179.57, crpr 21.38), most optimistic +0.68 ps at scan_in[14]
  SS model check: pass (tolerance 3.0 ps at inputs, 7.0 ps at outputs)
  TT model check: pass (tolerance 3.0 ps at inputs, 7.0 ps at outputs)
  FF model check: pass (tolerance 3.0 ps at inputs, 7.0 ps at outputs)
  abstract check: pass (tolerance 1 database units)

The largest differences are the common path credit, which the model cannot
carry.

3. Sign-off checks
------------------

The lines of r5 are listed below.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 18 s
  PASS  design       14 of 14 items passed, 20 s
  PASS  structure    6 of 6 items passed, 55 s
  PASS  grid         7 of 7 items passed, 103 s
  PASS  lvs          7 of 7 items passed, 333 s
  PASS  equiv        6 of 6 items passed, 1801 s
  PASS  crossings    7 of 7 items passed, 1812 s
  PASS  placement    4 of 4 items passed, 2466 s
  PASS  rtl          6 of 6 items passed, 2715 s
  PASS  parasitics   3 of 3 items passed, 2794 s
  PASS  electrical   13 of 13 items passed, 2794 s
  PASS  slack        36 of 36 items passed, 2798 s
  PASS  corners      17 of 17 items passed, 2798 s
  PASS  macros       11 of 11 items passed, 3674 s
  PASS  bench        16 of 16 items passed, 3709 s
  PASS  coverage     3 of 3 items passed, 3851 s
  PASS  gatesim      24 of 24 items passed, 4140 s
  PASS  routing      6 of 6 items passed, 4200 s
  PASS  exceptions   3 of 3 items passed, 4239 s
  PASS  constrained  19 of 19 items passed, 4240 s
  PASS  clocks       16 of 16 items passed, 4240 s
  PASS  sdc          21 of 21 items passed, 4241 s
  PASS  drc          3 of 3 items passed, 4427 s
          note: 101836 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 4551 s
  PASS  power        4 of 4 items passed, 5682 s
  PASS  ir           2 of 2 items passed, 5816 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       13 of 13 items passed, 5342 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared

4. Results
----------

The table below compares the release run with the second candidate.

==================================  ==================  ==================
Figure                              r3 (baa4d55)        r5 (3946fa6)
==================================  ==================  ==================
Setup slack, SS (sign-off)          +28.4 ps            +28.4 ps
Hold slack, FF (sign-off)           +11.8 ps            +11.8 ps
Lane-rule rate, sign-off bench      100.6, 100.8        100.6, 100.8
Four-piece late-head first beat     14 cycles           14 cycles
Routed cells                        90,666              90,666
Static IR drop, VDD                 1.58%               1.58%
Power at TT, workload               178.2 mW            178.2 mW
Coverage, lines and branches        99.8%, 99.7%        99.8%, 99.7%
Mutants caught                      26/30, 19/20        26/30, 19/20
Planted faults caught               not judged          13 of 13
Hand-off model check                listed miss         pass, no miss
Project checks passed               6 of 7              7 of 7
==================================  ==================  ==================

The power and IR figures rest on the kit's typical-only macro views, with
the specification's 2.5 mW per RAM and 0.4 mW per regfile added, so they
are estimates. The recorded figures in ``runs/signoff.csv`` came out equal
to those of r3. The mutant survivors are 21, 25, 26, 27 and 101 in both
runs. The layout picture ``runs/txg_final.png`` was drawn from the ECO
database of r3, whose content r5 rebuilt.

5. Not run
----------

``signoff run --release`` was not run, because the pending list holds one
open row (the queue switch loss after a restart). CI (``bash .ci/run``)
was not run by hand on the release commit; its layout, sign-off and
project steps are those of the release run. Power and IR drop in mode
``shift`` were not analysed. The bench was not run at seeds other than its
own inside sign-off.
