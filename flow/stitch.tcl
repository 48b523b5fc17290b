set chain_count $::env(SCAN_CHAINS)
set core [$block getCoreArea]
set band_height [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Functional clock of a flop: the net at its source and the inversions on the way, through
# buffers, inverters, clock gates and the functional input (A0) of the test-mode clock muxes
proc clock_source {inst} {
  global source_of
  set first [[$inst findITerm CLK] getNet]
  if {[info exists source_of($first)]} {
    return $source_of($first)
  }
  set inverted 0
  set net $first
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$source findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set net [[$source findITerm A0] getNet]
    } else {
      break
    }
  }
  set source_of($first) [list $net $inverted]
  return $source_of($first)
}

proc scan_pad {name} {
  global block
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "no scan pad $name"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign [centre $first] x0 y0
  lassign [centre $second] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# FLOPS
set flops {}
array set domain {}
array set falling {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    lappend flops $inst
    lassign [clock_source $inst] domain($inst) falling($inst)
  }
}
set flop_count [llength $flops]
if {$flop_count < 2 * $chain_count} {
  error "$flop_count scan flops for $chain_count chains"
}

# TAILS
# Each chain ends on the rising-edge flop nearest its own output pad, other than a synchronizer
# stage, because the functional constraints give the path to scan_out a zero budget on clk_core
array set tail {}
array set taken {}
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [centre [scan_pad "g_scan\[$index\].pad_scan_out"]] pad_x pad_y
  set best ""
  foreach inst $flops {
    if {$falling($inst) || [string match *stage?_reg [$inst getName]] || [info exists taken($inst)]} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $pad_x, $y - $pad_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  set tail($index) [lindex $best 1]
  set taken($tail($index)) 1
}

# SERPENTINE
# Bands of ten rows from south to north, each walked the other way from the one before
set keyed {}
foreach inst $flops {
  if {[info exists taken($inst)]} {
    continue
  }
  lassign [centre $inst] x y
  set band [expr {($y - [$core yMin]) / $band_height}]
  lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

# CHAINS
# Equal cuts of the serpentine. The flops of a clock other than the chain's main one shift as one
# block where the first of them comes, after a flop of the main clock, so a chain changes clock
# rarely: the functional constraints time every link.
array set chain {}
set start 0
set count [llength $ordered]
for {set index 0} {$index < $chain_count} {incr index} {
  set end [expr {($index + 1) * $count / $chain_count}]
  set cut [lrange $ordered $start [expr {$end - 1}]]
  set start $end

  array unset members
  array set population {}
  foreach inst $cut {
    if {!$falling($inst)} {
      lappend members($domain($inst)) $inst
      incr population($domain($inst))
    }
  }
  set main [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get population]] 0]
  array unset population

  set rising {}
  set late {}
  set waiting {}
  foreach inst $cut {
    if {$falling($inst)} {
      lappend late $inst
    } elseif {$domain($inst) eq $main} {
      lappend rising $inst
      if {[llength $waiting] > 0} {
        set rising [concat $rising $members([lindex $waiting 0])]
        set waiting [lrange $waiting 1 end]
      }
    } elseif {[lsearch -exact $waiting $domain($inst)] < 0 &&
              [lsearch -exact $rising [lindex $members($domain($inst)) 0]] < 0} {
      lappend waiting $domain($inst)
    }
  }
  foreach block_domain $waiting {
    set rising [concat $rising $members($block_domain)]
  }

  # Hops into and out of a falling-edge flop have half a period in func and bist, so the report
  # registers shift south to north as one block between the two neighbouring flops nearest its ends
  if {[llength $late] == 0} {
    set chain($index) [concat $rising [list $tail($index)]]
    continue
  }
  set late [lmap entry [lsort -integer -index 0 [lmap inst $late {list [lindex [centre $inst] 1] $inst}]] {
    lindex $entry 1
  }]
  set after [concat $rising [list $tail($index)]]
  set best ""
  for {set position 0} {$position < [llength $after] - 1} {incr position} {
    set cost [expr {[distance [lindex $after $position] [lindex $late 0]] +
                    [distance [lindex $late end] [lindex $after [expr {$position + 1}]]]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $position]
    }
  }
  set position [lindex $best 1]
  set chain($index) [concat [lrange $after 0 $position] $late [lrange $after [expr {$position + 1}] end]]
}

# A synchronizer's first stage shifts straight into its own second stage, so its output reaches
# no other flop and no chain ends on it
foreach inst $ordered {
  set name [$inst getName]
  if {![string match *stage1_reg $name]} {
    continue
  }
  set second [$block findInst [regsub {stage1_reg$} $name stage2_reg]]
  for {set index 0} {$index < $chain_count} {incr index} {
    set position [lsearch -exact $chain($index) $inst]
    if {$position >= 0} {
      set chain($index) [lreplace $chain($index) $position $position]
      set home $index
    }
  }
  set placed 0
  if {$second ne "NULL"} {
    for {set index 0} {$index < $chain_count} {incr index} {
      set position [lsearch -exact $chain($index) $second]
      if {$position >= 0} {
        set chain($index) [linsert $chain($index) $position $inst]
        set placed 1
      }
    }
  }
  if {!$placed} {
    set chain($home) [linsert $chain($home) 0 $inst]
  }
}

# STITCHING
for {set index 0} {$index < $chain_count} {incr index} {
  set previous [[[scan_pad "g_scan\[$index\].pad_scan_in"] findITerm p2c] getNet]
  if {$previous eq "NULL"} {
    error "scan_in\[$index\] drives no net"
  }
  foreach inst $chain($index) {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  # The output pad drops its tie cell
  set pad_input [[scan_pad "g_scan\[$index\].pad_scan_out"] findITerm c2p]
  set tie_net [$pad_input getNet]
  $pad_input disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  $pad_input connect $previous
}

# REPORT REGISTER HOPS
# A report register's functional loads, its pad or the pad's buffer tree, go behind a buffer beside
# it, so that its scan hop leaves the flop itself and not the end of that tree
set hop_buffer [$db findMaster sg13g2_buf_4]
set hop_count 0
foreach inst $flops {
  if {!$falling($inst)} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set buffer [odb::dbInst_create $block $hop_buffer "report_hop_buffer_$hop_count"]
  set pad_net [odb::dbNet_create $block "report_hop_net_$hop_count"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $pad_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $pad_net
  lassign [centre $inst] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr hop_count
}
puts "scan: $hop_count report registers drive their loads through a buffer"

# CHAIN FILE
set lengths [lmap index [lsort -integer [array names chain]] {llength $chain($index)}]
set chain_file [open $stage_dir/scan_chains.txt w]
puts $chain_file "# chain, then its flops from scan_in to scan_out"
for {set index 0} {$index < $chain_count} {incr index} {
  puts $chain_file "$index [join [lmap inst $chain($index) {plain_name $inst}]]"
}
close $chain_file
puts "scan: $flop_count flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths]"
