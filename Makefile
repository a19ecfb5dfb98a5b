DESIGN := smem

NUM_THREADS ?= 8
RETURN_DEPTH ?= 3
FLOORPLAN ?= B
ifeq ($(filter A B,$(FLOORPLAN)),)
$(error FLOORPLAN is A or B, not $(FLOORPLAN))
endif

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

BUILD_ROOT := build
TECH_DIR := $(BUILD_ROOT)/tech
BUILD_DIR := $(BUILD_ROOT)/$(DESIGN)
LOG_DIR := $(BUILD_DIR)/logs

SDC ?= constraints/smem_flow.sdc
SDC_FILES := $(SDC) constraints/smem_func.sdc

export NUM_THREADS RETURN_DEPTH FLOORPLAN PLATFORM_DIR TECH_DIR BUILD_DIR SDC

OPENROAD_CMD = openroad -exit -no_init -threads $(NUM_THREADS)
OPENROAD = mkdir -p $(LOG_DIR) && $(OPENROAD_CMD) -log $(LOG_DIR)/$(basename $(notdir $@)).log

.DELETE_ON_ERROR:
.PHONY: all tech synth floorplan pdn place groute clean FORCE check check-model check-function check-placed check-early check-targets

all: place

-include model/model.mk

# CONTENT STAMPS
# A stamp lists the sha256 of a stage's inputs and its settings. It is written
# only when that list changes, and the stage depends on the stamp alone, so a
# stage reruns when its inputs change in content, never for a newer date.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) && printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

YOSYS_VERSION = $(shell yosys -V | tr -cs 'A-Za-z0-9.+' '_')
OPENROAD_VERSION = $(shell openroad -version | tr -cs 'A-Za-z0-9.+' '_')

# KIT VIEWS
VT_TAGS := L SL R
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_VIEWS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(LIB_DIR)/fakeram_256x128.lib
CELL_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach corner,SS TT FF,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(corner)_nldm_2*.lib*)))
KIT_VIEWS := $(CELL_LEFS) $(SRAM_VIEWS) $(CELL_LIBS)

# TECHNOLOGY
TECH_SOURCES := $(addprefix $(PLATFORM_DIR)/,lef/asap7_tech_1x_201209.lef openRoad/make_tracks.tcl setRC.tcl rcx_patterns.rules KLayout/asap7.lyt)
TECH_FILES := $(addprefix $(TECH_DIR)/,$(notdir $(TECH_SOURCES)))

tech: $(TECH_FILES)

$(TECH_DIR)/tech.stamp: FORCE
	$(call stamp,flow/tech/derive_tech.py $(TECH_SOURCES),python=$(shell python3 -V | tr -cs 'A-Za-z0-9.+' '_'))

$(TECH_FILES) &: $(TECH_DIR)/tech.stamp
	python3 flow/tech/derive_tech.py $(PLATFORM_DIR) $(TECH_DIR)

# SYNTHESIS
RTL_LIST := flow/rtl_files.txt
RTL_FILES := $(shell cat $(RTL_LIST))
SYNTH_LIBS := $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) $(LIB_DIR)/fakeram_256x128.lib

synth: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/1_synth.stamp: FORCE
	$(call stamp,flow/synth.tcl $(RTL_LIST) $(RTL_FILES) $(SYNTH_LIBS),RETURN_DEPTH=$(RETURN_DEPTH) yosys=$(YOSYS_VERSION))

# ABC hangs on a long TMPDIR, so its scratch files go to /tmp.
$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	@mkdir -p $(LOG_DIR)
	TMPDIR=/tmp RTL_FILES="$(RTL_FILES)" yosys -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl

# FLOORPLAN
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/scan_replace.tcl flow/pins/smem.pins

floorplan: $(BUILD_DIR)/2_floorplan.odb

$(BUILD_DIR)/2_floorplan.stamp: $(BUILD_DIR)/1_synth.v $(TECH_FILES) FORCE
	$(call stamp,$(BUILD_DIR)/1_synth.v $(TECH_FILES) $(FLOORPLAN_INPUTS) $(SDC_FILES) $(KIT_VIEWS),FLOORPLAN=$(FLOORPLAN) NUM_THREADS=$(NUM_THREADS) openroad=$(OPENROAD_VERSION))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp
	$(OPENROAD) flow/floorplan.tcl

# POWER GRID
PDN_INPUTS := flow/pdn.tcl

pdn: $(BUILD_DIR)/3_pdn.odb

$(BUILD_DIR)/3_pdn.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD_DIR)/2_floorplan.odb $(PDN_INPUTS),NUM_THREADS=$(NUM_THREADS) openroad=$(OPENROAD_VERSION))

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/3_pdn.stamp
	$(OPENROAD) flow/pdn.tcl

# PLACEMENT
PLACE_INPUTS := flow/place.tcl flow/scan_stitch.tcl

place: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/4_place.png $(BUILD_DIR)/4_congestion.png

$(BUILD_DIR)/4_place.stamp: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call stamp,$(BUILD_DIR)/3_pdn.odb $(TECH_FILES) $(PLACE_INPUTS) $(SDC_FILES) $(KIT_VIEWS),NUM_THREADS=$(NUM_THREADS) openroad=$(OPENROAD_VERSION))

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/4_place.stamp
	$(OPENROAD) flow/place.tcl

# LAYOUT PICTURES
$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE=$@ $(OPENROAD_CMD) -log $(LOG_DIR)/$*_picture.log flow/picture.tcl

$(BUILD_DIR)/4_congestion.png: $(BUILD_DIR)/4_place.odb flow/congestion.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE=$@ $(OPENROAD_CMD) -log $(LOG_DIR)/4_congestion.log flow/congestion.tcl

# EARLY GLOBAL ROUTE
# Routes the placed netlist, before the clock tree, to judge the floorplan.
GROUTE_INPUTS := flow/groute.tcl

groute: $(BUILD_DIR)/5_groute.odb

$(BUILD_DIR)/5_groute.stamp: $(BUILD_DIR)/4_place.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_place.odb $(GROUTE_INPUTS),NUM_THREADS=$(NUM_THREADS) openroad=$(OPENROAD_VERSION))

$(BUILD_DIR)/5_groute.odb: $(BUILD_DIR)/5_groute.stamp
	$(OPENROAD) flow/groute.tcl

# CHECKS
# The test command of the repository. Sign-off's own checks run through the
# signoff command; the rest are the flow's own holds on its results.
SIGNOFF_CONFIG := signoff/smem.toml
SIGNOFF_OUT := $(BUILD_ROOT)/signoff

check: check-model check-function check-placed check-early check-targets
	@echo "check: all passed"

check-model:
	python3 -m pytest -q model

check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/function

# Constraints that match nothing show up as STA warnings in the log.
check-placed: $(BUILD_DIR)/4_place.odb
	@mkdir -p $(LOG_DIR)
	$(OPENROAD_CMD) -log $(LOG_DIR)/check_placed.log flow/check_placed.tcl
	@! grep -E 'STA-0(363|366|367|368|369|471)|There are [0-9]+ (unconstrained|unclocked|input ports missing|output ports missing)' $(LOG_DIR)/check_placed.log

check-early: $(BUILD_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/4_place.odb --out $(SIGNOFF_OUT)/early

# The target check must also fail on a pin file with two pins swapped.
check-targets: $(BUILD_DIR)/4_place.odb
	@mkdir -p $(LOG_DIR)
	FLOORPLAN_DB=$(BUILD_DIR)/2_floorplan.odb PLACE_DB=$(BUILD_DIR)/4_place.odb PINS=flow/pins/smem.pins \
	  $(OPENROAD_CMD) -log $(LOG_DIR)/check_targets.log flow/check_targets.tcl
	sed -e 's/^pe_valid\[0\] /pe_swap /; s/^pe_store\[0\] /pe_valid[0] /; s/^pe_swap /pe_store[0] /' \
	  flow/pins/smem.pins > $(BUILD_DIR)/swapped.pins
	! FLOORPLAN_DB=$(BUILD_DIR)/2_floorplan.odb PLACE_DB=$(BUILD_DIR)/4_place.odb PINS=$(BUILD_DIR)/swapped.pins \
	  $(OPENROAD_CMD) -log $(LOG_DIR)/check_targets_swapped.log flow/check_targets.tcl
	grep -q 'FAIL pins/order/S' $(LOG_DIR)/check_targets_swapped.log

clean:
	rm -rf $(BUILD_DIR) $(TECH_DIR)

# INDEXED RATE BY RETURN_DEPTH
.PHONY: rate

rate:
	bash tests/rate_by_depth.sh
