# SHARED TIE CELLS
# The floorplan gives every constant load a tie cell of its own (3,849 on the Metal5 grid's build,
# 0.48% of the core): SRAM mask, BIST mask and data pins, and register resets. Loads of one kind
# within a square of half TIE_SPAN now share the tie cell nearest their centre, TIE_FANOUT at most;
# the others go. Nothing moves, so no legalization follows.
proc share_tie_cells {} {
  set block [ord::get_db_block]
  set side [expr {round($::env(TIE_SPAN) * [$block getDbUnitsPerMicron] / 2.0)}]
  set buckets {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_tie(hi|lo)$} $master] || [string match spare_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getBTerms]] > 0} {
        continue
      }
      set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
      if {[llength $loads] != 1} {
        continue
      }
      set box [[lindex $loads 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend buckets [list $master [expr {$x / $side}] [expr {$y / $side}]] [list $x $y $inst $iterm]
    }
  }
  set kept 0
  set removed 0
  dict for {key entries} $buckets {
    set entries [lsort -integer -index 0 $entries]
    for {set first 0} {$first < [llength $entries]} {incr first $::env(TIE_FANOUT)} {
      set share [lrange $entries $first [expr {$first + $::env(TIE_FANOUT) - 1}]]
      set cx 0.0
      set cy 0.0
      foreach entry $share {
        set cx [expr {$cx + [lindex $entry 0] / double([llength $share])}]
        set cy [expr {$cy + [lindex $entry 1] / double([llength $share])}]
      }
      set best ""
      foreach entry $share {
        lassign [[lindex $entry 2] getLocation] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $entry]
        }
      }
      set net [[lindex $best 1 3] getNet]
      foreach entry $share {
        if {$entry eq [lindex $best 1]} {
          continue
        }
        lassign $entry - - inst iterm
        set old [$iterm getNet]
        foreach load [$old getITerms] {
          if {$load ne $iterm} {
            $load disconnect
            $load connect $net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        incr removed
      }
      incr kept
    }
  }
  puts "shared ties: $kept tie cells kept for [expr {$kept + $removed}] loads, at most $::env(TIE_FANOUT)\
    each within $::env(TIE_SPAN) um; $removed removed"
}
share_tie_cells
