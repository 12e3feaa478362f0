name,figure,value
tile_engine,bench_mpixels_per_s,308.3
tile_engine,cell_area_um2,624660
tile_engine,core_area_um2,6.52009e+06
tile_engine,die_area_um2,6.73222e+06
tile_engine,excepted_endpoints,6
tile_engine,exceptions,7
tile_engine,hold_slack_ns,0.054832
tile_engine,max_delays_ns,12.5
tile_engine,period_ns,12.5
tile_engine,power_mw,140.049
tile_engine,setup_slack_ns,0.623097
tile_engine,synth_cells,40570
tile_engine,timed_endpoints,98177
tile_engine,wire_length_um,2.88564e+06
tile_engine-85mhz,bench_mpixels_per_s,308.3
tile_engine-85mhz,cell_area_um2,627861
tile_engine-85mhz,core_area_um2,6.52009e+06
tile_engine-85mhz,die_area_um2,6.73222e+06
tile_engine-85mhz,excepted_endpoints,6
tile_engine-85mhz,exceptions,7
tile_engine-85mhz,hold_slack_ns,0.041715
tile_engine-85mhz,max_delays_ns,11.765
tile_engine-85mhz,mpixels_per_s_at_85mhz,327.569
tile_engine-85mhz,period_ns,11.765
tile_engine-85mhz,power_mw,146.203
tile_engine-85mhz,setup_slack_ns,0.190485
tile_engine-85mhz,synth_cells,40570
tile_engine-85mhz,timed_endpoints,98181
tile_engine-85mhz,wire_length_um,2.87123e+06
tile_engine-reva1,bench_mpixels_per_s,308.3
tile_engine-reva1,cell_area_um2,624660
tile_engine-reva1,core_area_um2,6.52009e+06
tile_engine-reva1,die_area_um2,6.73222e+06
tile_engine-reva1,eco_cells,0
tile_engine-reva1,excepted_endpoints,6
tile_engine-reva1,exceptions,7
tile_engine-reva1,hold_slack_ns,0.054833
tile_engine-reva1,max_delays_ns,12.5
tile_engine-reva1,period_ns,12.5
tile_engine-reva1,power_mw,140.053
tile_engine-reva1,setup_slack_ns,0.623095
tile_engine-reva1,synth_cells,40495
tile_engine-reva1,timed_endpoints,98177
tile_engine-reva1,wire_length_um,2.88823e+06
tile_engine-revb,bench_mpixels_per_s,308.3
tile_engine-revb,cell_area_um2,627423
tile_engine-revb,core_area_um2,6.52009e+06
tile_engine-revb,die_area_um2,6.73222e+06
tile_engine-revb,eco_cells,276
tile_engine-revb,excepted_endpoints,6
tile_engine-revb,exceptions,7
tile_engine-revb,hold_slack_ns,0.054971
tile_engine-revb,max_delays_ns,12.5
tile_engine-revb,period_ns,12.5
tile_engine-revb,power_mw,140.526
tile_engine-revb,setup_slack_ns,0.321446
tile_engine-revb,synth_cells,40570
tile_engine-revb,timed_endpoints,98177
tile_engine-revb,wire_length_um,2.9936e+06
tile_engine-revb1,bench_mpixels_per_s,308.3
tile_engine-revb1,cell_area_um2,627423
tile_engine-revb1,core_area_um2,6.52009e+06
tile_engine-revb1,die_area_um2,6.73222e+06
tile_engine-revb1,eco_cells,0
tile_engine-revb1,excepted_endpoints,6
tile_engine-revb1,exceptions,7
tile_engine-revb1,hold_slack_ns,0.054971
tile_engine-revb1,max_delays_ns,12.5
tile_engine-revb1,period_ns,12.5
tile_engine-revb1,power_mw,140.53
tile_engine-revb1,setup_slack_ns,0.283467
tile_engine-revb1,synth_cells,40495
tile_engine-revb1,timed_endpoints,98177
tile_engine-revb1,wire_length_um,2.99635e+06
