set clock_period 6.25

set bitstream_input 2.5
set command_input 3.6
set command_output 3.9
set rf_output 3.2
set memory_test_input 3.6
set memory_test_output 3.2
set test_input 3.6
set test_output 3.2
set reset_input 3.6

source [file join [file dirname [info script]] clock.sdc]

# functional mode: scan and the reset bypass are off
set_case_analysis 0 [get_ports test_mode]
# functional mode: flops load their functional data
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interfaces.sdc]
