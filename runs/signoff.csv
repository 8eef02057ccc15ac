name,figure,value
chancel_pyr,bench_frame_cycles,1909
chancel_pyr,bench_lanes,2
chancel_pyr,bench_superblock_tail_cycles,3619
chancel_pyr,cell_area_um2,16036.7
chancel_pyr,core_area_um2,203672
chancel_pyr,die_area_um2,209444
chancel_pyr,excepted_endpoints,4062
chancel_pyr,exceptions,18
chancel_pyr,hold_slack_ns,0.007281
chancel_pyr,lane_frame_cycles,3818
chancel_pyr,max_delays_ns,15.943
chancel_pyr,period_ns,0.943
chancel_pyr,power_mw,207.604
chancel_pyr,setup_slack_ns,0.055271
chancel_pyr,synth_cells,49987
chancel_pyr,timed_endpoints,106386
chancel_pyr,wire_length_um,2.38956e+06
pyr_tile,bench_frame_cycles,1909
pyr_tile,bench_lanes,2
pyr_tile,bench_superblock_tail_cycles,3619
pyr_tile,cell_area_um2,4124.61
pyr_tile,core_area_um2,6286.14
pyr_tile,die_area_um2,6463.37
pyr_tile,excepted_endpoints,0
pyr_tile,exceptions,4
pyr_tile,hold_slack_ns,0.004244
pyr_tile,period_ns,0.943
pyr_tile,power_mw,4.14875
pyr_tile,setup_slack_ns,0.047378
pyr_tile,synth_cells,19480
pyr_tile,timed_endpoints,22608
pyr_tile,wire_length_um,155855
