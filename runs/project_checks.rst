Project checks on the final layout
==================================

1. Runs
-------

The checks below are the project's own, beside sign-off. Each ran on the
final layout in ``build/flow`` (the RTL of 18c8e1c, layout settings of
df5f0c3) and on its synthesis netlist, and each self-test ran on a copy
that it damages itself. The table gives the outcome and wall time.

=========================  ==========  =====  ==================================================
Target                     Outcome     Time   Figure
=========================  ==========  =====  ==================================================
``scan-shift``             pass        13 s   16 chains, 2,536 shifts, no wrong or unknown bit
``scan-shift-selftest``    fails       39 s   link moved past a flop on chain 3: the trace
                           as meant           finds a fork and a lost flop, the flush fails
                                              on chain 3 alone
``xcheck``                 pass        1 s    RTL and synthesis netlist, 782 core cycles, no
                                              control output unknown after reset
``xcheck-selftest``        fails       2 s    packet output valid without its reset (RTL) or
                           as meant           holding its power-up value (netlist):
                                              ``pkt_tvalid`` unknown
``equiv``                  pass        20 s   ``6_final.v`` equal to the RTL with scan_en and
                                              test_mode at 0, 20 macros at their pins
``equiv-selftest``         fails       136 s  one inverter made a buffer: equivalence exit 1 at a
                           as meant           pin behind it
``check-cells``            pass        14 s   six netlists, SLVT 10.82% of the routed cells
=========================  ==========  =====  ==================================================

2. Chains
---------

The trace found 15 chains on ``clk`` of 1,263 or 1,264 flops and one on
``ring_clk`` of 86, which is 19,037 scan flops in all, with no buffer or
inverter on a link. Each SDFH stage inverts, so a chain inverts when its
length is odd. The flush pulses both clocks at 5 ns in phase with
``scan_en`` and ``test_mode`` at 1, and shifts twice the longest chain plus
8 bits.

3. Limits
---------

- The scan and four-state simulations have no delays, so shift timing and
  hold stay with sign-off's shift mode. Capture is not simulated.
- The four-state check judges ``tag_free_*`` only after a second core
  reset (row ``xcheck_tag_free`` of ``signoff/pending``), and the data
  buses only while their valid is high.
- The proof holds ``scan_en`` and ``test_mode`` at 0 and sets
  ``control_rule: off``, so the clock gates' test paths, the chains and the
  crossings are not proved by it.
- The SDC does not limit the slew of clock paths (no ``set_max_transition
  -clock_path``), so no measurement of clock-pin slews by corner is made.
  Sign-off's electrical check covers every pin against the library limit.
