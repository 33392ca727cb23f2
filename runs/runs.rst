Run table
=========

Every run that decided something is listed below, newest last. Slack is at
the SS corner in the functional mode, in ps. Area is standard-cell area
plus macros, in um2. A dash marks a figure that the stage does not give.

==========================  ===========  ======  =========  ======  ========  ===  ========  =====================
Run                         Stage        WNS     TNS        Hold    Overflow  DRC  Area      Record
==========================  ===========  ======  =========  ======  ========  ===  ========  =====================
sizing L1                   placement    0       0          -       -         -    -         sizing.rst
sizing L2                   placement    0       0          -       -         -    -         sizing.rst
sizing L3                   placement    0       0          -       -         -    -         sizing.rst
sizing L4                   placement    +23.2   0          +0.2    -         -    36,166    sizing.rst
rtl1 L4 (fac9786)           placement    -114.8  -7,889     -       -         -    36,166    placement_timing.rst
rtl2 L4 (51c4c3c)           placement    0.0     0          -       -         -    35,646    placement_timing.rst
==========================  ===========  ======  =========  ======  ========  ===  ========  =====================
