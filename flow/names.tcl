# an instance's name below the core's scope, which a wrapper puts at the head of every name of the flat
# netlist (INSTANCE_PREFIX); empty for the cells that the flow adds outside it
proc core_name {inst} {
  set name [string map {\\ {}} [$inst getName]]
  set prefix $::env(INSTANCE_PREFIX)
  if {![string equal -length [string length $prefix] $prefix $name]} {
    return ""
  }
  return [string range $name [string length $prefix] end]
}
