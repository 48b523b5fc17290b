set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set libs [dict get {slow LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach lib $::env($libs) {
  read_liberty $lib
}
read_db $::env(ODB)
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_RC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# A routed database is extracted with the kit's nominal rules, the typical corner's own
if {[info exists ::env(EXTRACT)] && $::env(EXTRACT)} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  file mkdir build/checks
  set spef build/checks/clock_leaves.spef
  write_spef $spef
  read_spef $spef
} elseif {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)} {
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  foreach adjustment $::env(GRT_ADJUSTMENTS) {
    lassign [split $adjustment :] layer value
    set_global_routing_layer_adjustment $layer $value
  }
  tee -variable route_messages [list global_route -allow_congestion -verbose]
  regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_messages -> horizontal vertical overflow
  puts "global route overflow $overflow (horizontal $horizontal, vertical $vertical)"
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|clkbuf)_} [[$inst getMaster] getName]]
}

proc sink_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock] && [string match *_CLK $pin]} {
    return macro
  }
  if {$pin ne "CLK"} {
    return ""
  }
  if {[regexp {lgcp} [$master getName]]} {
    return gate
  }
  if {[regexp {^sg13g2_s?d} [$master getName]]} {
    return register
  }
  return ""
}

# Tree of a leaf: the first driver above it that is not a buffer
proc tree_root {iterm} {
  set seen 0
  while {[incr seen] < 40} {
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      return [string map {\\ ""} [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [string map {\\ ""} [$inst getName]]
    }
    set upper [driver_of $net]
    if {$upper eq ""} {
      return [$net getName]
    }
    set iterm $upper
  }
  return ?
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  if {[llength $sorted] == 0} {
    return 0
  }
  return [lindex $sorted [expr {min([llength $sorted] - 1, int(floor($fraction * [llength $sorted])))}]]
}

# LEAVES
set sink_distances {}
set leaf_rows {}
set pin_leaf {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[sink_kind $iterm] in {register gate}} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  lassign [centre $driver] x0 y0
  set xs [list $x0]
  set ys [list $y0]
  set farthest 0.0
  foreach iterm [$net getITerms] {
    lassign [centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set cx 0.0
  set cy 0.0
  foreach iterm $sinks {
    lassign [centre $iterm] x y
    set cx [expr {$cx + $x / double([llength $sinks])}]
    set cy [expr {$cy + $y / double([llength $sinks])}]
  }
  set offset [expr {(abs($cx - $x0) + abs($cy - $y0)) / double($dbu)}]
  foreach iterm $sinks {
    lassign [centre $iterm] x y
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    if {[sink_kind $iterm] eq "register"} {
      lappend sink_distances $distance
    }
    set farthest [expr {max($farthest, $distance)}]
    dict set pin_leaf [string map {\\ ""} "[[$iterm getInst] getName]/CLK"] [list $distance [sink_kind $iterm]]
  }
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set fanout [expr {[llength [$net getITerms]] - 1}]
  lappend leaf_rows [list $farthest $hpwl $fanout [$net getName] [tree_root $driver] $offset [llength $sinks]]
}

set farthests {}
set shared 0
set shared_far 0
foreach row $leaf_rows {
  lassign $row farthest hpwl fanout net root offset registers
  lappend farthests $farthest
  if {$fanout > $registers} {
    incr shared $registers
    incr shared_far [expr {$farthest > 100}]
  }
}
set buffers 0
foreach inst [$block getInsts] {
  incr buffers [string match clkbuf_* [$inst getName]]
}
puts [format "clock buffers %d, leaves %d, register clock pins %d" $buffers [llength $leaf_rows] \
  [llength $sink_distances]]
puts [format "register to leaf (um): p50 %.1f p90 %.1f p99 %.1f max %.1f" [percentile $sink_distances 0.5] \
  [percentile $sink_distances 0.9] [percentile $sink_distances 0.99] [tcl::mathfunc::max {*}$sink_distances]]
puts [format "farthest sink per leaf (um): p50 %.1f p90 %.1f max %.1f" [percentile $farthests 0.5] \
  [percentile $farthests 0.9] [tcl::mathfunc::max {*}$farthests]]
puts "clock pins on nets that also drive clock buffers: $shared ($shared_far such nets reach over 100 um)"
foreach bound {60 100 150 200 250 300} {
  set over 0
  foreach d $sink_distances {
    if {$d > $bound} {
      incr over
    }
  }
  puts [format "registers farther than %d um: %d" $bound $over]
}

# By tree
set trees {}
set offsets {}
foreach row $leaf_rows {
  lassign $row farthest hpwl fanout net root offset
  dict lappend trees $root $farthest
  dict lappend offsets $root $offset
}
puts "\ntree, leaves, farthest sink per leaf p50 p90 max, leaf from its sinks' centre p50 max (um)"
foreach root [lsort [dict keys $trees]] {
  set values [dict get $trees $root]
  set moved [dict get $offsets $root]
  puts [format "%-50s %4d %6.1f %6.1f %6.1f %6.1f %6.1f" $root [llength $values] [percentile $values 0.5] \
    [percentile $values 0.9] [tcl::mathfunc::max {*}$values] [percentile $moved 0.5] [tcl::mathfunc::max {*}$moved]]
}

puts "\nworst leaves: farthest sink, hpwl, fanout, leaf from sinks' centre, registers, net"
foreach row [lrange [lsort -real -decreasing -index 0 $leaf_rows] 0 24] {
  lassign $row farthest hpwl fanout net root offset registers
  puts [format "%6.1f %6.1f %2d %6.1f %2d %s" $farthest $hpwl $fanout $offset $registers $net]
}

# SLEW at register clock pins, then at clock gates
foreach kind {register gate} {
  set slews {}
  foreach {pin entry} $pin_leaf {
    lassign $entry distance sink
    if {$sink ne $kind} {
      continue
    }
    set sta_pin [sta::find_pin $pin]
    lappend slews [list [expr {[get_property $sta_pin slew_max] * 1000.0}] $distance $pin]
  }
  set values {}
  set over150 0
  set over120 0
  foreach row $slews {
    set value [lindex $row 0]
    lappend values $value
    incr over150 [expr {$value > 150}]
    incr over120 [expr {$value > 120}]
  }
  puts [format "\n%s %s clock pin slew (ps), %d pins: p50 %.1f p90 %.1f max %.1f, over 120 %d, over 150 %d" \
    $corner $kind [llength $values] [percentile $values 0.5] [percentile $values 0.9] \
    [tcl::mathfunc::max {*}$values] $over120 $over150]
  foreach row [lrange [lsort -real -decreasing -index 0 $slews] 0 [expr {$kind eq "gate" ? 2 : 7}]] {
    puts [format "%7.1f ps, leaf %6.1f um away, %s" {*}$row]
  }
}

report_clock_skew -setup -digits 3
report_clock_latency -digits 3
