# DECAP
# Every row gap of four sites or more gets decap cells, widest first, except inside the box of a
# spare group. Run before detailed routing, and again after diodes are added to a routed design.
proc insert_decap {} {
  set block [ord::get_db_block]
  array set spare_box {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[info exists spare_box($group)]} {
      lassign $spare_box($group) x0 y0 x1 y1
      set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    set spare_box($group) $corners
  }

  array set used {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
      set box [$inst getBBox]
      lappend used([$box yMin]) [list [$box xMin] [$box xMax]]
    }
  }

  set decap_masters [lsort -decreasing -integer -index 0 [lmap name $::env(DECAP_CELLS) {
    set master [[ord::get_db] findMaster $name]
    list [$master getWidth] $master
  }]]
  set smallest [lindex $decap_masters end 0]
  set decap_count 0
  set prefix "decap_[llength [$block getInsts]]_"
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]

    set keep_free {}
    foreach {group corners} [array get spare_box] {
      lassign $corners x0 y0 x1 y1
      if {$y0 < [$box yMax] && $y1 > $y} {
        lappend keep_free [list $x0 $x1]
      }
    }

    set taken {}
    if {[info exists used($y)]} {
      set taken [lsort -integer -index 0 $used($y)]
    }
    lappend taken [list [$box xMax] [$box xMax]]
    set x [$box xMin]
    foreach span $taken {
      lassign $span start end
      set gap_end [expr {min($start, [$box xMax])}]
      set free 1
      foreach zone $keep_free {
        if {[lindex $zone 0] < $gap_end && [lindex $zone 1] > $x} {
          set free 0
        }
      }
      if {$free && $gap_end - $x >= $smallest} {
        foreach entry $decap_masters {
          lassign $entry width master
          while {$gap_end - $x >= $width} {
            set inst [odb::dbInst_create $block $master "$prefix$decap_count"]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr decap_count
            set x [expr {$x + $width}]
          }
        }
      }
      set x [expr {max($x, $end)}]
    }
  }
  return $decap_count
}
