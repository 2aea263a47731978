foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# a database carries its own technology and cells
if {[string match *.odb $::env(LAYOUT_FILE)]} {
  read_db $::env(LAYOUT_FILE)
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_FILE)
}
set block [ord::get_db_block]

# one mode's setup at this corner in a session of its own, with the constraints read after the parasitics as
# sign-off reads them, so that the port budgets count from the built tree
if {$::env(MODE_SDC) ne ""} {
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  puts "section setup"
  report_worst_slack -max -digits 4
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
    set from [get_full_name [get_property $path_end startpoint]]
    set to [get_full_name [get_property $path_end endpoint]]
    puts "path [get_property $path_end slack] $from $to"
  }
  puts "section end"
  exit
}

# areas and cells: cells without fill and decap, macros, core
set cell_area 0
set cell_count 0
set macro_area 0
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict set macro_masters [$master getName] 1
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
puts "figure core_area_um2 [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]"
puts "figure cell_area_um2 $cell_area"
puts "figure cell_count $cell_count"
puts "figure macro_area_um2 $macro_area"
puts "figure die_width_um [ord::dbu_to_microns [$die dx]]"
puts "figure die_height_um [ord::dbu_to_microns [$die dy]]"

# pins that the clock port drives directly; a built tree leaves only its root buffers there
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
puts "figure clock_root_sinks [llength [$clock_net getITerms]]"

read_sdc $::env(SDC_FILE)
if {$::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(RC_FILE)
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
puts "section skew"
report_clock_skew -setup -digits 4
report_clock_skew -hold -digits 4
puts "section latency"
report_clock_latency -digits 4

# rising-edge clock pins of registers and macros, early and late arrival after the clock's edge
puts "section arrivals"
foreach clock [all_clocks] {
  if {$::env(CLOCK_PORT) ni [lmap source [$clock sources] {get_full_name $source}]} {
    continue
  }
  puts "edge [sta::time_sta_ui [lindex [$clock waveform] 0]]"
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set kind register
    if {[dict exists $macro_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
      set kind macro
    }
    puts "$kind [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
  }
}
puts "section end"
