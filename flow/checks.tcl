source [file join [file dirname [info script]] open.tcl]
if {[info exists ::env(CHECKS_TCL)]} {
  source $::env(CHECKS_TCL)
}

# every endpoint constrained, no clock or delay missing
with_output_to_variable setup_text {
  check_setup -verbose
}
if {[string trim $setup_text] ne ""} {
  puts $setup_text
  error "checks: check_setup is not clean"
}
estimate_parasitics -placement
with_output_to_variable unconstrained_text {
  report_checks -unconstrained -path_delay max -format end
}
puts $unconstrained_text

# legal places, macros included
check_placement -verbose

# every supply shape joined
foreach net {VDD VSS} {
  check_power_grid -net $net
}
