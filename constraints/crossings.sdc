# Crossings between clk and ring_clk
# Every path between the two clocks either enters a sync_2ff or carries data
# that a synchronized request or acknowledge qualifies (the ring's shadow
# registers, the core's status sample). We bound them to one core period at
# speed in every mode. That is less than the two synchronizer stages that
# every qualifier passes, so the data has settled before it is used.
set crossing_bound 1000

# Ring to core: commit and status requests, and the shadow registers.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $crossing_bound
# Ring to core: the clocks are asynchronous, so a hold check has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring: commit and status acknowledges, and the status sample.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $crossing_bound
# Core to ring: the clocks are asynchronous, so a hold check has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
