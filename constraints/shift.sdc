set clock_period 40.0

set bitstream_input 10.0
set command_input 10.0
set command_output 10.0
set rf_output 10.0
set memory_test_input 10.0
set memory_test_output 10.0
set test_input 10.0
set test_output 10.0
set reset_input 10.0

source [file join [file dirname [info script]] clock.sdc]

# test mode: rst_n drives every reset pin past the synchronizer and the macros are off
set_case_analysis 1 [get_ports test_mode]
# shift mode: flops load the previous flop of their chain
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] interfaces.sdc]
