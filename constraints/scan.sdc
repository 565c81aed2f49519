# Scan ports
# Chains 0 to 7 shift on clk and chain 8 on ring_clk. The budget is 40% of
# the period of the chain's clock, so it follows the mode.
set clk_scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set ring_clk_scan_budget [expr {0.4 * [get_property [get_clocks ring_clk] period]}]

set clk_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_clk_scan_inputs [get_ports {scan_in[8]}]
set ring_clk_scan_outputs [get_ports {scan_out[8]}]

set_input_delay {*}$clk_outside -max $clk_scan_budget $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $clk_scan_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs

set_input_delay {*}$ring_clk_outside -max $ring_clk_scan_budget $ring_clk_scan_inputs
set_input_delay {*}$ring_clk_outside -min 0 $ring_clk_scan_inputs
set_output_delay {*}$ring_clk_outside -max $ring_clk_scan_budget $ring_clk_scan_outputs
set_output_delay {*}$ring_clk_outside -min 0 $ring_clk_scan_outputs
