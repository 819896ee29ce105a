name,figure,value
cor_cluster,bench_requests_per_ms,2868.8
cor_cluster,cell_area_um2,4926.23
cor_cluster,core_area_um2,13213.9
cor_cluster,die_area_um2,13716.9
cor_cluster,excepted_endpoints,0
cor_cluster,exceptions,1
cor_cluster,hold_slack_ns,0.003227
cor_cluster,period_ns,1.01825
cor_cluster,power_mw,25.5865
cor_cluster,setup_slack_ns,0.004191
cor_cluster,synth_cells,34517
cor_cluster,timed_endpoints,18422
cor_cluster,wire_length_um,211032
stibnite_cor,bench_requests_per_ms,2868.8
stibnite_cor,cell_area_um2,12274.3
stibnite_cor,core_area_um2,112610
stibnite_cor,die_area_um2,114065
stibnite_cor,excepted_endpoints,1064
stibnite_cor,exceptions,11
stibnite_cor,hold_slack_ns,0.003267
stibnite_cor,max_delays_ns,7.01825
stibnite_cor,period_ns,1.01825
stibnite_cor,power_mw,179.496
stibnite_cor,setup_slack_ns,0.003645
stibnite_cor,synth_cells,67261
stibnite_cor,timed_endpoints,63863
stibnite_cor,wire_length_um,735700
