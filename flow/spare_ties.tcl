set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]

# NEW TIE CELLS
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+$} [$inst getName]]} {
    lappend gates $inst
  }
}
set made {}
foreach inst $gates {
  regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> group index
  $inst setDoNotTouch 0
  set box [$inst getBBox]
  set tie_net ""
  set tie_load 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$tie_net eq "" || $tie_load == $::env(SPARE_TIE_FANOUT)} {
      set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie[expr {100 + 10 * $index + $count}]"]
      $tie setLocation [expr {[$box xMax] + $count * [$tie_master getWidth]}] [$box yMin]
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block "[$tie getName]_net"]
      [$tie findITerm $tie_pin] connect $tie_net
      lappend made $tie
      set tie_load 0
      incr count
    }
    $iterm disconnect
    $iterm connect $tie_net
    incr tie_load
  }
}

# OLD TIE CELLS, now without loads
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_tie\d+$} [$inst getName]] || [lsearch -exact $made $inst] >= 0} {
    continue
  }
  set net [[$inst findITerm $tie_pin] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}

# Supplies before dont_touch, as for the groups
global_connect
foreach inst [concat $gates $made] {
  $inst setDoNotTouch 1
}
puts "spare ties: [llength $made] tie cells beside [llength $gates] gates, at most $::env(SPARE_TIE_FANOUT)\
  inputs each; $removed shared tie cells removed"
