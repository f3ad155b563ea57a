# PATHS
BUILD_DIR      ?= build
FLOW_DIR       ?= flow
PLATFORM_DIR   ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

ENGINE_DIR     := $(BUILD_DIR)/fve_engine
TOP_DIR        := $(BUILD_DIR)/fve_top

ENGINE_NETLIST ?= $(ENGINE_DIR)/synth.v
TOP_NETLIST    ?= $(TOP_DIR)/synth.v
ENGINE_SDC     ?= constraints/fve_engine.sdc
TOP_SDC        ?= constraints/fve_top.sdc

# The top reads the engine abstract that the newest engine stage wrote.
ENGINE_LEF     ?= $(ENGINE_DIR)/fve_engine.lef

FLOORPLAN_SCRIPTS := $(addprefix $(FLOW_DIR)/,lef.tcl libraries.tcl floorplan.tcl floorplan.py layout.py scan.py grid.tcl)
PLACE_SCRIPTS     := $(addprefix $(FLOW_DIR)/,lef.tcl libraries.tcl global_place.tcl detail_place.tcl layout.py scan.py)

# Every stage gets the level's settings and these paths in its environment.
fve_engine_paths = NETLIST=$(ENGINE_NETLIST) SDC_FILE=$(ENGINE_SDC)
fve_top_paths    = NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) ENGINE_LEF=$(ENGINE_LEF)

level_env = export PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) NUM_THREADS=$(NUM_THREADS) \
	LEVEL_DIR=$(BUILD_DIR)/$(1) REPORT_DIR=$(BUILD_DIR)/$(1)/reports $($(1)_paths) && \
	set -a && . $(FLOW_DIR)/$(1).env && set +a && export LEVEL=$(1)

# Runs one step of LEVEL with its log in build/LEVEL/logs, and shows the log's end when it fails.
step = $(if $(PNR_PYTHON),,$(error PNR_PYTHON, the layout tools' Python shell, is not set))$(call level_env,$(1)) && $(3) > $(BUILD_DIR)/$(1)/logs/$(2).log 2>&1 \
	|| { tail -n 40 $(BUILD_DIR)/$(1)/logs/$(2).log; exit 1; }

# A stage is redone when the content of its inputs changes: the stamp is rewritten only then.
define stamp
@mkdir -p $(@D)/logs $(@D)/reports
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE floorplan-engine place-engine floorplan-top place-top early-engine early-top \
	check-floorplan-engine check-floorplan-top check-floorplan-bad picture-engine picture-top flow-ci
FORCE:

# ENGINE FLOORPLAN
$(ENGINE_DIR)/floorplan.inputs: $(ENGINE_NETLIST) $(FLOW_DIR)/fve_engine.env $(FLOW_DIR)/pdn_engine.tcl $(FLOORPLAN_SCRIPTS) FORCE
	$(stamp)

$(ENGINE_DIR)/floorplan.odb $(ENGINE_DIR)/floorplan.def $(ENGINE_DIR)/fve_engine.lef &: $(ENGINE_DIR)/floorplan.inputs
	$(call step,fve_engine,1_1_floorplan,$(PNR) $(FLOW_DIR)/floorplan.tcl)
	$(call step,fve_engine,1_2_macros_pins,$(PNR_PYTHON) $(FLOW_DIR)/floorplan.py)
	$(call step,fve_engine,1_3_scan_swap,$(PNR_PYTHON) $(FLOW_DIR)/scan.py swap)
	$(call step,fve_engine,1_4_grid,$(PNR) $(FLOW_DIR)/grid.tcl)

floorplan-engine: $(ENGINE_DIR)/floorplan.odb

# ENGINE PLACEMENT
$(ENGINE_DIR)/place.inputs: $(ENGINE_DIR)/floorplan.odb $(ENGINE_SDC) $(FLOW_DIR)/fve_engine.env $(PLACE_SCRIPTS) FORCE
	$(stamp)

$(ENGINE_DIR)/place.odb $(ENGINE_DIR)/place.def &: $(ENGINE_DIR)/place.inputs
	$(call step,fve_engine,2_1_global_place,$(PNR) $(FLOW_DIR)/global_place.tcl)
	$(call step,fve_engine,2_2_scan_stitch,$(PNR_PYTHON) $(FLOW_DIR)/scan.py stitch)
	$(call step,fve_engine,2_3_detail_place,$(PNR) $(FLOW_DIR)/detail_place.tcl)

place-engine: $(ENGINE_DIR)/place.odb

# TOP FLOORPLAN
$(TOP_DIR)/floorplan.inputs: $(TOP_NETLIST) $(ENGINE_LEF) $(FLOW_DIR)/fve_top.env $(FLOW_DIR)/pdn_top.tcl $(FLOORPLAN_SCRIPTS) FORCE
	$(stamp)

$(TOP_DIR)/floorplan.odb $(TOP_DIR)/floorplan.def &: $(TOP_DIR)/floorplan.inputs
	$(call step,fve_top,1_1_floorplan,$(PNR) $(FLOW_DIR)/floorplan.tcl)
	$(call step,fve_top,1_2_macros_pins,$(PNR_PYTHON) $(FLOW_DIR)/floorplan.py)
	$(call step,fve_top,1_3_scan_swap,$(PNR_PYTHON) $(FLOW_DIR)/scan.py swap)
	$(call step,fve_top,1_4_grid,$(PNR) $(FLOW_DIR)/grid.tcl)

floorplan-top: $(TOP_DIR)/floorplan.odb

# TOP PLACEMENT
$(TOP_DIR)/place.inputs: $(TOP_DIR)/floorplan.odb $(TOP_SDC) $(ENGINE_LEF) $(FLOW_DIR)/fve_top.env $(PLACE_SCRIPTS) FORCE
	$(stamp)

$(TOP_DIR)/place.odb $(TOP_DIR)/place.def &: $(TOP_DIR)/place.inputs
	$(call step,fve_top,2_1_global_place,$(PNR) $(FLOW_DIR)/global_place.tcl)
	$(call step,fve_top,2_2_scan_stitch,$(PNR_PYTHON) $(FLOW_DIR)/scan.py stitch)
	$(call step,fve_top,2_3_detail_place,$(PNR) $(FLOW_DIR)/detail_place.tcl)

place-top: $(TOP_DIR)/place.odb

# FLOORPLAN CHECK
check-floorplan-engine: $(ENGINE_DIR)/place.def
	$(call level_env,fve_engine) && $(PNR_PYTHON) scripts/check_floorplan.py \
		--floorplan $(ENGINE_DIR)/floorplan.def $(ENGINE_DIR)/place.def

check-floorplan-top: $(TOP_DIR)/place.def
	$(call level_env,fve_top) && $(PNR_PYTHON) scripts/check_floorplan.py \
		--floorplan $(TOP_DIR)/floorplan.def $(TOP_DIR)/place.def

# The bad case must fail, and fail for the reasons listed beside it.
check-floorplan-bad:
	@mkdir -p $(BUILD_DIR)/tests
	$(call level_env,fve_engine) && ! $(PNR_PYTHON) scripts/check_floorplan.py \
		tests/cases/floorplan/bad_engine.def > $(BUILD_DIR)/tests/bad_engine.log 2>&1
	@cat $(BUILD_DIR)/tests/bad_engine.log
	@grep -v '^#' tests/cases/floorplan/bad_engine.expected | while read -r line; do \
		grep -qF -- "$$line" $(BUILD_DIR)/tests/bad_engine.log || { echo "missing failure: $$line"; exit 1; }; \
	done
	@echo "bad case failed as expected"

# EARLY SIGN-OFF ON THE PLACED LEVELS
early-engine: $(ENGINE_DIR)/place.def
	signoff run signoff/fve_engine.toml --early $<

early-top: $(TOP_DIR)/place.def
	signoff run signoff/fve_top.toml --early $<

# Everything of the layout that CI runs, in the order that fails soonest.
flow-ci: check-floorplan-bad place-engine check-floorplan-engine early-engine place-top check-floorplan-top early-top

# PICTURES
picture-engine: $(ENGINE_DIR)/place.def
	$(call level_env,fve_engine) DEF_FILE=$< PNG_FILE=$(ENGINE_DIR)/place.png PICTURE_RESOLUTION=0.2 && \
	QT_QPA_PLATFORM=offscreen $(VIEWER) $(FLOW_DIR)/picture.tcl > $(ENGINE_DIR)/logs/picture.log 2>&1

picture-top: $(TOP_DIR)/place.def
	$(call level_env,fve_top) DEF_FILE=$< PNG_FILE=$(TOP_DIR)/place.png PICTURE_RESOLUTION=0.25 && \
	QT_QPA_PLATFORM=offscreen $(VIEWER) $(FLOW_DIR)/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1
