name,figure,value
martos_tlb,bench_bank_lookups_per_kcycle,2000
martos_tlb,bench_hit_latency_cycles,1
martos_tlb,bench_hit_translations_per_kcycle,3000
martos_tlb,bench_invalidate_all_sync_cycles,131
martos_tlb,bench_refill_latency_cycles,6
martos_tlb,bench_workload_end_ns,4599
martos_tlb,bench_workload_start_ns,1384
martos_tlb,cell_area_um2,7002.89
martos_tlb,core_area_um2,23082.4
martos_tlb,die_area_um2,24809.1
martos_tlb,excepted_endpoints,972
martos_tlb,exceptions,18
martos_tlb,hold_slack_ns,0.004681
martos_tlb,max_delays_ns,11.0718
martos_tlb,period_ns,1.0718
martos_tlb,power_mw,74.0873
martos_tlb,setup_slack_ns,0.009344
martos_tlb,synth_cells,38837
martos_tlb,timed_endpoints,31849
martos_tlb,wire_length_um,467000
