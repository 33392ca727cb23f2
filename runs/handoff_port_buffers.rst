Input port buffers and the timing model
=======================================

1. Miss
-------

The hand-off model check failed in the whole run of commit 12ef33c
(``make signoff``, run r2), the first layout with the fourth output slot
and the context prefetch. Three inputs of the ``cpl_tdata`` group differed
from the flat block by more than the 3 ps tolerance at every corner, and
``pkt_tready`` at SS::

    SS FAIL cpl_tdata[406]: setup slack 42.69 ps in the model, 46.76 ps in the block (-4.07, allowed -3.00 to 3.00)
    SS FAIL cpl_tdata[406]: hold slack 84.19 ps in the model, 80.65 ps in the block (+3.54, allowed -3.00 to 3.00)
    SS FAIL pkt_tready: hold slack 62.89 ps in the model, 67.03 ps in the block (-4.14, allowed -3.00 to 3.00)
    TT FAIL cpl_tdata[406]: hold slack 51.64 ps in the model, 47.73 ps in the block (+3.91, allowed -3.00 to 3.00)
    FF FAIL cpl_tdata[406]: hold slack 31.47 ps in the model, 27.95 ps in the block (+3.52, allowed -3.00 to 3.00)

2. Cause
--------

Every signal input has a port buffer, but the placer puts it beside its
loads. On the layout of 12ef33c, 302 of the 693 inputs had their buffer
more than 10 um from the pin and 74 more than 30 um, up to 69.4 um for
``cpl_tdata[424]``; ``cpl_tdata[397]`` to ``[424]`` were the farthest.
The model can give such a port net only as one lumped pin capacitance, and
the driver of the port budgets is slower into that than into the extracted
wire, so the model's hold reads optimistic and its setup pessimistic. This
is the effect that the clock root buffers had on ``clk`` (*TXG
Integration Notes*, section 11.1).

3. Fix
------

After the clock tree, the flow now moves each input port buffer that lies
more than 10 um from its pin to the core edge beside the pin, before the
placement is legalized and repaired (commit baa4d55). The buffer then
drives the wire to the loads itself.

The table below compares the layout of 12ef33c (run r2) with the layout
of the fix, built by ``make eco`` and ``make handoff`` in a build folder of
its own (run pb).

=====================================  ==============  ==============
Item                                   r2 (12ef33c)    pb (baa4d55)
=====================================  ==============  ==============
Most optimistic input, SS hold         +3.54 ps        +0.68 ps
Most optimistic input, TT hold         +3.91 ps        +0.91 ps
Most optimistic input, FF hold         +3.52 ps        +0.83 ps
Inputs beyond tolerance, SS/TT/FF      3 / 3 / 3       1 / 1 / 0
Setup WNS at SS, flow final            +28.0 ps        +28.3 ps
Hold WNS at FF, flow final             +11.3 ps        +12.0 ps
Model check                            fail            fail
=====================================  ==============  ==============

4. What stays open
------------------

``pkt_tready`` still fails in hold: the model reads it 5.5 ps pessimistic
at SS and 3.4 ps at TT on the layout of the fix (4.1 ps at SS on r2), with
no common-path credit to cover it, and it passes at FF. Its worst flat
path ends at ``u_pkt_out.head[2]`` (58.7 ps at SS), and the model's hold
check on the pin is larger by that amount. Since the fourth output slot
the input reaches 19 registers and five clock gate enables. The cause
inside the model was not found. The error is pessimistic, so a top that
times with the model loses margin on this pin and never gains it. The
check was left failing, and the miss is in the pending list.
