Third whole sign-off run and the hand-off views
===============================================

1. Run
------

The layout was rebuilt by ``make ci`` on a fresh clone of 08c3efb, in an
empty build folder, with sign-off version 1.6d installed. All 17 CI steps
passed in 50 minutes. That layout was then judged by
``signoff run signoff/txg.toml -j 4 --out build/signoff/txg``, with the
tree of 0940ad0, whose design, constraints and layout scripts are those
of 08c3efb. The run took 108 minutes and ended in::

    SIGNOFF PASS txg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run with ``runs/signoff.csv`` and passed.

2. Results
----------

Every figure below equals the second whole run's.

=================================  ==================
Figure                             Third run
=================================  ==================
Setup slack, SS (func)             +13.4 ps
Hold slack, FF (func and shift)    +5.1 ps
Placed cells, utilization          122,516, 64.6%
Static IR drop                     1.56% (VSS), 10.9 mV
Router violations, DRC             0, 0
Coverage, lines and branches       100%, 100%
Mutants caught                     28 of 30, control 18 of 20
Beat rate, first beat              100, 12 cycles
=================================  ==================

The clock report of the same layout (``make clock-report``) gives 30.7 ps
of skew and 363.1 ps mean insertion delay over 18,951 registers of
``clk`` at SS, and 92.4 ps spread over the 24 macro clock pins.

3. Hand-off views
-----------------

``make handoff`` wrote the views of the integration notes from this
layout in 28 seconds: database, DEF, GDS, netlist, SPEF, abstract LEF,
SDC for ``func`` and ``shift`` and a timing model at SS, TT and FF. The
cell report of the final netlist counts 122,516 cells (RVT 71.7%, LVT
17.4%, SLVT 10.8%) and no unapproved cell. The timing models differ by
corner as they should, for example 575 ps (SS), 411 ps (TT) and 314 ps
(FF) from ``clk`` to ``pkt_tvalid`` at the smallest load. The models were
not read back into a top-level timing run.

4. Not run
----------

``make signoff`` now runs the cell list check, the equivalence proof, the
scan shift and four-state simulations, the clock report and the hand-off
views after sign-off. That chain has not yet run as one command from a
clean checkout. Each of its steps passed on this layout on its own, the
first four in the CI run above and the last two by hand.
