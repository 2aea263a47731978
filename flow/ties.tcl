# tied pins share tie cells in groups of up to TIE_GROUP neighbours, each tie cell at its group's centre;
# the design-rule repair would otherwise give every pin its own tie cell, and leaves only a net under
# dont_touch whole
proc share_ties {group_size span} {
  set block [ord::get_db_block]
  set span [ord::microns_to_dbu $span]
  set added 0
  set removed 0
  set ties [list]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend ties $inst
    }
  }
  foreach tie $ties {
    set master [$tie getMaster]
    set output [lindex [$tie getITerms] 0]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }

    # loads in rows of the span's height, west to east
    set loads [list]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
      }
      lappend loads [list [expr {$y / $span}] $x $y $iterm]
    }
    if {[llength $loads] <= $group_size} {
      continue
    }
    set loads [lsort -integer -index 1 $loads]
    set loads [lsort -integer -index 0 $loads]

    # groups of neighbours, cut where the row changes or the span is passed
    set groups [list]
    set current [list]
    foreach load $loads {
      lassign $load row x y iterm
      if {[llength $current] > 0} {
        lassign [lindex $current 0] first_row first_x
        if {[llength $current] == $group_size || $row != $first_row || $x - $first_x > $span} {
          lappend groups $current
          set current [list]
        }
      }
      lappend current $load
    }
    lappend groups $current

    foreach group $groups {
      set x 0
      set y 0
      foreach load $group {
        incr x [lindex $load 1]
        incr y [lindex $load 2]
      }
      set count [llength $group]
      set name "[$tie getName]_group$added"
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
      set group_net [odb::dbNet_create $block "${name}_net"]
      [$inst findITerm [[$output getMTerm] getName]] connect $group_net
      foreach load $group {
        set iterm [lindex $load 3]
        $iterm disconnect
        $iterm connect $group_net
      }
      $group_net setDoNotTouch 1
      incr added
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
  # supplies of the new cells
  global_connect
  puts "ties: $removed tie cells over $group_size loads replaced by $added, one for each group of neighbours"
}
