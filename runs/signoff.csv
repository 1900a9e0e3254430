name,figure,value
cashew_pol,bench_line_rate_khz,905.8
cashew_pol,cell_area_um2,10601.4
cashew_pol,core_area_um2,44873
cashew_pol,die_area_um2,45628.3
cashew_pol,excepted_endpoints,726
cashew_pol,exceptions,11
cashew_pol,hold_slack_ns,0.009513
cashew_pol,max_delays_ns,1
cashew_pol,period_ns,1
cashew_pol,power_mw,63.7215
cashew_pol,setup_slack_ns,0.02622
cashew_pol,synth_cells,70459
cashew_pol,timed_endpoints,46379
cashew_pol,wire_length_um,476347
