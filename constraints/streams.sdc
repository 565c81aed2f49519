# Reference and target streams
set stream_inputs [get_ports {ref_tdata* ref_tvalid ref_tlast ref_tuser tgt_tdata* tgt_tvalid tgt_tlast tgt_tuser}]
set stream_outputs [get_ports {ref_tready tgt_tready}]

set_input_delay {*}$clk_outside -max 350 $stream_inputs
set_input_delay {*}$clk_outside -min 0 $stream_inputs
set_output_delay {*}$clk_outside -max 350 $stream_outputs
set_output_delay {*}$clk_outside -min 0 $stream_outputs
