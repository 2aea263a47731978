set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# bitstream
set bitstream [get_ports {bs_valid bs_data[*]}]
set_input_delay {*}$outside -max $bitstream_input $bitstream
set_input_delay {*}$outside -min 0 $bitstream

# command stream
set command [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -max $command_input $command
set_input_delay {*}$outside -min 0 $command
set_output_delay {*}$outside -max $command_output [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# rf output
set rf [get_ports {rf_valid rf_first rf_data[*] rf_error}]
set_output_delay {*}$outside -max $rf_output $rf
set_output_delay {*}$outside -min 0 $rf

# memory test
set memory_test [get_ports {memtest_enable memtest_select[*] memtest_address[*] memtest_write_data[*] memtest_write memtest_read}]
set_input_delay {*}$outside -max $memory_test_input $memory_test
set_input_delay {*}$outside -min 0 $memory_test
set_output_delay {*}$outside -max $memory_test_output [get_ports {memtest_read_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {memtest_read_data[*]}]

# scan and test
set test [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $test_input $test
set_input_delay {*}$outside -min 0 $test
set_output_delay {*}$outside -max $test_output [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# reset
set_input_delay {*}$outside -max $reset_input [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
# rst_n is asynchronous to clk, and no hold check applies to an asynchronous assertion. The synchronizer
# takes the release in whichever cycle it lands, so the bound only keeps the pin's path to one period. It
# counts from the ideal edge while the input delay counts from the mean register clock arrival, so it is one
# period plus that arrival, the slow corner's where the layout flow has both corners loaded.
if {[catch {mean_clock_arrival clk} reset_arrival]} {
  set reset_arrival [mean_clock_arrival clk slow]
}
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {$clock_period + $reset_arrival}]
set_false_path -hold -from [get_ports rst_n]
