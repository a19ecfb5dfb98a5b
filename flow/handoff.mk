# HAND-OFF VIEWS
# The views that chip integration receives, collected from the final database
# into one folder. After make signoff this only copies and derives.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff_work
HANDOFF_CORNERS := slow fast
TIMING_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(BUILD_DIR)/$(DESIGN)_$(corner)_early.lib $(BUILD_DIR)/$(DESIGN)_$(corner)_late.lib)
HANDOFF_SOURCES := $(FINAL_FILES) $(TIMING_VIEWS) $(BUILD_DIR)/9_final.gds
HANDOFF_MODES := func shift
# Speed grades, each with its core clock period in ps: one SDC per mode and grade
HANDOFF_GRADES := 1100 1200
grade_period = $(if $(filter 1200,$(1)),833,909)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(grade).sdc))
HANDOFF_TECH := $(addprefix $(HANDOFF_DIR)/tech/,derive_tech.py $(notdir $(TECH_FILES)))
HANDOFF_COMPARE := $(HANDOFF_DIR)/$(DESIGN)_lib_compare.txt
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v _physical.v .spef .pins) $(patsubst $(BUILD_DIR)/%,$(HANDOFF_DIR)/%,$(TIMING_VIEWS)) \
  $(HANDOFF_SDCS) $(HANDOFF_DIR)/make_pin_order.py $(HANDOFF_TECH)

.PHONY: handoff handoff-lib-compare handoff-check handoff-check-fault handoff-wrapper

handoff: $(HANDOFF_SOURCES) $(HANDOFF_VIEWS) $(HANDOFF_COMPARE) $(HANDOFF_WORK)/$(DESIGN)_raw_compare.txt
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
# Early and late models for each corner, one corner a session, so that
# neither takes the other corner's delays. write_timing_model gives the arcs
# and their tables over load without derates and with one clock-to-output
# table. Each arc is then moved until the model, timed in a harness with the
# block's drivers, gives exactly the block's own figure at that port: the
# earliest output with 4 fF and with no load in the early model, the latest
# with 4 fF in the late one, and setup and hold in both. The output slew
# tables are shifted so that the late model is not faster and the early one
# not slower than the block at either load, and the clock tree path arcs of
# both give the block's earliest and latest register clock arrival.
$(HANDOFF_WORK)/$(DESIGN)_%_raw.lib: $(BUILD_DIR)/9_final.odb $(BUILD_DIR)/9_final.spef $(SDC_FILES) \
                                     flow/handoff/timing_model.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	VIEW_CORNER=$* MODEL_RAW=$@ $(OPENROAD_CMD) -log $(LOG_DIR)/handoff_write_model_$*.log flow/handoff/timing_model.tcl > /dev/null

PORT_TIMING := flow/handoff/port_timing.tcl
HANDOFF_FIGURES := $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_WORK)/,$(DESIGN)_$(corner)_raw.lib \
  harness_$(corner).v block_$(corner).csv raw_$(corner).csv model_$(corner).csv))

.SECONDARY: $(HANDOFF_FIGURES) $(TIMING_VIEWS)

$(HANDOFF_WORK)/block_%.csv: $(BUILD_DIR)/9_final.odb $(BUILD_DIR)/9_final.spef $(SDC_FILES) \
                             flow/handoff/block_timing.tcl $(PORT_TIMING)
	@mkdir -p $(@D) $(LOG_DIR)
	VIEW_CORNER=$* PORT_FIGURES=$@ $(OPENROAD_CMD) -log $(LOG_DIR)/handoff_block_$*.log flow/handoff/block_timing.tcl \
	  > /dev/null

$(HANDOFF_WORK)/harness_%.v: $(HANDOFF_WORK)/$(DESIGN)_%_raw.lib flow/handoff/model_harness.py flow/handoff/liberty.py
	python3 flow/handoff/model_harness.py --lib $< --out $@

# The models are timed in OpenSTA itself, as the chip will time them.
STA_CMD = sta -no_init -no_splash -exit -threads $(NUM_THREADS)
MODEL_TIMING = VIEW_CORNER=$(1) MODEL_EARLY=$(2) MODEL_LATE=$(3) MODEL_HARNESS=$(HANDOFF_WORK)/harness_$(1).v \
  PORT_FIGURES=$(4) $(STA_CMD) flow/handoff/model_timing.tcl > $(LOG_DIR)/handoff_figures_$(basename $(notdir $(4))).log

$(HANDOFF_WORK)/raw_%.csv: $(HANDOFF_WORK)/$(DESIGN)_%_raw.lib $(HANDOFF_WORK)/harness_%.v flow/handoff/model_timing.tcl \
                           $(PORT_TIMING)
	$(call MODEL_TIMING,$*,$<,$<,$@)

# The block is timed with a BUFx2 on every input. A stronger chip driver
# gives a faster slew at the pin, and the block's first stage then switches
# sooner. An ideal driver on every pin moved the earliest output and setup by
# up to 5.6 ps at SS and 1.2 ps at FF, and hold by 5.0 ps and 1.8 ps, on the
# global-route database with estimated parasitics. The models take a guard
# off the earliest output and add it to setup and hold.
DRIVER_GUARD_slow := 7
DRIVER_GUARD_fast := 3

$(BUILD_DIR)/$(DESIGN)_%_early.lib $(BUILD_DIR)/$(DESIGN)_%_late.lib: $(HANDOFF_WORK)/$(DESIGN)_%_raw.lib \
    $(HANDOFF_WORK)/block_%.csv $(HANDOFF_WORK)/raw_%.csv flow/handoff/bound_lib.py flow/handoff/liberty.py
	python3 flow/handoff/bound_lib.py --corner $* --raw $< --block $(HANDOFF_WORK)/block_$*.csv \
	  --raw-figures $(HANDOFF_WORK)/raw_$*.csv --early $(BUILD_DIR)/$(DESIGN)_$*_early.lib \
	  --late $(BUILD_DIR)/$(DESIGN)_$*_late.lib --guard $(DRIVER_GUARD_$*)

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

# CONSTRAINTS BY MODE AND GRADE
# The same constraints for both grades; only the core clock's period differs.
define mode_sdc_rule
$(HANDOFF_DIR)/$(DESIGN)_$(1)_%.sdc: constraints/$(DESIGN)_$(1).sdc $(BUILD_DIR)/9_final.odb $(BUILD_DIR)/9_final.spef \
                                     flow/handoff/mode_sdc.tcl
	@mkdir -p $$(@D) $(LOG_DIR)
	CLK_PERIOD=$$(call grade_period,$$*) MODE_SDC=$$< SDC_OUT=$$@ \
	  $(OPENROAD_CMD) -log $(LOG_DIR)/handoff_sdc_$(1)_$$*.log flow/handoff/mode_sdc.tcl > /dev/null
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_sdc_rule,$(mode))))

# MODELS AGAINST THE BLOCK
# Every port at both corners, from the handed-off files. The same comparison
# of the model that write_timing_model gives stays in the work folder.
handoff-lib-compare: $(HANDOFF_COMPARE) $(HANDOFF_WORK)/$(DESIGN)_raw_compare.txt

$(HANDOFF_WORK)/model_%.csv: $(HANDOFF_DIR)/$(DESIGN)_%_early.lib $(HANDOFF_DIR)/$(DESIGN)_%_late.lib \
                             $(HANDOFF_WORK)/harness_%.v flow/handoff/model_timing.tcl $(PORT_TIMING)
	$(call MODEL_TIMING,$*,$<,$(word 2,$^),$@)

COMPARE_LIB := flow/handoff/compare_lib.py flow/handoff/liberty.py
COMPARE_CORNER = --corner $(1) $(HANDOFF_WORK)/block_$(1).csv $(2) $(3) $(4)

$(HANDOFF_COMPARE): $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/block_$(corner).csv \
                      $(HANDOFF_WORK)/model_$(corner).csv) $(COMPARE_LIB)
	@mkdir -p $(@D)
	python3 flow/handoff/compare_lib.py --out $@ \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call COMPARE_CORNER,$(corner),$(HANDOFF_WORK)/model_$(corner).csv,\
	    $(HANDOFF_DIR)/$(DESIGN)_$(corner)_early.lib,$(HANDOFF_DIR)/$(DESIGN)_$(corner)_late.lib))

$(HANDOFF_WORK)/$(DESIGN)_raw_compare.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/block_$(corner).csv \
                                             $(HANDOFF_WORK)/raw_$(corner).csv) $(COMPARE_LIB)
	python3 flow/handoff/compare_lib.py --out $@ \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call COMPARE_CORNER,$(corner),$(HANDOFF_WORK)/raw_$(corner).csv,\
	    $(HANDOFF_WORK)/$(DESIGN)_$(corner)_raw.lib,$(HANDOFF_WORK)/$(DESIGN)_$(corner)_raw.lib))

# INTEGRATOR'S CASE
# An array register takes seq_stall on a clock that reaches it later than the
# block's clk pin, late enough that the block's own hold check on that path
# misses. The early model must show the miss as the block's own timing does.
# The single-table model is timed too, for comparison.
WRAPPER_CASE := tests/cases/integration
WRAPPER_TIMING = VIEW_CORNER=$(1) WRAPPER_VIEW=$(2) MODEL_EARLY=$(3) MODEL_LATE=$(4) \
  WRAPPER_NETLIST=$(WRAPPER_CASE)/smem_wrapper.v WRAPPER_SDC=$(WRAPPER_CASE)/smem_wrapper_$(1).sdc WRAPPER_RESULT=$@.new \
  $(STA_CMD) flow/handoff/wrapper_timing.tcl > $(LOG_DIR)/handoff_wrapper_$(1)_$(2).log

handoff-wrapper: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/wrapper_$(corner).txt) flow/handoff/wrapper_check.py
	python3 flow/handoff/wrapper_check.py \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_WORK)/wrapper_$(corner).txt $(HANDOFF_WORK)/block_$(corner).csv)

$(HANDOFF_WORK)/wrapper_%.txt: $(HANDOFF_DIR)/$(DESIGN)_%_early.lib $(HANDOFF_DIR)/$(DESIGN)_%_late.lib \
                               $(HANDOFF_WORK)/$(DESIGN)_%_raw.lib $(HANDOFF_WORK)/block_%.csv \
                               $(WRAPPER_CASE)/smem_wrapper.v $(WRAPPER_CASE)/smem_wrapper_%.sdc flow/handoff/wrapper_timing.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	rm -f $@.new
	$(call WRAPPER_TIMING,$*,model,$(HANDOFF_DIR)/$(DESIGN)_$*_early.lib,$(HANDOFF_DIR)/$(DESIGN)_$*_late.lib)
	$(call WRAPPER_TIMING,$*,raw,$(HANDOFF_WORK)/$(DESIGN)_$*_raw.lib,$(HANDOFF_WORK)/$(DESIGN)_$*_raw.lib)
	mv $@.new $@

# HAND-OFF CHECK
HANDOFF_CHECK = python3 flow/checks/handoff_check.py --def $(BUILD_DIR)/9_final.def --pins flow/pins/$(DESIGN).pins \
  --lyp $(LAYER_PROPERTIES)

handoff-check: handoff
	$(HANDOFF_CHECK) --handoff $(HANDOFF_DIR)

# A copy of the folder with a view removed, two pins swapped in its pin file,
# a GDS with an M8 shape, a LEF with one signal pin moved along the edge, one
# on the wrong layer, a supply pin off M7, a gap in the M2 obstruction, a
# wrong size and a line that is no LEF, and an early SS model whose
# clock-to-output is the latest one, as in a single-table model, compared
# again. The copy is hard-linked, so faults are planted only by commands that
# write a new file.
HANDOFF_FAULT := $(HANDOFF_WORK)/fault
FAULT_MODEL := $(HANDOFF_FAULT)/$(DESIGN)

handoff-check-fault: handoff
	rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_WORK) && cp -al $(HANDOFF_DIR) $(HANDOFF_FAULT)
	rm $(HANDOFF_FAULT)/$(DESIGN)_fast_late.lib
	rm $(HANDOFF_FAULT)/$(DESIGN)_slow_early.lib
	sed -e 's/^library (smem_slow_late)/library (smem_slow_early)/' $(HANDOFF_DIR)/$(DESIGN)_slow_late.lib \
	  > $(HANDOFF_FAULT)/$(DESIGN)_slow_early.lib
	$(call MODEL_TIMING,slow,$(FAULT_MODEL)_slow_early.lib,$(FAULT_MODEL)_slow_late.lib,$(HANDOFF_WORK)/fault_model_slow.csv)
	python3 flow/handoff/compare_lib.py --out $(HANDOFF_FAULT)/$(DESIGN)_lib_compare.txt \
	  $(call COMPARE_CORNER,slow,$(HANDOFF_WORK)/fault_model_slow.csv,$(FAULT_MODEL)_slow_early.lib,$(FAULT_MODEL)_slow_late.lib) \
	  $(call COMPARE_CORNER,fast,$(HANDOFF_WORK)/model_fast.csv,$(FAULT_MODEL)_fast_early.lib,$(FAULT_MODEL)_fast_late.lib)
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
	grep -q '^FAIL view/$(DESIGN)_fast_late.lib:' $(HANDOFF_WORK)/fault.log
	grep -q '^FAIL lib/bound/slow/out_min:' $(HANDOFF_WORK)/fault.log
	grep -q '^pass lib/bound/slow/out_max:' $(HANDOFF_WORK)/fault.log
	grep -q '^FAIL lib/compared/fast/late:' $(HANDOFF_WORK)/fault.log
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
VIEW_NAMES = $(DESIGN).lef $(notdir $(TIMING_VIEWS)) $(notdir $(HANDOFF_SDCS)) $(DESIGN).pins tech.sha256

.PHONY: views

$(HANDOFF_DIR)/tech.sha256: $(HANDOFF_TECH)
	{ echo "# Generated by flow/handoff.mk: digests of the technology that derive_tech.py writes from the kit."; \
	  cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(filter-out %/derive_tech.py,$(HANDOFF_TECH))); } > $@

handoff: $(HANDOFF_DIR)/tech.sha256

views: handoff
	mkdir -p views
	cp $(addprefix $(HANDOFF_DIR)/,$(VIEW_NAMES)) views/
