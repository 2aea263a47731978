source [file join [file dirname [info script]] func.sdc]

# The 512-row macro's access is longer than the period, so each bank's read-data register takes A_DOUT on
# the second edge after the edge that clocks the read. Nothing lies between A_DOUT and the register, and no
# access reaches the macro in between, which the testbench's read assertion checks on every case of the
# derivative. Hold keeps its check at the launching edge.
set macros [get_cells -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist" *]
set macro_data [get_pins -of_objects $macros -filter "direction == output"]
set read_registers [get_pins {u_core.g_bank[*].u_controller.read_data[*]$_DFF_PP0_/D}]
set_multicycle_path 2 -setup -from $macros -through $macro_data -to $read_registers
set_multicycle_path 1 -hold -from $macros -through $macro_data -to $read_registers
