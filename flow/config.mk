PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SOURCE_DIR ?= $(PROJECT_DIR)/build/flow/source

export DESIGN_NAME = martos_tlb
export PLATFORM = asap7

# sources, mirrored so that a stage is redone only when their content changes
export VERILOG_FILES = $(addprefix $(SOURCE_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(SOURCE_DIR)/design.json'))['files']))"))
export SDC_FILE = $(SOURCE_DIR)/constraints/martos_tlb.sdc

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_32x46.lef \
                         $(SOURCE_DIR)/views/thermal_droop_sensor.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib \
                         $(SOURCE_DIR)/views/thermal_droop_sensor_ss.lib
export GDS_ALLOW_EMPTY = fakeram.*|thermal_droop_sensor

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 1071.8

# floorplan: the outline frozen with the RTL, which the core was sized for at 52% utilization and an aspect of 4:1
export DIE_AREA = 0 0 308.605 80.391
export CORE_AREA = 2.16 2.16 306.396 78.03
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_flops.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan_post.tcl
# the pins come from the committed pin map at the floorplan, as a footprint, so the flow's own pin placement finds none to place
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# repair aims 15% inside the slew and capacitance limits, because extraction after routing adds to the placement estimates (scan_en pins rose to 337 ps of 320).
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_chains.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/spares.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree, routing and finishing
include $(PROJECT_DIR)/flow/cts.mk
include $(PROJECT_DIR)/flow/route.mk
