name,figure,value
krill_ofe,bench_load_cycles,514
krill_ofe,bench_mbist0_from_ns,4752
krill_ofe,bench_mbist0_to_ns,93666
krill_ofe,bench_mbist1_from_ns,258151
krill_ofe,bench_mbist1_to_ns,347065
krill_ofe,bench_mbist2_from_ns,1.92725e+06
krill_ofe,bench_mbist2_to_ns,2.01617e+06
krill_ofe,bench_mbist3_from_ns,643557
krill_ofe,bench_mbist3_to_ns,687935
krill_ofe,bench_output_cycles,1031
krill_ofe,bench_pair_cycles,18473
krill_ofe,bench_peak_from_ns,573762
krill_ofe,bench_peak_to_ns,609793
krill_ofe,bench_pyramid_cycles,407
krill_ofe,bench_sweep_cycles,11016
krill_ofe,bench_tile_cycles,17552
krill_ofe,bench_warp_cycles,5472
krill_ofe,bench_warp_from_ns,555807
krill_ofe,bench_warp_to_ns,573752
krill_ofe,cell_area_um2,987186
krill_ofe,core_area_um2,3.99984e+06
krill_ofe,die_area_um2,4.03253e+06
krill_ofe,excepted_endpoints,13732
krill_ofe,exceptions,30
krill_ofe,hold_slack_ns,0.044668
krill_ofe,max_delays_ns,78.695
krill_ofe,period_ns,8.695
krill_ofe,power_mw,70.0674
krill_ofe,setup_slack_ns,0.172329
krill_ofe,synth_cells,49129
krill_ofe,timed_endpoints,65533
krill_ofe,wire_length_um,5.03719e+06
krill_ofe_eco1,bench_load_cycles,514
krill_ofe_eco1,bench_mbist0_from_ns,4752
krill_ofe_eco1,bench_mbist0_to_ns,93666
krill_ofe_eco1,bench_mbist1_from_ns,258255
krill_ofe_eco1,bench_mbist1_to_ns,347169
krill_ofe_eco1,bench_mbist2_from_ns,1.97235e+06
krill_ofe_eco1,bench_mbist2_to_ns,2.06127e+06
krill_ofe_eco1,bench_mbist3_from_ns,643757
krill_ofe_eco1,bench_mbist3_to_ns,688135
krill_ofe_eco1,bench_output_cycles,1031
krill_ofe_eco1,bench_pair_cycles,18473
krill_ofe_eco1,bench_peak_from_ns,573762
krill_ofe_eco1,bench_peak_to_ns,609793
krill_ofe_eco1,bench_pyramid_cycles,407
krill_ofe_eco1,bench_sweep_cycles,11016
krill_ofe_eco1,bench_tile_cycles,17552
krill_ofe_eco1,bench_warp_cycles,5472
krill_ofe_eco1,bench_warp_from_ns,555807
krill_ofe_eco1,bench_warp_to_ns,573752
krill_ofe_eco1,cell_area_um2,995859
krill_ofe_eco1,core_area_um2,3.99984e+06
krill_ofe_eco1,die_area_um2,4.03253e+06
krill_ofe_eco1,excepted_endpoints,13862
krill_ofe_eco1,exceptions,30
krill_ofe_eco1,hold_slack_ns,0.044548
krill_ofe_eco1,max_delays_ns,78.695
krill_ofe_eco1,period_ns,8.695
krill_ofe_eco1,power_mw,70.6625
krill_ofe_eco1,setup_slack_ns,0.030437
krill_ofe_eco1,synth_cells,49020
krill_ofe_eco1,timed_endpoints,66118
krill_ofe_eco1,wire_length_um,5.09533e+06
krill_ofe_eco2,bench_load_cycles,514
krill_ofe_eco2,bench_mbist0_from_ns,4752
krill_ofe_eco2,bench_mbist0_to_ns,93666
krill_ofe_eco2,bench_mbist1_from_ns,258255
krill_ofe_eco2,bench_mbist1_to_ns,347169
krill_ofe_eco2,bench_mbist2_from_ns,1.97235e+06
krill_ofe_eco2,bench_mbist2_to_ns,2.06127e+06
krill_ofe_eco2,bench_mbist3_from_ns,643757
krill_ofe_eco2,bench_mbist3_to_ns,688135
krill_ofe_eco2,bench_output_cycles,1031
krill_ofe_eco2,bench_pair_cycles,18473
krill_ofe_eco2,bench_peak_from_ns,573762
krill_ofe_eco2,bench_peak_to_ns,609793
krill_ofe_eco2,bench_pyramid_cycles,407
krill_ofe_eco2,bench_sweep_cycles,11016
krill_ofe_eco2,bench_tile_cycles,17552
krill_ofe_eco2,bench_warp_cycles,5472
krill_ofe_eco2,bench_warp_from_ns,555807
krill_ofe_eco2,bench_warp_to_ns,573752
krill_ofe_eco2,cell_area_um2,1.00622e+06
krill_ofe_eco2,core_area_um2,3.99984e+06
krill_ofe_eco2,die_area_um2,4.03253e+06
krill_ofe_eco2,excepted_endpoints,13862
krill_ofe_eco2,exceptions,30
krill_ofe_eco2,hold_slack_ns,0.044436
krill_ofe_eco2,max_delays_ns,78.695
krill_ofe_eco2,period_ns,8.695
krill_ofe_eco2,power_mw,70.6671
krill_ofe_eco2,setup_slack_ns,0.030295
krill_ofe_eco2,synth_cells,49020
krill_ofe_eco2,timed_endpoints,66118
krill_ofe_eco2,wire_length_um,5.10086e+06
krill_ofe_eco3,bench_load_cycles,514
krill_ofe_eco3,bench_mbist0_from_ns,4752
krill_ofe_eco3,bench_mbist0_to_ns,93666
krill_ofe_eco3,bench_mbist1_from_ns,258255
krill_ofe_eco3,bench_mbist1_to_ns,347169
krill_ofe_eco3,bench_mbist2_from_ns,1.97235e+06
krill_ofe_eco3,bench_mbist2_to_ns,2.06127e+06
krill_ofe_eco3,bench_mbist3_from_ns,643757
krill_ofe_eco3,bench_mbist3_to_ns,688135
krill_ofe_eco3,bench_output_cycles,1031
krill_ofe_eco3,bench_pair_cycles,18473
krill_ofe_eco3,bench_peak_from_ns,573762
krill_ofe_eco3,bench_peak_to_ns,609793
krill_ofe_eco3,bench_pyramid_cycles,407
krill_ofe_eco3,bench_sweep_cycles,11016
krill_ofe_eco3,bench_tile_cycles,17552
krill_ofe_eco3,bench_warp_cycles,5472
krill_ofe_eco3,bench_warp_from_ns,555807
krill_ofe_eco3,bench_warp_to_ns,573752
krill_ofe_eco3,cell_area_um2,1.01009e+06
krill_ofe_eco3,core_area_um2,3.99984e+06
krill_ofe_eco3,die_area_um2,4.03253e+06
krill_ofe_eco3,excepted_endpoints,13880
krill_ofe_eco3,exceptions,30
krill_ofe_eco3,hold_slack_ns,0.044093
krill_ofe_eco3,max_delays_ns,78.695
krill_ofe_eco3,period_ns,8.695
krill_ofe_eco3,power_mw,63.4874
krill_ofe_eco3,setup_slack_ns,0.130817
krill_ofe_eco3,synth_cells,49317
krill_ofe_eco3,timed_endpoints,66145
krill_ofe_eco3,wire_length_um,5.14158e+06
