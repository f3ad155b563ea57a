# TARGETS THAT SIGN-OFF DOES NOT MEASURE
SLVT_LIMIT_PERCENT         := 25
HOLD_BUFFER_LIMIT_PERCENT  := 7
ENGINE_UTILIZATION_PERCENT := 63

CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
KIT_LEFS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ENGINE_LEFS := $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
TESTS_DIR   := $(BUILD_DIR)/tests

.PHONY: checks scan-engine scan-top xcheck-engine xcheck-top targets-engine targets-top checks-bad \
	check-swap-probe check-swap-probe-bad

checks: scan-engine scan-top xcheck-engine xcheck-top targets-engine targets-top

# The simulator's command for netlists stands in tools/ with the other tool commands.
check_simulator = $(if $(value simulate_netlist),,$(error simulate_netlist is not defined in tools/tools.mk))

# PLACED NETLISTS
# The chains are stitched after global placement, so the shift simulation reads the netlist
# of the placed database.
$(BUILD_DIR)/%/place.v: $(BUILD_DIR)/%/place.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)/logs
	DATABASE=$< NETLIST_FILE=$@ $(PNR) scripts/write_netlist.tcl > $(@D)/logs/place_netlist.log 2>&1 \
		|| { tail -n 20 $(@D)/logs/place_netlist.log; exit 1; }

# SCAN SHIFT
# $(call scan_shift,LEVEL,NETLIST,FOLDER,MODELS,CHAIN REPORT,OPTIONS) shifts a pseudo-random
# sequence through every chain and compares each output with its input, chain length later.
scan_shift = $(check_simulator)mkdir -p $(3) && \
	python3 scripts/sim_netlist.py $(2) --out $(3) --cell-models $(CELL_MODELS) $(addprefix --model ,$(4)) \
		--bench tb/scan/$(1)_scan_tb.sv && \
	python3 scripts/scan_check.py --chains $(5) --plusargs $(3)/plusargs && \
	{ $(call simulate_netlist,$(3)/files.f,$(1)_scan_tb,$$(cat $(3)/plusargs)) > $(3)/simulation.log 2>&1 \
		|| { tail -n 20 $(3)/simulation.log; false; }; } && \
	python3 scripts/scan_check.py --chains $(5) --log $(3)/simulation.log $(6)

scan-engine: $(ENGINE_DIR)/place.v
	$(call scan_shift,fve_engine,$<,$(ENGINE_DIR)/checks/scan,tb/models/fakeram_256x128.sv,\
		$(ENGINE_DIR)/reports/scan_chains.txt,)

# The engines are black boxes at the top, so a stand-in with one flop on each chain takes their place.
scan-top: $(TOP_DIR)/place.v
	$(call scan_shift,fve_top,$<,$(TOP_DIR)/checks/scan,tb/models/fakeram_256x64.sv tb/scan/fve_engine_stub.sv,\
		$(TOP_DIR)/reports/scan_chains.txt,--through 16)

# UNKNOWNS AFTER RESET
# $(call reset_check,LEVEL,NETLISTS,FOLDER,MODELS) holds reset for its minimum length, runs with
# idle inputs and fails if a control output is unknown in any cycle after the reset.
reset_check = $(check_simulator)mkdir -p $(3) && \
	python3 scripts/sim_netlist.py $(2) --out $(3) --cell-models $(CELL_MODELS) $(addprefix --model ,$(4)) \
		--bench tb/scan/$(1)_reset_tb.sv && \
	{ $(call simulate_netlist,$(3)/files.f,$(1)_reset_tb,) > $(3)/simulation.log 2>&1; status=$$?; \
		grep -E '^(unknown|output|PASS|ERROR)' $(3)/simulation.log || tail -n 20 $(3)/simulation.log; \
		test $$status -eq 0 && grep -q '^PASS' $(3)/simulation.log; }

xcheck-engine: $(ENGINE_DIR)/synth.v
	$(call reset_check,fve_engine,$<,$(ENGINE_DIR)/checks/reset,tb/models/fakeram_256x128.sv)

# The top runs with the engine's synthesized netlist in each of its four places.
xcheck-top: $(TOP_DIR)/synth.v $(ENGINE_DIR)/synth.v
	$(call reset_check,fve_top,$^,$(TOP_DIR)/checks/reset,tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv)

# SWAP PROBE
# The top run swap puts a vote in the leaf merge's compare stage at a swap of the vote halves
# only with the present timing, and it still passes where it misses. The probe wrapper prints
# the filter's stages at each swap, and the check fails unless a vote of a full joint is there.
PROBE_DIR     := $(BUILD_DIR)/probe
PROBE         := $(PROBE_DIR)/obj/probe
PROBE_THREADS ?= 4
PROBE_CELLS   := $(addprefix $(CELL_MODELS)/,asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)
top_design     = $(shell python3 -c "import json; design = json.load(open('designs/fve_top.json')); print($(1))")
PROBE_FILES   := $(wildcard tb/models/*.sv) $(call top_design,' '.join(design['files'])) \
	tb/fve_top_tb.sv tb/probes/swap_probe.sv
PROBE_PERIOD  := $(call top_design,design['clocks'][0]['period_ns'])

$(PROBE): $(PROBE_FILES) $(PROBE_CELLS) designs/fve_top.json
	@mkdir -p $(PROBE_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
		-j $(PROBE_THREADS) --top-module swap_probe --Mdir $(PROBE_DIR)/obj -o probe \
		$(addprefix -v ,$(PROBE_CELLS)) $(PROBE_FILES) > $(PROBE_DIR)/build.log 2>&1 \
		|| { tail -n 20 $(PROBE_DIR)/build.log; exit 1; }

# $(call swap_probe,RUN,LOG) runs the probe on a top run and reads its log.
swap_probe = { $(PROBE) +test=$(1) +period_ns=$(PROBE_PERIOD) > $(2) 2>&1; status=$$?; \
	python3 scripts/swap_probe_check.py $(2) --status $$status; }

check-swap-probe: $(PROBE)
	$(call swap_probe,swap,$(PROBE_DIR)/swap.log)

# swap_missed is the run swap with delays after which every light vote has passed the filter
# before its swap, so the bench passes and the probe check must fail.
check-swap-probe-bad: $(PROBE)
	@mkdir -p $(TESTS_DIR)/checks
	! $(call swap_probe,swap_missed,$(TESTS_DIR)/checks/swap_missed.log) > $(TESTS_DIR)/checks/swap_missed.rpt
	$(call expect_failure,$(TESTS_DIR)/checks/swap_missed.rpt,tests/cases/swap_probe/swap_missed.expected)

# TARGETS
# Each level is held to the limits on its own. Shares that are each within a limit give a
# whole within it too, so the flat design needs no check of its own.
last_layout = $(firstword $(wildcard $(addprefix $(BUILD_DIR)/$(1)/,final.def cts.def place.def)) $(BUILD_DIR)/$(1)/final.def)
repaired_layout = $(firstword $(wildcard $(addprefix $(BUILD_DIR)/$(1)/,final.def cts.def)) $(BUILD_DIR)/$(1)/cts.def)

slvt_check = python3 scripts/check_slvt.py $(1) --max $(SLVT_LIMIT_PERCENT)
hold_check = python3 scripts/check_hold_buffers.py $(1) $(addprefix --lef ,$(KIT_LEFS)) --max $(HOLD_BUFFER_LIMIT_PERCENT)
utilization_check = python3 scripts/check_utilization.py $(1) $(addprefix --lef ,$(ENGINE_LEFS)) \
	--max $(ENGINE_UTILIZATION_PERCENT)

# Every figure is printed before the target fails.
targets-engine:
	@status=0; \
	$(call slvt_check,$(call last_layout,fve_engine)) || status=1; \
	$(call hold_check,$(call repaired_layout,fve_engine)) || status=1; \
	$(call utilization_check,$(ENGINE_DIR)/floorplan.def) || status=1; \
	exit $$status

targets-top:
	@status=0; \
	$(call slvt_check,$(call last_layout,fve_top)) || status=1; \
	$(call hold_check,$(call repaired_layout,fve_top)) || status=1; \
	exit $$status

# BAD CASES
# Each check must fail on its bad case and print the lines listed beside it. The broken
# netlists are written from the current build by the generator in tests/cases/scan.
BREAK := python3 tests/cases/scan/break_netlist.py

define expect_failure
@cat $(1)
@grep -v '^#' $(2) | while read -r line; do \
	grep -qF -- "$$line" $(1) || { echo "missing failure: $$line"; exit 1; }; \
done
@echo "$(notdir $(basename $(2))) failed as expected"
endef

checks-bad: $(ENGINE_DIR)/place.v $(TOP_DIR)/place.v $(ENGINE_DIR)/synth.v
	@rm -rf $(TESTS_DIR)/checks
	@mkdir -p $(TESTS_DIR)/checks
	$(BREAK) $(ENGINE_DIR)/place.v $(TESTS_DIR)/checks/engine_chain.v swap-chain \
		--chains $(ENGINE_DIR)/reports/scan_chains.txt --chain 1 --positions 100 2000
	! { $(call scan_shift,fve_engine,$(TESTS_DIR)/checks/engine_chain.v,$(TESTS_DIR)/checks/engine_chain,\
		tb/models/fakeram_256x128.sv,$(ENGINE_DIR)/reports/scan_chains.txt,); } > $(TESTS_DIR)/checks/engine_chain.log 2>&1
	$(call expect_failure,$(TESTS_DIR)/checks/engine_chain.log,tests/cases/scan/engine_chain.expected)

	$(BREAK) $(TOP_DIR)/place.v $(TESTS_DIR)/checks/top_engine_chains.v swap-bits \
		--instance u_engine1 --port scan_in --bits 0 1
	! { $(call scan_shift,fve_top,$(TESTS_DIR)/checks/top_engine_chains.v,$(TESTS_DIR)/checks/top_engine_chains,\
		tb/models/fakeram_256x64.sv tb/scan/fve_engine_stub.sv,$(TOP_DIR)/reports/scan_chains.txt,--through 16); } \
		> $(TESTS_DIR)/checks/top_engine_chains.log 2>&1
	$(call expect_failure,$(TESTS_DIR)/checks/top_engine_chains.log,tests/cases/scan/top_engine_chains.expected)

	$(BREAK) $(ENGINE_DIR)/synth.v $(TESTS_DIR)/checks/engine_reset.v cut-reset \
		--output status_error --reset 'reset_n$$_DFF_P_'
	! { $(call reset_check,fve_engine,$(TESTS_DIR)/checks/engine_reset.v,$(TESTS_DIR)/checks/engine_reset,\
		tb/models/fakeram_256x128.sv); } > $(TESTS_DIR)/checks/engine_reset.log 2>&1
	$(call expect_failure,$(TESTS_DIR)/checks/engine_reset.log,tests/cases/scan/engine_reset.expected)

	! $(call slvt_check,tests/cases/targets/slvt_over.def) > $(TESTS_DIR)/checks/slvt_over.log 2>&1
	$(call expect_failure,$(TESTS_DIR)/checks/slvt_over.log,tests/cases/targets/slvt_over.expected)

	! $(call hold_check,tests/cases/targets/hold_over.def) > $(TESTS_DIR)/checks/hold_over.log 2>&1
	$(call expect_failure,$(TESTS_DIR)/checks/hold_over.log,tests/cases/targets/hold_over.expected)

	! $(call hold_check,$(TESTS_DIR)/checks/unrouted/cts.def) > $(TESTS_DIR)/checks/no_hold_repair.log 2>&1
	$(call expect_failure,$(TESTS_DIR)/checks/no_hold_repair.log,tests/cases/targets/no_hold_repair.expected)

	! $(call utilization_check,tests/cases/targets/utilization_over.def) > $(TESTS_DIR)/checks/utilization_over.log 2>&1
	$(call expect_failure,$(TESTS_DIR)/checks/utilization_over.log,tests/cases/targets/utilization_over.expected)

# FLOW GATE
# Negative slack that signoff/pending does not list, unconstrained endpoints,
# constraints that match nothing, illegal placement and unconnected supplies
# fail continuous integration.
.PHONY: gate-place-engine gate-place-top flow-gate-bad
gate_place = python3 scripts/flow_gate.py --level $(1) --stage place --report $(BUILD_DIR)/$(1)/reports/place.rpt \
	--check-setup $(BUILD_DIR)/$(1)/reports/place_check_setup.rpt --logs $(wildcard $(BUILD_DIR)/$(1)/logs/*.log)

gate-place-engine: $(ENGINE_DIR)/place.odb
	$(call gate_place,fve_engine)

gate-place-top: $(TOP_DIR)/place.odb
	$(call gate_place,fve_top)

flow-gate-bad:
	! python3 scripts/flow_gate.py --level case --stage place --report tests/cases/flow_gate/negative_slack.rpt \
		--check-setup tests/cases/flow_gate/clean_check_setup.rpt --pending tests/cases/flow_gate/empty_pending
	! python3 scripts/flow_gate.py --level case --stage place --report tests/cases/flow_gate/clean.rpt \
		--check-setup tests/cases/flow_gate/unconstrained_check_setup.rpt --pending tests/cases/flow_gate/empty_pending

.PHONY: gate-route-engine gate-route-top
# $(call gate_route,LEVEL,SUMMARY,LOGS): each level's final figures are those of its ECO stage.
gate_route = python3 scripts/flow_gate.py --level $(1) --stage route --report $(BUILD_DIR)/$(1)/reports/$(2) \
	--check-setup $(BUILD_DIR)/$(1)/reports/route_check_setup.rpt --drc $(BUILD_DIR)/$(1)/reports/route_drc.rpt \
	--logs $(wildcard $(addprefix $(BUILD_DIR)/$(1)/logs/,$(3)))

gate-route-engine: $(ENGINE_DIR)/final.odb
	$(call gate_route,fve_engine,eco_summary.rpt,*route*.log *eco*.log)

# The top's APB slave reads neither the byte address bits nor penable (its
# access starts at the setup phase); the sign-off configuration allows them.
gate-route-top: $(TOP_DIR)/final.odb
	$(call gate_route,fve_top,eco_summary.rpt,*route*.log *eco*.log) --unread 'apb_paddr[0]' 'apb_paddr[1]' apb_penable

# EXTRACTION AGAINST SIGN-OFF'S
# Slack of the routed level on the flow's parasitics and on those of the last full sign-off run,
# end by end, which sets the flow's repair margins.
compare-extraction-%: $(BUILD_DIR)/%/final.odb
	$(call level_env,$*) && COMPARE_ENDS=500 FLOW_SPEF=$(BUILD_DIR)/$*/final.spef \
		SIGNOFF_SPEF=$(BUILD_DIR)/signoff/$(or $(COMPARE_RUN),$*)/parasitics/SS.spef \
		$(PNR) scripts/compare_extraction.tcl > $(BUILD_DIR)/$*/reports/compare_extraction.rpt 2>&1 \
		|| { tail -n 20 $(BUILD_DIR)/$*/reports/compare_extraction.rpt; exit 1; }
	@grep -E '^(setup|hold) ' $(BUILD_DIR)/$*/reports/compare_extraction.rpt
