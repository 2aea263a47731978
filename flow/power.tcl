foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# full load: all 32 channels open, every bitstream as busy as a modulator, tables idle
set_power_activity -input -activity 0.1
set_power_activity -input_ports [get_ports {bs_data[*]}] -activity 0.5
set_power_activity -input_ports [get_ports {bs_valid}] -activity 0 -duty 1

# clock gate enables by the share of cycles that each gate is open in a line
proc gate_duty {pattern duty} {
  set pins [get_pins -quiet $::env(INSTANCE_PREFIX)$pattern/GATE]
  if {[llength $pins] == 0} {
    error "power: no clock gate matches $pattern"
  }
  set activity [expr {$duty == 0 || $duty == 1 ? 0 : 2.0 * $duty}]
  set_power_activity -pins $pins -activity $activity -duty $duty
}
gate_duty {g_bank*.u_controller.u_bank_gate.u_cell} 1
gate_duty {g_bank*.u_controller.u_request_gate.u_cell} 0.25
gate_duty {g_bank*.u_controller.u_count_gate.u_cell} 1
gate_duty {g_bank*.u_controller.u_read_gate.u_cell} 0.125
gate_duty {g_bank*.u_sum.u_sum_gate.u_cell} 1
gate_duty {g_channel*.u_packer.g_group*.u_gate.u_cell} 0.25
gate_duty {g_channel*.u_recursion.u_update_gate.u_cell} 1
gate_duty {g_channel*.u_recursion.u_delay_gate.u_cell} [expr {1.0 / 16}]
gate_duty {g_channel*.u_stage.u_stage_gate.u_cell} 1
gate_duty {g_channel*.u_stage.g_word*.u_gate.u_cell} [expr {1.0 / 32}]
gate_duty {u_bitstream.*.u_cell} 1
gate_duty {u_line.*.u_cell} 1
gate_duty {u_sum.*.u_cell} 1
gate_duty {u_cic.u_integrator_gate.u_cell} 1
gate_duty {u_cic.g_comb_gate*.u_cell} 0.25
gate_duty {u_halfband.*.u_cell} 0.125
gate_duty {u_fir.u_datapath_gate.u_cell} 1
gate_duty {u_fir.g_slot*.u_gate.u_cell} [expr {1.0 / 64}]
gate_duty {u_fir.u_output_gate.u_cell} 0.125
gate_duty {u_command.*.u_cell} 0
gate_duty {u_memtest.*.u_cell} 0
report_power
report_power -instances [get_cells *] -format json > $::env(POWER_JSON)
