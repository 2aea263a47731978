# Metal-only change on the routed base layout: spare cells take the patch's gates, the changed registers
# take the patch's outputs, and only the nets whose pins changed are routed again. No cell is added,
# removed, moved or resized; the metal fill is laid again around the new wires.
source [file join [file dirname [info script]] open_corners.tcl]
source $::env(ECO_EDITS)
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco: no net $name"
}

proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no instance $name"
}

# what the base holds, to compare after the edit
set base_cells [list]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  lappend base_cells "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
}

foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

global_route -start_incremental

set touched [dict create]
foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  dict set touched [odb::dbNet_create $block $name] 1
}

# a spare gives up its ties and takes the patch's nets
foreach spare $eco_spares {
  lassign $spare name master pins
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "eco: $name is [[$inst getMaster] getName], not $master"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "eco: $name is in use already"
    }
  }
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {![string match spare_*_tie_*_net [$old getName]]} {
        error "eco: $name/$pin is on [$old getName], not on a spare tie"
      }
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch 1
      dict set touched $old 1
    }
    set net [find_net $net_name]
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $keep
    dict set touched $net 1
  }
  $inst setDoNotTouch 1
}

# changed registers and gates take the patch's outputs
foreach move $eco_reconnect {
  lassign $move name pin old_name new_name
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || $old ne [find_net $old_name]} {
    error "eco: $name/$pin is not on $old_name"
  }
  $iterm disconnect
  set new [find_net $new_name]
  $iterm connect $new
  dict set touched $old 1
  dict set touched $new 1
}

set rerouted [list]
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental
puts "eco: [llength $eco_spares] spare cells used, [llength $rerouted] nets routed again"
set report [open $reports/eco_nets.txt w]
puts $report [join [lsort $rerouted] \n]
close $report

detailed_route -output_drc $reports/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $reports/eco_antennas.txt

density_fill -rules $::env(FILL_RULES)

# the base layers stay: same cells, masters, places and orientations
set changed 0
set index 0
set cells [$block getInsts]
if {[llength $cells] != [llength $base_cells]} {
  error "eco: [llength $base_cells] cells before, [llength $cells] after"
}
foreach inst $cells before $base_cells {
  lassign [$inst getLocation] x y
  if {"[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]" ne $before} {
    puts "eco: changed $before"
    incr changed
  }
}
if {$changed > 0} {
  error "eco: $changed cells changed"
}

write_db $::env(OUTPUT_DB)
