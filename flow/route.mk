# global route, with a wider hold repair margin than the clock tree step's
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_pre.tcl

# finishing
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_rc.tcl
