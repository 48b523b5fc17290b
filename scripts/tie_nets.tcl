read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int(floor($fraction * [llength $sorted])))}]]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set rows {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
    continue
  }
  set kind [expr {[string match spare_* [$inst getName]] ? "spare" : "logic"}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    lassign [pin_point $iterm] x0 y0
    set farthest 0.0
    set cells {}
    set loads 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      incr loads
      lappend cells [[$load getInst] getName]
      lassign [pin_point $load] x y
      set farthest [expr {max($farthest, (abs($x - $x0) + abs($y - $y0)) / $dbu)}]
    }
    lappend rows [list $kind $loads [llength [lsort -unique $cells]] $farthest [$net getName]]
  }
}

foreach kind {logic spare} {
  set fanouts {}
  set distances {}
  foreach row $rows {
    if {[lindex $row 0] eq $kind} {
      dict incr fanouts [lindex $row 1]
      lappend distances [lindex $row 3]
    }
  }
  if {[llength $distances] == 0} {
    continue
  }
  puts [format "%s tie nets %d, by fanout: %s" $kind [llength $distances] \
    [join [lmap {fanout count} [lsort -integer -stride 2 -index 0 $fanouts] {format "%d:%d" $fanout $count}] " "]]
  puts [format "%s tie cell to farthest load (um): p50 %.1f p90 %.1f max %.1f" $kind [percentile $distances 0.5] \
    [percentile $distances 0.9] [tcl::mathfunc::max {*}$distances]]
  set over 0
  foreach d $distances {
    incr over [expr {$d > 20}]
  }
  puts "$kind tie nets reaching over 20 um: $over"
}

puts "\nfarthest loads:"
foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 9] {
  lassign $row kind loads cells farthest net
  puts [format "%6.1f um %2d loads on %d cells %-6s %s" $farthest $loads $cells $kind $net]
}
set net [$block findNet spare_55_tie4_net]
if {$net ne "NULL"} {
  foreach row $rows {
    if {[lindex $row 4] eq "spare_55_tie4_net"} {
      puts "spare_55_tie4_net: [lindex $row 1] loads on [lindex $row 2] cells, farthest [format %.1f [lindex $row 3]] um"
    }
  }
}
