# ----------------------------------------------------------------------
# layout.mk : place and route commands and settings
# ----------------------------------------------------------------------

PNR_EXE      ?= $(shell command -v laypnr)
PNR_HOOKS     = $(abspath tools)

# laypnr refuses a global route with gcell edges short of tracks, unless
# -allow_congestion is given. Edges over the layer reserve that still have
# free tracks it reports as GRT-9010, which must say so of every edge.
PNR_OVERFLOW_CHECK = test -s $(1) && ! grep 'GRT-9010' $(1) | grep -v 'all have free tracks'

# The tree is bounded to 30 ps of skew at the slow corner and built of
# buffers alone, so that every leaf keeps the clock's phase for the
# macro clock pins that join it afterwards. The slew aim leaves room
# under sign-off's 60 ps at the typical corner.
PNR_CTS_ARGS  = -repair_clock_nets -max_skew 30 -max_slew 60 \
                -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
