# Spare cells for later metal-only changes, made after global placement: each cluster is laid out as a
# small block at its point, every input on a shared tie-low cell, every output open, all of it dont_touch.
# The detailed placement legalizes the blocks and then fixes them (fix_spares).
proc place_spares {plan_file group_size} {
  source $plan_file
  set block [ord::get_db_block]
  set db [ord::get_db]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set block_width [ord::microns_to_dbu 24]

  # bank controllers' centres from global placement
  foreach inst [$block getInsts] {
    if {[regexp {^g_bank\[(\d+)\]\.u_controller\.} [core_name $inst] -> bank]} {
      lassign [$inst getLocation] x y
      dict incr sum_x $bank $x
      dict incr sum_y $bank $y
      dict incr count $bank
    }
  }

  set tie_master [$db findMaster sg13g2_tielo]
  set spares 0
  set ties 0
  foreach cluster $spare_clusters {
    lassign $cluster name x y kinds
    if {$x eq "controller"} {
      if {![dict exists $count $y]} {
        error "spares: no cells of bank $y's controller"
      }
      set x [expr {[dict get $sum_x $y] / [dict get $count $y]}]
      set y [expr {[dict get $sum_y $y] / [dict get $count $y]}]
    } else {
      set x [ord::microns_to_dbu $x]
      set y [ord::microns_to_dbu $y]
    }

    # members in rows of the block's width, centred on the point
    set members [list]
    foreach kind $kinds {
      lassign $kind label master_name number
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      for {set n 0} {$n < $number} {incr n} {
        lappend members [list "spare_${name}_${label}_$n" $master]
      }
    }
    lappend members [list "" $tie_master]
    set rows [list]
    set row [list]
    set width 0
    foreach member $members {
      set member_width [[lindex $member 1] getWidth]
      if {$width + $member_width > $block_width && [llength $row] > 0} {
        lappend rows $row
        set row [list]
        set width 0
      }
      lappend row $member
      incr width $member_width
    }
    lappend rows $row
    set top [expr {$y + [llength $rows] * $row_height / 2}]

    set pins [list]
    set cluster_insts [list]
    set slot_x $x
    set slot_y $top
    foreach row $rows {
      set slot_y [expr {$slot_y - $row_height}]
      set row_width 0
      foreach member $row {
        incr row_width [[lindex $member 1] getWidth]
      }
      set slot_x [expr {$x - $row_width / 2}]
      foreach member $row {
        lassign $member inst_name master
        if {$inst_name eq ""} {
          set tie_x $slot_x
          set tie_y $slot_y
          incr slot_x [$master getWidth]
          continue
        }
        set inst [odb::dbInst_create $block $master $inst_name]
        $inst setLocation $slot_x $slot_y
        $inst setPlacementStatus PLACED
        lappend cluster_insts $inst
        incr slot_x [$master getWidth]
        incr spares
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend pins $iterm
          }
        }
      }
    }

    # tie-low cells shared by up to group_size pins each
    for {set first 0} {$first < [llength $pins]} {incr first $group_size} {
      set tie_name "spare_${name}_tie_[expr {$first / $group_size}]"
      set tie [odb::dbInst_create $block $tie_master $tie_name]
      $tie setLocation $tie_x $tie_y
      $tie setPlacementStatus PLACED
      lappend cluster_insts $tie
      set net [odb::dbNet_create $block "${tie_name}_net"]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach iterm [lrange $pins $first [expr {$first + $group_size - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      incr ties
    }
    foreach inst $cluster_insts {
      $inst setDoNotTouch 1
    }
  }
  global_connect
  puts "spares: [llength $spare_clusters] clusters, $spares spare cells, $ties tie cells"
}

# after legalization: the spares and their ties stay where they are (FIRM is DEF's FIXED)
proc fix_spares {} {
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  if {$fixed == 0} {
    error "spares: none to fix"
  }
  puts "spares: $fixed cells fixed"
}
