source [file join [file dirname [info script]] open.tcl]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)}]
}

proc is_macro {inst} {
  return [expr {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)}]
}

# clock pins of the registers behind a load of the clock, through the gates below it
proc register_pins {iterm} {
  set inst [$iterm getInst]
  if {[is_macro $inst]} {
    return {}
  }
  if {![is_gate $inst]} {
    return [list $iterm]
  }
  set pins {}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend pins {*}[register_pins $load]
    }
  }
  return $pins
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# a buffer of the tree at a place in microns, legalized later by detailed placement
proc place_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::tree_buffers $inst
  return $output
}

set tree_buffers {}
set clock_net [[$block findBTerm clk] getNet]
set core [$block getCoreArea]
set core_middle_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set core_low [microns [$core yMin]]
set core_high [microns [$core yMax]]

# taps: one for each bank, at its gate, and one for each shared unit, which feeds the unit's gates
# and free registers. The small shared units share one tap, since the tree builder pads each tap near
# the root with a chain of buffers to the banks' latency
set shared_units $::env(CLOCK_SHARED_TAP_UNITS)
set taps {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set name [core_name $inst]
  if {[regexp {^g_bank\[(\d+)\]\.u_controller\.u_bank_gate} $name -> bank]} {
    set tap bank$bank
  } elseif {[regexp {^(u_[a-z]+)\.} $name -> unit]} {
    set tap [expr {$unit in $shared_units ? "u_shared" : $unit}]
  } else {
    error "clock tree: [plain_name $inst] on clk belongs to no bank or unit"
  }
  dict lappend taps $tap $iterm
}
foreach tap [dict keys $taps] {
  set registers {}
  foreach iterm [dict get $taps $tap] {
    lappend registers {*}[register_pins $iterm]
  }
  dict set tap_places $tap [centre $registers]
  puts [format "clock tree: tap %s, %d loads, %d clock pins, centre %.0f %.0f" $tap \
    [llength [dict get $taps $tap]] [llength $registers] \
    [microns [lindex [dict get $tap_places $tap] 0]] [microns [lindex [dict get $tap_places $tap] 1]]]
}

# the SRAM clock is hung on its bank gate after the tree is built, so that it arrives early
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
    dict set macro_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

# the root at the pin window and the trunk north along the centre spine
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}
set root_y [expr {$core_low + 4}]
set trunk [place_buffer clock_root $::env(CLOCK_TRUNK_CELL) $core_middle_x $root_y $clock_net]
# three trunk nodes, at the south banks, the middle of the spine and the north banks
set trunk_count 3
set trunk_nodes {}
for {set node 1} {$node <= $trunk_count} {incr node} {
  set node_y [expr {$core_low + ($core_high - $core_low) * $node / ($trunk_count + 1.0)}]
  set trunk [place_buffer clock_trunk_$node $::env(CLOCK_TRUNK_CELL) $core_middle_x $node_y $trunk]
  lappend trunk_nodes [list $node $node_y $trunk]
}

# every tap hangs on the trunk node nearest to it, on the east or west branch of that node
set branches {}
dict for {tap place} $tap_places {
  lassign $place x y
  set best {}
  foreach trunk_node $trunk_nodes {
    lassign $trunk_node node node_y
    set distance [expr {abs([microns $y] - $node_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $node $distance]
    }
  }
  set side [expr {[microns $x] < $core_middle_x ? "west" : "east"}]
  dict lappend branches "[lindex $best 0] $side" $tap
}

# each branch buffer feeds its taps through repeaters spaced along the way from the trunk
set repeater_distance $::env(CLOCK_REPEATER_DISTANCE)
dict for {branch branch_taps} $branches {
  lassign $branch node side
  lassign [lindex $trunk_nodes [expr {$node - 1}]] node node_y trunk
  set start_x [expr {$core_middle_x + ($side eq "west" ? -10 : 10)}]
  set branch_net [place_buffer clock_branch_${node}_$side $::env(CLOCK_BRANCH_CELL) \
    $start_x $node_y $trunk]
  foreach tap $branch_taps {
    lassign [dict get $tap_places $tap] tap_x tap_y
    set tap_x [microns $tap_x]
    set tap_y [microns $tap_y]
    set distance [expr {abs($tap_x - $start_x) + abs($tap_y - $node_y)}]
    set repeaters [expr {int($distance / $repeater_distance)}]
    set net $branch_net
    for {set step 1} {$step <= $repeaters} {incr step} {
      set share [expr {double($step) / ($repeaters + 1)}]
      set x [expr {$start_x + ($tap_x - $start_x) * $share}]
      set y [expr {$node_y + ($tap_y - $node_y) * $share}]
      set net [place_buffer clock_${tap}_$step $::env(CLOCK_BRANCH_CELL) $x $y $net]
    }
    # a bank's gate sits at its tap; a shared unit's tap is a buffer that feeds its gates and free registers
    if {[string match bank* $tap]} {
      set iterm [lindex [dict get $taps $tap] 0]
      [$iterm getInst] setLocation [expr {int($tap_x * 1000)}] [expr {int($tap_y * 1000)}]
      $iterm connect $net
    } else {
      set net [place_buffer clock_${tap}_tap $::env(CLOCK_BRANCH_CELL) $tap_x $tap_y $net]
      foreach iterm [dict get $taps $tap] {
        $iterm connect $net
      }
    }
  }
}
puts "clock tree: [llength $tree_buffers] buffers from the root to the taps"

# the tool builds the trees below the taps and levels the taps, keeping the hand-placed cells;
# leaves of 8 at most for the kit's fanout limit, buffers of 2 and up so that register clock edges
# stay under the sign-off slew limit, and a skew bound, without which the tree spends skew on timing
set_dont_touch $tree_buffers
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -buf_list $::env(CLOCK_LEAF_CELLS) \
  -max_skew $::env(CLOCK_MAX_SKEW)

# each SRAM clock on its bank gate through one buffer beside the gate, ahead of the registers
dict for {pin net} $macro_clocks {
  set gate [[$net getFirstOutput] getInst]
  set box [$gate getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set name [string map {. _ \[ _ \] _} [plain_name [$pin getInst]]]
  set sram_net [place_buffer ${name}_clock $::env(CLOCK_BRANCH_CELL) [microns $x] [microns $y] \
    [[$gate findITerm GCLK] getNet]]
  $pin connect $sram_net
}
detailed_placement

# the kit's fanout limit holds on the hand-placed levels too, the tree below the taps included
foreach inst $tree_buffers {
  set loads [expr {[llength [[[$inst findITerm X] getNet] getITerms]] - 1}]
  if {$loads > 8} {
    error "clock tree: [$inst getName] drives $loads loads"
  }
}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    if {$loads > 8} {
      error "clock tree: [$inst getName] drives $loads loads"
    }
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $::env(OUTPUT_DB)
