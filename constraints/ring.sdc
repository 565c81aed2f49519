# Register ring ports
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]

set_input_delay {*}$ring_clk_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_clk_outside -min 0 $ring_inputs
set_output_delay {*}$ring_clk_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_clk_outside -min 0 $ring_outputs
