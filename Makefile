include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include model/model.mk
include flow/handoff.mk
include scripts/ir_flat.mk
include tests/lanes.mk

SIGNOFF       ?= signoff
SIGNOFF_CORES ?= $(NUM_THREADS)
LEVELS        := fve_engine fve_top
RTL           := $(wildcard rtl/*.sv rtl/*.f)
KIT_LIBERTY   := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*

.PHONY: all synth-engine synth-top equiv-engine equiv-top bench bench-engine bench-top \
	test ci ci-verification ci-bench ci-layout signoff signoff-engine signoff-top signoff-scripts \
	release release-engine release-top model-test mutant-relations mutant-resets mutants mutants-engine mutants-top gates checks-ci

all: synth-engine synth-top

# A target is redone when the content of its inputs changes: the stamp is
# rewritten only then.
define content_stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
.PRECIOUS: $(BUILD_DIR)/%/synth.inputs

$(BUILD_DIR)/%/synth.inputs: $(RTL) constraints/%.sdc tools/synth.tcl FORCE
	$(content_stamp)

# The top is timed against the engine's slow view once the engine has been routed
$(BUILD_DIR)/fve_top/synth.inputs: $(wildcard $(ENGINE_LIB_SLOW))

$(BUILD_DIR)/%/synth.v: $(BUILD_DIR)/%/synth.inputs
	@mkdir -p $(@D)/logs
	$(call synthesize,$*) > $(@D)/logs/synth.log 2>&1 || { tail -n 30 $(@D)/logs/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/logs/synth.log
	python3 scripts/cells_by_unit.py $@ --top $* --liberty '$(KIT_LIBERTY)' \
		--macro fakeram_256x128 --macro fakeram_256x64 --macro fve_engine --out $(@D)/cells_by_unit.txt

synth-engine: $(BUILD_DIR)/fve_engine/synth.v
synth-top: $(BUILD_DIR)/fve_top/synth.v

# EQUIVALENCE
# The last netlist that the flow wrote for each level, else the synthesized one
last_netlist = $(firstword $(wildcard $(BUILD_DIR)/$(1)/final.v $(BUILD_DIR)/$(1)/place.v) $(BUILD_DIR)/$(1)/synth.v)

equiv-engine: $(BUILD_DIR)/fve_engine/synth.v
	$(call equivalence,fve_engine,$(call last_netlist,fve_engine),clk,rst_n=0)

equiv-top: $(BUILD_DIR)/fve_top/synth.v
	$(call equivalence,fve_top,$(call last_netlist,fve_top),clk pclk,rst_n=0 presetn=0)

# SIGN-OFF COMMAND
# Each level has its own report folder, so the two never empty each other's.
bench-engine:
	$(SIGNOFF) run signoff/fve_engine.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) \
		--out $(BUILD_DIR)/signoff/fve_engine.bench

bench-top:
	$(SIGNOFF) run signoff/fve_top.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) \
		--out $(BUILD_DIR)/signoff/fve_top.bench

bench: bench-engine bench-top

signoff-engine: $(ENGINE_DIR)/final.def $(ENGINE_DIR)/final.gds
	$(SIGNOFF) run signoff/fve_engine.toml -j $(SIGNOFF_CORES) --record

signoff-top: $(TOP_DIR)/final.def $(TOP_DIR)/final.gds
	$(SIGNOFF) run signoff/fve_top.toml -j $(SIGNOFF_CORES) --record

# The project's own checks of what the command does not measure: the target scripts, the flat
# clock check and flat timing on the sign-off run's SS and FF parasitics of both levels, and the
# flat drop on its powers. Each runs before the target fails.
signoff-scripts:
	status=0; \
	$(MAKE) targets-engine || status=1; \
	$(MAKE) targets-top || status=1; \
	$(MAKE) check-clock FLAT_SPEF_SOURCE=signoff || status=1; \
	$(MAKE) flat-timing FLAT_SPEF_SOURCE=signoff || status=1; \
	$(MAKE) ir-flat ir-flat-bad || status=1; \
	exit $$status

# Everything from a clean checkout, to GDS and the sign-off verdict of both levels. The engine
# is judged before the top, and every step runs before the target fails.
signoff:
	rm -rf $(addprefix $(BUILD_DIR)/,$(LEVELS)) $(BUILD_DIR)/signoff/fve_engine $(BUILD_DIR)/signoff/fve_top
	$(MAKE) flow-all
	status=0; \
	$(MAKE) signoff-engine || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) signoff-scripts || status=1; \
	exit $$status

# RELEASE
# The release bars: the same clean rebuild, judged with --release and without --record, so that
# nothing may be open and the record check compares the rebuilt figures with runs/signoff.csv.
# A change that moves those figures is first renewed by make signoff and its file committed.
release-engine: $(ENGINE_DIR)/final.def $(ENGINE_DIR)/final.gds
	$(SIGNOFF) run signoff/fve_engine.toml -j $(SIGNOFF_CORES) --release

release-top: $(TOP_DIR)/final.def $(TOP_DIR)/final.gds
	$(SIGNOFF) run signoff/fve_top.toml -j $(SIGNOFF_CORES) --release

release:
	rm -rf $(addprefix $(BUILD_DIR)/,$(LEVELS)) $(BUILD_DIR)/signoff/fve_engine $(BUILD_DIR)/signoff/fve_top
	$(MAKE) flow-all
	status=0; \
	$(MAKE) release-engine || status=1; \
	$(MAKE) release-top || status=1; \
	$(MAKE) signoff-scripts || status=1; \
	exit $$status

# MODEL
model-test:
	python3 -m pytest -q model

# MUTANTS
mutants-engine:
	$(SIGNOFF) run signoff/fve_engine.toml --only mutants -j $(SIGNOFF_CORES) \
		--out $(BUILD_DIR)/signoff/fve_engine.mutants

mutants-top:
	$(SIGNOFF) run signoff/fve_top.toml --only mutants -j $(SIGNOFF_CORES) \
		--out $(BUILD_DIR)/signoff/fve_top.mutants

mutants: mutants-engine mutants-top

# Relation proofs of the survivors that load a register more often than the original or drop a
# redundant term (about 26 minutes on two threads, outside CI)
mutant-relations:
	python3 scripts/mutant_relations.py

# Checks from one common start of the survivors that lose a reset, and their bad inputs (about
# 48 minutes on one thread, outside CI)
mutant-resets:
	python3 scripts/mutant_reset_check.py

# OWN CHECKS IN CI
gates: flow-gate-bad gate-place-engine gate-place-top gate-route-engine gate-route-top flat-timing flat-timing-bad

checks-ci: checks-bad port-budgets-check handoff-bad scan-engine scan-top xcheck-engine xcheck-top targets-engine targets-top \
	check-swap-probe check-swap-probe-bad

# CONTINUOUS INTEGRATION
# The layout's part (flow-ci) places both levels and runs early-engine and early-top.
test: ci-verification ci-layout

ci-verification: model-test bench bench-lanes bench-lanes-bad mutants

ci-layout: flow-ci gates checks-ci equiv-engine equiv-top

# The testbench part reads only the RTL and the layout part only the build's level folders, so
# they run side by side in three jobs: the top's mutant check, the longest (1,113 s in run ci-4,
# of which its reading, synthesis and filtering steps take about 10 minutes on one thread), on 6
# cores; the model's tests, both benches and the engine's mutant check (about 10 minutes in ci-4)
# on 4; and the layout part on 8 threads.
CI_MUTANT_CORES ?= 6
CI_BENCH_CORES  ?= 4

ci-bench: model-test bench bench-lanes bench-lanes-bad mutants-engine

ci:
	@mkdir -p $(BUILD_DIR)/logs
	@status=0; \
	$(MAKE) mutants-top SIGNOFF_CORES=$(CI_MUTANT_CORES) > $(BUILD_DIR)/logs/ci_mutants_top.log 2>&1 & \
	mutants=$$!; \
	$(MAKE) ci-bench SIGNOFF_CORES=$(CI_BENCH_CORES) > $(BUILD_DIR)/logs/ci_bench.log 2>&1 & \
	bench=$$!; \
	$(MAKE) ci-layout || status=1; \
	wait $$bench || { status=1; echo "FAIL: the model tests, benches or engine mutant check"; }; \
	wait $$mutants || { status=1; echo "FAIL: the top's mutant check"; }; \
	cat $(BUILD_DIR)/logs/ci_bench.log $(BUILD_DIR)/logs/ci_mutants_top.log; \
	exit $$status
