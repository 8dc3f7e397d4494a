include = ["signoff/martos_tlb.limits.toml", "signoff/martos_tlb_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/martos_tlb/base/1_2_yosys.v"
odb = "build/flow/results/asap7/martos_tlb/base/6_final.odb"
gds = "build/flow/results/asap7/martos_tlb/base/6_final.gds"

[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports in functional mode: the flow times the chains at half the period of their clock
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
modes = ["func"]
input_ns = [0.0, 0.5359]
output_ns = [0.0, 0.5359]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# planted faults for the project's own checks
[[fault]]
patch = "tests/cases/xcheck_ready_x.patch"
command = "scripts/xcheck"
says = "xcheck: FAIL if_req_ready is 0000000x"

[[fault]]
patch = "tests/cases/reset_bypass_cut.patch"
command = "scripts/reset_edges"
says = "reset_edges: FAIL test_mode 1"

[[fault]]
patch = "tests/cases/formal_id_read_both_ports.patch"
command = "tests/formal/run.sh build/formal_fault"
says = "FAIL arbiter"

[[fault]]
name = "scan_enable_cut"
build = "openroad -exit -no_init tests/cases/cut_scan_pin.tcl"
command = "scripts/scan_shift build/flow/results/asap7/martos_tlb/base/6_final.odb"
says = "scan_shift: FAIL chain 3"
needs = ["build/flow/results/asap7/martos_tlb/base/6_final.odb"]

[[fault]]
name = "spare_flop_used_scan"
build = "openroad -exit -no_init tests/cases/use_spare_flop.tcl"
command = "scripts/scan_shift build/flow/results/asap7/martos_tlb/base/6_final.odb"
says = "scan_shift: FAIL spare flop spare_00_sdfh_1 has D on _00891_"
needs = ["build/flow/results/asap7/martos_tlb/base/6_final.odb"]

[[fault]]
name = "spare_flop_used_floorplan"
build = "openroad -exit -no_init tests/cases/use_spare_flop.tcl"
command = "make check-floorplan CHECK_DATABASE=build/flow/results/asap7/martos_tlb/base/6_final.odb"
says = "FAIL spare flop spare_00_sdfh_1 has D on no tie-low net"
needs = ["build/flow/results/asap7/martos_tlb/base/6_final.odb"]

[[fault]]
name = "all_slvt"
build = "openroad -exit -no_init tests/cases/swap_to_slvt.tcl"
command = "scripts/vt_share build/flow/results/asap7/martos_tlb/base/6_final.odb"
says = "vt_share: FAIL SLVT"
needs = ["build/flow/results/asap7/martos_tlb/base/6_final.odb"]

[[fault]]
name = "way_turned"
build = "openroad -exit -no_init tests/cases/turn_way.tcl"
command = "make check-floorplan CHECK_DATABASE=build/flow/results/asap7/martos_tlb/base/6_final.odb"
says = "is turned MY R0 R0 R0"
needs = ["build/flow/results/asap7/martos_tlb/base/6_final.odb"]

[[fault]]
name = "utilization_over"
build = "openroad -exit -no_init tests/cases/raise_utilization.tcl"
command = "make check-floorplan CHECK_DATABASE=build/flow/results/asap7/martos_tlb/base/6_final.odb"
says = "is not within 6 points of 52%"
needs = ["build/flow/results/asap7/martos_tlb/base/6_final.odb"]

[[fault]]
name = "signal_on_m8"
build = "openroad -exit -no_init tests/cases/signal_on_m8.tcl"
command = "make check-floorplan CHECK_DATABASE=build/flow/results/asap7/martos_tlb/base/6_final.odb"
says = "signal nets use M8 or M9"
needs = ["build/flow/results/asap7/martos_tlb/base/6_final.odb"]

[[fault]]
name = "sensor_drop_over"
build = "python3 tests/cases/raise_sensor_drop.py tests/cases/sensor_nodes/VDD.voltage.csv"
command = "scripts/sensor_ir --design build/flow/results/asap7/martos_tlb/base/6_final.odb --ir tests/cases/sensor_nodes"
says = "sensor_ir: FAIL worst drop at the sensor"
needs = ["build/flow/results/asap7/martos_tlb/base/6_final.odb"]
release = true

[[fault]]
name = "views_arc_dropped"
build = "python3 tests/cases/drop_liberty_arc.py"
command = "make views-readback"
says = "FAIL martos_tlb_ss.lib has no setup arc from clk to if_req_ea[31] (rise)"
needs = ["build/views/martos_tlb.lef", "build/views/martos_tlb.gds", "build/views/martos_tlb.v", "build/views/martos_tlb_ss.lib", "build/views/martos_tlb_tt.lib", "build/views/martos_tlb_ff.lib", "build/views/martos_tlb_ss.spef", "build/views/martos_tlb_tt.spef", "build/views/martos_tlb_ff.spef", "build/views/martos_tlb_func.sdc", "build/views/martos_tlb_shift.sdc", "build/flow/results/asap7/martos_tlb/base/6_final.odb"]
release = true
