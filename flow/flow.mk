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
                   -o $(FLOW_RESULTS)/1_2_yosys.v \
                   -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOW_PICTURE   = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

.PHONY: floorplan place flow-check flow-clean

# ----------------------------------------------------------------------
# Synthesis result
# ----------------------------------------------------------------------

# A new netlist or constraint file makes every later result stale.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	cp $< $@

# The constraints are read through their own path, so that the files they
# source are found next to them.
$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	echo "source $(abspath $(FLOW_SDC))" > $@

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_SCRIPTS)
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
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_ROOT)/flow/scan_stitch.tcl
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
# Checks
# ----------------------------------------------------------------------

# Sign-off's early run reads the placed layout.
EARLY_DATABASE := $(FLOW_RESULTS)/3_place.def
early: $(EARLY_DATABASE)

flow-check: $(FLOW_RESULTS)/3_place.def
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $< --config $(FLOW_CONFIG) \
	  --lef $(FLOW_LEFS)

flow-clean:
	rm -rf $(FLOW_OUT)
