set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]

# SPARE GATES
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+$} [$inst getName]]} {
    lappend gates $inst
  }
}

# NEW TIE CELLS
# Gates of a group within SPARE_TIE_SPAN of each other share a tie cell of at most
# SPARE_TIE_FANOUT inputs, placed at their centre; the nearest gate joins first
proc gate_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc gate_inputs {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}
proc tie_spare_gates {gates} {
  set block [ord::get_db_block]
  set tie_master [[ord::get_db] findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
  set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
  set span [expr {round($::env(SPARE_TIE_SPAN) * [$block getDbUnitsPerMicron])}]
  set groups {}
  foreach inst $gates {
    regexp {^spare_(\d+)_\d+$} [$inst getName] -> group
    dict lappend groups $group $inst
  }
  set made {}
  set largest 0
  dict for {group members} $groups {
    set members [lsort -command [list apply {{a b} {
      lassign [gate_point $a] ax ay
      lassign [gate_point $b] bx by
      expr {$ay != $by ? $ay - $by : $ax - $bx}
    }}] $members]
    while {[llength $members] > 0} {
      set cluster [list [lindex $members 0]]
      set members [lrange $members 1 end]
      set inputs [llength [gate_inputs [lindex $cluster 0]]]
      while 1 {
        set xs [lmap inst $cluster {lindex [gate_point $inst] 0}]
        set ys [lmap inst $cluster {lindex [gate_point $inst] 1}]
        set best ""
        foreach inst $members {
          set count [llength [gate_inputs $inst]]
          if {$inputs + $count > $::env(SPARE_TIE_FANOUT)} {
            continue
          }
          lassign [gate_point $inst] x y
          set width [expr {max($x, [tcl::mathfunc::max {*}$xs]) - min($x, [tcl::mathfunc::min {*}$xs])}]
          set height [expr {max($y, [tcl::mathfunc::max {*}$ys]) - min($y, [tcl::mathfunc::min {*}$ys])}]
          if {$width + $height > $span} {
            continue
          }
          if {$best eq "" || $width + $height < [lindex $best 0]} {
            set best [list [expr {$width + $height}] $inst $count]
          }
        }
        if {$best eq ""} {
          break
        }
        lappend cluster [lindex $best 1]
        incr inputs [lindex $best 2]
        set members [lsearch -all -inline -not -exact $members [lindex $best 1]]
      }
      set cx 0
      set cy 0
      foreach inst $cluster {
        lassign [$inst getLocation] x y
        incr cx $x
        incr cy $y
      }
      regexp {^spare_\d+_(\d+)$} [[lindex $cluster 0] getName] -> index
      set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie[expr {100 + $index}]"]
      $tie setLocation [expr {$cx / [llength $cluster]}] [expr {$cy / [llength $cluster]}]
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block "[$tie getName]_net"]
      [$tie findITerm $tie_pin] connect $tie_net
      lappend made $tie
      set largest [expr {max($largest, $inputs)}]
      foreach inst $cluster {
        $inst setDoNotTouch 0
        foreach iterm [gate_inputs $inst] {
          $iterm disconnect
          $iterm connect $tie_net
        }
      }
    }
  }
  list $made $largest
}
lassign [tie_spare_gates $gates] made largest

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
puts "spare ties: [llength $made] tie cells for [llength $gates] gates, at most $::env(SPARE_TIE_FANOUT) inputs\
  and $::env(SPARE_TIE_SPAN) um each, $largest the most; $removed earlier tie cells removed"
