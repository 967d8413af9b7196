name,figure,value
kupa_lec,bench_channel_cycles,317
kupa_lec,bench_channels,32
kupa_lec,bench_idle_end_ns,511666
kupa_lec,bench_idle_start_ns,11666
kupa_lec,cell_area_um2,0
kupa_lec,core_area_um2,5.88916e+06
kupa_lec,die_area_um2,1.06733e+07
kupa_lec,excepted_endpoints,18
kupa_lec,exceptions,14
kupa_lec,frame_cycles,10144
kupa_lec,hold_slack_ns,2.93854
kupa_lec,max_delays_ns,11
kupa_lec,period_ns,11.0973
kupa_lec,power_mw,33.0199
kupa_lec,setup_slack_ns,1.13473
kupa_lec,synth_cells,28
kupa_lec,timed_endpoints,37
kupa_lec,wire_length_um,6832.7
kupa_lec-bypass,bench_channel_cycles,317
kupa_lec-bypass,bench_channels,32
kupa_lec-bypass,bench_idle_end_ns,511666
kupa_lec-bypass,bench_idle_start_ns,11666
kupa_lec-bypass,cell_area_um2,0
kupa_lec-bypass,core_area_um2,5.88916e+06
kupa_lec-bypass,die_area_um2,1.06733e+07
kupa_lec-bypass,excepted_endpoints,18
kupa_lec-bypass,exceptions,14
kupa_lec-bypass,frame_cycles,10144
kupa_lec-bypass,hold_slack_ns,2.94427
kupa_lec-bypass,max_delays_ns,11
kupa_lec-bypass,period_ns,11.0973
kupa_lec-bypass,power_mw,33.0312
kupa_lec-bypass,setup_slack_ns,1.13771
kupa_lec-bypass,synth_cells,28
kupa_lec-bypass,timed_endpoints,37
kupa_lec-bypass,wire_length_um,6832.7
kupa_lec-overrun,bench_channel_cycles,317
kupa_lec-overrun,bench_channels,32
kupa_lec-overrun,bench_idle_end_ns,511666
kupa_lec-overrun,bench_idle_start_ns,11666
kupa_lec-overrun,cell_area_um2,0
kupa_lec-overrun,core_area_um2,5.88916e+06
kupa_lec-overrun,die_area_um2,1.06733e+07
kupa_lec-overrun,excepted_endpoints,18
kupa_lec-overrun,exceptions,14
kupa_lec-overrun,frame_cycles,10144
kupa_lec-overrun,hold_slack_ns,2.94548
kupa_lec-overrun,max_delays_ns,11
kupa_lec-overrun,period_ns,11.0973
kupa_lec-overrun,power_mw,33.3523
kupa_lec-overrun,setup_slack_ns,1.14921
kupa_lec-overrun,synth_cells,28
kupa_lec-overrun,timed_endpoints,37
kupa_lec-overrun,wire_length_um,6832.7
kupa_lec-reframe,bench_channel_cycles,317
kupa_lec-reframe,bench_channels,32
kupa_lec-reframe,bench_idle_end_ns,511666
kupa_lec-reframe,bench_idle_start_ns,11666
kupa_lec-reframe,cell_area_um2,0
kupa_lec-reframe,core_area_um2,5.88916e+06
kupa_lec-reframe,die_area_um2,1.06733e+07
kupa_lec-reframe,excepted_endpoints,18
kupa_lec-reframe,exceptions,14
kupa_lec-reframe,frame_cycles,10144
kupa_lec-reframe,hold_slack_ns,2.94548
kupa_lec-reframe,max_delays_ns,11
kupa_lec-reframe,period_ns,11.0973
kupa_lec-reframe,power_mw,33.3526
kupa_lec-reframe,setup_slack_ns,1.14924
kupa_lec-reframe,synth_cells,28
kupa_lec-reframe,timed_endpoints,37
kupa_lec-reframe,wire_length_um,6832.7
kupa_lec-select,bench_channel_cycles,317
kupa_lec-select,bench_channels,32
kupa_lec-select,bench_idle_end_ns,513131
kupa_lec-select,bench_idle_start_ns,13131
kupa_lec-select,cell_area_um2,0
kupa_lec-select,core_area_um2,5.88916e+06
kupa_lec-select,die_area_um2,1.06733e+07
kupa_lec-select,excepted_endpoints,18
kupa_lec-select,exceptions,14
kupa_lec-select,frame_cycles,10144
kupa_lec-select,hold_slack_ns,3.04901
kupa_lec-select,max_delays_ns,11
kupa_lec-select,period_ns,11.0973
kupa_lec-select,power_mw,33.2856
kupa_lec-select,setup_slack_ns,1.15387
kupa_lec-select,synth_cells,28
kupa_lec-select,timed_endpoints,37
kupa_lec-select,wire_length_um,6832.7
kupa_lec-spares,bench_channel_cycles,317
kupa_lec-spares,bench_channels,32
kupa_lec-spares,bench_idle_end_ns,511666
kupa_lec-spares,bench_idle_start_ns,11666
kupa_lec-spares,cell_area_um2,0
kupa_lec-spares,core_area_um2,5.88916e+06
kupa_lec-spares,die_area_um2,1.06733e+07
kupa_lec-spares,excepted_endpoints,18
kupa_lec-spares,exceptions,14
kupa_lec-spares,frame_cycles,10144
kupa_lec-spares,hold_slack_ns,2.94548
kupa_lec-spares,max_delays_ns,11
kupa_lec-spares,period_ns,11.0973
kupa_lec-spares,power_mw,33.3519
kupa_lec-spares,setup_slack_ns,1.14984
kupa_lec-spares,synth_cells,28
kupa_lec-spares,timed_endpoints,37
kupa_lec-spares,wire_length_um,6832.7
kupa_lec64,bench_channel_cycles,189
kupa_lec64,bench_channels,32
kupa_lec64,bench_idle_end_ns,513131
kupa_lec64,bench_idle_start_ns,13131
kupa_lec64,cell_area_um2,0
kupa_lec64,core_area_um2,4.02877e+06
kupa_lec64,die_area_um2,8.1111e+06
kupa_lec64,excepted_endpoints,18
kupa_lec64,exceptions,14
kupa_lec64,frame_cycles,6048
kupa_lec64,hold_slack_ns,2.99384
kupa_lec64,max_delays_ns,11
kupa_lec64,period_ns,11.0973
kupa_lec64,power_mw,16.5664
kupa_lec64,setup_slack_ns,1.14464
kupa_lec64,synth_cells,28
kupa_lec64,timed_endpoints,37
kupa_lec64,wire_length_um,12007.7
lec_core,bench_channel_cycles,317
lec_core,bench_channels,32
lec_core,bench_idle_end_ns,511666
lec_core,bench_idle_start_ns,11666
lec_core,cell_area_um2,865808
lec_core,core_area_um2,5.88829e+06
lec_core,die_area_um2,5.88916e+06
lec_core,excepted_endpoints,348
lec_core,exceptions,20
lec_core,hold_slack_ns,0.05137
lec_core,max_delays_ns,11
lec_core,period_ns,11.0973
lec_core,power_mw,32.9197
lec_core,setup_slack_ns,0.01192
lec_core,synth_cells,48128
lec_core,timed_endpoints,22050
lec_core,wire_length_um,3.37008e+06
lec_core-bypass,bench_channel_cycles,317
lec_core-bypass,bench_channels,32
lec_core-bypass,bench_idle_end_ns,511666
lec_core-bypass,bench_idle_start_ns,11666
lec_core-bypass,cell_area_um2,869912
lec_core-bypass,core_area_um2,5.88829e+06
lec_core-bypass,die_area_um2,5.88916e+06
lec_core-bypass,excepted_endpoints,348
lec_core-bypass,exceptions,20
lec_core-bypass,hold_slack_ns,0.051354
lec_core-bypass,max_delays_ns,11
lec_core-bypass,period_ns,11.0973
lec_core-bypass,power_mw,32.9309
lec_core-bypass,setup_slack_ns,0.009364
lec_core-bypass,synth_cells,48263
lec_core-bypass,timed_endpoints,22220
lec_core-bypass,wire_length_um,3.40202e+06
lec_core-overrun,bench_channel_cycles,317
lec_core-overrun,bench_channels,32
lec_core-overrun,bench_idle_end_ns,511666
lec_core-overrun,bench_idle_start_ns,11666
lec_core-overrun,cell_area_um2,886278
lec_core-overrun,core_area_um2,5.88829e+06
lec_core-overrun,die_area_um2,5.88916e+06
lec_core-overrun,excepted_endpoints,352
lec_core-overrun,exceptions,20
lec_core-overrun,hold_slack_ns,0.030009
lec_core-overrun,max_delays_ns,11
lec_core-overrun,period_ns,11.0973
lec_core-overrun,power_mw,33.2521
lec_core-overrun,setup_slack_ns,0.000695
lec_core-overrun,synth_cells,48333
lec_core-overrun,timed_endpoints,22299
lec_core-overrun,wire_length_um,3.43142e+06
lec_core-reframe,bench_channel_cycles,317
lec_core-reframe,bench_channels,32
lec_core-reframe,bench_idle_end_ns,511666
lec_core-reframe,bench_idle_start_ns,11666
lec_core-reframe,cell_area_um2,886278
lec_core-reframe,core_area_um2,5.88829e+06
lec_core-reframe,die_area_um2,5.88916e+06
lec_core-reframe,excepted_endpoints,352
lec_core-reframe,exceptions,20
lec_core-reframe,hold_slack_ns,0.030009
lec_core-reframe,max_delays_ns,11
lec_core-reframe,period_ns,11.0973
lec_core-reframe,power_mw,33.2523
lec_core-reframe,setup_slack_ns,0.00069
lec_core-reframe,synth_cells,48338
lec_core-reframe,timed_endpoints,22299
lec_core-reframe,wire_length_um,3.43296e+06
lec_core-select,bench_channel_cycles,317
lec_core-select,bench_channels,32
lec_core-select,bench_idle_end_ns,513131
lec_core-select,bench_idle_start_ns,13131
lec_core-select,cell_area_um2,886278
lec_core-select,core_area_um2,5.88829e+06
lec_core-select,die_area_um2,5.88916e+06
lec_core-select,excepted_endpoints,352
lec_core-select,exceptions,21
lec_core-select,hold_slack_ns,0.030039
lec_core-select,max_delays_ns,11
lec_core-select,period_ns,11.0973
lec_core-select,power_mw,33.1855
lec_core-select,setup_slack_ns,0.00067
lec_core-select,synth_cells,48078
lec_core-select,timed_endpoints,22299
lec_core-select,wire_length_um,3.43478e+06
lec_core-spares,bench_channel_cycles,317
lec_core-spares,bench_channels,32
lec_core-spares,bench_idle_end_ns,511666
lec_core-spares,bench_idle_start_ns,11666
lec_core-spares,cell_area_um2,886278
lec_core-spares,core_area_um2,5.88829e+06
lec_core-spares,die_area_um2,5.88916e+06
lec_core-spares,excepted_endpoints,352
lec_core-spares,exceptions,20
lec_core-spares,hold_slack_ns,0.030006
lec_core-spares,max_delays_ns,11
lec_core-spares,period_ns,11.0973
lec_core-spares,power_mw,33.2516
lec_core-spares,setup_slack_ns,0.000795
lec_core-spares,synth_cells,48307
lec_core-spares,timed_endpoints,22299
lec_core-spares,wire_length_um,3.43043e+06
lec_core64,bench_channel_cycles,189
lec_core64,bench_channels,32
lec_core64,bench_idle_end_ns,513131
lec_core64,bench_idle_start_ns,13131
lec_core64,cell_area_um2,901891
lec_core64,core_area_um2,4.02817e+06
lec_core64,die_area_um2,4.02877e+06
lec_core64,excepted_endpoints,352
lec_core64,exceptions,23
lec_core64,hold_slack_ns,0.018537
lec_core64,max_delays_ns,11
lec_core64,period_ns,11.0973
lec_core64,power_mw,16.4408
lec_core64,setup_slack_ns,0.39703
lec_core64,synth_cells,48009
lec_core64,timed_endpoints,22222
lec_core64,wire_length_um,3.13579e+06
