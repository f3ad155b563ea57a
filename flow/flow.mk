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

# The top reads the routed engine's views: its abstract, its Liberty at SS and FF, its mean
# insertion delay at SS (the latency target of the top's own tree) and its GDS.
ENGINE_LEF      ?= $(ENGINE_DIR)/fve_engine.lef
ENGINE_LIB_SLOW ?= $(ENGINE_DIR)/fve_engine_SS.lib
ENGINE_LIB_FAST ?= $(ENGINE_DIR)/fve_engine_FF.lib
ENGINE_VIEWS    := $(ENGINE_LEF) $(ENGINE_LIB_SLOW) $(ENGINE_DIR)/fve_engine_TT.lib $(ENGINE_LIB_FAST) \
	$(ENGINE_DIR)/fve_engine_SS.latency
ENGINE_GDS      ?= $(ENGINE_DIR)/final.gds

FLOORPLAN_SCRIPTS := $(addprefix $(FLOW_DIR)/,lef.tcl libraries.tcl floorplan.tcl floorplan.py layout.py scan.py grid.tcl)
PLACE_SCRIPTS     := $(addprefix $(FLOW_DIR)/,lef.tcl libraries.tcl global_place.tcl detail_place.tcl layout.py scan.py)
CTS_SCRIPTS       := $(addprefix $(FLOW_DIR)/,kit.tcl corners.tcl repair.tcl cts.tcl clock_sinks.tcl)
HTREE_SCRIPTS     := $(addprefix $(FLOW_DIR)/,htree.tcl htree_balance.tcl htree_taps.tcl)
HTREE_ROUTE_SCRIPTS := $(addprefix $(FLOW_DIR)/,kit.tcl corners.tcl htree_taps.tcl htree_nets.tcl htree_route.tcl)
ROUTE_SCRIPTS     := $(addprefix $(FLOW_DIR)/,kit.tcl corners.tcl repair.tcl htree_nets.tcl route.tcl finish.tcl)
ECO_SCRIPTS       := $(addprefix $(FLOW_DIR)/,kit.tcl corners.tcl repair.tcl htree_nets.tcl eco.tcl finish.tcl)
VIEW_SCRIPTS      := $(addprefix $(FLOW_DIR)/,kit.tcl views.tcl)

# MACRO VIEWS
# The kit's SRAM views do not mark their cells as macros, so the router's timer counts the SRAM
# clock pins as registers, and the port budgets' reference pin can land on an SRAM, which the
# sign-off command's timer leaves out (the engine's broadcast inputs read 6 ps better for it).
# The levels read copies that carry is_macro_cell.
MACRO_VIEW_DIR := $(BUILD_DIR)/macros
MACRO_VIEWS    := $(MACRO_VIEW_DIR)/fakeram_256x128.lib $(MACRO_VIEW_DIR)/fakeram_256x64.lib

$(MACRO_VIEW_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed 's/^\(\s*cell(\s*$*\s*)\s*{\)\s*$$/\1\n    is_macro_cell : true ;/' $< > $@.new
	@test "$$(grep -c 'is_macro_cell' $@.new)" = 1 || { echo "no cell $* in $<"; exit 1; }
	@mv $@.new $@

# Every stage gets the level's settings and these paths in its environment.
fve_engine_paths = NETLIST=$(ENGINE_NETLIST) SDC_FILE=$(ENGINE_SDC) PNR_SETTINGS=$(PNR_ENGINE_SETTINGS)
fve_top_paths    = NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) PNR_SETTINGS=$(PNR_TOP_SETTINGS) ENGINE_LEF=$(ENGINE_LEF) \
	ENGINE_LIB_SLOW=$(ENGINE_LIB_SLOW) ENGINE_LIB_FAST=$(ENGINE_LIB_FAST) \
	ENGINE_LATENCY_FILE=$(ENGINE_DIR)/fve_engine_SS.latency GDS_BLOCKS=$(ENGINE_GDS)

level_env = export PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) NUM_THREADS=$(NUM_THREADS) MACRO_VIEW_DIR=$(MACRO_VIEW_DIR) \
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
	check-floorplan-engine check-floorplan-top check-floorplan-bad picture-engine picture-top picture-top-routed flow-ci \
	cts-engine route-engine views-engine gds-engine cts-top htree-route-top route-top gds-top \
	check-route-engine check-route-top check-clock check-clock-bad check-clock-bad-corner check-htree-top check-htree-bad \
	check-htree-wires check-htree-wires-bad flow-all
FORCE:

# ENGINE FLOORPLAN
$(ENGINE_DIR)/floorplan.inputs: $(ENGINE_NETLIST) $(MACRO_VIEWS) $(FLOW_DIR)/fve_engine.env $(FLOW_DIR)/pdn_engine.tcl $(FLOORPLAN_SCRIPTS) FORCE
	$(stamp)

$(ENGINE_DIR)/floorplan.odb $(ENGINE_DIR)/floorplan.def $(ENGINE_DIR)/fve_engine_floorplan.lef &: $(ENGINE_DIR)/floorplan.inputs
	$(call step,fve_engine,1_1_floorplan,$(PNR) $(FLOW_DIR)/floorplan.tcl)
	$(call step,fve_engine,1_2_macros_pins,$(PNR_PYTHON) $(FLOW_DIR)/floorplan.py)
	$(call step,fve_engine,1_3_scan_swap,$(PNR_PYTHON) $(FLOW_DIR)/scan.py swap)
	$(call step,fve_engine,1_4_grid,$(PNR) $(FLOW_DIR)/grid.tcl)

floorplan-engine: $(ENGINE_DIR)/floorplan.odb

# ENGINE PLACEMENT
$(ENGINE_DIR)/place.inputs: $(ENGINE_DIR)/floorplan.odb $(ENGINE_SDC) $(MACRO_VIEWS) $(FLOW_DIR)/fve_engine.env $(PLACE_SCRIPTS) FORCE
	$(stamp)

$(ENGINE_DIR)/place.odb $(ENGINE_DIR)/place.def &: $(ENGINE_DIR)/place.inputs
	$(call step,fve_engine,2_1_global_place,$(PNR) $(FLOW_DIR)/global_place.tcl)
	$(call step,fve_engine,2_2_scan_stitch,$(PNR_PYTHON) $(FLOW_DIR)/scan.py stitch)
	$(call step,fve_engine,2_3_detail_place,$(PNR) $(FLOW_DIR)/detail_place.tcl)

place-engine: $(ENGINE_DIR)/place.odb

# ENGINE CLOCK TREE
$(ENGINE_DIR)/cts.inputs: $(ENGINE_DIR)/place.odb $(ENGINE_SDC) $(MACRO_VIEWS) $(FLOW_DIR)/fve_engine.env $(CTS_SCRIPTS) $(PNR_ENGINE_SETTINGS) FORCE
	$(stamp)

$(ENGINE_DIR)/cts.odb $(ENGINE_DIR)/cts.def &: $(ENGINE_DIR)/cts.inputs
	$(call step,fve_engine,3_cts,$(PNR) $(FLOW_DIR)/cts.tcl)

cts-engine: $(ENGINE_DIR)/cts.odb

# ENGINE ROUTING
# Routing ends with the detailed route; the ECO stage repairs that database on its extracted
# parasitics, routes the changes and writes the final database.
$(ENGINE_DIR)/route.inputs: $(ENGINE_DIR)/cts.odb $(ENGINE_SDC) $(MACRO_VIEWS) $(FLOW_DIR)/fve_engine.env $(ROUTE_SCRIPTS) $(PNR_ENGINE_SETTINGS) FORCE
	$(stamp)

$(ENGINE_DIR)/5_3_detail_route.odb: $(ENGINE_DIR)/route.inputs
	$(call step,fve_engine,5_route,$(PNR) $(FLOW_DIR)/route.tcl)

$(ENGINE_DIR)/eco.inputs: $(ENGINE_DIR)/5_3_detail_route.odb $(ENGINE_SDC) $(MACRO_VIEWS) $(FLOW_DIR)/fve_engine.env $(ECO_SCRIPTS) $(PNR_ENGINE_SETTINGS) FORCE
	$(stamp)

$(ENGINE_DIR)/final.odb $(ENGINE_DIR)/final.def $(ENGINE_DIR)/final.spef $(ENGINE_DIR)/final.v &: $(ENGINE_DIR)/eco.inputs
	$(call step,fve_engine,5_4_eco,$(PNR) $(FLOW_DIR)/eco.tcl)

route-engine: $(ENGINE_DIR)/final.odb

# ENGINE VIEWS
# Each corner's Liberty is written in a session of its own.
$(ENGINE_DIR)/views.inputs: $(ENGINE_DIR)/final.odb $(ENGINE_DIR)/final.spef $(ENGINE_SDC) $(MACRO_VIEWS) $(FLOW_DIR)/fve_engine.env \
		$(VIEW_SCRIPTS) FORCE
	$(stamp)

$(ENGINE_VIEWS) &: $(ENGINE_DIR)/views.inputs
	$(call step,fve_engine,6_1_views_SS,VIEW_CORNER=SS $(PNR) $(FLOW_DIR)/views.tcl)
	$(call step,fve_engine,6_2_views_TT,VIEW_CORNER=TT $(PNR) $(FLOW_DIR)/views.tcl)
	$(call step,fve_engine,6_3_views_FF,VIEW_CORNER=FF $(PNR) $(FLOW_DIR)/views.tcl)

views-engine: $(ENGINE_VIEWS)

# ENGINE GDS
$(ENGINE_DIR)/gds.inputs: $(ENGINE_DIR)/final.def $(FLOW_DIR)/fve_engine.env $(FLOW_DIR)/gds.py FORCE
	$(stamp)

$(ENGINE_GDS): $(ENGINE_DIR)/gds.inputs
	$(call step,fve_engine,7_gds,$(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py)

gds-engine: $(ENGINE_GDS)

# TOP FLOORPLAN
$(TOP_DIR)/floorplan.inputs: $(TOP_NETLIST) $(MACRO_VIEWS) $(ENGINE_LEF) $(ENGINE_LIB_SLOW) $(FLOW_DIR)/fve_top.env $(FLOW_DIR)/pdn_top.tcl $(FLOORPLAN_SCRIPTS) FORCE
	$(stamp)

$(TOP_DIR)/floorplan.odb $(TOP_DIR)/floorplan.def &: $(TOP_DIR)/floorplan.inputs
	$(call step,fve_top,1_1_floorplan,$(PNR) $(FLOW_DIR)/floorplan.tcl)
	$(call step,fve_top,1_2_macros_pins,$(PNR_PYTHON) $(FLOW_DIR)/floorplan.py)
	$(call step,fve_top,1_3_scan_swap,$(PNR_PYTHON) $(FLOW_DIR)/scan.py swap)
	$(call step,fve_top,1_4_grid,$(PNR) $(FLOW_DIR)/grid.tcl)

floorplan-top: $(TOP_DIR)/floorplan.odb

# TOP PLACEMENT
$(TOP_DIR)/place.inputs: $(TOP_DIR)/floorplan.odb $(TOP_SDC) $(MACRO_VIEWS) $(ENGINE_LEF) $(ENGINE_LIB_SLOW) $(FLOW_DIR)/fve_top.env $(PLACE_SCRIPTS) FORCE
	$(stamp)

$(TOP_DIR)/place.odb $(TOP_DIR)/place.def &: $(TOP_DIR)/place.inputs
	$(call step,fve_top,2_1_global_place,$(PNR) $(FLOW_DIR)/global_place.tcl)
	$(call step,fve_top,2_2_scan_stitch,$(PNR_PYTHON) $(FLOW_DIR)/scan.py stitch)
	$(call step,fve_top,2_3_detail_place,$(PNR) $(FLOW_DIR)/detail_place.tcl)

place-top: $(TOP_DIR)/place.odb

# TOP CLOCK TREE
$(TOP_DIR)/cts.inputs: $(TOP_DIR)/place.odb $(TOP_SDC) $(MACRO_VIEWS) $(ENGINE_VIEWS) $(FLOW_DIR)/fve_top.env $(CTS_SCRIPTS) \
		$(HTREE_SCRIPTS) $(PNR_TOP_SETTINGS) FORCE
	$(stamp)

$(TOP_DIR)/cts.odb $(TOP_DIR)/cts.def &: $(TOP_DIR)/cts.inputs
	$(call step,fve_top,3_cts,$(PNR) $(FLOW_DIR)/cts.tcl)

cts-top: $(TOP_DIR)/cts.odb

# TOP H-TREE ROUTE
# The tree's nets, from clk to the taps' inputs, are routed alone before the signals, and the
# later stages keep their wires.
$(TOP_DIR)/htree_route.inputs: $(TOP_DIR)/cts.odb $(TOP_SDC) $(MACRO_VIEWS) $(ENGINE_VIEWS) $(FLOW_DIR)/fve_top.env \
		$(HTREE_ROUTE_SCRIPTS) $(PNR_TOP_SETTINGS) FORCE
	$(stamp)

$(TOP_DIR)/htree_route.odb $(TOP_DIR)/htree_route.def &: $(TOP_DIR)/htree_route.inputs
	$(call step,fve_top,4_htree_route,$(PNR) $(FLOW_DIR)/htree_route.tcl)

htree-route-top: $(TOP_DIR)/htree_route.odb

# TOP ROUTING
$(TOP_DIR)/route.inputs: $(TOP_DIR)/htree_route.odb $(TOP_SDC) $(MACRO_VIEWS) $(ENGINE_VIEWS) $(FLOW_DIR)/fve_top.env $(ROUTE_SCRIPTS) \
		$(FLOW_DIR)/htree_taps.tcl $(FLOW_DIR)/htree_trim.tcl $(PNR_TOP_SETTINGS) FORCE
	$(stamp)

$(TOP_DIR)/5_3_detail_route.odb: $(TOP_DIR)/route.inputs
	$(call step,fve_top,5_1_route,ROUTE_DATABASE=$(TOP_DIR)/htree_route.odb $(PNR) $(FLOW_DIR)/route.tcl)

$(TOP_DIR)/eco.inputs: $(TOP_DIR)/5_3_detail_route.odb $(TOP_SDC) $(MACRO_VIEWS) $(ENGINE_VIEWS) $(FLOW_DIR)/fve_top.env \
		$(ECO_SCRIPTS) $(FLOW_DIR)/htree_taps.tcl $(FLOW_DIR)/htree_trim.tcl $(PNR_TOP_SETTINGS) FORCE
	$(stamp)

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.spef $(TOP_DIR)/final.v &: $(TOP_DIR)/eco.inputs
	$(call step,fve_top,5_4_eco,$(PNR) $(FLOW_DIR)/eco.tcl)
	$(call step,fve_top,5_5_htree_trim,$(PNR) $(FLOW_DIR)/htree_trim.tcl)

route-top: $(TOP_DIR)/final.odb

# TOP GDS
$(TOP_DIR)/gds.inputs: $(TOP_DIR)/final.def $(ENGINE_GDS) $(FLOW_DIR)/fve_top.env $(FLOW_DIR)/gds.py FORCE
	$(stamp)

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.inputs
	$(call step,fve_top,7_gds,$(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py)

gds-top: $(TOP_DIR)/final.gds

# ROUTER VIOLATIONS
# The router's report lists what it left; a level passes with none.
check-route-engine: $(ENGINE_DIR)/final.odb
	@test -f $(ENGINE_DIR)/reports/route_drc.rpt
	@! grep -H -c "violation type" $(ENGINE_DIR)/reports/route_drc.rpt
	@echo "no router violations in fve_engine"

check-route-top: $(TOP_DIR)/final.odb
	@test -f $(TOP_DIR)/reports/route_drc.rpt
	@! grep -H -c "violation type" $(TOP_DIR)/reports/route_drc.rpt
	@echo "no router violations in fve_top"

# FLAT CLOCK CHECK
# Taps, insertion delay and skew from the top's clk pin, with both levels' netlists and each
# corner's parasitics: the flow's extraction by default, the sign-off run's SS and FF parasitics
# of both levels with FLAT_SPEF_SOURCE=signoff, as flat timing takes them.
clock_env = export PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) NUM_THREADS=$(NUM_THREADS) \
	CHECK_TOP=$(1) CHECK_NETLISTS="$(2)" CHECK_PARASITICS="$(3)" CHECK_TAPS=1

clock_parasitics = $(foreach pair,slow:SS fast:FF,$(word 1,$(subst :, ,$(pair))):$(call flat_spef,fve_top,$(word 2,$(subst :, ,$(pair)))) \
	$(word 1,$(subst :, ,$(pair))):fve_engine=$(call flat_spef,fve_engine,$(word 2,$(subst :, ,$(pair)))))

check-clock: $(ENGINE_DIR)/final.v $(TOP_DIR)/final.v
	@for corner in SS FF; do $(flat_fresh) || exit 1; done
	$(call clock_env,fve_top,$(ENGINE_DIR)/final.v $(TOP_DIR)/final.v,$(clock_parasitics)) \
		&& $(PNR) scripts/check_clock.tcl > $(TOP_DIR)/reports/clock_check.rpt 2>&1 \
		|| { grep -v '^read \|STA-11' $(TOP_DIR)/reports/clock_check.rpt | tail -n 40; exit 1; }
	@grep -E '\.spef read for' $(TOP_DIR)/reports/clock_check.rpt
	@grep -A100 '^[0-9]* flop and SRAM' $(TOP_DIR)/reports/clock_check.rpt

# Parasitics of one corner only must fail the check.
check-clock-bad-corner: $(ENGINE_DIR)/final.v $(TOP_DIR)/final.v
	@mkdir -p $(BUILD_DIR)/tests
	$(call clock_env,fve_top,$(ENGINE_DIR)/final.v $(TOP_DIR)/final.v,slow:$(TOP_DIR)/final.spef \
		slow:fve_engine=$(ENGINE_DIR)/final.spef) && ! $(PNR) scripts/check_clock.tcl > $(BUILD_DIR)/tests/clock_one_corner.log 2>&1
	@grep -F 'FAIL no parasitics for top at the fast corner' $(BUILD_DIR)/tests/clock_one_corner.log
	@echo "bad case failed as expected"

# The bad case must fail, and fail for the reasons listed beside it.
check-clock-bad:
	@mkdir -p $(BUILD_DIR)/tests
	$(call clock_env,fve_top,tests/cases/clock/bad_htree.v,) && ! $(PNR) scripts/check_clock.tcl > $(BUILD_DIR)/tests/bad_htree.log 2>&1
	@grep -A100 '^[0-9]* flop and SRAM' $(BUILD_DIR)/tests/bad_htree.log
	@grep -v '^#' tests/cases/clock/bad_htree.expected | while read -r line; do \
		grep -qF -- "$$line" $(BUILD_DIR)/tests/bad_htree.log || { echo "missing failure: $$line"; exit 1; }; \
	done
	@echo "bad case failed as expected"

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

# H-TREE LAYERS
# The routed tree, from clk to the five taps, on M6 and M7 at its width and spacing.
check-htree-top: $(TOP_DIR)/final.def
	$(call level_env,fve_top) && $(PNR_PYTHON) scripts/check_htree_layers.py $< > $(TOP_DIR)/reports/htree_layers.rpt 2>&1 \
		|| { grep -v INFO $(TOP_DIR)/reports/htree_layers.rpt | tail -n 40; exit 1; }
	@grep -v INFO $(TOP_DIR)/reports/htree_layers.rpt

# The bad case must fail, and fail for the reasons listed beside it.
check-htree-bad:
	@mkdir -p $(BUILD_DIR)/tests
	export PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS=$(PLATFORM_DIR)/lef/fakeram_256x64.lef && \
		! $(PNR_PYTHON) scripts/check_htree_layers.py tests/cases/htree/bad_route.def > $(BUILD_DIR)/tests/bad_route.log 2>&1
	@grep -v INFO $(BUILD_DIR)/tests/bad_route.log
	@grep -v '^#' tests/cases/htree/bad_route.expected | while read -r line; do \
		grep -qF -- "$$line" $(BUILD_DIR)/tests/bad_route.log || { echo "missing failure: $$line"; exit 1; }; \
	done
	@echo "bad case failed as expected"

# H-TREE WIRES
# The tree's wires in the final DEF against those of its own route: shapes, layers, widths and
# vias, net by net, and the places of its buffers.
check-htree-wires: $(TOP_DIR)/final.def $(TOP_DIR)/htree_route.def
	python3 scripts/check_htree_wires.py $(TOP_DIR)/htree_route.def $< > $(TOP_DIR)/reports/htree_wires.rpt 2>&1 \
		|| { tail -n 40 $(TOP_DIR)/reports/htree_wires.rpt; exit 1; }
	@cat $(TOP_DIR)/reports/htree_wires.rpt

# The bad case must fail, and fail for the reasons listed beside it.
check-htree-wires-bad:
	@mkdir -p $(BUILD_DIR)/tests
	! python3 scripts/check_htree_wires.py tests/cases/htree/wires_reference.def tests/cases/htree/wires_moved.def \
		> $(BUILD_DIR)/tests/wires_moved.log 2>&1
	@cat $(BUILD_DIR)/tests/wires_moved.log
	@grep -v '^#' tests/cases/htree/wires_moved.expected | while read -r line; do \
		grep -qF -- "$$line" $(BUILD_DIR)/tests/wires_moved.log || { echo "missing failure: $$line"; exit 1; }; \
	done
	@echo "bad case failed as expected"

# EARLY SIGN-OFF ON THE PLACED LEVELS
early-engine: $(ENGINE_DIR)/place.def
	signoff run signoff/fve_engine.toml --early $<

early-top: $(TOP_DIR)/place.def
	signoff run signoff/fve_top.toml --early $<

# Everything of the layout that CI runs, in the order that fails soonest.
flow-ci: check-floorplan-bad check-clock-bad check-htree-bad check-htree-wires-bad place-engine check-floorplan-engine \
	early-engine route-engine check-route-engine views-engine place-top check-floorplan-top early-top route-top \
	check-route-top check-htree-top check-htree-wires check-clock check-clock-bad-corner

# Both levels to GDS, with every check of the layout.
flow-all: flow-ci gds-engine gds-top

# PICTURES
picture-engine: $(ENGINE_DIR)/place.def
	$(call level_env,fve_engine) DEF_FILE=$< PNG_FILE=$(ENGINE_DIR)/place.png PICTURE_RESOLUTION=0.2 && \
	QT_QPA_PLATFORM=offscreen $(VIEWER) $(FLOW_DIR)/picture.tcl > $(ENGINE_DIR)/logs/picture.log 2>&1

picture-top: $(TOP_DIR)/place.def
	$(call level_env,fve_top) DEF_FILE=$< PNG_FILE=$(TOP_DIR)/place.png PICTURE_RESOLUTION=0.25 && \
	QT_QPA_PLATFORM=offscreen $(VIEWER) $(FLOW_DIR)/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

# The README's picture: the routed top, drawn from its final DEF; copied to runs/layout.png by hand.
picture-top-routed: $(TOP_DIR)/final.def
	$(call level_env,fve_top) DEF_FILE=$< PNG_FILE=$(TOP_DIR)/final.png PICTURE_RESOLUTION=0.92 && \
	QT_QPA_PLATFORM=offscreen $(VIEWER) $(FLOW_DIR)/picture.tcl > $(TOP_DIR)/logs/picture_final.log 2>&1

# FLAT TIMING
include $(FLOW_DIR)/flat.mk
