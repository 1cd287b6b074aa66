# daisy_rdo synthesis settings

CONFIG_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DESIGN_NAME = daisy_rdo
export DESIGN_NICKNAME = daisy_rdo
export PLATFORM = asap7

# Sources
# The file list follows design.json once it exists; the macro models stay out, and rdo_lane is a hardened block.
TOP_DESIGN_JSON = $(CONFIG_ROOT)/design.json
ifneq ($(wildcard $(TOP_DESIGN_JSON)),)
export VERILOG_FILES ?= $(addprefix $(CONFIG_ROOT)/,$(filter-out rtl/models/%,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN_JSON))))
else
export VERILOG_FILES ?= $(wildcard $(CONFIG_ROOT)/rtl/common/*.sv) $(wildcard $(CONFIG_ROOT)/rtl/lane/*.sv) $(wildcard $(CONFIG_ROOT)/rtl/top/*.sv)
endif
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(CONFIG_ROOT)/constraints/daisy_rdo.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# Lane and SRAM views
LANE_VIEWS ?= $(CONFIG_ROOT)/build/flow/rdo_lane/views
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef \
                         $(LANE_VIEWS)/rdo_lane.lef
# Yosys reads Liberty without buses, which would strip the lane's bus ports, so the lane is
# a black box of its own RTL here and its Liberty is read by the later stages only.
# The lane's SRAM view stays in, since the lane's SRAM wrapper is among the sources.
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib
export SYNTH_BLACKBOXES = rdo_lane
export SYNTH_CANONICALIZE_TCL = $(CONFIG_ROOT)/flow/daisy_rdo/synth_canonicalize.tcl

# Synthesis
# The stock adder map and the ABC pass inside Yosys's synth leave 20,000-cell ASAP7 blocks well short of
# a sub-nanosecond clock, so both are dropped. The flow's own ABC mapping still runs.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 0

