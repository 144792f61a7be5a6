name,figure,value
picrite,bench_cycles,2000
picrite,bench_dma_withheld_advances,42
picrite,bench_macs_per_cycle,8
picrite,bench_ops_per_cycle,12
picrite,bench_remote_read_cycles,7
picrite,bench_remote_write_cycles,3
picrite,cell_area_um2,2259.08
picrite,core_area_um2,71649.9
picrite,die_area_um2,72874.8
picrite,excepted_endpoints,852
picrite,exceptions,12
picrite,hold_slack_ns,0.003264
picrite,max_delays_ns,1.1625
picrite,period_ns,1.1625
picrite,power_mw,70.519
picrite,setup_slack_ns,0.007929
picrite,synth_cells,9693
picrite,timed_endpoints,14255
picrite,wire_length_um,324888
picrite_cluster,bench_cycles,2000
picrite_cluster,bench_dma_withheld_advances,42
picrite_cluster,bench_macs_per_cycle,8
picrite_cluster,bench_ops_per_cycle,12
picrite_cluster,bench_remote_read_cycles,7
picrite_cluster,bench_remote_write_cycles,3
picrite_cluster,cell_area_um2,3183.54
picrite_cluster,core_area_um2,8195.83
picrite_cluster,die_area_um2,8595.49
picrite_cluster,excepted_endpoints,0
picrite_cluster,exceptions,1
picrite_cluster,hold_slack_ns,0.002839
picrite_cluster,period_ns,1.1625
picrite_cluster,power_mw,12.8863
picrite_cluster,setup_slack_ns,0.014629
picrite_cluster,synth_cells,26436
picrite_cluster,timed_endpoints,8892
picrite_cluster,wire_length_um,165382
