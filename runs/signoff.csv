name,figure,value
cashew_pol,bench_line_rate_khz,905.8
cashew_pol,cell_area_um2,10593.5
cashew_pol,core_area_um2,44045.6
cashew_pol,die_area_um2,44789.8
cashew_pol,excepted_endpoints,726
cashew_pol,exceptions,11
cashew_pol,hold_slack_ns,0.019118
cashew_pol,max_delays_ns,1
cashew_pol,period_ns,1
cashew_pol,power_mw,63.625
cashew_pol,setup_slack_ns,0.025081
cashew_pol,synth_cells,70459
cashew_pol,timed_endpoints,46379
cashew_pol,wire_length_um,475607
cashew_pol-dark,bench_line_rate_khz,905.8
cashew_pol-dark,cell_area_um2,10659.9
cashew_pol-dark,core_area_um2,44045.6
cashew_pol-dark,die_area_um2,44789.8
cashew_pol-dark,excepted_endpoints,726
cashew_pol-dark,exceptions,11
cashew_pol-dark,hold_slack_ns,0.017673
cashew_pol-dark,max_delays_ns,1
cashew_pol-dark,period_ns,1
cashew_pol-dark,power_mw,63.86
cashew_pol-dark,setup_slack_ns,0.02504
cashew_pol-dark,synth_cells,68404
cashew_pol-dark,timed_endpoints,46619
cashew_pol-dark,wire_length_um,492409
cashew_pol-spare,bench_line_rate_khz,905.8
cashew_pol-spare,cell_area_um2,10857.3
cashew_pol-spare,core_area_um2,44045.6
cashew_pol-spare,die_area_um2,44789.8
cashew_pol-spare,excepted_endpoints,726
cashew_pol-spare,exceptions,11
cashew_pol-spare,hold_slack_ns,0.017673
cashew_pol-spare,max_delays_ns,1
cashew_pol-spare,period_ns,1
cashew_pol-spare,power_mw,63.8787
cashew_pol-spare,setup_slack_ns,0.024465
cashew_pol-spare,synth_cells,68404
cashew_pol-spare,timed_endpoints,46619
cashew_pol-spare,wire_length_um,494130
