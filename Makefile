FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_VARIANT ?= base
DESIGN_JSON ?= design.json
FLOW_CONFIG ?= flow/config.mk

WORK_HOME := $(CURDIR)/build/flow
SOURCE_DIR := $(WORK_HOME)/source
RESULTS_DIR := $(WORK_HOME)/results/asap7/martos_tlb/$(FLOW_VARIANT)
LOG_DIR := $(WORK_HOME)/logs/asap7/martos_tlb/$(FLOW_VARIANT)
REPORTS_DIR := $(WORK_HOME)/reports/asap7/martos_tlb/$(FLOW_VARIANT)

# the platform sets DONT_USE_CELLS itself, so it is given here. DFFHQx4 has no scan twin, and SDFH must stay usable for the scan swap.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# the flow's own rules are not safe for parallel jobs, so it runs serially inside a parallel make
ORFS_RUN = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(1)/$(FLOW_CONFIG) \
	SOURCE_DIR=$(2) \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(3) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'
ORFS = $(call ORFS_RUN,$(CURDIR),$(SOURCE_DIR),$(FLOW_VARIANT))

.PHONY: sources synth floorplan place check-place check-floorplan model formal ir-study bump-sources cts grt route final signoff release ci function early own-checks own-checks-final views ci-layout

sources:
	DESIGN_JSON=$(DESIGN_JSON) FLOW_CONFIG=$(FLOW_CONFIG) flow/sources.sh $(SOURCE_DIR) $(RESULTS_DIR) $(WORK_HOME)/keys/$(FLOW_VARIANT)

synth: sources
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory $(RESULTS_DIR)/3_check_place.ok

# the placement check runs again only when the placed database changes
$(RESULTS_DIR)/3_check_place.ok: $(RESULTS_DIR)/3_place.odb
	$(MAKE) --no-print-directory check-place
	touch $@

check-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_check_place

CHECK_DATABASE ?= $(RESULTS_DIR)/3_place.odb
CHECK_CONFIG ?= $(FLOW_CONFIG)

check-floorplan:
	DATABASE=$(CHECK_DATABASE) CONFIG=$(CHECK_CONFIG) \
		openroad -exit -no_init scripts/check_floorplan.tcl

FORMAL_OUT ?= build/formal

formal:
	tests/formal/run.sh $(FORMAL_OUT)

model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	model/run.sh

# later stages
SIGNOFF_CONFIG := signoff/martos_tlb.toml

cts: place
	$(ORFS) cts

# global route alone, to judge a change before detailed routing
grt: cts
	$(ORFS) grt

route: cts
	$(ORFS) route

# finishing, with the threshold-swap repair of the routed database (flow/final_rc.tcl)
final: route
	$(ORFS) finish

SIGNOFF_OUT ?= build/signoff/martos_tlb
SIGNOFF_JOBS ?= 8

# --record renews runs/signoff.csv, which the record check compares later runs with
SIGNOFF_FLAGS ?=
FINAL_DATABASE := $(RESULTS_DIR)/6_final.odb
FINAL_NETLIST := $(RESULTS_DIR)/6_final.v

# the own checks run even when the signoff command fails, and either failure fails the target
signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks-final || status=1; \
	exit $$status

# the release bars on the database of make signoff and the views of make views. A folder of its own keeps the sign-off's drop results, which scripts/sensor_ir and tests/cases/sensor_nodes.py read.
release:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/release

own-checks-final:
	scripts/xcheck $(FINAL_NETLIST) --out build/checks/xcheck_final
	scripts/scan_shift $(FINAL_DATABASE) --out build/checks/scan_shift_final
	scripts/vt_share $(FINAL_DATABASE)
	$(MAKE) --no-print-directory check-floorplan CHECK_DATABASE=$(FINAL_DATABASE)
	scripts/sensor_ir --design $(FINAL_DATABASE) --ir $(SIGNOFF_OUT)/ir

# static drop on a placed or routed database at the power of the last sign-off run; IR_GRID tries another grid script
IR_DATABASE ?= $(RESULTS_DIR)/3_place.odb
IR_POWER ?= $(SIGNOFF_OUT)/power/instances.tsv
IR_OUT ?= build/ir_study
IR_GRID ?=

ir-study:
	IR_DATABASE=$(abspath $(IR_DATABASE)) IR_POWER=$(abspath $(IR_POWER)) IR_OUT=$(abspath $(IR_OUT)) IR_GRID=$(IR_GRID) \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/ir_study.tcl
	scripts/ir_layers $(IR_OUT)

# the feed points of the sign-off configuration, from the M9 straps of the floorplan
bump-sources:
	BUMPS_DATABASE=$(RESULTS_DIR)/2_floorplan.odb openroad -exit -no_init flow/bumps.tcl

# hand-off views
VIEWS_DIR ?= build/views
VIEWS_DATABASE ?= $(FINAL_DATABASE)
VIEWS_GDS ?= $(RESULTS_DIR)/6_final.gds
PYTHON_EXE ?= python3

# extract needs a detailed route. estimate uses the global route instead, so that the views can be tried on an earlier database.
VIEWS_PARASITICS ?= extract

# the library lists are expanded by the flow's make, where the platform defines them
VIEWS_LIBS_ss = $$(SLOW_LIB_FILES)
VIEWS_LIBS_tt = $$(TC_NLDM_LIB_FILES) \
	$$(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
	$$(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib \
	$$(SOURCE_DIR)/views/thermal_droop_sensor_tt.lib
VIEWS_LIBS_ff = $$(FAST_LIB_FILES)

VIEWS_RUN = $(ORFS) run \
	VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	VIEWS_DATABASE=$(abspath $(VIEWS_DATABASE)) \
	VIEWS_PARASITICS=$(VIEWS_PARASITICS)

# sta runs under the flow's make too, for the same library lists
VIEWS_STA = $(VIEWS_RUN) OPENROAD_CMD='sta -no_init -exit'

# each corner gets a session of its own, because with several corners loaded the fast model takes its clock to output from the slow corner
views: final
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_physical.tcl RUN_LOG_NAME_STEM=views_physical
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_constraints.tcl RUN_LOG_NAME_STEM=views_func VIEWS_MODE=func
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_constraints.tcl RUN_LOG_NAME_STEM=views_shift VIEWS_MODE=shift
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl RUN_LOG_NAME_STEM=views_ss VIEWS_CORNER=ss VIEWS_LIB_FILES='$(VIEWS_LIBS_ss)'
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl RUN_LOG_NAME_STEM=views_tt VIEWS_CORNER=tt VIEWS_LIB_FILES='$(VIEWS_LIBS_tt)'
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl RUN_LOG_NAME_STEM=views_ff VIEWS_CORNER=ff VIEWS_LIB_FILES='$(VIEWS_LIBS_ff)'
	cp $(VIEWS_GDS) $(VIEWS_DIR)/martos_tlb.gds
	cp views/thermal_droop_sensor.lef views/thermal_droop_sensor_ss.lib views/thermal_droop_sensor_tt.lib views/thermal_droop_sensor_ff.lib models/thermal_droop_sensor.sv $(VIEWS_DIR)
	$(MAKE) --no-print-directory views-readback

# every check runs, and any failure fails the target
views_failed = { status=1; echo "FAIL $(1) ended with a failure or an error" >>$(VIEWS_DIR)/readback.txt; }

.PHONY: views-readback
views-readback:
	rm -rf $(VIEWS_DIR)/readback $(VIEWS_DIR)/readback.txt
	status=0; \
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_readback_layout.tcl RUN_LOG_NAME_STEM=readback_layout || $(call views_failed,readback_layout); \
	$(PYTHON_EXE) scripts/views_readback_gds.py $(VIEWS_DIR) || $(call views_failed,readback_gds); \
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_readback_flat.tcl RUN_LOG_NAME_STEM=readback_flat_ss VIEWS_CORNER=ss VIEWS_LIB_FILES='$(VIEWS_LIBS_ss)' || $(call views_failed,readback_flat_ss); \
	$(VIEWS_STA) RUN_SCRIPT=$(CURDIR)/flow/views_readback_model.tcl RUN_LOG_NAME_STEM=readback_model_ss VIEWS_CORNER=ss || $(call views_failed,readback_model_ss); \
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_readback_flat.tcl RUN_LOG_NAME_STEM=readback_flat_tt VIEWS_CORNER=tt VIEWS_LIB_FILES='$(VIEWS_LIBS_tt)' || $(call views_failed,readback_flat_tt); \
	$(VIEWS_STA) RUN_SCRIPT=$(CURDIR)/flow/views_readback_model.tcl RUN_LOG_NAME_STEM=readback_model_tt VIEWS_CORNER=tt || $(call views_failed,readback_model_tt); \
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_readback_flat.tcl RUN_LOG_NAME_STEM=readback_flat_ff VIEWS_CORNER=ff VIEWS_LIB_FILES='$(VIEWS_LIBS_ff)' || $(call views_failed,readback_flat_ff); \
	$(VIEWS_STA) RUN_SCRIPT=$(CURDIR)/flow/views_readback_model.tcl RUN_LOG_NAME_STEM=readback_model_ff VIEWS_CORNER=ff || $(call views_failed,readback_model_ff); \
	$(VIEWS_STA) RUN_SCRIPT=$(CURDIR)/flow/views_readback_netlist.tcl RUN_LOG_NAME_STEM=readback_netlist VIEWS_LIB_FILES='$(VIEWS_LIBS_ss)' || $(call views_failed,readback_netlist); \
	grep -q '^pass' $(VIEWS_DIR)/readback.txt || status=1; \
	grep '^FAIL' $(VIEWS_DIR)/readback.txt && status=1; \
	exit $$status

# continuous integration: function checks, the flow through placement, early sign-off and the own checks
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

# a grade's results go to folders named with its suffix
OUT_SUFFIX ?=
FUNCTION_OUT ?= build/signoff/function$(OUT_SUFFIX)
EARLY_OUT ?= build/signoff/early$(OUT_SUFFIX)
CHECKS_OUT ?= build/checks$(OUT_SUFFIX)

function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(FUNCTION_OUT)

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/3_place.odb --out $(EARLY_OUT)

own-checks: place
	DESIGN_JSON=$(DESIGN_JSON) scripts/xcheck --out $(CHECKS_OUT)/xcheck
	DESIGN_JSON=$(DESIGN_JSON) scripts/reset_edges --out $(CHECKS_OUT)/reset_edges
	scripts/vt_share $(RESULTS_DIR)/3_place.odb --out $(CHECKS_OUT)/vt_share
	scripts/scan_shift $(RESULTS_DIR)/3_place.odb --out $(CHECKS_OUT)/scan_shift

# the function checks and the proof run beside the flow, and the layout checks follow placement, for both grades. Output is kept per target.
ci:
	$(MAKE) --no-print-directory -j 5 --output-sync=target function formal ci-layout function-1066 ci-layout-1066

ci-layout: place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory own-checks

# setup endpoints under a slack limit at SS, each with its worst path, sorted into the classes of the grade's closure.
# TIMING_TREE=1 times a database after the tree with its clock latencies, TIMING_ESTIMATE=global_routing one after global
# routing with its routes, and TIMING_SPEF a routed one with its parasitics.
TIMING_DATABASE ?= $(RESULTS_DIR)/3_place.odb
TIMING_SDC ?= constraints/func.sdc
TIMING_SPEF ?=
TIMING_TREE ?= 0
TIMING_ESTIMATE ?= placement
TIMING_LIMIT_PS ?= 134
TIMING_OUT ?= build/timing_classes$(OUT_SUFFIX)

.PHONY: timing-classes
timing-classes:
	mkdir -p $(TIMING_OUT)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing_endpoints.tcl RUN_LOG_NAME_STEM=timing_endpoints \
		TIMING_LIB_FILES='$(VIEWS_LIBS_ss)' TIMING_DATABASE=$(abspath $(TIMING_DATABASE)) TIMING_SDC=$(TIMING_SDC) \
		TIMING_SPEF=$(if $(TIMING_SPEF),$(abspath $(TIMING_SPEF))) TIMING_TREE=$(TIMING_TREE) TIMING_ESTIMATE=$(TIMING_ESTIMATE) TIMING_LIMIT_PS=$(TIMING_LIMIT_PS) \
		TIMING_OUT=$(abspath $(TIMING_OUT))/endpoints.tsv
	python3 scripts/timing_classes.py $(TIMING_OUT)/endpoints.tsv >$(TIMING_OUT)/classes.txt

# the placement with the registers of the endpoints under a slack limit highlighted, from timing-classes' table
PICTURE_LIMIT_PS ?= 47
PICTURE_OUT ?= $(TIMING_OUT)/endpoints.png

.PHONY: timing-picture
timing-picture:
	PICTURE_DATABASE=$(TIMING_DATABASE) PICTURE_ENDPOINTS=$(TIMING_OUT)/endpoints.tsv PICTURE_LIMIT_PS=$(PICTURE_LIMIT_PS) \
		PICTURE_OUT=$(PICTURE_OUT) QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init flow/timing_picture.tcl

# setup repair of the placed database in functional mode, written beside it as 3_place_repaired.odb, to judge levers at placement
PLACE_REPAIR_ARGS ?=

.PHONY: place-repair
place-repair: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_repair.tcl RUN_LOG_NAME_STEM=3_place_repair PLACE_REPAIR_ARGS='$(PLACE_REPAIR_ARGS)'

# the die, rows and pins of the 933 MHz block, which the 1066 MHz grade's frozen check starts from
PIN_DEF := signoff/martos_tlb_933_pins.def

.PHONY: pin-def
pin-def: final
	PIN_DEF_DATABASE=$(FINAL_DATABASE) PIN_DEF_SOURCE="release 1.1's final database" PIN_DEF_OUT=$(PIN_DEF) \
		openroad -exit -no_init flow/pin_def.tcl

# the 1066 MHz grade: the same rules in a build folder of its own, with the grade's design file, flow settings and sign-off configuration
GRADE_1066 = $(MAKE) --no-print-directory WORK_HOME=$(CURDIR)/build/flow_1066 DESIGN_JSON=design_1066.json \
	FLOW_CONFIG=flow/grade_1066/config.mk SIGNOFF_CONFIG=signoff/martos_tlb_1066.toml TIMING_SDC=constraints/grade_1066/func.sdc \
	OUT_SUFFIX=_1066
GRADE_TARGETS := synth floorplan place cts grt route check-floorplan function early own-checks ci-layout timing-classes timing-picture place-repair

.PHONY: $(addsuffix -1066,$(GRADE_TARGETS))
$(addsuffix -1066,$(GRADE_TARGETS)): %-1066:
	$(GRADE_1066) $*
