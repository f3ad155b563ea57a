# TOOL COMMANDS
SYNTH       ?= gatesyn
PNR         ?= laypnr -exit
PNR_SHELL   ?= laypnr
PNR_PYTHON  ?= openroad -python -no_init -no_splash -exit
SIM         ?= poppy
EQUIV       ?= eqcheck
VIEWER      ?= openroad -no_init -exit
KLAYOUT     ?= klayout
STA         ?= sta
VERILATOR   ?= verilator

NUM_THREADS ?= 8

# INSTALLED TOOLS
# CI stops at once when one of them is missing.
TOOL_PROGRAMS := gatesyn laypnr poppy eqcheck openroad klayout sta signoff verilator

.PHONY: tools-present
tools-present:
	@for program in $(TOOL_PROGRAMS); do \
	  command -v $$program > /dev/null || { echo "error: $$program is not installed"; exit 1; }; \
	done

# Repair settings of the engine's layout stages, in the place-and-route tool's own options
PNR_ENGINE_SETTINGS ?= tools/engine_settings.tcl
PNR_TOP_SETTINGS    ?= tools/top_settings.tcl

# SYNTHESIS
# $(call synthesize,LEVEL) writes build/LEVEL/synth.v, its reports and the
# stages that guide the equivalence check. The top reads the engine's slow
# view where it exists.
synthesize = BUILD_DIR=$(BUILD_DIR) NUM_THREADS=$(NUM_THREADS) ENGINE_LIB=$(ENGINE_LIB_SLOW) $(SYNTH) tools/synth.tcl $(1)

# EQUIVALENCE
include tools/equiv.mk

# NETLIST SIMULATION
# $(call simulate_netlist,FILE LIST,TOP,PLUSARGS) runs a testbench on
# gate-level netlists in four states from unknown registers, with the kit's
# cell models and their specify blocks off.
simulate_netlist = $(SIM) sim -f $(1) --top $(2) --seed 1 --threads 4 -nospecify $(3)

# RTL SIMULATION
# $(call simulate_rtl,FILE LIST,TOP,PARAMETERS,PLUSARGS) runs a testbench on the
# RTL in four states, on two threads. PARAMETERS are NAME=VALUE overrides of
# the top's parameters.
simulate_rtl = $(SIM) sim -f $(1) --top $(2) --seed 1 --threads 2 $(addprefix -G ,$(3)) $(4)
