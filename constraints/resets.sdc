# Reset pins
# rst_n is asynchronous to clk and reaches only the reset_sync flops. It has
# a port delay on clk only so that the timer sees a constrained input.
set_input_delay -clock clk -max 0 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
# The reset pin is asynchronous, so its path is bounded to one core period rather than timed to an edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [get_property [get_clocks clk] period]
# Removal against an asynchronous pin has no meaning, because reset_sync releases on its own edges.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n takes the ring budget as its port delay and, like rst_n, a bound
# of one period of its own clock.
set_input_delay {*}$ring_clk_outside -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring_clk_outside -min 0 [get_ports ring_rst_n]
# The reset pin is asynchronous, so its path is bounded to one ring period rather than timed to an edge.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] [get_property [get_clocks ring_clk] period]
# Removal against an asynchronous pin has no meaning, because reset_sync releases on its own edges.
set_false_path -hold -from [get_ports ring_rst_n]
