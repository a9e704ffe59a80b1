name,figure,value
elevation_accumulator,bench_mbist_cycles,2620
elevation_accumulator,bench_points_per_cycle,1
elevation_accumulator,cell_area_um2,2060.36
elevation_accumulator,core_area_um2,118893
elevation_accumulator,die_area_um2,120419
elevation_accumulator,excepted_endpoints,1726
elevation_accumulator,exceptions,24
elevation_accumulator,hold_slack_ns,0.011009
elevation_accumulator,max_delays_ns,5.943
elevation_accumulator,period_ns,0.943
elevation_accumulator,power_mw,207.067
elevation_accumulator,setup_slack_ns,0.012729
elevation_accumulator,synth_cells,11633
elevation_accumulator,timed_endpoints,14592
elevation_accumulator,wire_length_um,205022
front_end,bench_mbist_cycles,2620
front_end,bench_points_per_cycle,1
front_end,cell_area_um2,5855.61
front_end,core_area_um2,11609.3
front_end,die_area_um2,12083.5
front_end,excepted_endpoints,0
front_end,exceptions,5
front_end,hold_slack_ns,0.010058
front_end,period_ns,0.943
front_end,power_mw,19.3474
front_end,setup_slack_ns,0.007379
front_end,synth_cells,46310
front_end,timed_endpoints,17725
front_end,wire_length_um,208945
grid_tile,bench_mbist_cycles,2620
grid_tile,bench_points_per_cycle,1
grid_tile,cell_area_um2,2821.19
grid_tile,core_area_um2,15607.2
grid_tile,die_area_um2,16151.6
grid_tile,excepted_endpoints,0
grid_tile,exceptions,5
grid_tile,hold_slack_ns,0.005833
grid_tile,period_ns,0.943
grid_tile,power_mw,44.4335
grid_tile,setup_slack_ns,0.008649
grid_tile,synth_cells,18480
grid_tile,timed_endpoints,18879
grid_tile,wire_length_um,129369
