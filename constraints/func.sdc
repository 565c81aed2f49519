# Functional mode
set sdc_dir [file dirname [info script]]

set clk_period 1000
source $sdc_dir/clk.sdc

set ring_clk_period 10000
source $sdc_dir/ring_clk.sdc

# Scan is off in functional operation: the scan flops take D and the clock
# gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The test mode is off in functional operation.
set_case_analysis 0 [get_ports scan_mode]

source $sdc_dir/environment.sdc

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_clk_outside [at_mean_arrival ring_clk]

source $sdc_dir/streams.sdc
source $sdc_dir/solver.sdc
source $sdc_dir/ring.sdc
source $sdc_dir/scan.sdc
source $sdc_dir/resets.sdc
source $sdc_dir/crossings.sdc
