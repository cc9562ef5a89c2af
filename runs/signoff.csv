name,figure,value
ppmrx,bench_frame_cycles,17172
ppmrx,cell_area_um2,730281
ppmrx,core_area_um2,2.26631e+06
ppmrx,die_area_um2,2.28822e+06
ppmrx,excepted_endpoints,232
ppmrx,exceptions,10
ppmrx,hold_slack_ns,0.052418
ppmrx,max_delays_ns,8.7
ppmrx,period_ns,8.7
ppmrx,power_mw,52.0304
ppmrx,setup_slack_ns,1.08656
ppmrx,synth_cells,35371
ppmrx,timed_endpoints,26986
ppmrx,wire_length_um,2.26295e+06
ppmrx_drift,bench_frame_cycles,17172
ppmrx_drift,cell_area_um2,813684
ppmrx_drift,core_area_um2,2.26631e+06
ppmrx_drift,die_area_um2,2.28822e+06
ppmrx_drift,excepted_endpoints,290
ppmrx_drift,exceptions,10
ppmrx_drift,hold_slack_ns,0.055032
ppmrx_drift,max_delays_ns,8.7
ppmrx_drift,period_ns,8.7
ppmrx_drift,power_mw,53.9969
ppmrx_drift,setup_slack_ns,0.951703
ppmrx_drift,synth_cells,40728
ppmrx_drift,timed_endpoints,29076
ppmrx_drift,wire_length_um,2.6556e+06
ppmrx_fast,bench_frame_cycles,17172
ppmrx_fast,cell_area_um2,730806
ppmrx_fast,core_area_um2,2.26631e+06
ppmrx_fast,die_area_um2,2.28822e+06
ppmrx_fast,excepted_endpoints,234
ppmrx_fast,exceptions,10
ppmrx_fast,hold_slack_ns,0.047982
ppmrx_fast,max_delays_ns,7.4
ppmrx_fast,period_ns,7.4
ppmrx_fast,power_mw,60.9115
ppmrx_fast,setup_slack_ns,0.301621
ppmrx_fast,synth_cells,35534
ppmrx_fast,timed_endpoints,26992
ppmrx_fast,wire_length_um,2.35072e+06
ppmrx_metal,bench_frame_cycles,17172
ppmrx_metal,cell_area_um2,730281
ppmrx_metal,core_area_um2,2.26631e+06
ppmrx_metal,die_area_um2,2.28822e+06
ppmrx_metal,excepted_endpoints,234
ppmrx_metal,exceptions,10
ppmrx_metal,hold_slack_ns,0.052418
ppmrx_metal,max_delays_ns,8.7
ppmrx_metal,period_ns,8.7
ppmrx_metal,power_mw,52.0305
ppmrx_metal,setup_slack_ns,1.08656
ppmrx_metal,synth_cells,35532
ppmrx_metal,timed_endpoints,26990
ppmrx_metal,wire_length_um,2.26392e+06
