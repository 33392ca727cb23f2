# ----------------------------------------------------------------------
# flow.mk : layout targets on the OpenROAD flow scripts
# ----------------------------------------------------------------------

FLOW_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME     ?= /opt/orfs/flow

# ----------------------------------------------------------------------
# Inputs and outputs
# ----------------------------------------------------------------------

# The synthesis target's own name, so that make rebuilds the netlist first.
FLOW_NETLIST  ?= $(or $(SYNTH_NETLIST),$(FLOW_ROOT)/build/synth/txg.v)
FLOW_SDC      ?= $(FLOW_ROOT)/constraints/txg_func.sdc
FLOW_OUT      ?= $(FLOW_ROOT)/build/flow
override FLOW_OUT := $(abspath $(FLOW_OUT))
FLOW_THREADS  ?= 8

FLOW_RESULTS  := $(FLOW_OUT)/results/asap7/txg/base
FLOW_REPORTS  := $(FLOW_OUT)/reports/asap7/txg/base
FLOW_LOGS     := $(FLOW_OUT)/logs/asap7/txg/base
FLOW_CONFIG   := $(FLOW_ROOT)/flow/config.mk

FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS     := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(FLOW_PLATFORM)/lef/fakeram_256x128.lef \
                 $(FLOW_PLATFORM)/lef/fakeregfile_32x46.lef

FLOW_SCRIPTS  := $(FLOW_CONFIG) \
                 $(FLOW_ROOT)/flow/floorplan.tcl \
                 $(FLOW_ROOT)/flow/pins.tcl \
                 $(FLOW_ROOT)/flow/pdn.tcl \
                 $(FLOW_ROOT)/flow/post_pdn.tcl \
                 $(FLOW_ROOT)/flow/scan_swap.tcl

# The place and route executable comes from the tool settings in tools/.
FLOW_PNR      = $(or $(PNR_EXE),$(error PNR_EXE is not set, include the tool settings from tools/))

# The netlist and its constraints enter as a finished synthesis result, and
# -o keeps the stock flow from building them again.
FLOW_MAKE      = $(MAKE) --no-print-directory -C $(FLOW_OUT) -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(FLOW_CONFIG) \
                   WORK_HOME=$(FLOW_OUT) \
                   FLOW_ROOT=$(FLOW_ROOT) \
                   FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) \
                   FLOW_SDC=$(abspath $(FLOW_SDC)) \
                   OPENROAD_EXE=$(FLOW_PNR) \
                   NUM_CORES=$(FLOW_THREADS) \
                   FLOW_TOOL_HOOKS=$(PNR_HOOKS) \
                   CTS_ARGS='$(PNR_CTS_ARGS)' \
                   -o $(FLOW_RESULTS)/1_2_yosys.v \
                   -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOW_PICTURE   = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

.PHONY: floorplan place cts grt route final clock-report flow-check final-check flow-clean

# ----------------------------------------------------------------------
# Synthesis result
# ----------------------------------------------------------------------

# A netlist or constraint file of new content makes every later result
# stale. One of equal content leaves them as they are.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	cmp -s $< $@ || { rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*; cp $< $@; }

# The constraints are read through their own path, so that the files they
# source are found next to them.
$(eval $(call content_stamp,flow-sdc,$(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc)))

$(FLOW_RESULTS)/1_2_yosys.sdc: $(STAMP_DIR)/flow-sdc.sha256
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	echo "source $(abspath $(FLOW_SDC))" > $@

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

$(eval $(call content_stamp,flow-floorplan,$(FLOW_SCRIPTS)))

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc \
                                 $(STAMP_DIR)/flow-floorplan.sha256
	$(FLOW_MAKE) do-1_synth do-floorplan

$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_RESULTS)/2_floorplan.odb
	ODB_FILE=$< DEF_FILE=$@ $(FLOW_PNR) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl

# the scan netlist, for the cell list check
$(FLOW_RESULTS)/2_floorplan.v: $(FLOW_RESULTS)/2_floorplan.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(FLOW_PNR) -exit -no_init $(FLOW_HOME)/scripts/write_verilog.tcl

$(FLOW_REPORTS)/2_floorplan.png: $(FLOW_RESULTS)/2_floorplan.def $(FLOW_ROOT)/flow/picture.tcl
	FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_LEFS="$(FLOW_LEFS)" \
	  $(FLOW_PICTURE) $(FLOW_ROOT)/flow/picture.tcl

floorplan: $(FLOW_RESULTS)/2_floorplan.def $(FLOW_RESULTS)/2_floorplan.v $(FLOW_REPORTS)/2_floorplan.png

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Setup repair after detailed placement belongs to placement here; the
# stock flow leaves it to the clock tree step, which sees the same netlist.
$(eval $(call content_stamp,flow-place,$(FLOW_ROOT)/flow/scan_stitch.tcl))

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(STAMP_DIR)/flow-place.sha256
	$(FLOW_MAKE) do-place do-3_6_place_repair_timing
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $@

$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(FLOW_PNR) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl

$(FLOW_RESULTS)/3_place.v: $(FLOW_RESULTS)/3_place.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(FLOW_PNR) -exit -no_init $(FLOW_HOME)/scripts/write_verilog.tcl

$(FLOW_REPORTS)/3_place.png: $(FLOW_RESULTS)/3_place.def $(FLOW_ROOT)/flow/picture.tcl
	FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_LEFS="$(FLOW_LEFS)" \
	  $(FLOW_PICTURE) $(FLOW_ROOT)/flow/picture.tcl

place: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/3_place.v $(FLOW_REPORTS)/3_place.png

# ----------------------------------------------------------------------
# Layout views of a step
# ----------------------------------------------------------------------

# Each step leaves a DEF for the open tools and a netlist for the cell
# list check.
$(FLOW_RESULTS)/4_cts.def $(FLOW_RESULTS)/5_route.def: $(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(FLOW_PNR) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl

$(FLOW_RESULTS)/4_cts.v $(FLOW_RESULTS)/5_1_grt.v $(FLOW_RESULTS)/5_route.v: $(FLOW_RESULTS)/%.v: $(FLOW_RESULTS)/%.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(FLOW_PNR) -exit -no_init $(FLOW_HOME)/scripts/write_verilog.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Every later step follows the settings, the shared report script and the
# tool settings with their hooks.
FLOW_HOOKS    := $(FLOW_CONFIG) $(FLOW_ROOT)/flow/stage_report.tcl $(FLOW_ROOT)/flow/port_buffers.tcl \
                 $(wildcard $(PNR_HOOKS)/layout.mk $(PNR_HOOKS)/hooks_*.tcl)

$(eval $(call content_stamp,flow-cts,$(FLOW_HOOKS) $(FLOW_ROOT)/flow/cts.tcl $(FLOW_ROOT)/flow/post_cts.tcl))

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMP_DIR)/flow-cts.sha256
	$(FLOW_MAKE) do-cts

cts: $(FLOW_RESULTS)/4_cts.def $(FLOW_RESULTS)/4_cts.v

# ----------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------

# Detailed routing starts only from a global route without overflow, as
# the tool settings judge it from the log, and with setup within this
# slack (ps) at the slow corner.
FLOW_ROUTE_FLOOR ?= -15

$(eval $(call content_stamp,flow-grt,$(FLOW_HOOKS) $(FLOW_ROOT)/flow/pre_route.tcl $(FLOW_ROOT)/flow/post_route.tcl))

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(STAMP_DIR)/flow-grt.sha256
	$(FLOW_MAKE) do-5_1_grt
	$(call PNR_OVERFLOW_CHECK,$(FLOW_LOGS)/5_1_grt.log)
	awk -v floor=$(FLOW_ROUTE_FLOOR) '$$1 == "slow" { found = 1; slack = $$2 } \
	  END { if (!found) { print "route: no slow-corner row in $(FLOW_REPORTS)/5_1_grt.rpt"; exit 1 } \
	        if (slack < floor) { print "route: setup slack " slack " ps at global route is under " floor; exit 1 } }' \
	  $(FLOW_REPORTS)/5_1_grt.rpt

$(eval $(call content_stamp,flow-route,$(FLOW_HOOKS) $(FLOW_ROOT)/flow/pre_detail_route.tcl))

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(STAMP_DIR)/flow-route.sha256
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

grt: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.v

route: $(FLOW_RESULTS)/5_route.def $(FLOW_RESULTS)/5_route.v

# ----------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------

# The final report writes the sign-off DEF, the netlist without physical
# cells and the extracted parasitics.
$(eval $(call content_stamp,flow-final,$(FLOW_HOOKS) $(FLOW_ROOT)/flow/final.tcl $(FLOW_ROOT)/flow/final_report.tcl))

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(STAMP_DIR)/flow-final.sha256
	$(FLOW_MAKE) do-finish

$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.spef: $(FLOW_RESULTS)/6_final.odb

# The stream is merged by KLayout. The macros have no layout in the kit.
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(FLOW_MAKE) do-gds

$(FLOW_REPORTS)/6_final.png: $(FLOW_RESULTS)/6_final.def $(FLOW_ROOT)/flow/picture.tcl
	FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_LEFS="$(FLOW_LEFS)" FLOW_IMAGE_ROUTES=1 \
	  $(FLOW_PICTURE) $(FLOW_ROOT)/flow/picture.tcl

final: $(foreach stage,4_cts 5_1_grt 5_route 6_final,$(FLOW_RESULTS)/$(stage).v) \
       $(FLOW_RESULTS)/6_final.gds $(FLOW_REPORTS)/6_final.png final-check

# ----------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------

# Violations left on the final layout are repaired on its database and
# routed again in place. The stage writes its views even when nothing
# violates, so that sign-off, the checks and the hand-off always read them.
ECO_OUT       ?= $(FLOW_ROOT)/build/eco
override ECO_OUT := $(abspath $(ECO_OUT))
ECO_INPUT     ?= $(FLOW_RESULTS)/6_final.odb
ECO_RESULTS   := $(ECO_OUT)/results/asap7/txg/base
ECO_LOGS      := $(ECO_OUT)/logs/asap7/txg/base
ECO_MACROS     = $(foreach macro,fakeram_256x128 fakeregfile_32x46,$(FLOW_PLATFORM)/lib/NLDM/$(macro).lib)

# The hold margin covers the difference between the stage's extraction and
# timing and sign-off's, which was 2.2 ps on a four-lane layout (run record
# "Hold at the inputs and the ECO stage", section 2).
# A delay buffer goes only on a branch with at least ECO_DELAY_SETUP of
# setup slack (ps).
ECO_HOLD_MARGIN   ?= 5
ECO_SETUP_MARGIN  ?= 0
ECO_DELAY_CELL    ?= BUFx2_ASAP7_75t_R
ECO_DELAY_ROUNDS  ?= 6
ECO_DELAY_SETUP   ?= 40
ECO_ROUTE_ITERATIONS ?= 64

ECO_RUN        = FLOW_ROOT=$(FLOW_ROOT) FLOW_SDC=$(abspath $(FLOW_SDC)) \
                 ECO_INPUT=$(abspath $(ECO_INPUT)) ECO_RESULTS=$(ECO_RESULTS) ECO_PLATFORM=$(FLOW_PLATFORM) \
                 ECO_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules \
                 ECO_SLOW_LIBS="$$(ls $(FLOW_ROOT)/build/libs/*_SS_nldm_*.lib) $(ECO_MACROS)" \
                 ECO_FAST_LIBS="$$(ls $(FLOW_ROOT)/build/libs/*_FF_nldm_*.lib) $(ECO_MACROS)" \
                 ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
                 ECO_DELAY_CELL=$(ECO_DELAY_CELL) ECO_DELAY_ROUNDS=$(ECO_DELAY_ROUNDS) \
                 ECO_DELAY_SETUP=$(ECO_DELAY_SETUP) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
                 $(FLOW_PNR) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_ROOT)/flow/eco.tcl

# The stream is merged by the flow's own step, in the stage's folder.
ECO_MAKE       = $(MAKE) --no-print-directory -C $(ECO_OUT) -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(FLOW_CONFIG) \
                   WORK_HOME=$(ECO_OUT) \
                   FLOW_ROOT=$(FLOW_ROOT) \
                   FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) \
                   FLOW_SDC=$(abspath $(FLOW_SDC)) \
                   OPENROAD_EXE=$(FLOW_PNR) \
                   NUM_CORES=$(FLOW_THREADS)

$(eval $(call content_stamp,flow-eco,$(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/stage_report.tcl))

$(ECO_RESULTS)/6_final.odb: $(ECO_INPUT) $(STAMP_DIR)/flow-eco.sha256 $(LIB_STAMP)
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	$(ECO_RUN) > $(ECO_LOGS)/eco.log 2>&1 || { tail -n 20 $(ECO_LOGS)/eco.log; exit 1; }
	grep 'FLW-096[04]' $(ECO_LOGS)/eco.log

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_MAKE) do-gds

$(ECO_OUT)/6_final.png: $(ECO_RESULTS)/6_final.def $(FLOW_ROOT)/flow/picture.tcl
	FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_LEFS="$(FLOW_LEFS)" FLOW_IMAGE_ROUTES=1 \
	  $(FLOW_PICTURE) $(FLOW_ROOT)/flow/picture.tcl

.PHONY: eco eco-check
eco: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef eco-check

eco-check: $(ECO_RESULTS)/6_final.def
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $< --config $(FLOW_CONFIG) \
	  --lef $(FLOW_LEFS)

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The views for chip integration come from the layout after the ECO stage:
# the routed database and its DEF, the stream, the netlist, the parasitics, an
# abstract, the constraints of each mode and a timing model at each
# corner, and the cell list report of the final netlist.
HANDOFF_DIR     := $(FLOW_ROOT)/build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeregfile_32x46,$(FLOW_PLATFORM)/lib/NLDM/$(macro).lib)
HANDOFF_RUN     = HANDOFF_LEFS="$(FLOW_LEFS)" HANDOFF_DEF=$(ECO_RESULTS)/6_final.def \
                  HANDOFF_SPEF=$(ECO_RESULTS)/6_final.spef \
                  $(FLOW_PNR) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_ROOT)/flow/handoff.tcl
HANDOFF_VIEWS   := $(addprefix $(HANDOFF_DIR)/txg,.odb .def .gds .v .spef .lef _cells.rpt) \
                   $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/txg_$(mode).sdc) \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/txg_$(corner).lib)

$(HANDOFF_DIR)/txg.odb $(HANDOFF_DIR)/txg.def $(HANDOFF_DIR)/txg.gds \
$(HANDOFF_DIR)/txg.v $(HANDOFF_DIR)/txg.spef: $(HANDOFF_DIR)/txg.%: $(ECO_RESULTS)/6_final.%
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/txg.lef: $(ECO_RESULTS)/6_final.def $(FLOW_ROOT)/flow/handoff.tcl
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_VIEW=abstract HANDOFF_OUTPUT=$@ $(HANDOFF_RUN) > $(HANDOFF_DIR)/txg_lef.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_DIR)/txg_lef.log; exit 1; }

$(HANDOFF_DIR)/txg_cells.rpt: $(ECO_RESULTS)/6_final.v $(LIB_STAMP)
	mkdir -p $(HANDOFF_DIR)
	$(PYTHON) $(FLOW_ROOT)/scripts/check_cells.py --top txg --report $@ $<

# Each mode's constraints are written with the slow corner loaded, with
# the port budgets against this layout's clock arrival.
$(HANDOFF_DIR)/txg_%.sdc: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.spef \
                          $(FLOW_ROOT)/constraints/txg_%.sdc $(FLOW_ROOT)/constraints/txg_common.sdc \
                          $(FLOW_ROOT)/flow/handoff.tcl $(LIB_STAMP)
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_VIEW=sdc HANDOFF_OUTPUT=$@ HANDOFF_SDC=$(FLOW_ROOT)/constraints/txg_$*.sdc \
	  HANDOFF_LIBS="$$(ls $(FLOW_ROOT)/build/libs/*_SS_nldm_*.lib) $(HANDOFF_MACRO_LIBS)" \
	  $(HANDOFF_RUN) > $(HANDOFF_DIR)/txg_$*_sdc.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_DIR)/txg_$*_sdc.log; exit 1; }

# One corner a session, from the functional constraints without their
# input drivers, so that no arc carries the driving buffer's delay.
$(HANDOFF_DIR)/txg_%.lib: $(HANDOFF_DIR)/txg_func.sdc $(FLOW_ROOT)/flow/handoff.tcl
	grep -v '^set_driving_cell ' $< > $(HANDOFF_DIR)/txg_$*_model.sdc
	HANDOFF_VIEW=model HANDOFF_OUTPUT=$@ HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_DIR)/txg_$*_model.sdc \
	  HANDOFF_LIBS="$$(ls $(FLOW_ROOT)/build/libs/*_$*_nldm_*.lib) $(HANDOFF_MACRO_LIBS)" \
	  $(HANDOFF_RUN) > $(HANDOFF_DIR)/txg_$*_lib.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_DIR)/txg_$*_lib.log; exit 1; }

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

# ----------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------

# Skew, insertion delay and utilization of the last layout, one corner a
# session as sign-off times it: the final one with its extracted wires,
# else the tree step's on estimates.
CLOCK_STAGE   ?= $(if $(wildcard $(FLOW_RESULTS)/6_final.def),6_final,4_cts)
CLOCK_CORNERS ?= SS TT FF
CLOCK_MACROS   = $(foreach macro,fakeram_256x128 fakeregfile_32x46,$(FLOW_PLATFORM)/lib/NLDM/$(macro).lib)

clock-report: $(FLOW_RESULTS)/$(CLOCK_STAGE).def
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_DEF=$< CLOCK_LEFS="$(FLOW_LEFS)" CLOCK_SDC=$(abspath $(FLOW_SDC)) CLOCK_CORNER=$$corner \
	  CLOCK_LIBS="$$(ls $(FLOW_ROOT)/build/libs/*_$${corner}_nldm_*.lib) $(CLOCK_MACROS)" \
	  CLOCK_SPEF=$(if $(filter 6_final,$(CLOCK_STAGE)),$(FLOW_RESULTS)/6_final.spef,none) \
	  CLOCK_RC=$(FLOW_PLATFORM)/setRC.tcl \
	  CLOCK_REPORT=$(FLOW_REPORTS)/$(CLOCK_STAGE)_clock_$$corner.rpt \
	  openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) $(FLOW_ROOT)/scripts/clock_report.tcl \
	    > $(FLOW_LOGS)/$(CLOCK_STAGE)_clock_$$corner.log 2>&1 \
	    || { tail -n 5 $(FLOW_LOGS)/$(CLOCK_STAGE)_clock_$$corner.log; exit 1; }; \
	  cat $(FLOW_REPORTS)/$(CLOCK_STAGE)_clock_$$corner.rpt; \
	done

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Sign-off's early run reads the placed layout.
EARLY_DATABASE := $(FLOW_RESULTS)/3_place.def
early: $(EARLY_DATABASE)

flow-check: $(FLOW_RESULTS)/3_place.def
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $< --config $(FLOW_CONFIG) \
	  --lef $(FLOW_LEFS)

# The same targets hold for the final layout, whose signal wires must also
# stay on M1 to M7.
final-check: $(FLOW_RESULTS)/6_final.def
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $< --config $(FLOW_CONFIG) \
	  --lef $(FLOW_LEFS)

flow-clean:
	rm -rf $(FLOW_OUT)
