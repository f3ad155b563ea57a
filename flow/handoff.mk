# HAND-OFF
# Views, netlists, parasitics and constraints of both levels for the SoC, from the routed
# databases in HANDOFF_SOURCE. The flow itself is not run here: the source build must hold
# both levels through GDS (make flow-all), and is only read.
HANDOFF_SOURCE  ?= $(BUILD_DIR)
HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
REPORT_CORNERS  := SS FF
HANDOFF_TESTS   ?= $(TESTS_DIR)/handoff

handoff_source_engine = $(HANDOFF_SOURCE)/fve_engine
handoff_source_top    = $(HANDOFF_SOURCE)/fve_top
handoff_engine        = $(HANDOFF_DIR)/fve_engine
handoff_top           = $(HANDOFF_DIR)/fve_top
handoff_logs          = $(HANDOFF_DIR)/logs

ENGINE_SOURCES := final.odb final.def final.v final.spef final.gds fve_engine.lef \
	$(foreach corner,$(HANDOFF_CORNERS),fve_engine_$(corner).lib)
TOP_SOURCES    := final.odb final.def final.v final.spef final.gds

# The stamps that tie the delivered files together: the engine's views and GDS were written
# from its routed database, and the top was routed against those views and merged with that
# GDS. Only their lines for delivered files are compared.
HANDOFF_STAMPS := fve_engine/views.inputs fve_engine/gds.inputs fve_top/route.inputs fve_top/gds.inputs

ENGINE_BUDGETS_ARGS = --rtl rtl/fve_engine.sv --top fve_engine \
	$(foreach mode,$(HANDOFF_MODES),--mode $(mode)=constraints/fve_engine.$(mode).sdc)

.PHONY: handoff handoff-sources handoff-copy handoff-views handoff-readback handoff-readback-bad handoff-budgets handoff-report \
	port-budgets-doc port-budgets-check port-budgets-bad handoff-sources-bad handoff-bad

handoff: handoff-copy handoff-views handoff-readback handoff-readback-bad handoff-budgets handoff-report
	{ echo "source $(abspath $(HANDOFF_SOURCE))"; \
	  echo "commit $$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain)" || echo ", with changes not committed")"; } \
		> $(HANDOFF_DIR)/SOURCE
	cd $(HANDOFF_DIR) && find fve_engine fve_top -type f | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off of $(HANDOFF_SOURCE) in $(HANDOFF_DIR)"

# SOURCES
handoff-sources:
	@for file in $(addprefix fve_engine/,$(ENGINE_SOURCES)) $(addprefix fve_top/,$(TOP_SOURCES)) $(HANDOFF_STAMPS); do \
		test -f $(HANDOFF_SOURCE)/$$file || { echo "FAIL hand-off: $(HANDOFF_SOURCE)/$$file is missing"; exit 1; }; \
	done
	@for stamp in $(HANDOFF_STAMPS); do \
		grep -E '  \S*/(fve_engine|fve_top)/(final\.(odb|def|v|spef|gds)|fve_engine\.lef|fve_engine_[A-Z]+\.lib)$$' \
			$(HANDOFF_SOURCE)/$$stamp \
			| sed -E 's#  \S*/(fve_engine|fve_top)/#  $(HANDOFF_SOURCE)/\1/#' | sha256sum --quiet -c - \
			|| { echo "FAIL hand-off: $(HANDOFF_SOURCE)/$$stamp does not match the files above"; exit 1; }; \
	done
	@echo "sources of $(HANDOFF_SOURCE) agree with their stamps"

# COPIES
# Databases, netlists, parasitics, GDS and constraints as the flow and the sign-off
# configuration use them. The kit's extraction rules hold one RC corner, so one SPEF a level
# serves SS, TT and FF. The constraints keep their folder, since each mode file sources the
# level's SDC by its path.
handoff-copy: handoff-sources
	@test "$(abspath $(HANDOFF_DIR))" != "$(abspath $(HANDOFF_SOURCE))" || { echo "FAIL hand-off: HANDOFF_DIR is the source"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(handoff_engine)/constraints $(handoff_top)/constraints $(handoff_logs)
	for suffix in odb def v spef gds; do \
		cp $(handoff_source_engine)/final.$$suffix $(handoff_engine)/fve_engine.$$suffix && \
		cp $(handoff_source_top)/final.$$suffix $(handoff_top)/fve_top.$$suffix || exit 1; \
	done
	cp $(handoff_source_engine)/fve_engine.lef $(addprefix $(handoff_source_engine)/,$(foreach corner,$(HANDOFF_CORNERS),fve_engine_$(corner).lib)) \
		$(handoff_engine)/
	cp constraints/fve_engine.sdc $(foreach mode,$(HANDOFF_MODES),constraints/fve_engine.$(mode).sdc) $(handoff_engine)/constraints/
	cp constraints/fve_top.sdc $(foreach mode,$(HANDOFF_MODES),constraints/fve_top.$(mode).sdc) $(handoff_top)/constraints/

# TOP VIEWS
# One session a corner, as for the engine's views; the abstract is written in the SS session.
handoff_view_env = export PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) NUM_THREADS=$(NUM_THREADS) \
	DESIGN_NAME=fve_top VIEW_CORNER=$(1) VIEW_DIR=$(handoff_top) VIEW_DATABASE=$(handoff_source_top)/final.odb \
	VIEW_PARASITICS=$(handoff_source_top)/final.spef SDC_FILE=constraints/fve_top.sdc VIEW_SUPPLY_LAYER=M9 \
	VIEW_MACRO_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(handoff_engine)/fve_engine_$(1).lib" \
	VIEW_READBACK_REFERENCE=$(handoff_logs)/readback_reference_$(1).tsv

handoff-views: handoff-copy
	@for corner in $(HANDOFF_CORNERS); do \
		( $(call handoff_view_env,$${corner}) && $(PNR) $(FLOW_DIR)/handoff_views.tcl ) > $(handoff_logs)/views_$$corner.log 2>&1 \
			|| { grep -v '^read ' $(handoff_logs)/views_$$corner.log | tail -n 20; exit 1; }; \
		test -s $(handoff_top)/fve_top_$$corner.lib || { echo "FAIL hand-off: no fve_top_$$corner.lib"; exit 1; }; \
		grep -h 'mean insertion' $(handoff_logs)/views_$$corner.log; \
	done
	@test -s $(handoff_top)/fve_top.lef || { echo "FAIL hand-off: no fve_top.lef"; exit 1; }

# READ-BACK OF THE TOP'S VIEWS
# Each corner's views session also writes the routed database's worst slack through every port
# (port_slacks.tcl); the read-back then reads the abstract and the timing view alone, as the
# SoC would, and compares pins, directions, die size and those slacks (views_readback.tcl). The
# tolerance covers the view's table interpolation at the constraints' 10 fF load (1.12 ps at
# most on the views of flow-6). rst_n and presetn carry maximum-delay and hold exceptions in the
# constraints, which the stand-in netlist does not repeat, so their slacks are not compared.
READBACK_TOLERANCE       ?= 2
READBACK_EXCEPTION_PORTS := rst_n presetn

handoff_readback_env = export PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) VIEW_CORNER=$(1) \
	READBACK_DIR=$(3) READBACK_REFERENCE=$(2) READBACK_LEF=$(handoff_top)/fve_top.lef \
	READBACK_LIB=$(handoff_top)/fve_top_$(1).lib READBACK_TOLERANCE=$(READBACK_TOLERANCE) \
	READBACK_EXCEPTION_PORTS="$(READBACK_EXCEPTION_PORTS)"

handoff-readback: handoff-views
	@for corner in $(HANDOFF_CORNERS); do \
		( $(call handoff_readback_env,$${corner},$(handoff_logs)/readback_reference_$${corner}.tsv,$(handoff_logs)/readback) \
			&& $(PNR) $(FLOW_DIR)/views_readback.tcl ) > $(handoff_logs)/readback_$$corner.log 2>&1 \
			|| { grep -E 'FAIL|Error|ERROR' $(handoff_logs)/readback_$$corner.log | tail -n 20; exit 1; }; \
		grep -h '^read-back' $(handoff_logs)/readback_$$corner.log; \
	done

# The read-back must fail on a reference in which one port's setup slack is 20 ps better.
handoff-readback-bad: handoff-readback
	@awk -F'\t' -v OFS='\t' '$$1 == "depth_data[5]" { $$3 += 20 } { print }' \
		$(handoff_logs)/readback_reference_SS.tsv > $(handoff_logs)/readback_bad_reference_SS.tsv
	@! ( $(call handoff_readback_env,SS,$(handoff_logs)/readback_bad_reference_SS.tsv,$(handoff_logs)/readback_bad) \
		&& $(PNR) $(FLOW_DIR)/views_readback.tcl ) > $(handoff_logs)/readback_bad_SS.log 2>&1 \
		|| { echo "FAIL: the read-back passed a reference with one slack changed by 20 ps"; exit 1; }
	@grep -q 'FAIL read-back SS: setup through depth_data\[5\]' $(handoff_logs)/readback_bad_SS.log \
		|| { echo "FAIL: the read-back's bad case failed for another reason"; tail -n 5 $(handoff_logs)/readback_bad_SS.log; exit 1; }
	@echo "read-back: bad case failed as expected"

# ENGINE PORT BUDGETS
handoff-budgets: handoff-copy
	python3 scripts/port_budgets.py $(ENGINE_BUDGETS_ARGS) --csv $(handoff_engine)/fve_engine_port_budgets.csv

port-budgets-doc:
	python3 scripts/port_budgets.py $(ENGINE_BUDGETS_ARGS) --rst doc/integration.rst

port-budgets-check:
	python3 scripts/port_budgets.py $(ENGINE_BUDGETS_ARGS) --rst doc/integration.rst --check

# TAP ARRIVALS AND HOLD
# Both levels' routed netlists with the flow's extraction, one session a corner and mode. The
# top's port budgets count from the registers that a first session of the top alone picks, as
# in flat timing.
handoff_report_env = export PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) NUM_THREADS=$(NUM_THREADS) \
	REPORT_DIR=$(handoff_logs) FLAT_TOP=fve_top FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=constraints/fve_top.$(2).sdc \
	FLAT_MACRO_LIBS="$(FLAT_MACRO_LIBS)" FLAT_BLOCK_LIB=$(handoff_engine)/fve_engine_$(1).lib \
	FLAT_TOP_NETLIST=$(handoff_source_top)/final.v FLAT_TOP_PARASITICS=$(handoff_source_top)/final.spef \
	FLAT_REFERENCE=$(handoff_logs)/reference_$(1)_$(2).tsv \
	REPORT_CORNER=$(1) REPORT_MODE=$(2) REPORT_TOP=fve_top REPORT_BLOCK=fve_engine REPORT_BLOCK_SRAMS=fakeram_256x128 \
	REPORT_MACRO_LIBS="$(FLAT_MACRO_LIBS)" REPORT_SDC=constraints/fve_top.$(2).sdc \
	REPORT_NETLISTS="$(handoff_source_engine)/final.v $(handoff_source_top)/final.v" \
	REPORT_PARASITICS="$(handoff_source_top)/final.spef $(handoff_source_engine)/final.spef" \
	REPORT_REFERENCE=$(handoff_logs)/reference_$(1)_$(2).tsv REPORT_FILE=$(handoff_logs)/report_$(1)_$(2).rpt

HANDOFF_REPORT := $(handoff_top)/fve_top_clock_hold.rpt

# Every session runs before the target fails.
handoff-report: handoff-copy
	@status=0; rm -f $(HANDOFF_REPORT); \
	for corner in $(REPORT_CORNERS); do \
		for mode in $(HANDOFF_MODES); do \
			name=$${corner}_$$mode; \
			( $(call handoff_report_env,$${corner},$${mode}) && \
				FLAT_REFERENCE_PASS=1 $(PNR) $(FLOW_DIR)/flat_timing.tcl > $(handoff_logs)/reference_$$name.log 2>&1 && \
				$(PNR) $(FLOW_DIR)/handoff_report.tcl > $(handoff_logs)/report_$$name.log 2>&1 ) \
				|| { grep -v '^read ' $(handoff_logs)/report_$$name.log $(handoff_logs)/reference_$$name.log | tail -n 20; \
					status=1; continue; }; \
			cat $(handoff_logs)/report_$$name.rpt >> $(HANDOFF_REPORT); echo >> $(HANDOFF_REPORT); \
		done; \
	done; \
	echo "hold buffers' share of cell area" >> $(HANDOFF_REPORT); \
	for level in fve_engine fve_top; do \
		$(call hold_check,$(HANDOFF_SOURCE)/$$level/final.def) >> $(HANDOFF_REPORT) 2>&1 || status=1; \
	done; \
	cat $(HANDOFF_REPORT); \
	exit $$status

# BAD CASES
# The generator must refuse an SDC that leaves a port without a delay, and the document check
# must see a table that no longer follows the SDC.
port-budgets-bad:
	@rm -rf $(HANDOFF_TESTS)
	@mkdir -p $(HANDOFF_TESTS)
	sed 's/ leaf_credit / /' constraints/fve_engine.sdc > $(HANDOFF_TESTS)/missing_delay.sdc
	! python3 scripts/port_budgets.py $(ENGINE_BUDGETS_ARGS) \
		--substitute constraints/fve_engine.sdc=$(HANDOFF_TESTS)/missing_delay.sdc \
		--csv $(HANDOFF_TESTS)/missing_delay.csv > $(HANDOFF_TESTS)/missing_delay.log 2>&1
	$(call expect_failure,$(HANDOFF_TESTS)/missing_delay.log,tests/cases/port_budgets/missing_delay.expected)
	sed 's/^\(``rst_n``.*\) 400 /\1 500 /' doc/integration.rst > $(HANDOFF_TESTS)/stale_table.rst
	! python3 scripts/port_budgets.py $(ENGINE_BUDGETS_ARGS) --rst $(HANDOFF_TESTS)/stale_table.rst --check \
		> $(HANDOFF_TESTS)/stale_table.log 2>&1
	$(call expect_failure,$(HANDOFF_TESTS)/stale_table.log,tests/cases/port_budgets/stale_table.expected)

# A source whose top layout was written again after its GDS must be refused.
handoff-sources-bad:
	@rm -rf $(HANDOFF_TESTS)/stale_source
	@mkdir -p $(addprefix $(HANDOFF_TESTS)/stale_source/build/,fve_engine fve_top)
	cd $(HANDOFF_TESTS)/stale_source && \
	for file in $(addprefix build/fve_engine/,$(ENGINE_SOURCES)) $(addprefix build/fve_top/,$(TOP_SOURCES)); do \
		echo $$file > $$file; \
	done && \
	sha256sum build/fve_engine/* > build/fve_engine/views.inputs && \
	cp build/fve_engine/views.inputs build/fve_engine/gds.inputs && \
	cp build/fve_engine/views.inputs build/fve_top/route.inputs && \
	sha256sum build/fve_top/final.def build/fve_engine/final.gds > build/fve_top/gds.inputs && \
	echo "routed again" >> build/fve_top/final.def
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-sources \
		HANDOFF_SOURCE=$(HANDOFF_TESTS)/stale_source/build > $(HANDOFF_TESTS)/stale_source.log 2>&1
	$(call expect_failure,$(HANDOFF_TESTS)/stale_source.log,tests/cases/handoff/stale_source.expected)

handoff-bad: port-budgets-bad handoff-sources-bad
