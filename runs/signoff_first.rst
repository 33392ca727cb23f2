First whole sign-off run
========================

1. Run
------

``signoff run signoff/txg.toml -j 4`` ran on the routed layout that
``make final`` built in ``build/flow`` from the netlist of commit 51c4c3c
(four lanes, 115,097 standard cells after the tree and repairs). The RTL
checks read the sources as they stood during the run, which by then held
the ring reset change of c3f1180 and the bench of b2aafbb. The run took
85 minutes with four jobs and ended in SIGNOFF FAIL, mostly on pending
rows written before any layout existed.

2. Results
----------

The table below lists each check that ended, with its outcome once the
pending rows that were written before any layout existed are set aside.

=============  ==========  ====================================================
Check          Outcome     Figure or item
=============  ==========  ====================================================
lock           pass        2 of 2
design         pass        14 of 14
size           pass        92,040 synthesized cells
bench          pass        9 runs, beat_rate_pct 99.9, first_beat_cycles 12
gatesim        pass        synthesized and final netlist, four starts each
structure      pass
crossings      pass        scan_en listed as static, not verified
equiv          pass        scan_en and test_mode held at 0
rtl            fail        u_ring_rst_sync.rst: layout older than the RTL
placement      pass
macros         pass
grid           pass
routing        pass        0 router markers, no opens or shorts
antenna        pass
power          pass        macro power from Liberty only (estimate)
ir             fail        VDD 3.99% (27.9 mV), VSS 5.11% (35.8 mV), limit 3%
lvs            pass        macros as black boxes; ASAP7 has no device deck
parasitics     pass
corners        pass
slack          pass        setup and hold in both modes at SS and FF
clocks         pass
sdc            pass
constrained    pass        rst_n and ring_rst_n timed by set_max_delay alone
exceptions     pass
electrical     fail        cpl_tvalid has no input buffer
coverage       not valid   taken on an RTL that the bench did not yet follow
mutants        fail        25 of 30 caught (83.3%, bar 85%)
drc            fail        483 M6.W.2 and 77 V7.M7.EN.1 markers on the grid
goals          fail        bench_beat_rate_pct 99.9 against 100
=============  ==========  ====================================================

The worst IR drop sits at the context regfiles
(``u_ctx.g_slot[1].u_regfile`` for VDD and ``g_slot[2]`` for VSS), in the
west of the band, where the regfiles' supply pins reach the mesh through
few straps. The M5 straps cross the RAMs but not the regfiles.

3. Next
-------

- Strap the regfiles to the mesh and measure the drop again.
- Buffer ``cpl_tvalid`` at the port (the port buffering step skipped it).
- Rebuild the layout from the current RTL, which clears the rtl item.
- Narrow the grid's M6 straps and fix the M7 enclosure of its V7 vias.
- Add bench tests for the surviving mutants.
