name,figure,value
rgbd_odometry,bench_pixel_cycles,6.0674
rgbd_odometry,bench_workload_end_ns,265302
rgbd_odometry,bench_workload_start_ns,3190.5
rgbd_odometry,cell_area_um2,18175.8
rgbd_odometry,core_area_um2,50695.5
rgbd_odometry,die_area_um2,53167.1
rgbd_odometry,excepted_endpoints,3008
rgbd_odometry,exceptions,12
rgbd_odometry,hold_slack_ns,0.006047
rgbd_odometry,max_delays_ns,11
rgbd_odometry,period_ns,1
rgbd_odometry,power_mw,70.5505
rgbd_odometry,setup_slack_ns,0.012964
rgbd_odometry,synth_cells,111945
rgbd_odometry,timed_endpoints,65682
rgbd_odometry,wire_length_um,892659
