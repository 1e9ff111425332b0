name,figure,value
issue_scheduler,bench_cycles,20729
issue_scheduler,bench_dispatch_rate,4
issue_scheduler,bench_issue_peak,6
issue_scheduler,bench_latency_cycles,6
issue_scheduler,bench_mismatches,0
