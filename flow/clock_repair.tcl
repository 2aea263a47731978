source [file join [file dirname [info script]] open_corners.tcl]

estimate_parasitics -placement
# the register that the port budgets count from is chosen with the wires, as sign-off chooses it
read_constraints
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# a buffer at the pin of each input that reaches more than registers and buffers, kept by the repairs
set block [ord::get_db_block]
set core_low [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    set register [expr {[$master findMTerm CLK] ne "NULL" && $pin in {D SCD}}]
    if {!$register && ![string match $::env(PORT_BUFFER_PATTERN) [$master getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    set x [ord::dbu_to_microns [[$bterm getBBox] xCenter]]
    set y [expr {$core_low + 2}]
    set name [string map {[ _ ] {}} [$bterm getName]]
    lappend port_buffers [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [$net getName] \
      -location [list $x $y] -buffer_name ${name}_input -net_name ${name}_buffered]
  }
}
puts "clock repair: buffers at [llength $port_buffers] inputs"
set_dont_touch $port_buffers

# limits first, as the tree moved gates away from their enables
repair_limits

# setup, then hold with its margin, at both corners; limits again, as sizing for area leaves the
# nets under case analysis behind
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_limits

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
unset_case_analysis [get_ports test_mode]
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUTPUT_DB)
