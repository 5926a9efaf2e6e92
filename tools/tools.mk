# tool commands and options

FLOW_THREADS ?= 4
FLOW_BUILD ?= build/flow

# cpus that every run is pinned to; empty leaves placement to the kernel
FLOW_CPUS ?= 0-3
FLOW_PIN = $(if $(FLOW_CPUS),taskset -c $(FLOW_CPUS))

# CI starts from an empty environment
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# synthesis
SYNTH_TOOL = gatesyn
SYNTH_RUN = $(FLOW_PIN) $(SYNTH_TOOL) --run-record $(FLOW_BUILD)/synth/run.json tools/synth.tcl

# layout (OpenROAD Tcl)
ROUTER_TOOL = laypnr
ROUTER_RUN = $(FLOW_PIN) $(ROUTER_TOOL) -no_init -no_splash -threads $(FLOW_THREADS) -exit
ROUTER_SCRIPT = $(ROUTER_RUN) -log $(FLOW_BUILD)/$(notdir $(basename $(1))).log $(1)
ROUTER_SCRIPT_LOG = $(ROUTER_RUN) -log $(2) $(1)

# pictures come from stock OpenROAD, which reads DEF only
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# simulation and equivalence
SIM_TOOL = poppy
SIM_RUN = $(SIM_TOOL) sim
SIM_FILES = $(SIM_RUN) -f $(1) --top $(2) --seed $(3)
SIM_SOURCES = $(SIM_RUN) $(1) --top $(2) --seed $(3)
# the locked bench on RTL or on a netlist with the kit's cell models: four states from X, no timing paths
SIM_BENCH = $(SIM_RUN) -f $(1) --top $(2) --seed $(3) -nospecify --timescale 1ns/100fs
EQUIV_TOOL = eqcheck
EQUIV_RUN = $(EQUIV_TOOL) --config

# sign-off
SIGNOFF = signoff

export FLOW_THREADS FLOW_BUILD FLOW_HOME PDK_ROOT PLATFORM_DIR

# a constraint that matches nothing is only a warning in the router, so its log is searched
ROUTER_UNMATCHED = ! grep -E 'STA-0366|STA-0471|STA-0350|not found' $(FLOW_BUILD)/$(notdir $(basename $(1))).log

include tools/equiv.mk
