source [file join [file dirname [info script]] open.tcl]
if {[info exists ::env(CHECKS_TCL)]} {
  source $::env(CHECKS_TCL)
}

# every endpoint constrained, no clock or delay missing
with_output_to_variable setup_text {
  check_setup -verbose
}
# the spare flip-flops have their clock pin tied low until a change uses one (specification, section
# Spare cells): their pins, and only theirs, may stand in the list of unclocked registers
set kept [list]
set spare_pins 0
set unclocked 0
foreach line [split $setup_text \n] {
  if {[regexp {There are (\d+) unclocked register/latch pins} $line -> unclocked]} {
    continue
  }
  if {[regexp {^\s*spare_\S+/CLK\s*$} $line]} {
    incr spare_pins
    continue
  }
  lappend kept $line
}
if {$unclocked != $spare_pins} {
  lappend kept "$unclocked unclocked register pins, of which $spare_pins are spare flip-flops'"
}
puts "checks: $spare_pins unclocked pins of spare flip-flops left out"
set setup_text [join $kept \n]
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
