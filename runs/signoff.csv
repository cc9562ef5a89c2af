name,figure,value
ppmrx,bench_frame_cycles,17172
ppmrx,cell_area_um2,727896
ppmrx,core_area_um2,2.26631e+06
ppmrx,die_area_um2,2.28822e+06
ppmrx,excepted_endpoints,232
ppmrx,exceptions,10
ppmrx,hold_slack_ns,0.037443
ppmrx,max_delays_ns,8.7
ppmrx,period_ns,8.7
ppmrx,power_mw,52.2392
ppmrx,setup_slack_ns,1.18881
ppmrx,synth_cells,35371
ppmrx,timed_endpoints,26986
ppmrx,wire_length_um,2.22827e+06
ppmrx_drift,bench_frame_cycles,17172
ppmrx_drift,cell_area_um2,811028
ppmrx_drift,core_area_um2,2.26631e+06
ppmrx_drift,die_area_um2,2.28822e+06
ppmrx_drift,excepted_endpoints,290
ppmrx_drift,exceptions,10
ppmrx_drift,hold_slack_ns,0.061639
ppmrx_drift,max_delays_ns,8.7
ppmrx_drift,period_ns,8.7
ppmrx_drift,power_mw,54.037
ppmrx_drift,setup_slack_ns,0.73643
ppmrx_drift,synth_cells,40728
ppmrx_drift,timed_endpoints,29076
ppmrx_drift,wire_length_um,2.63418e+06
ppmrx_fast,bench_frame_cycles,17172
ppmrx_fast,cell_area_um2,734375
ppmrx_fast,core_area_um2,2.26631e+06
ppmrx_fast,die_area_um2,2.28822e+06
ppmrx_fast,excepted_endpoints,234
ppmrx_fast,exceptions,10
ppmrx_fast,hold_slack_ns,0.049578
ppmrx_fast,max_delays_ns,7.4
ppmrx_fast,period_ns,7.4
ppmrx_fast,power_mw,60.8001
ppmrx_fast,setup_slack_ns,0.310085
ppmrx_fast,synth_cells,35534
ppmrx_fast,timed_endpoints,26992
ppmrx_fast,wire_length_um,2.32051e+06
ppmrx_metal,bench_frame_cycles,17172
ppmrx_metal,cell_area_um2,727896
ppmrx_metal,core_area_um2,2.26631e+06
ppmrx_metal,die_area_um2,2.28822e+06
ppmrx_metal,excepted_endpoints,234
ppmrx_metal,exceptions,10
ppmrx_metal,hold_slack_ns,0.037443
ppmrx_metal,max_delays_ns,8.7
ppmrx_metal,period_ns,8.7
ppmrx_metal,power_mw,52.2394
ppmrx_metal,setup_slack_ns,1.1888
ppmrx_metal,synth_cells,35532
ppmrx_metal,timed_endpoints,26990
ppmrx_metal,wire_length_um,2.22912e+06
