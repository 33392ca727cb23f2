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

# The file names the constraints by the checkout's path. A new checkout
# over a kept build/ rewrites that path and keeps the file's date, so that
# no stage is redone for a move alone.
$(FLOW_RESULTS)/1_2_yosys.sdc: $(STAMP_DIR)/flow-sdc.sha256 FORCE
	@line="source $(abspath $(FLOW_SDC))"; \
	if [ -f $@ ] && [ ! $< -nt $@ ]; then \
	  echo "$$line" | cmp -s - $@ || { touch -r $@ $@.date; echo "$$line" > $@; touch -r $@.date $@; rm -f $@.date; }; \
	else \
	  mkdir -p $(FLOW_RESULTS); \
	  rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*; \
	  echo "$$line" > $@; \
	fi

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

$(eval $(call content_stamp,flow-cts,$(FLOW_HOOKS) $(FLOW_ROOT)/flow/cts.tcl $(FLOW_ROOT)/flow/post_cts.tcl \
                                   $(FLOW_ROOT)/flow/scan_order.tcl))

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

$(eval $(call content_stamp,flow-grt,$(FLOW_HOOKS) $(FLOW_ROOT)/flow/pre_route.tcl $(FLOW_ROOT)/flow/post_route.tcl \
                                   $(FLOW_ROOT)/flow/hold_trim.tcl))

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
# timing and sign-off's, with sign-off's aim of 5 ps of hold at every
# corner. Over the 21,293 ends under 40 ps at FF of the first layout with
# chains ordered by leaf, sign-off read hold 0.75 ps lower at the median
# and up to 10.5 ps lower on regfile inputs, whose clock passes two more
# buffers than their launch, and one wdata input came to 3.7 ps there
# against 8.9 ps in the stage.
# A delay buffer goes only on a branch with at least ECO_DELAY_SETUP of
# setup slack (ps). A clock gate whose enable has less than ECO_GATE_MARGIN
# of setup slack takes the low-Vt flavour, the margin covering the 5 ps by
# which the stage and sign-off have differed.
ECO_HOLD_MARGIN   ?= 12
ECO_SETUP_MARGIN  ?= 0
ECO_SLEW_MARGIN   ?= 5
ECO_GATE_MARGIN   ?= 10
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
                 ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_GATE_MARGIN=$(ECO_GATE_MARGIN) \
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

# The stage's settings stand above in this file, so it is an input too.
$(eval $(call content_stamp,flow-eco,$(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/stage_report.tcl \
                                   $(FLOW_ROOT)/flow/flow.mk))

$(ECO_RESULTS)/6_final.odb: $(ECO_INPUT) $(STAMP_DIR)/flow-eco.sha256 $(LIB_STAMP)
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	$(ECO_RUN) > $(ECO_LOGS)/eco.log 2>&1 || { tail -n 20 $(ECO_LOGS)/eco.log; exit 1; }
	grep 'FLW-096[04]' $(ECO_LOGS)/eco.log
	$(ECO_MAKE) do-gds

# The stage writes all of its views in one recipe, because it empties its
# folder first, and a stream made by a rule of its own was then taken as
# current from before the folder was emptied.
$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef \
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb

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
# corner, and the cell list report of the final netlist. HANDOFF_LAYOUT
# names the final layout's files without their extensions.
HANDOFF_LAYOUT  ?= $(ECO_RESULTS)/6_final
HANDOFF_DIR     := $(FLOW_ROOT)/build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeregfile_32x46,$(FLOW_PLATFORM)/lib/NLDM/$(macro).lib)
HANDOFF_HOOKS   = $(PNR_HOOKS)/hooks_handoff.tcl
HANDOFF_RUN     = HANDOFF_LEFS="$(FLOW_LEFS)" HANDOFF_DEF=$(HANDOFF_LAYOUT).def \
                  HANDOFF_SPEF=$(HANDOFF_LAYOUT).spef FLOW_TOOL_HOOKS=$(PNR_HOOKS) \
                  $(FLOW_PNR) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_ROOT)/flow/handoff.tcl
HANDOFF_VIEWS   := $(addprefix $(HANDOFF_DIR)/txg,.odb .def .gds .v .spef .lef _cells.rpt _scan_order.rpt) \
                   $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/txg_$(mode).sdc) \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/txg_$(corner).lib)

$(HANDOFF_DIR)/txg.odb $(HANDOFF_DIR)/txg.def $(HANDOFF_DIR)/txg.gds \
$(HANDOFF_DIR)/txg.v $(HANDOFF_DIR)/txg.spef: $(HANDOFF_DIR)/txg.%: $(HANDOFF_LAYOUT).%
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/txg.lef: $(HANDOFF_LAYOUT).def $(FLOW_ROOT)/flow/handoff.tcl
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_VIEW=abstract HANDOFF_OUTPUT=$@ $(HANDOFF_RUN) > $(HANDOFF_DIR)/txg_lef.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_DIR)/txg_lef.log; exit 1; }

# The scan order for the test program, as the tree step wrote it. The ECO
# stage moves no flop on its chain.
$(HANDOFF_DIR)/txg_scan_order.rpt: $(FLOW_REPORTS)/scan_order.rpt
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/txg_cells.rpt: $(HANDOFF_LAYOUT).v $(LIB_STAMP)
	mkdir -p $(HANDOFF_DIR)
	$(PYTHON) $(FLOW_ROOT)/scripts/check_cells.py --top txg --report $@ $<

# Each mode's constraints are written with the slow corner loaded, with
# the port budgets against this layout's clock arrival.
$(HANDOFF_DIR)/txg_%.sdc: $(HANDOFF_LAYOUT).def $(HANDOFF_LAYOUT).spef \
                          $(FLOW_ROOT)/constraints/txg_%.sdc $(FLOW_ROOT)/constraints/txg_common.sdc \
                          $(FLOW_ROOT)/flow/handoff.tcl $(LIB_STAMP)
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_VIEW=sdc HANDOFF_OUTPUT=$@ HANDOFF_SDC=$(FLOW_ROOT)/constraints/txg_$*.sdc \
	  HANDOFF_LIBS="$$(ls $(FLOW_ROOT)/build/libs/*_SS_nldm_*.lib) $(HANDOFF_MACRO_LIBS)" \
	  $(HANDOFF_RUN) > $(HANDOFF_DIR)/txg_$*_sdc.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_DIR)/txg_$*_sdc.log; exit 1; }

# One corner a session, from the functional constraints without their
# input drivers, so that no arc carries the driving buffer's delay. The
# tool's hook times each gate input on its own, as sign-off does.
$(HANDOFF_DIR)/txg_%.lib: $(HANDOFF_DIR)/txg_func.sdc $(FLOW_ROOT)/flow/handoff.tcl $(HANDOFF_HOOKS)
	grep -v '^set_driving_cell ' $< > $(HANDOFF_DIR)/txg_$*_model.sdc
	HANDOFF_VIEW=model HANDOFF_OUTPUT=$@ HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_DIR)/txg_$*_model.sdc \
	  HANDOFF_LIBS="$$(ls $(FLOW_ROOT)/build/libs/*_$*_nldm_*.lib) $(HANDOFF_MACRO_LIBS)" \
	  $(HANDOFF_RUN) > $(HANDOFF_DIR)/txg_$*_lib.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_DIR)/txg_$*_lib.log; exit 1; }

# The views are built first and then held against the layout that they
# came from, so that the checks also run on views that are already there.
.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory handoff-check

# ----------------------------------------------------------------------
# Hand-off checks
# ----------------------------------------------------------------------

# Both checks read the hand-off views alone, whichever layout made them.
# The tolerances are derived in the integration notes. The flat block is
# timed on the hand-off parasitics at every corner, since the kit has one
# set of extraction rules. A % in HANDOFF_CHECK_SPEF stands for the corner.
HANDOFF_CHECK_DIR       := $(HANDOFF_DIR)/check
HANDOFF_CHECK_INPUT_PS  := 3
HANDOFF_CHECK_OUTPUT_PS := 7
HANDOFF_CHECK_DBU       := 1
HANDOFF_CHECK_LISTED    := $(FLOW_ROOT)/flow/handoff_listed.tsv
HANDOFF_CHECK_THREADS   ?= 4
HANDOFF_CHECK_SPEF      ?= $(HANDOFF_DIR)/txg.spef
HANDOFF_CHECK_LEFS       = $(FLOW_LEFS)
HANDOFF_TIMING           = FLOW_TOOL_HOOKS=$(PNR_HOOKS) \
                           $(FLOW_PNR) -exit -no_init -threads $(HANDOFF_CHECK_THREADS) \
                           $(FLOW_ROOT)/scripts/handoff_timing.tcl

# handoff_model_check DIR,MODEL_DIR,CORNERS: each corner's model in a
# wrapper against the flat block, one session each
define handoff_model_check
	@mkdir -p $(1)
	$(PYTHON) $(FLOW_ROOT)/scripts/handoff_timing.py wrapper --netlist $(HANDOFF_DIR)/txg.v \
	  --top txg --wrapper txg_wrapper --output $(1)/txg_wrapper.v
	@failed=0; \
	for corner in $(3); do \
	  out=$(1)/$$corner; mkdir -p $$out; rm -f $$out/*.tsv; \
	  libs="$$(ls $(FLOW_ROOT)/build/libs/*_$${corner}_nldm_*.lib)"; \
	  TIMING_VIEW=flat TIMING_OUT=$$out TIMING_TOP=txg TIMING_LIBS="$$libs $(HANDOFF_MACRO_LIBS)" \
	    TIMING_NETLIST=$(HANDOFF_DIR)/txg.v TIMING_SPEF=$(subst %,$$corner,$(HANDOFF_CHECK_SPEF)) \
	    TIMING_SDC=$(FLOW_ROOT)/constraints/txg_func.sdc \
	    $(HANDOFF_TIMING) > $$out/flat.log 2>&1 \
	  && TIMING_VIEW=model TIMING_OUT=$$out TIMING_TOP=txg_wrapper TIMING_LIBS="$$libs" \
	    TIMING_MODEL=$(2)/txg_$$corner.lib TIMING_WRAPPER=$(1)/txg_wrapper.v TIMING_SDC=$$out/budgets.sdc \
	    $(HANDOFF_TIMING) > $$out/model.log 2>&1 \
	  && $(PYTHON) $(FLOW_ROOT)/scripts/handoff_timing.py compare --corner $$corner \
	    --flat $$out/flat.tsv --model $$out/model.tsv --excepted $$out/excepted.txt \
	    --input-tolerance $(HANDOFF_CHECK_INPUT_PS) \
	    --output-tolerance $(HANDOFF_CHECK_OUTPUT_PS) --listed $(HANDOFF_CHECK_LISTED) \
	    --report $$out/compare.tsv | tee $$out/summary.txt \
	  || { failed=1; echo "$$corner model check: FAIL"; tail -n 3 $$out/flat.log $$out/model.log; }; \
	done; \
	exit $$failed
endef

# handoff_abstract_check LEF,REPORT
define handoff_abstract_check
	$(PYTHON) $(FLOW_ROOT)/scripts/handoff_abstract.py --abstract $(1) --def $(HANDOFF_DIR)/txg.def \
	  --lef $(HANDOFF_CHECK_LEFS) --top txg --tolerance $(HANDOFF_CHECK_DBU) --report $(2)
endef

.PHONY: handoff-check handoff-model-check handoff-abstract-check handoff-selftest

# Both checks run, and either one fails the target.
handoff-check:
	@failed=0; \
	$(MAKE) --no-print-directory handoff-model-check || failed=1; \
	$(MAKE) --no-print-directory handoff-abstract-check || failed=1; \
	exit $$failed

handoff-model-check:
	$(call handoff_model_check,$(HANDOFF_CHECK_DIR),$(HANDOFF_DIR),$(HANDOFF_CORNERS))

handoff-abstract-check:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(call handoff_abstract_check,$(HANDOFF_DIR)/txg.lef,$(HANDOFF_CHECK_DIR)/abstract.tsv) \
	  | tee $(HANDOFF_CHECK_DIR)/abstract.txt

# Each check must fail on a damaged copy of its view: the slow model with
# one input's hold check lowered by 20 ps, and the abstract with one pin
# moved from M4 to M5. The damaged hold check must read optimistic, so
# that a pessimistic failure of the undamaged model does not satisfy it.
HANDOFF_SELFTEST := $(HANDOFF_CHECK_DIR)/selftest

handoff-selftest:
	@mkdir -p $(HANDOFF_SELFTEST)
	awk '/pin\("cpl_tdata\[0\]"\)/ { inside = 1 } \
	  inside && /timing_type : hold_rising/ { hold = 1 } \
	  hold && /values\(|^ *"/ { rest = $$0; $$0 = ""; \
	    while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) { \
	      $$0 = $$0 substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) - 20); rest = substr(rest, RSTART + RLENGTH) } \
	    $$0 = $$0 rest } \
	  hold && /^      }$$/ { hold = 0; inside = 0 } { print }' \
	  $(HANDOFF_DIR)/txg_SS.lib > $(HANDOFF_SELFTEST)/txg_SS.lib
	! cmp -s $(HANDOFF_DIR)/txg_SS.lib $(HANDOFF_SELFTEST)/txg_SS.lib
	awk '/^  PIN cpl_tdata\[0\]$$/ { inside = 1 } inside && /LAYER M4 ;/ { sub(/M4/, "M5"); inside = 0 } { print }' \
	  $(HANDOFF_DIR)/txg.lef > $(HANDOFF_SELFTEST)/txg.lef
	! cmp -s $(HANDOFF_DIR)/txg.lef $(HANDOFF_SELFTEST)/txg.lef
	@if $(MAKE) --no-print-directory handoff-selftest-model > $(HANDOFF_SELFTEST)/model.txt 2>&1; then \
	  cat $(HANDOFF_SELFTEST)/model.txt; echo "handoff-selftest: the damaged model passed"; exit 1; fi; \
	grep 'FAIL' $(HANDOFF_SELFTEST)/model.txt; \
	grep -q 'SS FAIL cpl_tdata\[0\]: hold slack .* in the block (+' $(HANDOFF_SELFTEST)/model.txt \
	  || { echo "handoff-selftest: the model check failed, but not optimistic on the damaged arc"; exit 1; }
	@if $(call handoff_abstract_check,$(HANDOFF_SELFTEST)/txg.lef,$(HANDOFF_SELFTEST)/abstract.tsv) \
	    > $(HANDOFF_SELFTEST)/abstract.txt 2>&1; then \
	  cat $(HANDOFF_SELFTEST)/abstract.txt; echo "handoff-selftest: the damaged abstract passed"; exit 1; fi; \
	grep 'FAIL' $(HANDOFF_SELFTEST)/abstract.txt; \
	grep -q 'abstract FAIL pin cpl_tdata\[0\]: layers M5 in the abstract, M4 in the layout' $(HANDOFF_SELFTEST)/abstract.txt \
	  || { echo "handoff-selftest: the abstract check failed, but not on the damaged pin"; exit 1; }
	@printf 'SS\thold\tcpl_tdata[1]\t5.0\ta row whose port passes\n' > $(HANDOFF_SELFTEST)/listed.tsv
	@if $(PYTHON) $(FLOW_ROOT)/scripts/handoff_timing.py compare --corner SS \
	    --flat $(HANDOFF_CHECK_DIR)/SS/flat.tsv --model $(HANDOFF_CHECK_DIR)/SS/model.tsv \
	    --excepted $(HANDOFF_CHECK_DIR)/SS/excepted.txt --input-tolerance $(HANDOFF_CHECK_INPUT_PS) \
	    --output-tolerance $(HANDOFF_CHECK_OUTPUT_PS) --listed $(HANDOFF_SELFTEST)/listed.tsv \
	    --report $(HANDOFF_SELFTEST)/listed_compare.tsv > $(HANDOFF_SELFTEST)/listed.txt 2>&1; then \
	  cat $(HANDOFF_SELFTEST)/listed.txt; echo "handoff-selftest: a listed miss that passes was accepted"; exit 1; fi; \
	grep -q 'FAIL cpl_tdata\[1\]: listed hold miss no longer fails' $(HANDOFF_SELFTEST)/listed.txt \
	  || { cat $(HANDOFF_SELFTEST)/listed.txt; echo "handoff-selftest: the stale listed miss was not named"; exit 1; }
	@echo "handoff-selftest: both checks and the listed misses failed as expected"

.PHONY: handoff-selftest-model
handoff-selftest-model:
	$(call handoff_model_check,$(HANDOFF_SELFTEST),$(HANDOFF_SELFTEST),SS)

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
