name,figure,value
martos_tlb,bench_bank_lookups_per_kcycle,2000
martos_tlb,bench_hit_latency_cycles,1
martos_tlb,bench_hit_translations_per_kcycle,3000
martos_tlb,bench_invalidate_all_sync_cycles,131
martos_tlb,bench_refill_latency_cycles,6
martos_tlb,bench_workload_end_ns,4588
martos_tlb,bench_workload_start_ns,1373
martos_tlb,cell_area_um2,6891.69
martos_tlb,core_area_um2,23082.4
martos_tlb,die_area_um2,24809.1
martos_tlb,excepted_endpoints,972
martos_tlb,exceptions,18
martos_tlb,hold_slack_ns,0.003603
martos_tlb,max_delays_ns,11.0718
martos_tlb,period_ns,1.0718
martos_tlb,power_mw,74.0641
martos_tlb,setup_slack_ns,0.008702
martos_tlb,synth_cells,38933
martos_tlb,timed_endpoints,31857
martos_tlb,wire_length_um,462740
