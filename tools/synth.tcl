set out_dir [lindex $argv 0]
set fir_taps [lindex $argv 1]
set rtl_dir [lindex $argv 2]

set_thread_count 8

# slow corner from the flow settings; the macro's library comes last, as the first sets the units
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# the kit's own bars, then every flop but the one the scan swap maps from, latches and delay cells
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers pair by name with the RTL, so the sign-off rtl check can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# array registers are named by their flat bit index, as the sign-off RTL reader names them
read_rtl -arrays registers -top $::env(DESIGN_NAME) -parameter FIR_TAPS=$fir_taps [lsort [glob $rtl_dir/*.sv]]
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# clock gates are placed by hand in the RTL
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out_dir/stages
write_netlist $out_dir/$::env(DESIGN_NAME).v
report_results -power > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
