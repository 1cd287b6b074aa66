# rdo_lane synthesis settings

CONFIG_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DESIGN_NAME = rdo_lane
export DESIGN_NICKNAME = rdo_lane
export PLATFORM = asap7

# Sources
# The file list follows designs/rdo_lane.json once it exists; the macro models stay out.
LANE_DESIGN_JSON = $(CONFIG_ROOT)/designs/rdo_lane.json
ifneq ($(wildcard $(LANE_DESIGN_JSON)),)
export VERILOG_FILES ?= $(addprefix $(CONFIG_ROOT)/,$(filter-out rtl/models/%,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LANE_DESIGN_JSON))))
else
export VERILOG_FILES ?= $(wildcard $(CONFIG_ROOT)/rtl/common/*.sv) $(wildcard $(CONFIG_ROOT)/rtl/lane/*.sv)
endif
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(CONFIG_ROOT)/constraints/rdo_lane.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# SRAM views
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# Synthesis
# The stock adder map and the ABC pass inside Yosys's synth leave 20,000-cell ASAP7 blocks well short of
# a sub-nanosecond clock, so both are dropped. The flow's own ABC mapping still runs.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
# The register arrays become flip-flops when the sources are read, and the state machines keep their RTL
# encoding, so every register keeps its RTL name.
export SYNTH_CANONICALIZE_TCL = $(CONFIG_ROOT)/flow/rdo_lane/synth_canonicalize.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 0

