foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(LAYER_RC_TCL)
source [file join [file dirname [info script]] names.tcl]
