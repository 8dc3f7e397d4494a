kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# ir loads
[power]
macro_mw.fakeram7_128x64 = 1.2
macro_mw.fakeram_32x46 = 0.5
macro_mw.thermal_droop_sensor = 2.1

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0718
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# translation ports
[[timing.port]]
name = ["if_*", "ls0_*", "ls1_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# instruction port and exceptions
[[timing.port]]
name = ["cmd_*", "exc_*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# fabric invalidate
[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.535]
output_ns = [0.0, 0.535]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# apb and sensor alarm
[[timing.port]]
name = ["apb_*", "sensor_alarm"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# throughput and latency
[[goal]]
figure = "bench_hit_translations_per_kcycle"
min = 3000

[[goal]]
figure = "bench_bank_lookups_per_kcycle"
min = 2000

[[goal]]
figure = "bench_hit_latency_cycles"
max = 1

[[goal]]
figure = "bench_refill_latency_cycles"
max = 7

[[goal]]
figure = "bench_invalidate_all_sync_cycles"
max = 132

# outline at rtl freeze: 52% starting utilization, core 304.2 by 75.9 um with 2.16 um margins
[[goal]]
figure = "die_area_um2"
max = 24810
