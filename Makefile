DESIGN := smem

NUM_THREADS ?= 8
RETURN_DEPTH ?= 2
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

# SPEED GRADES
# One build serves both grades. The flow closes at the 1.2 GHz grade's period,
# and sign-off judges the same build at 833 ps (signoff/smem_1200.toml) and at
# 909 ps (signoff/smem.toml). The SDC reads the period from CLK_PERIOD.
CLK_PERIOD ?= 833
ifeq ($(filter 833 909,$(CLK_PERIOD)),)
$(error CLK_PERIOD is 833 or 909, not $(CLK_PERIOD))
endif

# Synthesis: ABC's delay target in ps, and the adders' prefix network
ABC_DELAY ?= 833
ADDER ?=

export NUM_THREADS RETURN_DEPTH FLOORPLAN PLATFORM_DIR TECH_DIR BUILD_DIR SDC CLK_PERIOD ABC_DELAY ADDER

OPENROAD_CMD = openroad -exit -no_init -threads $(NUM_THREADS)
OPENROAD = mkdir -p $(LOG_DIR) && $(OPENROAD_CMD) -log $(LOG_DIR)/$(basename $(notdir $@)).log

.DELETE_ON_ERROR:
.PHONY: all tech synth floorplan pdn place congestion cts groute route eco final clean FORCE check check-model check-function check-placed check-early check-targets

all: place

-include model/model.mk

# CONTENT STAMPS
# A stamp lists the sha256 of a stage's inputs and its settings. It is written
# only when that list changes, and the stage depends on the stamp alone, so a
# stage reruns when its inputs change in content, never for a newer date.
# The list goes to a file of the process's own, since two makes in one build
# folder once raced on a shared one and took unchanged stamps for changed.
define stamp
	@mkdir -p $(dir $@)
	@list=$@.$$$$.new; { sha256sum $(1) && printf '%s\n' $(2); } > $$list && \
	  if cmp -s $$list $@; then rm $$list; else mv $$list $@; echo "$(notdir $@) changed"; fi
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
	$(call stamp,flow/synth.tcl $(RTL_LIST) $(RTL_FILES) $(SYNTH_LIBS),RETURN_DEPTH=$(RETURN_DEPTH) ABC_DELAY=$(ABC_DELAY) ADDER=$(ADDER) yosys=$(YOSYS_VERSION))

# ABC hangs on a long TMPDIR, so its scratch files go to /tmp.
$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	@mkdir -p $(LOG_DIR)
	TMPDIR=/tmp RTL_FILES="$(RTL_FILES)" yosys -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl

# FLOORPLAN
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/scan_replace.tcl flow/pins/smem.pins

floorplan: $(BUILD_DIR)/2_floorplan.odb

$(BUILD_DIR)/2_floorplan.stamp: $(BUILD_DIR)/1_synth.v $(TECH_FILES) FORCE
	$(call stamp,$(BUILD_DIR)/1_synth.v $(TECH_FILES) $(FLOORPLAN_INPUTS) $(SDC_FILES) $(KIT_VIEWS),FLOORPLAN=$(FLOORPLAN) NUM_THREADS=$(NUM_THREADS) CLK_PERIOD=$(CLK_PERIOD) openroad=$(OPENROAD_VERSION))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp
	$(OPENROAD) flow/floorplan.tcl

# POWER GRID
PDN_INPUTS := flow/pdn.tcl

pdn: $(BUILD_DIR)/3_pdn.odb

$(BUILD_DIR)/3_pdn.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD_DIR)/2_floorplan.odb $(PDN_INPUTS),NUM_THREADS=$(NUM_THREADS) CLK_PERIOD=$(CLK_PERIOD) openroad=$(OPENROAD_VERSION))

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/3_pdn.stamp
	$(OPENROAD) flow/pdn.tcl

# PLACEMENT
PLACE_INPUTS := flow/place.tcl flow/place_repair.tcl flow/spares.tcl flow/scan_stitch.tcl

place: $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/4_place.png $(BUILD_DIR)/4_congestion.png

$(BUILD_DIR)/4_place.stamp: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call stamp,$(BUILD_DIR)/3_pdn.odb $(TECH_FILES) $(PLACE_INPUTS) $(SDC_FILES) $(KIT_VIEWS),NUM_THREADS=$(NUM_THREADS) CLK_PERIOD=$(CLK_PERIOD) openroad=$(OPENROAD_VERSION))

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/4_place.stamp
	$(OPENROAD) flow/place.tcl
	$(OPENROAD_CMD) -log $(LOG_DIR)/4_place_repair.log flow/place_repair.tcl

# LAYOUT PICTURES
$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE=$@ $(OPENROAD_CMD) -log $(LOG_DIR)/$*_picture.log flow/picture.tcl

$(BUILD_DIR)/4_congestion.png: $(BUILD_DIR)/4_place.odb flow/congestion.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE=$@ $(OPENROAD_CMD) -log $(LOG_DIR)/4_congestion.log flow/congestion.tcl

# CONGESTION ROUTE
# Routes the placed netlist, before the clock tree, to judge the floorplan.
CONGESTION_INPUTS := flow/groute.tcl

congestion: $(BUILD_DIR)/4_groute.odb

$(BUILD_DIR)/4_groute.stamp: $(BUILD_DIR)/4_place.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_place.odb $(CONGESTION_INPUTS),NUM_THREADS=$(NUM_THREADS) CLK_PERIOD=$(CLK_PERIOD) openroad=$(OPENROAD_VERSION))

$(BUILD_DIR)/4_groute.odb: $(BUILD_DIR)/4_groute.stamp
	$(OPENROAD) flow/groute.tcl

# CLOCK TREE
CTS_INPUTS := flow/cts.tcl flow/scan_order.tcl flow/clock_report.tcl

cts: $(BUILD_DIR)/5_cts.odb

$(BUILD_DIR)/5_cts.stamp: $(BUILD_DIR)/4_place.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_place.odb $(TECH_FILES) $(CTS_INPUTS) $(SDC_FILES) $(KIT_VIEWS),NUM_THREADS=$(NUM_THREADS) CLK_PERIOD=$(CLK_PERIOD) openroad=$(OPENROAD_VERSION))

$(BUILD_DIR)/5_cts.odb $(BUILD_DIR)/5_cts_arrivals.txt &: $(BUILD_DIR)/5_cts.stamp
	$(OPENROAD) flow/cts.tcl

# ROUTING
# Global route and its repair first; detailed routing starts from that database.
GROUTE_INPUTS := flow/route.tcl flow/clock_report.tcl $(BUILD_DIR)/5_cts_arrivals.txt
DROUTE_INPUTS := flow/droute.tcl

groute: $(BUILD_DIR)/6_groute.odb

route: $(BUILD_DIR)/7_route.odb

$(BUILD_DIR)/6_groute.stamp: $(BUILD_DIR)/5_cts.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_cts.odb $(TECH_FILES) $(GROUTE_INPUTS) $(SDC_FILES) $(KIT_VIEWS),NUM_THREADS=$(NUM_THREADS) CLK_PERIOD=$(CLK_PERIOD) openroad=$(OPENROAD_VERSION))

$(BUILD_DIR)/6_groute.odb: $(BUILD_DIR)/6_groute.stamp
	$(OPENROAD) flow/route.tcl

$(BUILD_DIR)/7_route.stamp: $(BUILD_DIR)/6_groute.odb FORCE
	$(call stamp,$(BUILD_DIR)/6_groute.odb $(TECH_FILES) $(DROUTE_INPUTS) $(SDC_FILES) $(KIT_VIEWS),NUM_THREADS=$(NUM_THREADS) CLK_PERIOD=$(CLK_PERIOD) openroad=$(OPENROAD_VERSION))

$(BUILD_DIR)/7_route.odb $(BUILD_DIR)/7_route.spef &: $(BUILD_DIR)/7_route.stamp
	$(OPENROAD) flow/droute.tcl

# ECO
ECO_INPUTS := flow/eco.tcl flow/eco_route.tcl flow/vt_recover.tcl

eco: $(BUILD_DIR)/8_eco.odb

$(BUILD_DIR)/8_eco.stamp: $(BUILD_DIR)/7_route.odb FORCE
	$(call stamp,$(BUILD_DIR)/7_route.odb $(BUILD_DIR)/7_route.spef $(TECH_FILES) $(ECO_INPUTS) $(SDC_FILES) $(KIT_VIEWS),NUM_THREADS=$(NUM_THREADS) CLK_PERIOD=$(CLK_PERIOD) openroad=$(OPENROAD_VERSION))

# Two rounds. In each, the repaired nets are routed in place first, then once
# more with the nets of pins that the router found no access to, and only then
# is the whole design routed again from its global routes. Nets that the
# connectivity check then finds open are routed again in sessions of their own,
# at most three, and the stage fails if any is still open. The second round
# repairs on the first round's extraction. Then cells whose paths keep ample
# setup slack go to RVT, which changes no placement or wire.
define eco_round
	ECO_ROUTE=incremental $(OPENROAD_CMD) -log $(LOG_DIR)/8_eco$(1)_route.log flow/eco_route.tcl || \
	  ECO_ROUTE=retry ECO_FAILED_LOG=$(LOG_DIR)/8_eco$(1)_route.log \
	    $(OPENROAD_CMD) -log $(LOG_DIR)/8_eco$(1)_route_retry.log flow/eco_route.tcl || \
	  ECO_ROUTE=full $(OPENROAD_CMD) -log $(LOG_DIR)/8_eco$(1)_route_full.log flow/eco_route.tcl
	for attempt in 1 2 3; do \
	  test -s $(BUILD_DIR)/8_eco_open.txt || break; \
	  ECO_ROUTE=reconnect $(OPENROAD_CMD) -log $(LOG_DIR)/8_eco$(1)_reconnect_$$attempt.log flow/eco_route.tcl || exit 1; \
	done; \
	if test -s $(BUILD_DIR)/8_eco_open.txt; then \
	  echo "ECO: nets still open after three sessions: $$(tr '\n' ' ' < $(BUILD_DIR)/8_eco_open.txt)"; exit 1; \
	fi
endef

$(BUILD_DIR)/8_eco.odb $(BUILD_DIR)/8_eco.spef &: $(BUILD_DIR)/8_eco.stamp
	$(OPENROAD) flow/eco.tcl
	$(call eco_round,)
	mv $(BUILD_DIR)/8_eco.odb $(BUILD_DIR)/8_eco_1.odb
	mv $(BUILD_DIR)/8_eco.spef $(BUILD_DIR)/8_eco_1.spef
	ECO_ROUND=2 $(OPENROAD_CMD) -log $(LOG_DIR)/8_eco_2.log flow/eco.tcl
	$(call eco_round,_2)
	$(OPENROAD_CMD) -log $(LOG_DIR)/8_eco_vt.log flow/vt_recover.tcl

# FINAL DATABASE
FINAL_INPUTS := flow/final.tcl flow/clock_report.tcl $(BUILD_DIR)/5_cts_arrivals.txt
FINAL_FILES := $(addprefix $(BUILD_DIR)/,9_final.odb 9_final.def 9_final.v 9_final_physical.v 9_final.sdc 9_final.spef $(DESIGN).lef)
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

final: $(FINAL_FILES) $(BUILD_DIR)/9_final.gds $(BUILD_DIR)/9_final.png

$(BUILD_DIR)/9_final.stamp: $(BUILD_DIR)/8_eco.odb FORCE
	$(call stamp,$(BUILD_DIR)/8_eco.odb $(TECH_FILES) $(FINAL_INPUTS) $(SDC_FILES) $(KIT_VIEWS),NUM_THREADS=$(NUM_THREADS) CLK_PERIOD=$(CLK_PERIOD) openroad=$(OPENROAD_VERSION))

$(FINAL_FILES) &: $(BUILD_DIR)/9_final.stamp
	$(OPENROAD) flow/final.tcl

# The DEF reader needs every cell's LEF to place flipped rows: without a cell's
# size it puts an FS instance at the row's edge instead of its origin.
STREAM_LEFS := $(abspath $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef)

# The derived technology names its LEF relative to the layout read, and the
# DEF lies in another folder, so the stream's copy names every LEF in full.
$(BUILD_DIR)/9_final.lyt: $(TECH_DIR)/asap7.lyt $(TECH_DIR)/asap7_tech_1x_201209.lef
	python3 -c 'import sys; text = open(sys.argv[1]).read(); lefs = "".join("<lef-files>%s</lef-files>" % f for f in sys.argv[3:]); open(sys.argv[2], "w").write(text.replace("<lef-files>asap7_tech_1x_201209.lef</lef-files>", lefs, 1))' \
	  $< $@ $(abspath $(TECH_DIR)/asap7_tech_1x_201209.lef) $(STREAM_LEFS)

# The fakeram has no layout in the kit and stays an empty cell, as in the stock flow.
$(BUILD_DIR)/9_final.gds: $(BUILD_DIR)/9_final.def $(BUILD_DIR)/9_final.lyt $(CELL_GDS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(BUILD_DIR)/9_final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/9_gds.log 2>&1

# CHECKS
# The test command of the repository. Sign-off's own checks run through the
# signoff command; the rest are the flow's own holds on its results.
SIGNOFF_CONFIG := signoff/smem.toml
SIGNOFF_CONFIG_1200 := signoff/smem_1200.toml
SIGNOFF_OUT := $(BUILD_ROOT)/signoff

check: check-model check-array check-function check-placed check-early check-targets
	@echo "check: all passed"

check-model:
	python3 -m pytest -q model

# Two blocks behind one sequencer, with and without the sequencer rule
include tb/array.mk

check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/function
	signoff run $(SIGNOFF_CONFIG_1200) --only design,bench -j 8 --out $(SIGNOFF_OUT)/function_1200

# Constraints that match nothing show up as STA warnings in the log.
check-placed: $(BUILD_DIR)/4_place.odb
	@mkdir -p $(LOG_DIR)
	PLACE_DB=$(BUILD_DIR)/4_place.odb $(OPENROAD_CMD) -log $(LOG_DIR)/check_placed.log flow/check_placed.tcl
	@! grep -E 'STA-0(363|366|367|368|369|471)|There are [0-9]+ (unconstrained|unclocked|input ports missing|output ports missing)' $(LOG_DIR)/check_placed.log

check-early: $(BUILD_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG_1200) --early $(BUILD_DIR)/4_place.odb --out $(SIGNOFF_OUT)/early_1200
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/4_place.odb --out $(SIGNOFF_OUT)/early

# The target check must also fail on a pin file with two pins swapped, and on
# a copy of the placed design without its spare cells (chains joined round them).
# Each failing item of the placed design must stand in signoff/pending as
# targets-placed/ITEM, as on the final database below.
check-targets: $(BUILD_DIR)/4_place.odb
	@mkdir -p $(LOG_DIR)
	-FLOORPLAN_DB=$(BUILD_DIR)/2_floorplan.odb PLACE_DB=$(BUILD_DIR)/4_place.odb PINS=flow/pins/smem.pins \
	  $(OPENROAD_CMD) -log $(LOG_DIR)/check_targets.log flow/check_targets.tcl
	python3 flow/checks/listed_misses.py --log $(LOG_DIR)/check_targets.log --key targets-placed --pending signoff/pending
	sed -e 's/^pe_valid\[0\] /pe_swap /; s/^pe_store\[0\] /pe_valid[0] /; s/^pe_swap /pe_store[0] /' \
	  flow/pins/smem.pins > $(BUILD_DIR)/swapped.pins
	! FLOORPLAN_DB=$(BUILD_DIR)/2_floorplan.odb PLACE_DB=$(BUILD_DIR)/4_place.odb PINS=$(BUILD_DIR)/swapped.pins \
	  $(OPENROAD_CMD) -log $(LOG_DIR)/check_targets_swapped.log flow/check_targets.tcl
	grep -q 'FAIL pins/order/S' $(LOG_DIR)/check_targets_swapped.log
	CHECK_DB=$(BUILD_DIR)/4_place.odb STRIPPED_DB=$(BUILD_DIR)/4_place_no_spares.odb \
	  $(OPENROAD_CMD) -log $(LOG_DIR)/strip_spares.log flow/checks/strip_spares.tcl
	! FLOORPLAN_DB=$(BUILD_DIR)/2_floorplan.odb PLACE_DB=$(BUILD_DIR)/4_place_no_spares.odb PINS=flow/pins/smem.pins \
	  $(OPENROAD_CMD) -log $(LOG_DIR)/check_targets_no_spares.log flow/check_targets.tcl
	grep -q 'FAIL spares/groups' $(LOG_DIR)/check_targets_no_spares.log
	grep -q 'FAIL spares/distance' $(LOG_DIR)/check_targets_no_spares.log
	grep -q 'FAIL spares/scan' $(LOG_DIR)/check_targets_no_spares.log
	! grep -q 'FAIL scan/' $(LOG_DIR)/check_targets_no_spares.log

clean:
	rm -rf $(BUILD_DIR) $(TECH_DIR)

# INDEXED RATE BY RETURN_DEPTH
.PHONY: rate

rate:
	bash tests/rate_by_depth.sh

# OWN CHECKS
# Scan shift, four-state reset, Vt mix and GDS layers on the final views. Each
# has a fault target that plants a fault in a copy and must see its check fail.
# Before routing, run them on the placed design, for example
#   make scan-flush xcheck CHECK_NETLIST=build/smem/4_place.v
CHECK_DIR := $(BUILD_DIR)/checks
CHECK_NETLIST ?= $(BUILD_DIR)/9_final.v
CHECK_DB ?= $(BUILD_DIR)/9_final.odb
CHECK_GDS ?= $(BUILD_DIR)/9_final.gds
CELL_MODELS := $(CHECK_DIR)/cell_models.v
MODEL_LIBS := $(foreach vt,LVT SLVT RVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))
LAYER_PROPERTIES := $(PLATFORM_DIR)/KLayout/asap7.lyp

.PHONY: own-checks own-checks-fault scan-flush scan-flush-fault xcheck xcheck-fault vt-mix vt-mix-fault gds-layers gds-layers-fault

own-checks: scan-flush xcheck vt-mix gds-layers

own-checks-fault: scan-flush-fault xcheck-fault vt-mix-fault gds-layers-fault

$(CELL_MODELS): flow/checks/cell_models.tcl $(MODEL_LIBS)
	@mkdir -p $(CHECK_DIR)
	CELL_LIBS="$(MODEL_LIBS)" CELL_MODELS=$@ yosys -q -c flow/checks/cell_models.tcl

$(BUILD_DIR)/4_place.v: $(BUILD_DIR)/4_place.odb flow/checks/write_netlist.tcl
	CHECK_DB=$< NETLIST=$@ $(OPENROAD_CMD) flow/checks/write_netlist.tcl > /dev/null

# SCAN SHIFT
scan-flush: $(CHECK_NETLIST) $(CELL_MODELS)
	python3 flow/checks/scan_flush.py --netlist $(CHECK_NETLIST) --models $(CELL_MODELS) \
	  --work $(CHECK_DIR)/scan_flush --jobs $(NUM_THREADS)

# Chain 3 loses a link, which the trace and the shift both see. One flop of
# chain 5 has its shift enable tied low, which only the shift sees.
scan-flush-fault: $(CHECK_NETLIST) $(CELL_MODELS)
	python3 flow/checks/scan_flush.py --netlist $(CHECK_NETLIST) --models $(CELL_MODELS) \
	  --work $(CHECK_DIR)/scan_flush_fault --jobs $(NUM_THREADS) --cut-link 3 --tie-enable 5 \
	  > $(CHECK_DIR)/scan_flush_fault.log; status=$$?; cat $(CHECK_DIR)/scan_flush_fault.log; test $$status -ne 0
	grep -q '^FAIL trace/chain3:' $(CHECK_DIR)/scan_flush_fault.log
	grep -q '^FAIL shift/chain3:' $(CHECK_DIR)/scan_flush_fault.log
	grep -q '^pass trace/chain5:' $(CHECK_DIR)/scan_flush_fault.log
	grep -q '^FAIL shift/chain5:' $(CHECK_DIR)/scan_flush_fault.log

# FOUR-STATE RESET
XCHECK_BENCH ?= tests/xcheck_tb.sv

xcheck: $(CHECK_NETLIST) $(CELL_MODELS)
	python3 flow/checks/xcheck.py --netlist $(CHECK_NETLIST) --models $(CELL_MODELS) --work $(CHECK_DIR)/xcheck \
	  --bench $(XCHECK_BENCH)

# The core reset synchronizer's output is left undriven.
xcheck-fault: $(CHECK_NETLIST) $(CELL_MODELS)
	python3 flow/checks/xcheck.py --netlist $(CHECK_NETLIST) --models $(CELL_MODELS) \
	  --work $(CHECK_DIR)/xcheck_fault --cut-reset rst_n \
	  > $(CHECK_DIR)/xcheck_fault.log; status=$$?; cat $(CHECK_DIR)/xcheck_fault.log; test $$status -ne 0
	grep -q '^FAIL unknown/seq_stall:' $(CHECK_DIR)/xcheck_fault.log

# VT MIX
vt-mix: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD_CMD) flow/checks/vt_mix.tcl

# A copy with every other LVT or RVT cell swapped to SLVT.
vt-mix-fault: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CHECK_DB) SWAPPED_DB=$(CHECK_DIR)/vt_swapped.odb $(OPENROAD_CMD) flow/checks/vt_swap.tcl
	CHECK_DB=$(CHECK_DIR)/vt_swapped.odb $(OPENROAD_CMD) flow/checks/vt_mix.tcl \
	  > $(CHECK_DIR)/vt_mix_fault.log; status=$$?; cat $(CHECK_DIR)/vt_mix_fault.log; test $$status -ne 0
	grep -q '^FAIL vt/slvt_share:' $(CHECK_DIR)/vt_mix_fault.log

# GDS LAYERS
gds-layers: $(CHECK_GDS)
	klayout -b -r flow/checks/gds_layers.py -rd lyp=$(LAYER_PROPERTIES) -rd gds=$(CHECK_GDS)

# Small layouts: a clean one must pass, one with an M8 rectangle and one with
# a signal pin on M7 must fail.
gds-layers-fault:
	@mkdir -p $(CHECK_DIR)/gds
	klayout -b -r flow/checks/gds_layers.py -rd lyp=$(LAYER_PROPERTIES) -rd cases=$(CHECK_DIR)/gds
	klayout -b -r flow/checks/gds_layers.py -rd lyp=$(LAYER_PROPERTIES) -rd gds=$(CHECK_DIR)/gds/clean.gds
	for case in m8_shape m7_signal_pin; do \
	  klayout -b -r flow/checks/gds_layers.py -rd lyp=$(LAYER_PROPERTIES) -rd gds=$(CHECK_DIR)/gds/$$case.gds \
	    > $(CHECK_DIR)/gds/$$case.log; status=$$?; cat $(CHECK_DIR)/gds/$$case.log; test $$status -ne 0 || exit 1; \
	done
	grep -q '^FAIL layers/M8:' $(CHECK_DIR)/gds/m8_shape.log
	grep -q '^FAIL pins/M7:' $(CHECK_DIR)/gds/m7_signal_pin.log

# SRAM CLOCK LEAD
# A report on the final database: each SRAM clock's lead on the mean register
# arrival at both corners, with the worst slack into and out of each SRAM.
.PHONY: sram-clocks

sram-clocks: $(BUILD_DIR)/9_final.odb $(BUILD_DIR)/9_final.spef flow/sram_clocks.tcl
	$(OPENROAD_CMD) -log $(LOG_DIR)/sram_clocks.log flow/sram_clocks.tcl

include flow/handoff.mk
-include formal/formal.mk

# SIGN-OFF
# Every stage to the GDS and views, the hand-off and its check, the own checks
# on the final netlist, GDS and abstract, and the whole sign-off run of each
# speed grade on the same build, then the clock report and the setup classes
# on sign-off's extraction. Everything is built by this one make, with no
# sub-make, so a stage is never rebuilt behind the caller's options. Both
# grades are run before the rule fails on either.
.PHONY: signoff check-targets-final clock-report grade-classes
signoff: final handoff handoff-check handoff-check-fault own-checks own-checks-fault pins-dropin pins-dropin-fault \
         check-targets check-targets-final
	status=0; \
	signoff run $(SIGNOFF_CONFIG_1200) -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/full_1200 || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(clock_report_recipe) && $(grade_classes_recipe) && exit $$status

# The floorplan, scan and spare targets on the final database, where the spare
# flip-flops hang on leaves of the built tree. Port buffers and SRAM gates are
# placed after the spares, and some lie beyond the spares' distance limit.
# The check's own status is ignored; each failing item must stand in
# signoff/pending as targets-final/ITEM, the log must end on the check's count,
# and a log with an item that is not listed must fail.
check-targets-final: $(BUILD_DIR)/9_final.odb $(BUILD_DIR)/2_floorplan.odb
	-FLOORPLAN_DB=$(BUILD_DIR)/2_floorplan.odb PLACE_DB=$(BUILD_DIR)/9_final.odb PINS=flow/pins/smem.pins \
	  $(OPENROAD_CMD) -log $(LOG_DIR)/check_targets_final.log flow/check_targets.tcl
	python3 flow/checks/listed_misses.py --log $(LOG_DIR)/check_targets_final.log --key targets-final --pending signoff/pending
	! python3 flow/checks/listed_misses.py --log tests/cases/targets_final_unlisted.log --key targets-final --pending signoff/pending

# CLOCK REPORT
# Mean register arrival, spread, SRAM leads and clock cells on sign-off's own
# extraction, one corner a session.
SIGNOFF_SPEF_DIR ?= $(SIGNOFF_OUT)/full_1200/parasitics

define clock_report_recipe
mkdir -p $(CHECK_DIR) && \
for corner in slow:SS fast:FF; do \
  spef=$(SIGNOFF_SPEF_DIR)/$${corner#*:}.spef; corner=$${corner%:*}; \
  test -s $$spef || { echo "clock-report: no $$spef"; exit 1; }; \
  VIEW_CORNER=$$corner CHECK_DB=$(BUILD_DIR)/9_final.odb SPEF=$$spef SDC=constraints/smem_func.sdc \
    $(OPENROAD_CMD) -log $(LOG_DIR)/clock_report_$$corner.log flow/checks/clock_arrival.tcl > /dev/null || exit 1; \
  sed -n '/^corner /,$$p' $(LOG_DIR)/clock_report_$$corner.log > $(CHECK_DIR)/clock_report_$$corner.txt; \
  cat $(CHECK_DIR)/clock_report_$$corner.txt; \
done
endef

clock-report: $(BUILD_DIR)/9_final.odb
	$(clock_report_recipe)

# SETUP CLASSES
# Every setup endpoint below 15 ps at each corner at both grades' periods, on
# sign-off's extraction, sorted by class (flow/grade_classes.py), for the
# run record. One corner and one period a session.
GRADE_DIR := $(CHECK_DIR)/grade
define grade_classes_recipe
mkdir -p $(GRADE_DIR) && \
for period in 833 909; do \
  for corner in slow:SS typical:TT fast:FF; do \
    tag=$${corner#*:}; spef=$(SIGNOFF_SPEF_DIR)/$$tag.spef; \
    test -s $$spef || { echo "grade-classes: no $$spef"; exit 1; }; \
    GRADE_DB=$(BUILD_DIR)/9_final.odb SPEF=$$spef VIEW_CORNER=$${corner%:*} CLK_PERIOD=$$period \
      SDC=constraints/smem_func.sdc SLACK_MAX=15 PATHS=$(GRADE_DIR)/paths_$${period}_$$tag.tsv \
      $(OPENROAD_CMD) -log $(LOG_DIR)/grade_paths_$${period}_$$tag.log flow/grade_paths.tcl > /dev/null || exit 1; \
  done; \
  python3 flow/grade_classes.py --title "Setup endpoints below 15 ps at $$period ps" \
    $(foreach tag,SS TT FF,--paths $(tag)=$(GRADE_DIR)/paths_$${period}_$(tag).tsv) > $(GRADE_DIR)/classes_$$period.rst || exit 1; \
  cat $(GRADE_DIR)/classes_$$period.rst; \
done
endef

grade-classes: $(BUILD_DIR)/9_final.odb
	$(grade_classes_recipe)

# DROP-IN PINS
# The abstract's outline and every pin's layer, place and size against release
# 4.1's pin table, and a copy with one pin moved along the edge, which must fail.
PIN_TABLE := tests/cases/pins_release41.tsv
.PHONY: pins-dropin pins-dropin-fault

pins-dropin: $(HANDOFF_DIR)/$(DESIGN).lef
	python3 flow/checks/pin_table.py check --lef $< --table $(PIN_TABLE)

pins-dropin-fault: $(HANDOFF_DIR)/$(DESIGN).lef
	@mkdir -p $(CHECK_DIR)
	sed '/^  PIN pe_valid\[0\]$$/,/^  END pe_valid\[0\]$$/s/RECT .*/RECT  100.008 0 100.032 0.2 ;/' $< > $(CHECK_DIR)/moved_pin.lef
	python3 flow/checks/pin_table.py check --lef $(CHECK_DIR)/moved_pin.lef --table $(PIN_TABLE) \
	  > $(CHECK_DIR)/pins_dropin_fault.log; status=$$?; cat $(CHECK_DIR)/pins_dropin_fault.log; test $$status -ne 0
	grep -q '^FAIL dropin/pin/pe_valid\[0\]:' $(CHECK_DIR)/pins_dropin_fault.log

# POWER AND AREA BY CLASS
# Sign-off's instance table at TT, split into the clock network, registers,
# SRAMs, hold, port and repair buffers and logic. The registers' clock-pin
# share comes from a run of its own with only the clock nets toggling.
POWER_RUN ?= $(SIGNOFF_OUT)/full

.PHONY: power-breakdown
power-breakdown: $(BUILD_DIR)/9_final.odb
	SIGNOFF_RUN=$(POWER_RUN) CHECK_DB=$(BUILD_DIR)/9_final.odb CLOCK_PIN_POWER=$(CHECK_DIR)/clock_pins.tsv \
	  $(OPENROAD_CMD) -log $(LOG_DIR)/clock_pin_power.log flow/checks/clock_pin_power.tcl > /dev/null
	python3 flow/checks/power_breakdown.py --run $(POWER_RUN) --clock-pins $(CHECK_DIR)/clock_pins.tsv \
	  --csv $(CHECK_DIR)/power_breakdown.csv
