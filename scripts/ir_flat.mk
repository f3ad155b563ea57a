# STATIC DROP ON THE MERGED GRIDS
# The engines' DEFs are merged into the top's at their four places, and the drop at every cell
# pin is solved from the top's bumps. The powers and the supply come from the sign-off runs.
IR_FLAT_DIR       := $(BUILD_DIR)/ir_flat
IR_SIGNOFF_DIR    ?= $(BUILD_DIR)/signoff
IR_TOP_POWER      ?= $(IR_SIGNOFF_DIR)/fve_top/power/instances.tsv
IR_ENGINE_POWER   ?= $(IR_SIGNOFF_DIR)/fve_engine/power/instances.tsv
IR_FLAT_LIMIT     ?= 3.0
IR_FLAT_BAD_LIMIT := 1.0
IR_FLAT_RUN       ?= ir-flat
IR_FLAT_ARGS      ?=
IR_FLAT_CASES     := tests/cases/ir_flat

IR_FLAT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(ENGINE_LEF)

IR_FLAT_INPUTS := $(TOP_DIR)/final.def $(ENGINE_DIR)/final.def $(IR_FLAT_LEFS) $(IR_TOP_POWER) $(IR_ENGINE_POWER) \
	signoff/fve_top.toml signoff/fve_top.limits.toml signoff/fve_engine.limits.toml

# The solver runs on two threads so that runs repeat exactly and leave the machine to others.
ir_flat = OMP_NUM_THREADS=2 OPENBLAS_NUM_THREADS=2 python3 scripts/ir_flat.py \
	--def $(TOP_DIR)/final.def --block fve_engine=$(ENGINE_DIR)/final.def \
	--power $(IR_TOP_POWER) --block-power fve_engine=$(IR_ENGINE_POWER) \
	--macro-power signoff/fve_top.limits.toml --macro-power signoff/fve_engine.limits.toml \
	--sources signoff/fve_top.toml --supply-from $(IR_SIGNOFF_DIR)/fve_top/ir/VDD.log \
	$(addprefix --lef ,$(IR_FLAT_LEFS)) --setrc $(PLATFORM_DIR)/setRC.tcl --rcx $(PLATFORM_DIR)/rcx_patterns.rules \
	--compare fve_top=$(IR_SIGNOFF_DIR)/fve_top/ir --compare fve_engine=$(IR_SIGNOFF_DIR)/fve_engine/ir \
	--out $(1) $(2)

check_scipy = python3 -c 'import scipy.sparse' 2> /dev/null \
	|| { echo "scipy is missing: python3 -m pip install scipy"; exit 1; }

.PHONY: ir-flat ir-flat-bad

ir-flat: $(IR_FLAT_INPUTS)
	@$(check_scipy)
	@mkdir -p $(IR_FLAT_DIR)
	$(call ir_flat,$(IR_FLAT_DIR)/$(IR_FLAT_RUN),--limit-pct $(IR_FLAT_LIMIT) --run $(IR_FLAT_RUN) $(IR_FLAT_ARGS)) \
		> $(IR_FLAT_DIR)/$(IR_FLAT_RUN).log 2>&1 || { tail -n 30 $(IR_FLAT_DIR)/$(IR_FLAT_RUN).log; exit 1; }
	@cat $(IR_FLAT_DIR)/$(IR_FLAT_RUN)/report.txt

# Each bad case must fail: the limit put under the figure, and the M8 straps over one engine cut.
ir-flat-bad: $(IR_FLAT_INPUTS)
	@$(check_scipy)
	@mkdir -p $(IR_FLAT_DIR)
	! $(call ir_flat,$(IR_FLAT_DIR)/bad_limit,--limit-pct $(IR_FLAT_BAD_LIMIT) --run bad-limit) \
		> $(IR_FLAT_DIR)/bad_limit.log 2>&1
	$(call expect_failure,$(IR_FLAT_DIR)/bad_limit.log,$(IR_FLAT_CASES)/limit_lowered.expected)
	! $(call ir_flat,$(IR_FLAT_DIR)/bad_cut,--limit-pct $(IR_FLAT_LIMIT) --run bad-cut \
		--cut $(IR_FLAT_CASES)/engine3_m8_cut.txt) > $(IR_FLAT_DIR)/bad_cut.log 2>&1
	$(call expect_failure,$(IR_FLAT_DIR)/bad_cut.log,$(IR_FLAT_CASES)/engine3_m8_cut.expected)
