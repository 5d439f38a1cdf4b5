name,figure,value
boldo_sce,bench_changeover_cycles,271
boldo_sce,bench_dense_tile_cycles,13824
boldo_sce,bench_pass_period_cycles,14095
boldo_sce,bench_period_end_ns,27538
boldo_sce,bench_period_start_ns,14246
boldo_sce,cell_area_um2,8723.56
boldo_sce,core_area_um2,80640.2
boldo_sce,die_area_um2,83980.8
boldo_sce,excepted_endpoints,162
boldo_sce,exceptions,9
boldo_sce,hold_slack_ns,0.003714
boldo_sce,max_delays_ns,0.943
boldo_sce,period_ns,0.943
boldo_sce,power_mw,187.806
boldo_sce,setup_slack_ns,-0.000873
boldo_sce,synth_cells,56196
boldo_sce,timed_endpoints,61264
boldo_sce,wire_length_um,843307
boldo_tile,bench_changeover_cycles,271
boldo_tile,bench_dense_tile_cycles,13824
boldo_tile,bench_pass_period_cycles,14095
boldo_tile,bench_period_end_ns,27538
boldo_tile,bench_period_start_ns,14246
boldo_tile,cell_area_um2,3669.67
boldo_tile,core_area_um2,5756.18
boldo_tile,die_area_um2,6115.44
boldo_tile,excepted_endpoints,0
boldo_tile,exceptions,1
boldo_tile,hold_slack_ns,0.006426
boldo_tile,period_ns,0.943
boldo_tile,power_mw,8.25561
boldo_tile,setup_slack_ns,0.006098
boldo_tile,synth_cells,23250
boldo_tile,timed_endpoints,16973
boldo_tile,wire_length_um,92981.7
