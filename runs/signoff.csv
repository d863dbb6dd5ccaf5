name,figure,value
woolly_srs,bench_tile_cycles,5269
woolly_srs,cell_area_um2,2.3355e+06
woolly_srs,core_area_um2,5.90682e+06
woolly_srs,die_area_um2,6.0148e+06
woolly_srs,excepted_endpoints,33868
woolly_srs,exceptions,16
woolly_srs,hold_slack_ns,0.06705
woolly_srs,max_delays_ns,68.75
woolly_srs,period_ns,6.25
woolly_srs,power_mw,184.327
woolly_srs,setup_slack_ns,0.011561
woolly_srs,synth_cells,101538
woolly_srs,timed_endpoints,169623
woolly_srs,wire_length_um,8.42875e+06
woolly_srs_clamp_flags,bench_tile_cycles,5269
woolly_srs_clamp_flags,cell_area_um2,2.24148e+06
woolly_srs_clamp_flags,core_area_um2,5.90682e+06
woolly_srs_clamp_flags,die_area_um2,6.0148e+06
woolly_srs_clamp_flags,excepted_endpoints,33622
woolly_srs_clamp_flags,exceptions,17
woolly_srs_clamp_flags,hold_slack_ns,0.095163
woolly_srs_clamp_flags,max_delays_ns,68.75
woolly_srs_clamp_flags,period_ns,6.25
woolly_srs_clamp_flags,power_mw,234.084
woolly_srs_clamp_flags,setup_slack_ns,0.143944
woolly_srs_clamp_flags,synth_cells,105475
woolly_srs_clamp_flags,timed_endpoints,168178
woolly_srs_clamp_flags,wire_length_um,8.31965e+06
