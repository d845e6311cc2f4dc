name,figure,value
neckar_ciu,bench_activity_end_ns,587022
neckar_ciu,bench_activity_start_ns,259914
neckar_ciu,bench_cycles_per_hypothesis,2048
neckar_ciu,cell_area_um2,606828
neckar_ciu,core_area_um2,6.65038e+06
neckar_ciu,die_area_um2,6.76136e+06
neckar_ciu,excepted_endpoints,9482
neckar_ciu,exceptions,11
neckar_ciu,hold_slack_ns,0.147152
neckar_ciu,max_delays_ns,101.111
neckar_ciu,period_ns,11.111
neckar_ciu,power_mw,104.192
neckar_ciu,setup_slack_ns,0.642526
neckar_ciu,synth_cells,36468
neckar_ciu,timed_endpoints,55503
neckar_ciu,wire_length_um,2.85083e+06
neckar_ciu_100mhz,bench_activity_end_ns,555235
neckar_ciu_100mhz,bench_activity_start_ns,259914
neckar_ciu_100mhz,bench_cycles_per_hypothesis,2048
neckar_ciu_100mhz,cell_area_um2,628687
neckar_ciu_100mhz,core_area_um2,6.65038e+06
neckar_ciu_100mhz,die_area_um2,6.76136e+06
neckar_ciu_100mhz,excepted_endpoints,9482
neckar_ciu_100mhz,exceptions,11
neckar_ciu_100mhz,hold_slack_ns,0.07032
neckar_ciu_100mhz,max_delays_ns,100
neckar_ciu_100mhz,period_ns,10
neckar_ciu_100mhz,power_mw,115.149
neckar_ciu_100mhz,setup_slack_ns,0.050195
neckar_ciu_100mhz,synth_cells,37298
neckar_ciu_100mhz,timed_endpoints,55503
neckar_ciu_100mhz,wire_length_um,2.88231e+06
neckar_ciu_b,bench_activity_end_ns,587022
neckar_ciu_b,bench_activity_start_ns,259914
neckar_ciu_b,bench_cycles_per_hypothesis,2048
neckar_ciu_b,cell_area_um2,606961
neckar_ciu_b,core_area_um2,6.65038e+06
neckar_ciu_b,die_area_um2,6.76136e+06
neckar_ciu_b,eco_cell_share,0.000747012
neckar_ciu_b,excepted_endpoints,9482
neckar_ciu_b,exceptions,11
neckar_ciu_b,hold_slack_ns,0.118079
neckar_ciu_b,max_delays_ns,101.111
neckar_ciu_b,period_ns,11.111
neckar_ciu_b,power_mw,104.196
neckar_ciu_b,setup_slack_ns,0.642526
neckar_ciu_b,synth_cells,36468
neckar_ciu_b,timed_endpoints,55503
neckar_ciu_b,wire_length_um,2.85127e+06
neckar_ciu_c,bench_activity_end_ns,587022
neckar_ciu_c,bench_activity_start_ns,259914
neckar_ciu_c,bench_cycles_per_hypothesis,2048
neckar_ciu_c,cell_area_um2,591121
neckar_ciu_c,core_area_um2,6.65038e+06
neckar_ciu_c,die_area_um2,6.76136e+06
neckar_ciu_c,excepted_endpoints,9482
neckar_ciu_c,exceptions,11
neckar_ciu_c,hold_slack_ns,0.060205
neckar_ciu_c,max_delays_ns,101.111
neckar_ciu_c,period_ns,11.111
neckar_ciu_c,power_mw,98.8547
neckar_ciu_c,setup_slack_ns,0.435212
neckar_ciu_c,synth_cells,36468
neckar_ciu_c,timed_endpoints,55503
neckar_ciu_c,wire_length_um,2.91754e+06
neckar_ciu_c1,bench_activity_end_ns,587022
neckar_ciu_c1,bench_activity_start_ns,259914
neckar_ciu_c1,bench_cycles_per_hypothesis,2048
neckar_ciu_c1,cell_area_um2,591121
neckar_ciu_c1,core_area_um2,6.65038e+06
neckar_ciu_c1,die_area_um2,6.76136e+06
neckar_ciu_c1,excepted_endpoints,9486
neckar_ciu_c1,exceptions,11
neckar_ciu_c1,hold_slack_ns,0.060207
neckar_ciu_c1,max_delays_ns,101.111
neckar_ciu_c1,period_ns,11.111
neckar_ciu_c1,power_mw,98.8774
neckar_ciu_c1,setup_slack_ns,0.434087
neckar_ciu_c1,synth_cells,36835
neckar_ciu_c1,timed_endpoints,55509
neckar_ciu_c1,wire_length_um,2.92128e+06
