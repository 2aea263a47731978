read_db $::env(INPUT_DB)

# every flop becomes a mux-D scan flop; scan data is stitched after placement
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set flop_name [string map {sdf df} $::env(SCAN_FLOP)]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $flop_name} {
    continue
  }
  # the two masters differ in pins, so the flop is made anew under its own name
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

# a flop of another kind would stay out of the chains
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(s?df|dl)} $master] && $master ne $::env(SCAN_FLOP)} {
    error "scan swap: [$inst getName] is a $master"
  }
}
puts "scan swap: $swapped flops"

write_db $::env(OUTPUT_DB)
