# ----------------------------------------------------------------------
# config.mk : flow settings of the txg block by stage
# ----------------------------------------------------------------------

FLOW_ROOT    ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_KIT     := $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

export PLATFORM             = asap7
export DESIGN_NAME          = txg
export FLOW_SDC            ?= $(FLOW_ROOT)/constraints/txg_func.sdc
export SYNTH_NETLIST_FILES  = $(FLOW_NETLIST)
export SDC_FILE             = $(FLOW_SDC)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

FLOW_LIB_DIR  ?= $(FLOW_ROOT)/build/libs

FLOW_VTS       = RVT LVT SLVT
FLOW_CELL_LIBS = $(sort $(foreach vt,$(FLOW_VTS),$(wildcard $(FLOW_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib)))
FLOW_MACROS    = fakeram_256x128 fakeregfile_32x46
FLOW_MACRO_LIB = $(foreach macro,$(FLOW_MACROS),$(FLOW_KIT)/lib/NLDM/$(macro).lib)

ifeq ($(strip $(call FLOW_CELL_LIBS,SS)),)
$(error no slow-corner Liberty files in $(FLOW_LIB_DIR); run make libs first)
endif

export ASAP7_USE_VT         = RVT
export CORNER               = WC
export CORNERS              = slow fast
export WC_NLDM_LIB_FILES    = $(call FLOW_CELL_LIBS,SS)
export BC_NLDM_LIB_FILES    = $(call FLOW_CELL_LIBS,FF)
export ADDITIONAL_LIBS      = $(FLOW_MACRO_LIB)
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(FLOW_MACRO_LIB)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(FLOW_MACRO_LIB)
export ADDITIONAL_LEFS      = $(FLOW_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                              $(FLOW_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                              $(foreach macro,$(FLOW_MACROS),$(FLOW_KIT)/lef/$(macro).lef)
export GDS_ALLOW_EMPTY      = fake.*

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The stock outline from these values is replaced by the one that
# floorplan.tcl derives, which counts the macros into the utilization.
export CORE_UTILIZATION    ?= 58
export CORE_ASPECT_RATIO    = 1.5
export CORE_MARGIN          = 2.16

# Frozen with the RTL at commit 223163b, whose synthesis (9,976.6 um2 of
# cells, 22,880.3 um2 of macros) gave this core at 58% and 1.5:1.
export CORE_FROZEN          = 194.346 291.600

export FOOTPRINT_TCL        = $(FLOW_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS       = $(FLOW_ROOT)/flow/pins.tcl

# Rows stop 1.5 um beside and four rows above and below each macro, room
# for the M4 pin escapes and the macro supply vias.
export MACRO_ROWS_HALO_X    = 1.5
export MACRO_ROWS_HALO_Y    = 1.08

export PDN_TCL              = $(FLOW_ROOT)/flow/pdn.tcl
export POST_PDN_TCL         = $(FLOW_ROOT)/flow/post_pdn.tcl

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY          = 0.60

# Timing-driven global placement weights nets by slack, and its buffers
# are left out. Kept, they were 8,071 of the routed layout's 9,029
# rebuffer cells, sized against ideal clocks before the tree, and the
# repairs after placement and the tree found the paths without them.
export GPL_KEEP_OVERFLOW      = 0
export POST_GLOBAL_PLACE_TCL  = $(FLOW_ROOT)/flow/scan_stitch.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The tree step repairs nothing itself. post_cts.tcl joins the macro clock
# pins to the tree, reads the constraints again so that the port budgets
# follow the tree, and then repairs setup and hold.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_ROOT)/flow/cts.tcl
export POST_CTS_TCL           = $(FLOW_ROOT)/flow/post_cts.tcl

# Both corners are repaired at every step, in ps. The setup margin below
# serves placement; the tree step and global route keep more setup in
# hand (post_cts.tcl and pre_route.tcl give why). A setup margin of 10
# left 7,800 hold misses unrepaired after the tree, since the repair
# takes back hold buffers that cost setup below the margin, and the input
# paths have little room for both. The hold margin of the tree step
# covers the placement estimates, which read hold within 1 ps of the
# extracted layout at the median and 6.4 ps tighter at the 0.1% point.
# Global route keeps 12 ps (pre_route.tcl).
export SETUP_SLACK_MARGIN     = 5
export HOLD_SLACK_MARGIN      = 10
export TNS_END_PERCENT        = 100

# Sign-off's extracted wires put a rebuffered scan enable net 30 ps over
# the 320 ps slew limit, where the estimates of the repairs met it.
export SLEW_MARGIN            = 15

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# No -allow_congestion, so a route that ends with overflow stops the flow.
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_ROOT)/flow/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_ROOT)/flow/post_route.tcl
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export MIN_CLK_ROUTING_LAYER  = M4
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

export PRE_DETAIL_ROUTE_TCL   = $(FLOW_ROOT)/flow/pre_detail_route.tcl

# Every gap takes a filler of its neighbours' flavour, so all three are
# given. The platform lists only the first.
export FILL_CELLS             = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                                  $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# ----------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------

# The kit has no density rules for metal fill, so the final step adds
# filler cells only.
export USE_FILL               = 0

# The final report's own static drop analysis is left out. It took the
# slow corner with the timer's default activity, the macros' typical
# views without the specification's macro power, and its own source
# points, and read 7.2% on a block whose sign-off analysis reads under
# 2%. The block's drop is sign-off's (TXG Integration Notes, section 8.1).
export PWR_NETS_VOLTAGES      =
export GND_NETS_VOLTAGES      =
export PRE_FINAL_REPORT_TCL   = $(FLOW_ROOT)/flow/final.tcl
export POST_FINAL_REPORT_TCL  = $(FLOW_ROOT)/flow/final_report.tcl

# The platform streams only the first flavour's cells, and synthesis
# uses all three.
export ADDITIONAL_GDS         = $(FLOW_KIT)/gds/asap7sc7p5t_28_L_220121a.gds \
                                $(FLOW_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
