name,figure,value
tile_engine,bench_mpixels_per_s,308.3
tile_engine,cell_area_um2,672284
tile_engine,core_area_um2,6.52009e+06
tile_engine,die_area_um2,6.73222e+06
tile_engine,excepted_endpoints,6
tile_engine,exceptions,7
tile_engine,hold_slack_ns,0.071744
tile_engine,max_delays_ns,12.5
tile_engine,period_ns,12.5
tile_engine,power_mw,164.897
tile_engine,setup_slack_ns,0.782808
tile_engine,synth_cells,47286
tile_engine,timed_endpoints,96401
tile_engine,wire_length_um,3.13617e+06
