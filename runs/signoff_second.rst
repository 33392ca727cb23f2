Second whole sign-off run
=========================

1. Run
------

``signoff run signoff/txg.toml -j 4 --out build/signoff/txg --record``
ran on the final layout that ``make final`` built in ``build/flow`` from
the RTL of 18c8e1c with the layout settings of df5f0c3, and on its
synthesis netlist (94,653 cells). It took 104 minutes with four jobs and
ended in::

    SIGNOFF PASS txg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not applicable because this run wrote
``runs/signoff.csv``; later runs compare with it. The pending list held
only the project's own rows, none of which a check of sign-off judges.

2. Results
----------

The table below lists each check with its main figure.

=============  ======  ==============================================================
Check          Result  Figure or item
=============  ======  ==============================================================
lock           pass    2 of 2
design         pass    14 of 14
size           pass    94,653 synthesized cells
bench          pass    10 runs, beat_rate_pct 100, first_beat_cycles 12
coverage       pass    lines 1,220 of 1,220, branches 349 of 349
mutants        pass    28 of 30 drawn (bar 26), 18 of 20 in control logic (bar 14)
gatesim        pass    synthesized and final netlist, four starts each
structure      pass    6 of 6
crossings      pass    7 of 7; ``scan_en`` listed as static, not verified
equiv          pass    scan_en and test_mode held at 0
rtl            pass    6 of 6
placement      pass    122,516 cells in the final layout, 64.6% of the core
macros         pass    11 of 11
grid           pass    7 of 7
routing        pass    0 opens, 0 shorts, 0 rule violations, no signal above M7
power          pass    184.8 mW at TT on the workload run, 135.4 mW of it in macros
ir             pass    VDD 1.47% (10.3 mV), VSS 1.56% (10.9 mV), limit 3%
lvs            pass    metal traced to the cells' pins; the kit has no device deck
parasitics     pass    3 of 3
corners        pass    17 of 17
slack          pass    setup +13.4 ps at SS, hold +5.1 ps at FF, both modes
clocks         pass    clock slew 43.1 ps at TT (limit 60), port skew 11.9 ps at SS
sdc            pass    21 of 21
constrained    pass    ``rst_n`` and ``ring_rst_n`` timed by set_max_delay alone
exceptions     pass    14 exceptions on 156 endpoints
electrical     pass    no slew or capacitance over its limit
drc            pass    0 markers beyond the rules stock blocks break, 135 of 672
                       windows
goals          pass    beat rate 100 (goal 100), first beat 12 cycles (goal 14)
=============  ======  ==============================================================

The worst setup path runs from ``cpl_tkeep[54]`` into the completion
intake, and the worst hold path at FF from the writer into a RAM's write
data. The mutants that survived are ``req_ready`` stuck at 1 in the request
intake's queue hit, the reset value of ``b1_valid`` in the scheduler, and
in control logic the order of free-tag returns and a context write data
register that loads in every cycle; a side-by-side run of the first two
found no difference at any port.

3. Clean checkout
-----------------

``make signoff`` on a fresh clone of 5ec4c96, with an empty build folder,
built the libraries, synthesis and the layout and ran the whole sign-off
in 98 minutes. Its synthesis netlist, ``6_final.def`` and ``6_final.v``
were byte-identical to those above, and it ended in::

    SIGNOFF PASS txg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed there, with all 17 main figures within 2% of
``runs/signoff.csv``.

4. What the verdict rests on
----------------------------

- The macros are black boxes: their timing views are typical only and
  derated by 10%, their power is the Liberty figure, and DRC and LVS take
  them as their LEF pins.
- DRC ran on a drawn fifth of the die's windows, as sign-off does for a
  die of this size.
- The crossing of ``scan_en`` and ``test_mode`` is listed as static and
  is not verified.
- Power and IR drop come from a workload run without cell delays, so
  glitch power is left out.
