Macro clock pins on the register tree
=====================================

The clock tree of ``clk`` is built with the 24 macro clock pins (16 RAMs,
four regfiles with ``wclk`` and ``rclk``) taken off the net, so that the
tree builder makes no macro tree of its own. After the tree they join the
register tree again. Four ways of joining them were run on the placed
database of the 104,211-cell netlist, with the tree bounded to 30 ps of
skew at SS. Slack is in ps, setup at SS and hold at FF.

1. Hung on the nearest leaf
---------------------------

Each pin joined the leaf net of the register nearest to it. The RAM clock
pins sit at the far end of their pin channels (y = 83.6 um of 84 in the
macro), and the read register bits that share the channel sit at the read
data pins, so the nearest register was 35 to 106 um away. One leaf took
the four RAMs 12 to 15::

    7  134.58  22.24  32.72  235.17 ^ clkbuf_leaf_212_clk/Y (BUFx8_ASAP7_75t_R)
          766.85 340.37  575.54 ^ u_rob.g_ram[15].u_ram.u_macro/clk (fakeram_256x128)
    u_rob.g_ram[15].u_ram.u_macro/addr_in[4] (fakeram_256x128)  606.98  349.24 -257.74 (VIOLATED)

The RAMs were clocked up to 340 ps after the registers that write them,
and hold repair could not recover that.

2. One buffer for each RAM pair
-------------------------------

A buffer beside each pair's clock pins was fed from the net above the
nearest leaf buffer. It drove two pins of 25 fF each from a BUFx8 at the
end of a long branch, and the RAMs came 68 to 156 ps after the mean
register arrival (placement estimate, SS). Timing closed, but on hold
buffers in front of the RAMs and with the read path's time given to the
write path.

3. One buffer for each macro, fed by trial
------------------------------------------

Each macro got a BUFx12f beside its pins. The tree net that feeds it is
chosen by trial among the nets whose drivers stand within 150 um: each
trial shows the delay from the driver to the pin, and the next one takes
the untried net whose driver switches that much before the mean. The
macros came within 15 ps of the mean, but the long feed wire now loaded
tree nets. The one feeding RAM 6 was driven by a BUFx4::

    2   25.28 109.44  92.64  335.27 ^ clkbuf_6_49_0_clk/Y (BUFx4_ASAP7_75t_R)

Its branch of registers came 50 ps late, the register skew grew to 85 ps,
and ``u_pkt_out.count[0]``, a port register, stood 61 ps from the mean,
against the 30 ps that sign-off allows at the ports. A run with the
repair's last steps left out gave the same figures, so the repair was not
the cause.

4. Fed through a tap buffer
---------------------------

A BUFx8 tap now stands at the driver of the chosen tree net and drives the
long wire, so the tree net sees one more input pin. This is the flow as it
stands (``flow/post_cts.tcl``).

The table below compares the four ways at the end of the tree step.

===========================  ==========  =========  ==========  =========  ============
Figure                       1 leaf      2 pair     3 direct    4 tap      unit
===========================  ==========  =========  ==========  =========  ============
Setup WNS, SS                -6.4        +1.6       +0.1        +0.4       ps
Hold WNS, FF                 -132.5      +10.0      +10.0       +9.9       ps
Hold TNS, FF                 -19,910     0          0           0          ps
Hold buffers                 16,161      7,104      7,474       6,588
Macros from register mean    to +340     +68..+156  -13..+14    -8..+10    ps, SS
Register skew, SS            not run     78.8       85.3        28.9       ps
Worst port register offset   not run     27.6       61.0        11.6       ps, SS
Cell and macro area          40,271      39,591     39,610      39,557     um2
===========================  ==========  =========  ==========  =========  ============

The macro offsets of run 1 are from the path report, those of runs 3
and 4 the router's own late arrivals, found by the trials. Skew and port offsets are from
``scripts/clock_report.tcl`` on the tree step's DEF (placement estimate).

5. Notes
--------

In a run between 3 and 4, about 4,650 of the 6,612 hold buffers of the
tree step served scan inputs, where each flop's QN drives the next flop's
SI directly, and about 500 the regfiles' write data. The RAM inputs took
fewer than 20 once the RAMs were clocked with the registers. The input
registers also need hold buffers, since their inputs have a minimum delay
of 0 from the mean arrival.

The ICG enables (``g_lane[*].u_lane.u_gate.u_icg/ENA``, the
``u_pkt_out`` gates) start the repair 64 to 118 ps short, because the
gates sit high in the tree, about 215 ps ahead of their registers. The
repair closes them.
