# $(call equivalence,LEVEL,NETLIST,CLOCKS,RESETS) proves NETLIST equal to the RTL
# of rtl/LEVEL.f in functional mode: scan_en held at 0 and the scan outputs
# taken off both sides. The check runs in the real build folder, because eqcheck
# refuses inputs behind a symbolic link or in its own working folder.
EQUIV_WALL_S  ?= 3600
EQUIV_LIBS     = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
EQUIV_MACROS   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

equiv_dir = $(abspath $(realpath $(BUILD_DIR)))/$(1)/equiv

# The engine stays a black box at the top; it is proved at its own level.
equiv_boxes = $(if $(filter fve_top,$(1)),--blackbox fve_engine)

define equivalence
rm -rf $(call equiv_dir,$(1))
mkdir -p $(call equiv_dir,$(1))/ref $(call equiv_dir,$(1))/net
@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS) $(EQUIV_MACROS)) $(call equiv_boxes,$(1)) \
	--remove-port scan_out --findings $(call equiv_dir,$(1))/ref/findings.txt \
	-o $(call equiv_dir,$(1))/ref/ref.v -f rtl/$(1).f > $(call equiv_dir,$(1))/ref.log 2>&1
python3 tools/remove_ports.py $(2) --top $(1) --port scan_out -o $(call equiv_dir,$(1))/net/net.v
cp -r $(BUILD_DIR)/$(1)/synth_stages $(call equiv_dir,$(1))/stages
@python3 tools/equiv_job.py --top $(1) $(addprefix --clock ,$(3)) $(addprefix --reset ,$(4)) \
	--constant scan_en=0 $(addprefix --lib ,$(EQUIV_LIBS) $(EQUIV_MACROS)) --hints stages \
	--wall $(EQUIV_WALL_S) --threads $(NUM_THREADS) > $(call equiv_dir,$(1))/job.yaml
cd $(call equiv_dir,$(1)) && $(EQUIV) --config job.yaml > run.log 2>&1 \
	|| { tail -n 20 run.log; echo "equivalence of $(2) with the RTL failed"; exit 1; }
tail -n 3 $(call equiv_dir,$(1))/run.log
endef
