name,figure,value
ppmrx,bench_frame_cycles,12828
ppmrx,cell_area_um2,793629
ppmrx,core_area_um2,2.39834e+06
ppmrx,die_area_um2,2.42087e+06
ppmrx,excepted_endpoints,232
ppmrx,exceptions,10
ppmrx,hold_slack_ns,0.072232
ppmrx,max_delays_ns,8.7
ppmrx,period_ns,8.7
ppmrx,power_mw,62.0971
ppmrx,setup_slack_ns,1.34857
ppmrx,synth_cells,40844
ppmrx,timed_endpoints,27428
ppmrx,wire_length_um,2.44441e+06
