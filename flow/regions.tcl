# placement regions for global placement, with boxes from flow/regions.py
source $::env(REGION_BOXES)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# unit of a named cell: bank number or spine; the sum tree joins the spine
proc unit_of {name} {
  if {[regexp {^g_bank\[(\d+)\]} $name -> bank]} {
    return bank$bank
  }
  if {[regexp {^(g_channel|u_command\.g_channel_table)\[(\d+)\]} $name -> kind channel]} {
    return bank[expr {$channel / 4}]
  }
  if {[regexp {^u_(fir|halfband|cic|sum|command|line|memtest|bitstream|reset)\.} $name]} {
    return spine
  }
  return ""
}

set unit {}
set free {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set found [unit_of [core_name $inst]]
  if {$found ne ""} {
    dict set unit $inst $found
  } else {
    lappend free $inst
  }
}

# Synthesis leaves most gates without their unit's name. Each such gate joins the unit that most of
# its neighbours on nets of up to 32 pins belong to, over a few passes, and any gate still alone
# goes to the spine, whose region has room to spare.
for {set pass 0} {$pass < 4 && [llength $free] > 0} {incr pass} {
  set votes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] > 32} continue
    set known {}
    set unknown {}
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[dict exists $unit $inst]} {
        lappend known [dict get $unit $inst]
      } else {
        lappend unknown $inst
      }
    }
    if {![llength $known] || ![llength $unknown]} continue
    foreach inst $unknown {
      foreach name $known {
        dict incr votes $inst,$name
      }
    }
  }
  set best {}
  dict for {key count} $votes {
    lassign [split $key ,] inst name
    if {![dict exists $best $inst] || [lindex [dict get $best $inst] 1] < $count} {
      dict set best $inst [list $name $count]
    }
  }
  set still {}
  foreach inst $free {
    if {[dict exists $best $inst]} {
      dict set unit $inst [lindex [dict get $best $inst] 0]
    } else {
      lappend still $inst
    }
  }
  puts "regions: pass $pass placed [expr {[llength $free] - [llength $still]}] gates by their neighbours"
  set free $still
}
foreach inst $free {
  dict set unit $inst spine
}

# one inclusive region and group per unit
proc make_group {block units name box} {
  lassign $box left bottom right top
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $units)}] [expr {round($bottom * $units)}] \
    [expr {round($right * $units)}] [expr {round($top * $units)}]
  return [odb::dbGroup_create $region $name]
}

set groups {}
dict for {bank box} $bank_regions {
  dict set groups bank$bank [make_group $block $units bank$bank $box]
}
dict set groups spine [make_group $block $units spine $spine_region]

set members {}
dict for {inst name} $unit {
  [dict get $groups $name] addInst $inst
  dict incr members $name
}
dict for {name count} $members {
  puts "regions: $name holds $count cells"
}
