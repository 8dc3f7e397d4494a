# corners, from the clock tree on. The fakeram views are typical only, so the same view serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib \
                        $(SOURCE_DIR)/views/thermal_droop_sensor_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib \
                        $(SOURCE_DIR)/views/thermal_droop_sensor_ff.lib

# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_BUF_DISTANCE = 60
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl

# repair after the tree, with the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export CONSTRAINTS_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# detailed routing cost 33 ps of setup against the global-route estimate in the first pass, so repair aims 20 ps beyond zero
export SETUP_SLACK_MARGIN = 20
