name,figure,value
issue_scheduler,bench_cycles,20729
issue_scheduler,bench_dispatch_rate,4
issue_scheduler,bench_issue_peak,6
issue_scheduler,bench_latency_cycles,6
issue_scheduler,bench_mismatches,0
issue_scheduler,cell_area_um2,11876.3
issue_scheduler,core_area_um2,22128.3
issue_scheduler,die_area_um2,23783.9
issue_scheduler,die_aspect,1.5969
issue_scheduler,excepted_endpoints,146
issue_scheduler,exceptions,12
issue_scheduler,hold_slack_ns,0.008317
issue_scheduler,max_delays_ns,1.111
issue_scheduler,period_ns,1.111
issue_scheduler,power_mw,85.9093
issue_scheduler,setup_slack_ns,-0.00895
issue_scheduler,synth_cells,79990
issue_scheduler,timed_endpoints,29754
issue_scheduler,wire_length_um,842076
