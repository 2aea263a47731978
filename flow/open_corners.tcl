define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)

# behind the tree the clocks are propagated and the port budgets count from the mean arrival.
# scan_en is left free, so that its buffer tree is timed and sized and the shift paths get hold
# repair; sign-off holds it by case analysis in each mode. test_mode stays 0, which keeps the raw
# reset off the reset pins.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]

  # scan_en switches only in the test modes, where sign-off times it at the tester's 40 ns. Here its setup
  # counts without the input budget, so that its tree is sized but never holds up the repair
  set_input_delay {*}$::outside -max 0 [get_ports scan_en]
}
read_constraints
source $::env(LAYER_RC_TCL)

# slew, load and fanout on every net, also on those that test_mode holds constant, which sign-off
# judges too and which the repairs leave alone or size down under case analysis
proc repair_limits {} {
  unset_case_analysis [get_ports test_mode]
  source $::env(REPAIR_DESIGN_TCL)
  read_constraints
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
