# ABSENT LANES
LANES_DIR    := $(BUILD_DIR)/lanes
LANES_CASES  := tests/cases/lanes
LANES_TOP    := fve_engine_lanes_tb
LANES_FILES  := tb/models/fakeram_256x128.sv tb/models/icg.sv
LANES_VALUES := 2 3

.PHONY: bench-lanes bench-lanes-bad

# The simulator's command for the RTL stands in tools/ with the other tool commands.
check_rtl_simulator = $(if $(value simulate_rtl),,$(error simulate_rtl is not defined in tools/tools.mk))

# $(call lanes_file_list,RTL FOLDER,FILE LIST) writes the engine's file list with its RTL taken
# from the given folder.
lanes_file_list = mkdir -p $(dir $(2)) && \
	{ printf '%s\n' $(LANES_FILES); sed 's\#^rtl/\#$(1)/\#' rtl/fve_engine.f; echo tb/fve_engine_lanes_tb.sv; } > $(2)

# A run passes on a zero exit whose last bench verdict is BENCH PASS. The simulator may print
# its own lines after the verdict, so the log's last line is not read.
bench-lanes:
	@$(check_rtl_simulator)rm -rf $(LANES_DIR)/fixed
	@$(call lanes_file_list,rtl,$(LANES_DIR)/fixed/files.f)
	@status=0; \
	for lanes in $(LANES_VALUES); do \
		log=$(LANES_DIR)/fixed/lanes$$lanes.log; \
		start=$$(date +%s%3N); \
		$(call simulate_rtl,$(LANES_DIR)/fixed/files.f,$(LANES_TOP),LANES=$$lanes,) > $$log 2>&1; run=$$?; \
		grep -E '^(FAIL|BENCH|lanes bench)' $$log; \
		echo "LANES = $$lanes: exit $$run in $$(( $$(date +%s%3N) - start )) ms, log $$log"; \
		if [ $$run -ne 0 ] || [ "$$(grep '^BENCH ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
			echo "bench-lanes: LANES = $$lanes failed"; status=1; \
		fi; \
	done; \
	exit $$status

# The bad case is the RTL before the fix, which stages beats for absent lanes. It must fail at
# LANES = 2, and fail for the reasons listed beside the patch.
bench-lanes-bad:
	@$(check_rtl_simulator)rm -rf $(LANES_DIR)/bad
	@mkdir -p $(LANES_DIR)/bad
	cp -r rtl $(LANES_DIR)/bad/rtl
	patch -s -p1 -d $(LANES_DIR)/bad < $(LANES_CASES)/absent_lane_staging.patch
	@$(call lanes_file_list,$(LANES_DIR)/bad/rtl,$(LANES_DIR)/bad/files.f)
	! $(call simulate_rtl,$(LANES_DIR)/bad/files.f,$(LANES_TOP),LANES=2,) > $(LANES_DIR)/bad/lanes2.log 2>&1
	$(call expect_failure,$(LANES_DIR)/bad/lanes2.log,$(LANES_CASES)/absent_lane_staging.expected)
