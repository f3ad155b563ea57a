# FLAT TIMING
# Both routed levels linked as one design, each copy of the engine with its own parasitics,
# in one session for each corner and mode.
FLAT_CORNERS       ?= SS FF
FLAT_MODES         ?= func shift
FLAT_SPEF_SOURCE   ?= flow        # or signoff, for the sign-off run's parasitics of each corner
SIGNOFF_OUT        ?= $(BUILD_DIR)/signoff
FLAT_MIN_ANNOTATED ?= 99.5        # percent of drivers with parasitics, for the top and each copy
FLAT_CASES         := tests/cases/flat_timing

FLAT_NETLISTS   = $(ENGINE_DIR)/final.v $(TOP_DIR)/final.v
FLAT_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

.PHONY: flat-timing flat-timing-bad

# $(call flat_spef,LEVEL,CORNER)
flat_spef = $(if $(filter signoff,$(strip $(FLAT_SPEF_SOURCE))),$(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef,$(BUILD_DIR)/$(1)/final.spef)

# $(call flat_env,CORNER,MODE,REPORT FOLDER,PARASITICS)
flat_env = export PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) NUM_THREADS=$(NUM_THREADS) REPORT_DIR=$(3) \
	FLAT_TOP=fve_top FLAT_BLOCK=fve_engine FLAT_BLOCK_SRAMS=fakeram_256x128 FLAT_CORNER=$(1) FLAT_MODE=$(2) \
	FLAT_SDC=constraints/fve_top.$(2).sdc FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_MACRO_LIBS="$(FLAT_MACRO_LIBS)" \
	FLAT_PARASITICS="$(4)" FLAT_BLOCK_REPORT=$(ENGINE_DIR)/reports/eco_summary.rpt

# $(call flat_gate,LEVEL,SUMMARY,PENDING)
flat_gate = python3 scripts/flow_gate.py --level $(1) --stage flat --report $(2).rpt \
	--check-setup $(2).check_setup.rpt --unread 'apb_paddr[0]' 'apb_paddr[1]' apb_penable \
	--min-annotated $(strip $(FLAT_MIN_ANNOTATED)) --pending $(3)

# The sign-off run's parasitics must be newer than the layout that they were extracted from.
flat_fresh = $(if $(filter signoff,$(strip $(FLAT_SPEF_SOURCE))),( for level in fve_engine fve_top; do \
	spef=$(SIGNOFF_OUT)/$$level/parasitics/$$corner.spef; \
	if [ -f $$spef ] && [ $$spef -ot $(BUILD_DIR)/$$level/final.def ]; then \
		echo "FAIL: $$spef is older than $(BUILD_DIR)/$$level/final.def"; exit 1; fi; \
	done ),true)

# Every session runs and is gated before the target fails.
flat-timing: $(FLAT_NETLISTS) $(ENGINE_DIR)/final.odb
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
		for mode in $(FLAT_MODES); do \
			name=flat_$${corner}_$$mode; \
			$(flat_fresh) || { status=1; continue; }; \
			( $(call flat_env,$$corner,$$mode,$(TOP_DIR)/reports,$(call flat_spef,fve_top,$$corner) \
				fve_engine=$(call flat_spef,fve_engine,$$corner)) && \
				export FLAT_REFERENCE=$(TOP_DIR)/reports/$$name.reference.tsv && rm -f $$FLAT_REFERENCE && \
				FLAT_REFERENCE_PASS=1 FLAT_BLOCK_LIB=$(ENGINE_DIR)/fve_engine_$$corner.lib \
				FLAT_TOP_NETLIST=$(TOP_DIR)/final.v FLAT_TOP_PARASITICS=$(call flat_spef,fve_top,$$corner) \
				$(PNR) $(FLOW_DIR)/flat_timing.tcl > $(TOP_DIR)/logs/$$name.reference.log 2>&1 && \
				$(PNR) $(FLOW_DIR)/flat_timing.tcl > $(TOP_DIR)/logs/$$name.log 2>&1 ) \
				|| { grep -v '^read ' $(TOP_DIR)/logs/$$name.log | tail -n 20; status=1; continue; }; \
			grep -E '^(slack|block|session)' $(TOP_DIR)/reports/$$name.rpt; \
			$(call flat_gate,fve_top,$(TOP_DIR)/reports/$$name,signoff/pending) \
				--logs $(TOP_DIR)/logs/$$name.log || status=1; \
		done; \
	done; \
	exit $$status

# BAD CASES
# Each must fail and print the lines listed beside it. The short parasitics keep the engine's
# header, name map and first net, and lose the rest, as a cut-off extraction would. A file
# with no net at all stops the SPEF reader instead.
define flat_failure
@cat $(TESTS_DIR)/flat/$(1).log
@grep -v '^#' $(FLAT_CASES)/$(1).expected | while read -r line; do \
	grep -qF -- "$$line" $(TESTS_DIR)/flat/$(1).log || { echo "missing failure: $$line"; exit 1; }; \
done
@echo "$(1) failed as expected"
endef

flat-timing-bad: $(FLAT_NETLISTS) $(ENGINE_DIR)/final.spef $(TOP_DIR)/final.spef
	@rm -rf $(TESTS_DIR)/flat
	@mkdir -p $(TESTS_DIR)/flat
	! $(call flat_gate,case,$(FLAT_CASES)/negative_slack,tests/cases/flow_gate/empty_pending) \
		> $(TESTS_DIR)/flat/negative_slack.log 2>&1
	$(call flat_failure,negative_slack)
	! $(call flat_gate,case,$(FLAT_CASES)/unparsed,tests/cases/flow_gate/empty_pending) \
		> $(TESTS_DIR)/flat/unparsed.log 2>&1
	$(call flat_failure,unparsed)

	$(call flat_env,SS,func,$(TESTS_DIR)/flat,) && FLAT_REFERENCE=$(TESTS_DIR)/flat/reference.tsv FLAT_REFERENCE_PASS=1 \
		FLAT_BLOCK_LIB=$(ENGINE_DIR)/fve_engine_SS.lib FLAT_TOP_NETLIST=$(TOP_DIR)/final.v \
		FLAT_TOP_PARASITICS=$(TOP_DIR)/final.spef $(PNR) $(FLOW_DIR)/flat_timing.tcl > $(TESTS_DIR)/flat/reference.log 2>&1
	sed 's/\t.*/\tu_absent_register\/CLK/' $(TESTS_DIR)/flat/reference.tsv > $(TESTS_DIR)/flat/absent_reference.tsv
	! { $(call flat_env,SS,func,$(TESTS_DIR)/flat,$(TOP_DIR)/final.spef fve_engine=$(ENGINE_DIR)/final.spef) && \
		FLAT_REFERENCE=$(TESTS_DIR)/flat/absent_reference.tsv $(PNR) $(FLOW_DIR)/flat_timing.tcl; } \
		> $(TESTS_DIR)/flat/absent_reference.log 2>&1
	$(call flat_failure,absent_reference)

	! { $(call flat_env,SS,func,$(TESTS_DIR)/flat,$(TOP_DIR)/final.spef fve_engine=$(ENGINE_DIR)/final.spef \
		u_engine2=$(TESTS_DIR)/flat/absent.spef) && FLAT_REFERENCE=$(TESTS_DIR)/flat/reference.tsv \
		$(PNR) $(FLOW_DIR)/flat_timing.tcl; } > $(TESTS_DIR)/flat/missing_spef.log 2>&1
	$(call flat_failure,missing_spef)

	sed '/^\*END/q' $(ENGINE_DIR)/final.spef > $(TESTS_DIR)/flat/short.spef
	$(call flat_env,SS,func,$(TESTS_DIR)/flat,$(TOP_DIR)/final.spef fve_engine=$(ENGINE_DIR)/final.spef \
		u_engine2=$(TESTS_DIR)/flat/short.spef) && FLAT_REFERENCE=$(TESTS_DIR)/flat/reference.tsv \
		$(PNR) $(FLOW_DIR)/flat_timing.tcl > $(TESTS_DIR)/flat/short_spef_session.log 2>&1
	! $(call flat_gate,fve_top,$(TESTS_DIR)/flat/flat_SS_func,signoff/pending) > $(TESTS_DIR)/flat/short_spef.log 2>&1
	$(call flat_failure,short_spef)
