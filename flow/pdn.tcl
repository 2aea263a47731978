read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# supplies, the SRAM's array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core [$block getCoreArea]
set core_middle [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2 - [$core xMin]}]]

# core: rails joined by via stacks to the straps, which are the supply pins; stripes on Metal5
# across the band left the other net's rails unjoined (channel repair failed), so Metal5 serves the macros
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# a pair of straps sits at the middle, so the rows between the south macro pairs are fed
set strap_pitch $::env(PDN_STRAP_PITCH)
set strap_offset [expr {fmod($core_middle - $strap_pitch / 4, $strap_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_STRAP_WIDTH) -pitch $strap_pitch \
  -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macros: stripes across the Metal4 supply pins, joined to the straps above
define_pdn_grid -name sram -macro -cells $::env(MACRO_MASTER) -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_STRIPE_WIDTH) -pitch $::env(PDN_MACRO_STRIPE_PITCH) \
  -offset [expr {$::env(PDN_MACRO_STRIPE_PITCH) / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $::env(RESULTS_DIR)/grid_failed_vias.txt

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(RESULTS_DIR)/grid_$net.rpt
}

write_db $::env(OUTPUT_DB)
