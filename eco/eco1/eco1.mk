# ECO 1
# The patched copy of the RTL, testbench, model and cases lives in the build
# folder, and release 3.0's database is the start. Nothing here changes a stage
# of the release 3.0 build.
ECO1_DIR := $(BUILD_ROOT)/$(DESIGN)_eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_LOG_DIR := $(ECO1_DIR)/logs
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_ORIGINALS := $(sort $(shell find rtl tb model tests -type f))
ECO1_RTL_FILES := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

.PHONY: eco1-source eco1-synth eco1 eco1-final

# PATCHED COPY
eco1-source: $(ECO1_DIR)/source.done

$(ECO1_DIR)/source.stamp: FORCE
	$(call stamp,$(ECO1_PATCHES) $(ECO1_ORIGINALS),python=$(shell python3 -V | tr -cs 'A-Za-z0-9.+' '_'))

# The cases are written again by the patched model, since register reads in
# the traces carry the model's values.
$(ECO1_DIR)/source.done: $(ECO1_DIR)/source.stamp
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -a rtl tb model $(ECO1_SRC)/
	cp -a tests/cases tests/models tests/*.sv $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	python3 $(ECO1_SRC)/model/make_cases.py
	touch $@

# SYNTHESIS
# The synthesis script of the release, on the patched RTL. The netlist is the
# reference for equivalence, and the logic of the changed registers is taken
# from it.
eco1-synth: $(ECO1_DIR)/1_synth.v

$(ECO1_DIR)/1_synth.stamp: $(ECO1_DIR)/source.done FORCE
	$(call stamp,flow/synth.tcl $(ECO1_RTL_FILES) $(SYNTH_LIBS),RETURN_DEPTH=$(RETURN_DEPTH) yosys=$(YOSYS_VERSION))

$(ECO1_DIR)/1_synth.v: $(ECO1_DIR)/1_synth.stamp
	@mkdir -p $(ECO1_LOG_DIR)
	TMPDIR=/tmp BUILD_DIR=$(ECO1_DIR) RTL_FILES="$(ECO1_RTL_FILES)" yosys -q -l $(ECO1_LOG_DIR)/1_synth.log -c flow/synth.tcl

# PATCH
# The registers whose next state ECO 1 changes: the read data bits that the
# new address and the new revision reach. New registers are found by name.
ECO1_REGISTERS := u_regs.read_hold[0]_reg u_regs.read_hold[1]_reg u_regs.read_hold[2]_reg \
  u_regs.read_hold[8]_reg u_regs.read_hold[9]_reg
ECO1_START_DB := $(BUILD_DIR)/9_final.odb
NETLIST_LIBS := $(filter %_LVT_SS_nldm_211120.lib.gz %_LVT_SS_nldm_220122.lib.gz %_LVT_SS_nldm_220123.lib,$(SYNTH_LIBS)) \
  $(LIB_DIR)/fakeram_256x128.lib

define netlist_json
	@mkdir -p $(dir $(2))
	yosys -q -p "$(foreach lib,$(NETLIST_LIBS),read_liberty -lib $(lib);) read_verilog $(1); write_json $(2)"
endef

$(ECO1_DIR)/start.json: $(BUILD_DIR)/1_synth.v
	$(call netlist_json,$<,$@)

$(ECO1_DIR)/patched.json: $(ECO1_DIR)/1_synth.v
	$(call netlist_json,$<,$@)

$(ECO1_DIR)/patch.txt: $(ECO1_DIR)/start.json $(ECO1_DIR)/patched.json eco/eco1/cones.py eco/eco1/eco1.mk
	python3 eco/eco1/cones.py --start $(ECO1_DIR)/start.json --patched $(ECO1_DIR)/patched.json \
	  --patch $@ $(foreach register,$(ECO1_REGISTERS),'$(register)') | tee $(ECO1_DIR)/patch.log

$(ECO1_DIR)/8_eco_patch.stamp: $(ECO1_START_DB) $(ECO1_DIR)/patch.txt FORCE
	$(call stamp,$(ECO1_START_DB) $(ECO1_DIR)/patch.txt $(TECH_FILES) eco/eco1/patch.tcl $(SDC_FILES) $(KIT_VIEWS),NUM_THREADS=$(NUM_THREADS) openroad=$(OPENROAD_VERSION))

$(ECO1_DIR)/8_eco_patched.odb: $(ECO1_DIR)/8_eco_patch.stamp
	@mkdir -p $(ECO1_LOG_DIR)
	BUILD_DIR=$(ECO1_DIR) ECO1_DIR=$(ECO1_DIR) START_DB=$(ECO1_START_DB) ECO1_PATCH=$(ECO1_DIR)/patch.txt \
	  $(OPENROAD_CMD) -log $(ECO1_LOG_DIR)/8_eco_patch.log eco/eco1/patch.tcl
	mv $(ECO1_DIR)/8_eco_placed.odb $@
	mv $(ECO1_DIR)/8_eco_changes.txt $(ECO1_DIR)/8_eco_patch_changes.txt

# ROUTE AND REPAIR
# The release's routing script routes the changed nets in place, with its
# retry for pins without access and its connectivity check. A full reroute is
# no ECO, so a second failure stops the stage. The repair round then works on
# the extraction, as the release's second ECO round does.
define eco1_route
	ECO_ROUTE=incremental BUILD_DIR=$(ECO1_DIR) $(OPENROAD_CMD) -log $(ECO1_LOG_DIR)/8_eco$(1)_route.log eco/eco1/route.tcl || \
	  ECO_ROUTE=retry ECO_FAILED_LOG=$(ECO1_LOG_DIR)/8_eco$(1)_route.log BUILD_DIR=$(ECO1_DIR) \
	    $(OPENROAD_CMD) -log $(ECO1_LOG_DIR)/8_eco$(1)_route_retry.log eco/eco1/route.tcl
	for attempt in 1 2 3; do \
	  test -s $(ECO1_DIR)/8_eco_open.txt || break; \
	  ECO_ROUTE=reconnect BUILD_DIR=$(ECO1_DIR) $(OPENROAD_CMD) -log $(ECO1_LOG_DIR)/8_eco$(1)_reconnect_$$attempt.log eco/eco1/route.tcl || exit 1; \
	done; \
	if test -s $(ECO1_DIR)/8_eco_open.txt; then \
	  echo "ECO 1: nets still open after three sessions: $$(tr '\n' ' ' < $(ECO1_DIR)/8_eco_open.txt)"; exit 1; \
	fi
endef

ECO1_ROUTE_INPUTS := eco/eco1/repair.tcl eco/eco1/route.tcl flow/eco_route.tcl

$(ECO1_DIR)/8_eco.stamp: $(ECO1_DIR)/8_eco_patched.odb FORCE
	$(call stamp,$(ECO1_DIR)/8_eco_patched.odb $(ECO1_DIR)/8_eco_patch_changes.txt $(TECH_FILES) $(ECO1_ROUTE_INPUTS) $(SDC_FILES) $(KIT_VIEWS),NUM_THREADS=$(NUM_THREADS) openroad=$(OPENROAD_VERSION))

$(ECO1_DIR)/8_eco.odb $(ECO1_DIR)/8_eco.spef &: $(ECO1_DIR)/8_eco.stamp
	cp $(ECO1_DIR)/8_eco_patched.odb $(ECO1_DIR)/8_eco_placed.odb
	cp $(ECO1_DIR)/8_eco_patch_changes.txt $(ECO1_DIR)/8_eco_changes.txt
	$(call eco1_route,_1)
	mv $(ECO1_DIR)/8_eco.odb $(ECO1_DIR)/8_eco_1.odb
	mv $(ECO1_DIR)/8_eco.spef $(ECO1_DIR)/8_eco_1.spef
	ECO1_DIR=$(ECO1_DIR) $(OPENROAD_CMD) -log $(ECO1_LOG_DIR)/8_eco_repair.log eco/eco1/repair.tcl
	$(call eco1_route,_2)

# FINAL DATABASE
# The release's final script, on the ECO database.
ECO1_FINAL_FILES := $(addprefix $(ECO1_DIR)/,9_final.odb 9_final.def 9_final.v 9_final_physical.v 9_final.sdc 9_final.spef $(DESIGN).lef)

eco1: $(ECO1_FINAL_FILES) $(ECO1_DIR)/9_final.gds $(ECO1_DIR)/9_final.png

$(ECO1_DIR)/5_cts_arrivals.txt: $(BUILD_DIR)/5_cts_arrivals.txt
	cp $< $@

$(ECO1_FINAL_FILES) &: $(ECO1_DIR)/8_eco.odb $(ECO1_DIR)/5_cts_arrivals.txt $(FINAL_INPUTS)
	BUILD_DIR=$(ECO1_DIR) $(OPENROAD_CMD) -log $(ECO1_LOG_DIR)/9_final.log flow/final.tcl

$(ECO1_DIR)/9_final.png: $(ECO1_DIR)/9_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE=$@ $(OPENROAD_CMD) -log $(ECO1_LOG_DIR)/9_final_picture.log flow/picture.tcl

$(ECO1_DIR)/9_final.gds: $(ECO1_DIR)/9_final.def $(BUILD_DIR)/9_final.lyt $(CELL_GDS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(BUILD_DIR)/9_final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_LOG_DIR)/9_gds.log 2>&1

# NEW REGISTERS' CLOCKS
# Their arrival against the other registers on their leaf, at each corner.
.PHONY: eco1-clock-report

eco1-clock-report: $(ECO1_FINAL_FILES)
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner ECO1_DIR=$(ECO1_DIR) ECO1_PATCH=$(ECO1_DIR)/patch.txt $(OPENROAD_CMD) \
	    -log $(ECO1_LOG_DIR)/clock_report_$$corner.log eco/eco1/clock_report.tcl > /dev/null || exit 1; \
	  sed -n '/^register /,$$p' $(ECO1_LOG_DIR)/clock_report_$$corner.log > $(ECO1_DIR)/clock_report_$$corner.txt; \
	  cat $(ECO1_DIR)/clock_report_$$corner.txt; \
	done

# HAND-OFF
ECO1_VIEWS = $(MAKE) -f eco/eco1/views.mk

.PHONY: eco1-handoff eco1-views eco1-handoff-check eco1-own-checks eco1-check-targets check-eco1 signoff-eco1

eco1-handoff: eco1
	$(ECO1_VIEWS) handoff

eco1-views: eco1
	$(ECO1_VIEWS) views

eco1-handoff-check: eco1
	$(ECO1_VIEWS) handoff-check handoff-check-fault

# OWN CHECKS
# Scan flush through every chain, the four-state run, Vt mix and GDS layers on
# the ECO database, and the floorplan and scan targets with it as the placed
# design. The four-state bench of the patched copy expects revision 0x02.
eco1-own-checks: eco1 eco1-check-targets
	$(MAKE) own-checks CHECK_NETLIST=$(ECO1_DIR)/9_final.v CHECK_DB=$(ECO1_DIR)/9_final.odb \
	  CHECK_GDS=$(ECO1_DIR)/9_final.gds CHECK_DIR=$(ECO1_DIR)/checks XCHECK_BENCH=$(ECO1_SRC)/tests/xcheck_tb.sv

eco1-check-targets: eco1 $(BUILD_DIR)/2_floorplan.odb
	@mkdir -p $(ECO1_LOG_DIR)
	FLOORPLAN_DB=$(BUILD_DIR)/2_floorplan.odb PLACE_DB=$(ECO1_DIR)/9_final.odb PINS=flow/pins/smem.pins \
	  $(OPENROAD_CMD) -log $(ECO1_LOG_DIR)/check_targets.log flow/check_targets.tcl
	@! grep -q '^FAIL' $(ECO1_LOG_DIR)/check_targets.log

# SIGN-OFF
# The bench of the patched copy in CI; the whole run after make signoff.
ECO1_CONFIG := signoff/smem_eco1.toml

check-eco1: eco1-source
	signoff run $(ECO1_CONFIG) --only lock,design,bench,mutants -j 8 --out $(SIGNOFF_OUT)/eco1_function

signoff-eco1: eco1-handoff
	$(MAKE) eco1-own-checks
	signoff run $(ECO1_CONFIG) -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/eco1_full
