set failures 0

proc report {status item text} {
  global failures
  puts "$status $item: $text"
  if {$status ne "PASS"} {
    incr failures
  }
}

proc give_up {text} {
  puts "ERROR $text"
  puts "final check: cannot read its inputs"
  exit 1
}

foreach name {ODB SPARE_PERCENT SPARE_MAX_DISTANCE DECAP_SITES DIODE_CELL DIODE_REACH DRIVER_REACH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
foreach name {SPARE_PERCENT SPARE_MAX_DISTANCE DECAP_SITES DIODE_REACH DRIVER_REACH} {
  if {![string is double -strict $::env($name)]} {
    give_up "$name is not a number: $::env($name)"
  }
}

# DATABASE
if {[file extension $::env(ODB)] eq ".def"} {
  foreach lef $::env(LEF_FILES) {
    if {![file readable $lef]} {
      give_up "LEF $lef is not readable"
    }
    read_lef $lef
  }
  if {[catch {read_def $::env(ODB)} message]} {
    give_up "$::env(ODB): $message"
  }
} elseif {![file readable $::env(ODB)] || [catch {read_db $::env(ODB)} message]} {
  give_up "$::env(ODB) cannot be read"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getRows]] == 0} {
  give_up "$::env(ODB) holds no placed design"
}
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

proc physical_only {master} {
  return [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]
}

# SPARES
# Spare gates are spare_GROUP_INDEX, their tie cells spare_GROUP_tieINDEX. A gate whose output
# drives a net is in use by a metal-only change, and only free gates count
set logic_count 0
set spare_count 0
set in_use {}
set untied {}
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [physical_only $master]} {
    continue
  }
  incr logic_count
  if {![regexp {^spare_(\d+)_(tie)?\d+$} [$inst getName] -> group tie]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$tie ne ""} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {$used} {
    lappend in_use [$inst getName]
    continue
  }
  incr spare_count
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [regexp {^sg13g2_tie(lo|hi)$} [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set share [expr {$logic_count ? 100.0 * $spare_count / $logic_count : 0.0}]
set low [expr {$::env(SPARE_PERCENT) * 2.0 / 3.0}]
set high [expr {$::env(SPARE_PERCENT) * 4.0 / 3.0}]
set summary "$spare_count free spare gates ([llength $in_use] in use) in [dict size $groups] groups, [format %.2f $share]% of\
  $logic_count logic cells, target $::env(SPARE_PERCENT)%"
if {$share < $low || $share > $high} {
  report FAIL spares "$summary, outside [format %.2f $low] to [format %.2f $high]%"
} else {
  report PASS spares $summary
}
if {[llength $untied] > 0} {
  report FAIL spare-ties "[llength $untied] spare inputs not on a tie cell, first [lrange $untied 0 4]"
} else {
  report PASS spare-ties "every input of $spare_count spare gates is on a tie cell"
}

# Every 20 um along every fifth row, to the nearest group's centre
set centres {}
dict for {group boxes} $groups {
  set x 0
  set y 0
  foreach box $boxes {
    incr x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    incr y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
  }
  lappend centres [list [expr {$x / [llength $boxes]}] [expr {$y / [llength $boxes]}]]
}
set farthest 0
set row_index 0
foreach row [$block getRows] {
  if {[incr row_index] % 5 != 0 && $row_index != 1} {
    continue
  }
  set box [$row getBBox]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {20 * $dbu}]} {
    set nearest 1e12
    foreach centre $centres {
      set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], [$box yMin] - [lindex $centre 1]))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
}
set reach [expr {$::env(SPARE_MAX_DISTANCE) * $dbu}]
if {[llength $centres] == 0 || $farthest > $reach} {
  report FAIL spare-reach "a site lies [um [expr {round(min($farthest, 1e9))}]] um from the nearest group,\
    limit $::env(SPARE_MAX_DISTANCE) um"
} else {
  report PASS spare-reach "every sampled site within [um [expr {round($farthest)}]] um of a group"
}

# DECAP
# A run of free sites or fill cells of DECAP_SITES sites or more, outside the box of every spare
# group, is a gap that decap should have taken
set spare_boxes {}
dict for {group boxes} $groups {
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  lappend spare_boxes [list $x0 $y0 $x1 $y1]
}

array set taken {}
set decap_count 0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^sg13g2_decap} $name]} {
    incr decap_count
  }
  if {[regexp {^sg13g2_fill} $name]} {
    incr fill_count
    continue
  }
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

set gaps 0
set first_gaps {}
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set site_width [[$row getSite] getWidth]
  set least [expr {$::env(DECAP_SITES) * $site_width}]
  set spans {}
  if {[info exists taken($y)]} {
    set spans [lsort -integer -index 0 $taken($y)]
  }
  lappend spans [list [$box xMax] [$box xMax]]
  set x [$box xMin]
  foreach span $spans {
    lassign $span start end
    set gap_end [expr {min($start, [$box xMax])}]
    if {$gap_end - $x >= $least} {
      set spare 0
      foreach zone $spare_boxes {
        lassign $zone x0 y0 x1 y1
        if {$x0 < $gap_end && $x1 > $x && $y0 < [$box yMax] && $y1 > $y} {
          set spare 1
        }
      }
      if {!$spare} {
        incr gaps
        if {[llength $first_gaps] < 5} {
          lappend first_gaps "([um $x], [um $y]) [expr {($gap_end - $x) / $site_width}] sites"
        }
      }
    }
    set x [expr {max($x, $end)}]
  }
}
if {$gaps > 0} {
  report FAIL decap "$gaps row gaps of $::env(DECAP_SITES) sites or more without decap, first: [join $first_gaps {; }]"
} else {
  report PASS decap "$decap_count decap cells, $fill_count fill cells, no gap of $::env(DECAP_SITES) sites or more outside the spare groups"
}

# MACRO DIODES
# Every signal input of an SRAM or pad, and every gate that one drives, with a diode or driver on
# its net within DIODE_REACH um, by the flow's own rule
source flow/diodes.tcl
set pins [macro_pins]
set bare {}
foreach iterm $pins {
  if {![protected $iterm]} {
    lappend bare "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $pins] == 0} {
  report FAIL macro-diodes "no signal pin of an SRAM or pad found"
} elseif {[llength $bare] > 0} {
  report FAIL macro-diodes "[llength $bare] of [llength $pins] pins without a diode within $::env(DIODE_REACH) um or a driver within $::env(DRIVER_REACH) um, first: [join [lrange $bare 0 4] {, }]"
} else {
  report PASS macro-diodes "[llength $pins] pins, each with a diode within $::env(DIODE_REACH) um or a driver within $::env(DRIVER_REACH) um"
}

if {$failures > 0} {
  puts "final check: $failures items missed"
  exit 1
}
puts "final check: passed"
