name,figure,value
plane_engine,bench_frame_cycles,51034
plane_engine,cell_area_um2,4774.41
plane_engine,core_area_um2,20518.7
plane_engine,die_area_um2,21147.4
plane_engine,excepted_endpoints,0
plane_engine,exceptions,3
plane_engine,hold_slack_ns,0.005387
plane_engine,period_ns,0.941
plane_engine,power_mw,35.7978
plane_engine,setup_slack_ns,0.007812
plane_engine,synth_cells,33306
plane_engine,timed_endpoints,19483
plane_engine,wire_length_um,142461
