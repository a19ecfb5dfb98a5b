# HAND-OFF VIEWS
# The views that chip integration receives, collected from the final database
# into one folder. After make signoff this only copies and derives.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff_work
TIMING_VIEWS := $(BUILD_DIR)/$(DESIGN)_slow.lib $(BUILD_DIR)/$(DESIGN)_fast.lib
HANDOFF_SOURCES := $(FINAL_FILES) $(TIMING_VIEWS) $(BUILD_DIR)/9_final.gds
HANDOFF_MODES := func shift
HANDOFF_TECH := $(addprefix $(HANDOFF_DIR)/tech/,derive_tech.py $(notdir $(TECH_FILES)))
HANDOFF_COMPARE := $(HANDOFF_DIR)/$(DESIGN)_lib_compare.txt
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef _slow.lib _fast.lib .v _physical.v .spef .pins) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc) $(HANDOFF_DIR)/make_pin_order.py $(HANDOFF_TECH)

.PHONY: handoff handoff-lib-compare handoff-check handoff-check-fault

handoff: $(HANDOFF_SOURCES) $(HANDOFF_VIEWS) $(HANDOFF_COMPARE)
	@echo "handoff: $(words $(HANDOFF_VIEWS) $(HANDOFF_COMPARE)) files in $(HANDOFF_DIR)"

# COPIES
$(HANDOFF_DIR)/$(DESIGN).gds: $(BUILD_DIR)/9_final.gds
	install -D -m 644 $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(BUILD_DIR)/9_final.v
	install -D -m 644 $< $@

$(HANDOFF_DIR)/$(DESIGN)_physical.v: $(BUILD_DIR)/9_final_physical.v
	install -D -m 644 $< $@

$(HANDOFF_DIR)/$(DESIGN).spef: $(BUILD_DIR)/9_final.spef
	install -D -m 644 $< $@

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/$(DESIGN)_%.lib
	install -D -m 644 $< $@

$(HANDOFF_DIR)/$(DESIGN).pins: flow/pins/$(DESIGN).pins
	install -D -m 644 $< $@

$(HANDOFF_DIR)/make_pin_order.py: flow/pins/make_pin_order.py
	install -D -m 755 $< $@

$(HANDOFF_DIR)/tech/derive_tech.py: flow/tech/derive_tech.py
	install -D -m 755 $< $@

$(filter-out %/derive_tech.py,$(HANDOFF_TECH)): $(HANDOFF_DIR)/tech/%: $(TECH_DIR)/%
	install -D -m 644 $< $@

# TIMING VIEWS
# One corner a session, so that neither view takes the other corner's delays.
$(BUILD_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/9_final.odb $(BUILD_DIR)/9_final.spef $(SDC) flow/handoff/timing_model.tcl
	VIEW_CORNER=$* $(OPENROAD_CMD) -log $(LOG_DIR)/9_view_$*.log flow/handoff/timing_model.tcl

# ABSTRACT
# write_abstract_lef -bloat_occupied_layers covers the pins with its
# obstruction and stops it at the last shape instead of the die edge. The
# obstruction is therefore written again over the whole die on M1 to M7, with
# a cut-out round each pin. The chip's grid lands on the M7 supply pins.
$(HANDOFF_DIR)/$(DESIGN).lef: $(BUILD_DIR)/$(DESIGN).lef $(BUILD_DIR)/9_final.def $(filter %.lef,$(TECH_FILES)) \
                              flow/handoff/abstract_lef.py
	@mkdir -p $(@D)
	python3 flow/handoff/abstract_lef.py --lef $< --def $(BUILD_DIR)/9_final.def \
	  --tech $(filter %.lef,$(TECH_FILES)) --out $@

# CONSTRAINTS BY MODE
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(BUILD_DIR)/9_final.odb $(BUILD_DIR)/9_final.spef \
                                flow/handoff/mode_sdc.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	MODE_SDC=$< SDC_OUT=$@ $(OPENROAD_CMD) -log $(LOG_DIR)/handoff_sdc_$*.log flow/handoff/mode_sdc.tcl > /dev/null

# LIBERTY AGAINST THE BLOCK
# The model is built from the view's constraints without their port delays and
# derates. It has no recovery or removal arcs, so rst_n and reg_rst_n carry
# only a setup arc to the first stage of their synchronizers. No arc relates
# clk to reg_clk, which the chip must declare asynchronous. Clock-to-output is
# one table from the latest path, so a chip hold check on an output sees that
# arrival and not the earliest one. scan_en is left free in those constraints,
# and its arcs to clk hold for shift timing only.
handoff-lib-compare: $(HANDOFF_COMPARE)

$(HANDOFF_WORK)/block_%.csv: $(BUILD_DIR)/9_final.odb $(BUILD_DIR)/9_final.spef $(SDC_FILES) flow/handoff/block_timing.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	VIEW_CORNER=$* BLOCK_FIGURES=$@ $(OPENROAD_CMD) -log $(LOG_DIR)/handoff_block_$*.log flow/handoff/block_timing.tcl \
	  > /dev/null

$(HANDOFF_COMPARE): $(TIMING_VIEWS) $(HANDOFF_WORK)/block_slow.csv $(HANDOFF_WORK)/block_fast.csv flow/handoff/compare_lib.py
	@mkdir -p $(@D)
	python3 flow/handoff/compare_lib.py \
	  --lib slow $(BUILD_DIR)/$(DESIGN)_slow.lib --lib fast $(BUILD_DIR)/$(DESIGN)_fast.lib \
	  --block slow $(HANDOFF_WORK)/block_slow.csv --block fast $(HANDOFF_WORK)/block_fast.csv --out $@

# HAND-OFF CHECK
HANDOFF_CHECK = python3 flow/checks/handoff_check.py --def $(BUILD_DIR)/9_final.def --pins flow/pins/$(DESIGN).pins \
  --lyp $(LAYER_PROPERTIES)

handoff-check: handoff
	$(HANDOFF_CHECK) --handoff $(HANDOFF_DIR)

# A copy of the folder with a view removed, two pins swapped in its pin file,
# a GDS with an M8 shape, and a LEF with one signal pin moved along the edge,
# one on the wrong layer, a supply pin off M7, a gap in the M2 obstruction, a
# wrong size and a line that is no LEF. The copy is hard-linked, so faults are
# planted only by commands that write a new file.
HANDOFF_FAULT := $(HANDOFF_WORK)/fault

handoff-check-fault: handoff
	rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_WORK) && cp -al $(HANDOFF_DIR) $(HANDOFF_FAULT)
	rm $(HANDOFF_FAULT)/$(DESIGN)_fast.lib
	sed -i -e 's/^pe_valid\[0\] /pe_swap /; s/^pe_store\[0\] /pe_valid[0] /; s/^pe_swap /pe_store[0] /' \
	  $(HANDOFF_FAULT)/$(DESIGN).pins
	klayout -b -r flow/checks/gds_layers.py -rd lyp=$(LAYER_PROPERTIES) -rd cases=$(HANDOFF_WORK)/gds > /dev/null
	rm $(HANDOFF_FAULT)/$(DESIGN).gds && cp $(HANDOFF_WORK)/gds/m8_shape.gds $(HANDOFF_FAULT)/$(DESIGN).gds
	sed -i -e '/^  PIN pe_valid\[0\]$$/,/^  END pe_valid\[0\]$$/s/RECT .*/RECT  100.008 0 100.032 0.2 ;/' \
	  -e '/^  PIN pe_addr\[1\]$$/,/^  END pe_addr\[1\]$$/s/LAYER M3 ;/LAYER M4 ;/' \
	  -e '/^  PIN VSS$$/,/^  END VSS$$/s/LAYER M7 ;/LAYER M6 ;/' \
	  -e '/^    LAYER M2 ;$$/{n;d}' \
	  -e 's/^  SIZE .*/  SIZE 289.44 BY 150 ;/' \
	  -e 's/^  CLASS BLOCK ;/&\n  WIDTH 12 ;/' $(HANDOFF_FAULT)/$(DESIGN).lef
	$(HANDOFF_CHECK) --handoff $(HANDOFF_FAULT) > $(HANDOFF_WORK)/fault.log; status=$$?; \
	  cat $(HANDOFF_WORK)/fault.log; test $$status -ne 0
	grep -q '^FAIL view/$(DESIGN)_fast.lib:' $(HANDOFF_WORK)/fault.log
	grep -q '^FAIL pins/copy:' $(HANDOFF_WORK)/fault.log
	grep -q '^FAIL lef/order/S:' $(HANDOFF_WORK)/fault.log
	grep -q '^FAIL gds/layers/M8:' $(HANDOFF_WORK)/fault.log
	grep -q '^FAIL lef/pin/pe_addr\[1\]:' $(HANDOFF_WORK)/fault.log
	grep -q '^FAIL lef/power/VSS:' $(HANDOFF_WORK)/fault.log
	grep -q '^FAIL lef/obstruction/M2:' $(HANDOFF_WORK)/fault.log
	grep -q '^FAIL lef/size:' $(HANDOFF_WORK)/fault.log
	grep -q '^FAIL lef/parse:' $(HANDOFF_WORK)/fault.log
	grep -q '^pass lef/obstruction/M1:' $(HANDOFF_WORK)/fault.log

# COMMITTED VIEWS
# The text views are committed in views/, and sign-off checks them against the
# ones built here ([[rebuilt]] in signoff/smem.toml). The derived technology
# is nearly the kit's own files, so only its digests are committed.
VIEW_NAMES = $(DESIGN).lef $(notdir $(TIMING_VIEWS)) $(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode).sdc) \
  $(DESIGN).pins tech.sha256

.PHONY: views

$(HANDOFF_DIR)/tech.sha256: $(HANDOFF_TECH)
	{ echo "# Generated by flow/handoff.mk: digests of the technology that derive_tech.py writes from the kit."; \
	  cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(filter-out %/derive_tech.py,$(HANDOFF_TECH))); } > $@

handoff: $(HANDOFF_DIR)/tech.sha256

views: handoff
	mkdir -p views
	cp $(addprefix $(HANDOFF_DIR)/,$(VIEW_NAMES)) views/
