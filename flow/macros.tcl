read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] names.tcl]

source $::env(MACRO_SITES)

# find each macro by its master and take its bank from the instance name
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
    continue
  }
  if {![regexp {^g_bank\[(\d+)\]\.} [core_name $inst] -> bank]} {
    error "macros: [$inst getName] has no bank index"
  }
  lassign [dict get $macro_sites $bank] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed $bank
}
if {[lsort -integer $placed] ne [lsort -integer [dict keys $macro_sites]]} {
  error "macros: placed banks [lsort -integer $placed]"
}

# keep-out: no rows within the halo
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

write_db $::env(OUTPUT_DB)
