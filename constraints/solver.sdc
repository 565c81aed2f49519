# Pose and sums ports
set solver_inputs [get_ports {pose_data* pose_valid pose_last sums_ready}]
set solver_outputs [get_ports {pose_ready sums_data* sums_valid sums_last}]

set_input_delay {*}$clk_outside -max 400 $solver_inputs
set_input_delay {*}$clk_outside -min 0 $solver_inputs
set_output_delay {*}$clk_outside -max 400 $solver_outputs
set_output_delay {*}$clk_outside -min 0 $solver_outputs
