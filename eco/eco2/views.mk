# HAND-OFF OF ECO 2
# The release's hand-off rules on the ECO database, run as make -f
# eco/eco2/views.mk TARGET. Only the settings that those rules read are given
# here, so that none of the release's stage rules can act on the ECO folder.
DESIGN := smem
NUM_THREADS ?= 8
RETURN_DEPTH ?= 3
FLOORPLAN ?= B
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD_ROOT := build
TECH_DIR := $(BUILD_ROOT)/tech
BUILD_DIR := $(BUILD_ROOT)/$(DESIGN)_eco2
LOG_DIR := $(BUILD_DIR)/logs
SDC ?= constraints/smem_flow.sdc
SDC_FILES := $(SDC) constraints/smem_func.sdc
TECH_FILES := $(addprefix $(TECH_DIR)/,asap7_tech_1x_201209.lef make_tracks.tcl setRC.tcl rcx_patterns.rules asap7.lyt)
FINAL_FILES := $(addprefix $(BUILD_DIR)/,9_final.odb 9_final.def 9_final.v 9_final_physical.v 9_final.sdc 9_final.spef $(DESIGN).lef)
LAYER_PROPERTIES := $(PLATFORM_DIR)/KLayout/asap7.lyp
OPENROAD_CMD = openroad -exit -no_init -threads $(NUM_THREADS)

export NUM_THREADS RETURN_DEPTH FLOORPLAN PLATFORM_DIR TECH_DIR BUILD_DIR SDC

.DELETE_ON_ERROR:

include flow/handoff.mk
