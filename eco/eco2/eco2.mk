# ECO 2
# A metal-only change on release 4.0's final database: the new logic is made
# of the spare cells that release 4.0 carries. The patched copy of the RTL,
# testbench, model and cases lives in the build folder; nothing here changes a
# stage of the release 4.0 build.
ECO2_DIR := $(BUILD_ROOT)/$(DESIGN)_eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_LOG_DIR := $(ECO2_DIR)/logs
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_ORIGINALS := $(sort $(shell find rtl tb model tests -type f))
ECO2_RTL_FILES := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_CONFIG := signoff/smem_eco2.toml

.PHONY: eco2-source eco2-synth check-eco2

# PATCHED COPY
eco2-source: $(ECO2_DIR)/source.done

$(ECO2_DIR)/source.stamp: FORCE
	$(call stamp,$(ECO2_PATCHES) $(ECO2_ORIGINALS),python=$(shell python3 -V | tr -cs 'A-Za-z0-9.+' '_'))

# The cases are written again by the patched model, since register reads in
# the traces carry the model's values.
$(ECO2_DIR)/source.done: $(ECO2_DIR)/source.stamp
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/tests
	cp -a rtl tb model $(ECO2_SRC)/
	cp -a tests/cases tests/models tests/*.sv $(ECO2_SRC)/tests/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	python3 $(ECO2_SRC)/model/make_cases.py
	touch $@

# SYNTHESIS
# The synthesis script of the release, on the patched RTL. The netlist is the
# reference for equivalence with the ECO database.
eco2-synth: $(ECO2_DIR)/1_synth.v

$(ECO2_DIR)/1_synth.stamp: $(ECO2_DIR)/source.done FORCE
	$(call stamp,flow/synth.tcl $(ECO2_RTL_FILES) $(SYNTH_LIBS),RETURN_DEPTH=$(RETURN_DEPTH) yosys=$(YOSYS_VERSION))

$(ECO2_DIR)/1_synth.v: $(ECO2_DIR)/1_synth.stamp
	@mkdir -p $(ECO2_LOG_DIR)
	TMPDIR=/tmp BUILD_DIR=$(ECO2_DIR) RTL_FILES="$(ECO2_RTL_FILES)" yosys -q -l $(ECO2_LOG_DIR)/1_synth.log -c flow/synth.tcl

# FUNCTION OF THE PATCHED COPY
# Lock, design, bench, coverage and mutants of the patched copy, in CI.
check-eco2: eco2-source
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/eco2_function

# PATCH
# The change as logic between release 4.0's registers and ports, mapped to
# the spare gate types.
$(ECO2_DIR)/patch.stamp: FORCE
	$(call stamp,eco/eco2/patch.v eco/eco2/spare_cells.v eco/eco2/synth_patch.tcl,yosys=$(YOSYS_VERSION))

$(ECO2_DIR)/patch.json: $(ECO2_DIR)/patch.stamp
	@mkdir -p $(ECO2_LOG_DIR)
	ECO2_DIR=$(ECO2_DIR) yosys -q -l $(ECO2_LOG_DIR)/patch.log -c eco/eco2/synth_patch.tcl

# SPARE CELLS
# The patch's cells take free spares of release 4.0's final database, and
# their nets replace the tie connections. No cell is added, moved or resized.
ECO2_START_DB := $(BUILD_DIR)/9_final.odb

$(ECO2_DIR)/8_eco_spares.stamp: $(ECO2_START_DB) $(ECO2_DIR)/patch.json FORCE
	$(call stamp,$(ECO2_START_DB) $(ECO2_DIR)/patch.json eco/eco2/spares.tcl eco/eco2/spare_procs.tcl $(KIT_VIEWS),NUM_THREADS=$(NUM_THREADS) openroad=$(OPENROAD_VERSION))

$(ECO2_DIR)/8_eco_patched.odb: $(ECO2_DIR)/8_eco_spares.stamp
	@mkdir -p $(ECO2_LOG_DIR)
	ECO2_DIR=$(ECO2_DIR) START_DB=$(ECO2_START_DB) ECO2_PATCH=$(ECO2_DIR)/patch.json \
	  $(OPENROAD_CMD) -log $(ECO2_LOG_DIR)/8_eco_spares.log eco/eco2/spares.tcl
	mv $(ECO2_DIR)/8_eco_placed.odb $@
	mv $(ECO2_DIR)/8_eco_changes.txt $(ECO2_DIR)/8_eco_patch_changes.txt

# ROUTE AND HOLD
# The release's routing script routes the changed nets in place, with its
# retry for pins without access and its connectivity check. A full reroute is
# no metal-only change, so a second failure stops the stage. The hold step
# then feeds each data pin that the patch left short of hold through a spare
# buffer, and the nets it changes are routed in place again.
define eco2_route
	ECO_ROUTE=incremental BUILD_DIR=$(ECO2_DIR) $(OPENROAD_CMD) -log $(ECO2_LOG_DIR)/8_eco$(1)_route.log eco/eco2/route.tcl || \
	  ECO_ROUTE=retry ECO_FAILED_LOG=$(ECO2_LOG_DIR)/8_eco$(1)_route.log BUILD_DIR=$(ECO2_DIR) \
	    $(OPENROAD_CMD) -log $(ECO2_LOG_DIR)/8_eco$(1)_route_retry.log eco/eco2/route.tcl
	for attempt in 1 2 3; do \
	  test -s $(ECO2_DIR)/8_eco_open.txt || break; \
	  ECO_ROUTE=reconnect BUILD_DIR=$(ECO2_DIR) $(OPENROAD_CMD) -log $(ECO2_LOG_DIR)/8_eco$(1)_reconnect_$$attempt.log eco/eco2/route.tcl || exit 1; \
	done; \
	if test -s $(ECO2_DIR)/8_eco_open.txt; then \
	  echo "ECO 2: nets still open after three sessions: $$(tr '\n' ' ' < $(ECO2_DIR)/8_eco_open.txt)"; exit 1; \
	fi
endef

ECO2_ROUTE_INPUTS := eco/eco2/route.tcl eco/eco2/hold.tcl eco/eco2/spare_procs.tcl flow/eco_route.tcl

$(ECO2_DIR)/8_eco.stamp: $(ECO2_DIR)/8_eco_patched.odb FORCE
	$(call stamp,$(ECO2_DIR)/8_eco_patched.odb $(ECO2_DIR)/8_eco_patch_changes.txt $(TECH_FILES) $(ECO2_ROUTE_INPUTS) $(SDC_FILES) $(KIT_VIEWS),NUM_THREADS=$(NUM_THREADS) openroad=$(OPENROAD_VERSION))

$(ECO2_DIR)/8_eco.odb $(ECO2_DIR)/8_eco.spef &: $(ECO2_DIR)/8_eco.stamp
	cp $(ECO2_DIR)/8_eco_patched.odb $(ECO2_DIR)/8_eco_placed.odb
	cp $(ECO2_DIR)/8_eco_patch_changes.txt $(ECO2_DIR)/8_eco_changes.txt
	$(call eco2_route,_1)
	ECO2_DIR=$(ECO2_DIR) $(OPENROAD_CMD) -log $(ECO2_LOG_DIR)/8_eco_hold.log eco/eco2/hold.tcl
	mv $(ECO2_DIR)/8_eco.odb $(ECO2_DIR)/8_eco_1.odb
	mv $(ECO2_DIR)/8_eco.spef $(ECO2_DIR)/8_eco_1.spef
	$(call eco2_route,_2)

# FINAL DATABASE
# The release's final script, on the ECO database.
ECO2_FINAL_FILES := $(addprefix $(ECO2_DIR)/,9_final.odb 9_final.def 9_final.v 9_final_physical.v 9_final.sdc 9_final.spef $(DESIGN).lef)

.PHONY: eco2 eco2-layers

eco2: $(ECO2_FINAL_FILES) $(ECO2_DIR)/9_final.gds $(ECO2_DIR)/9_final.png $(ECO2_DIR)/spares.png $(ECO2_DIR)/gds_layers.txt

$(ECO2_DIR)/5_cts_arrivals.txt: $(BUILD_DIR)/5_cts_arrivals.txt
	cp $< $@

$(ECO2_FINAL_FILES) &: $(ECO2_DIR)/8_eco.odb $(ECO2_DIR)/5_cts_arrivals.txt $(FINAL_INPUTS)
	BUILD_DIR=$(ECO2_DIR) $(OPENROAD_CMD) -log $(ECO2_LOG_DIR)/9_final.log flow/final.tcl

$(ECO2_DIR)/9_final.png: $(ECO2_DIR)/9_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE=$@ $(OPENROAD_CMD) -log $(ECO2_LOG_DIR)/9_final_picture.log flow/picture.tcl

# Every spare group, with the spares that ECO 2 took in yellow
$(ECO2_DIR)/spares.png: $(ECO2_DIR)/9_final.def flow/checks/spare_picture.py
	python3 flow/checks/spare_picture.py --def $< --png $@ --used $(ECO2_DIR)/8_eco_spares.txt $(ECO2_DIR)/8_eco_hold.txt

$(ECO2_DIR)/9_final.gds: $(ECO2_DIR)/9_final.def $(BUILD_DIR)/9_final.lyt $(CELL_GDS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(BUILD_DIR)/9_final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO2_LOG_DIR)/9_gds.log 2>&1

# MASK LAYERS
# Every GDS layer whose merged shapes differ between release 4.0 and ECO 2.
$(ECO2_DIR)/gds_layers.txt: $(BUILD_DIR)/9_final.gds $(ECO2_DIR)/9_final.gds eco/eco2/gds_diff.py
	klayout -b -r eco/eco2/gds_diff.py -rd before=$(BUILD_DIR)/9_final.gds -rd after=$(ECO2_DIR)/9_final.gds \
	  -rd lyp=$(LAYER_PROPERTIES) -rd threads=$(NUM_THREADS) -rd report=$@

eco2-layers: $(ECO2_DIR)/gds_layers.txt

# Small layouts: an M2 shape cut in two must count as no change, one more M6
# shape as a change of M6 alone.
.PHONY: eco2-layers-fault

eco2-layers-fault:
	@mkdir -p $(ECO2_DIR)/gds_cases
	klayout -b -r eco/eco2/gds_diff.py -rd cases=$(ECO2_DIR)/gds_cases
	for case in split m6_shape; do \
	  klayout -b -r eco/eco2/gds_diff.py -rd before=$(ECO2_DIR)/gds_cases/base.gds -rd after=$(ECO2_DIR)/gds_cases/$$case.gds \
	    -rd lyp=$(LAYER_PROPERTIES) -rd report=$(ECO2_DIR)/gds_cases/$$case.txt || exit 1; \
	done
	grep -qx 'changed 0 of 7: ' $(ECO2_DIR)/gds_cases/split.txt
	grep -qx 'changed 1 of 7: M6.drawing' $(ECO2_DIR)/gds_cases/m6_shape.txt

# HAND-OFF
ECO2_VIEWS = $(MAKE) -f eco/eco2/views.mk

.PHONY: eco2-handoff eco2-views eco2-handoff-check eco2-own-checks eco2-check-targets eco2-clock-report signoff-eco2

eco2-handoff: eco2
	$(ECO2_VIEWS) handoff

eco2-views: eco2
	$(ECO2_VIEWS) views

eco2-handoff-check: eco2
	$(ECO2_VIEWS) handoff-check handoff-check-fault

# OWN CHECKS
# Scan flush through every chain, the four-state run of the patched bench, Vt
# mix and GDS layers on the ECO database, and the targets with it as the
# placed design, the spares that the change took named.
eco2-own-checks: eco2 eco2-check-targets eco2-layers-fault
	$(MAKE) own-checks CHECK_NETLIST=$(ECO2_DIR)/9_final.v CHECK_DB=$(ECO2_DIR)/9_final.odb \
	  CHECK_GDS=$(ECO2_DIR)/9_final.gds CHECK_DIR=$(ECO2_DIR)/checks XCHECK_BENCH=$(ECO2_SRC)/tests/xcheck_tb.sv

eco2-check-targets: eco2 eco2-source $(BUILD_DIR)/2_floorplan.odb
	@mkdir -p $(ECO2_LOG_DIR)
	-USED_SPARES="$(ECO2_DIR)/8_eco_spares.txt $(ECO2_DIR)/8_eco_hold.txt" FLOORPLAN_DB=$(BUILD_DIR)/2_floorplan.odb \
	  PLACE_DB=$(ECO2_DIR)/9_final.odb PINS=flow/pins/smem.pins \
	  $(OPENROAD_CMD) -log $(ECO2_LOG_DIR)/check_targets.log flow/check_targets.tcl
	python3 flow/checks/listed_misses.py --log $(ECO2_LOG_DIR)/check_targets.log --key targets-eco2 --pending signoff/pending

# Clock arrival of the new registers, on sign-off's extraction of the ECO
ECO2_SIGNOFF_DIR ?= $(SIGNOFF_OUT)/eco2_full

eco2-clock-report: eco2
	@mkdir -p $(ECO2_DIR)/checks
	for corner in slow:SS fast:FF; do \
	  spef=$(ECO2_SIGNOFF_DIR)/parasitics/$${corner#*:}.spef; corner=$${corner%:*}; \
	  test -s $$spef || { echo "eco2-clock-report: no $$spef"; exit 1; }; \
	  VIEW_CORNER=$$corner CHECK_DB=$(ECO2_DIR)/9_final.odb SPEF=$$spef SDC=constraints/smem_func.sdc \
	    $(OPENROAD_CMD) -log $(ECO2_LOG_DIR)/clock_report_$$corner.log flow/checks/clock_arrival.tcl > /dev/null || exit 1; \
	  sed -n '/^corner /,$$p' $(ECO2_LOG_DIR)/clock_report_$$corner.log > $(ECO2_DIR)/checks/clock_report_$$corner.txt; \
	  cat $(ECO2_DIR)/checks/clock_report_$$corner.txt; \
	done

# SIGN-OFF
signoff-eco2: eco2-handoff eco2-synth eco2-source
	$(MAKE) eco2-own-checks eco2-handoff-check
	signoff run $(ECO2_CONFIG) -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/eco2_full
	$(MAKE) eco2-clock-report
