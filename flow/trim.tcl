set_thread_count $::env(NUM_CORES)
set stage_dir $::env(STAGE_DIR)

read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
source flow/backend.tcl
source flow/decap.tcl
source flow/rc_corners.tcl

set block [ord::get_db_block]
file delete -force $stage_dir/trim.rpt
# PARASITICS of the ECO's routes at each corner, from the extraction session
read_corner_spefs $stage_dir/routed.spef

# OPEN NETS
# Nets whose extracted wire is in pieces (flow/spef_opens.py): on full pass 3 the router left one
# spare tie net in two with no violation, and the ECO's reroute did not touch it
set open_nets [lsearch -all -inline -not [split [read [open $stage_dir/open_nets.txt]] \n] {}]
puts "trim: [llength $open_nets] open nets: $open_nets"

# DECAP out, so resized cells find room beside them
set removed 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(DECAP_CELLS) [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "decap: $removed cells removed"

proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }]
}
array set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    set before([$inst getName]) [cell_state $inst]
  }
}

# CLOCK PINS
# A register clock pin slower than ECO_CLOCK_SLEW at the slow corner moves to the leaf buffer under
# the same clock gate, with fewer than eight sinks, whose net stays shortest with the pin added. On
# full pass 3 the ECO's own rule, which looks only at buffers on the register's net, had left two
# matched-filter registers on a leaf 250 to 340 um away, at 183 ps of slew at the typical corner
# against 150; the nearest leaf then chosen ran 500 um to the clk_smp mux and left 152 ps
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc is_clock_buffer {inst} {
  regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]
}
proc leaf_buffers {net} {
  set leaves {}
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_clock_buffer $inst]} {
      lappend sinks $inst
    }
  }
  foreach buffer $sinks {
    set out [[$buffer findITerm X] getNet]
    set below [leaf_buffers $out]
    if {[llength $below] == 0} {
      lappend leaves $buffer
    }
    lappend leaves {*}$below
  }
  return $leaves
}
# Half perimeter of a net's pins, with one more point if given
proc net_hpwl {net {point {}}} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {$point ne ""} {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}
set clock_moved 0
set clock_nets {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]] ||
      [get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW)} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  # Up the buffers to the gate or port that heads the subtree
  set root [$iterm getNet]
  while {[set driver [net_driver $root]] ne "" && [is_clock_buffer $driver]} {
    set root [[$driver findITerm A] getNet]
  }
  set nearest ""
  set best ""
  foreach buffer [leaf_buffers $root] {
    set out [[$buffer findITerm X] getNet]
    if {[llength [$out getITerms]] > 8 || $out eq [$iterm getNet]} {
      continue
    }
    set length [net_hpwl $out [list $x $y]]
    if {$best eq "" || $length < $best} {
      set best $length
      set nearest $out
    }
  }
  if {$nearest ne "" && $best < [net_hpwl [$iterm getNet]]} {
    lappend clock_nets [$iterm getNet] $nearest
    $iterm disconnect
    $iterm connect $nearest
    incr clock_moved
  }
}
puts "trim: $clock_moved register clock pins moved to a shorter leaf"

# A leaf left with no sink goes, and the net above it routes again (DRT-0222 on its lone driver)
set leaves_removed 0
set routed_again {}
foreach net [lsort -unique $clock_nets] {
  set driver [net_driver $net]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne "" &&
      [is_clock_buffer $driver]} {
    lappend routed_again [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr leaves_removed
  } else {
    lappend routed_again $net
  }
}
set clock_nets [lsort -unique $routed_again]
puts "trim: $leaves_removed clock leaves left without sinks removed"

# TIE CELLS
# A tie cell whose net is open moves to the middle of its loads, so that its net routes anew. On full
# pass 3 the reroute of spare_55_tie4_net gave the same wire, which LVS finds whole and extraction in
# two: the a21oi's three inputs apart from the tie cell, at a point where a wire ends on a pin's via
set ties_moved 0
foreach name $open_nets {
  set net [$block findNet $name]
  set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
  if {$driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
    continue
  }
  set xs 0
  set ys 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $driver} {
      lassign [[$iterm getInst] getLocation] x y
      incr xs $x
      incr ys $y
      incr loads
    }
  }
  if {$loads > 0} {
    $driver setLocation [expr {$xs / $loads}] [expr {$ys / $loads}]
    incr ties_moved
  }
}
puts "trim: $ties_moved tie cells moved to their loads"

# CLOCK FANOUT
# The tree stage splits every clock buffer over the fanout limit; what the ECO's buffers and moved
# pins leave over it is split here the same way
lassign [split_clock_fanout clkbuf_split clknet_split] clock_split clock_added split_nets
lappend clock_nets {*}$split_nets
puts "trim: $clock_split clock drivers over the fanout limit split, $clock_added buffers added"

# SRAM INPUTS
# The ECO's diode rounds reroute nets after its own slew rule: on release 1.1's build a diode on
# one SRAM data net took it from 0.255 to 0.362 pF, and the pin read 0.625 ns at the slow corner
# against the macro's 0.595. An SRAM input over ECO_SRAM_SLEW moves to a buffer beside the macro,
# as in the ECO.
set buffer_master [[ord::get_db] findMaster $::env(ECO_BUFFER_CELL)]
set sram_nets {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13*" *] \
    -filter "direction == input"] {
  if {[string match *CLK [get_name $pin]] || [get_property $pin slew_max] <= $::env(ECO_SRAM_SLEW)} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict lappend sram_nets [get_full_name $net] $pin
  }
}
set sram_buffered 0
dict for {name pins} $sram_nets {
  set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
  set net [[lindex $iterms 0] getNet]
  set box [[lindex $iterms 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "trim_macro_buffer_$sram_buffered"]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block "trim_macro_buffer_${sram_buffered}_net"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output_net
  incr sram_buffered
}
puts "trim: $sram_buffered SRAM nets buffered at the macro"

# REPAIR
# Global routes again for the nets that repair changes (RSZ-0074), as in the ECO
foreach adjustment $::env(GRT_ADJUSTMENTS) {
  lassign [split $adjustment :] layer value
  set_global_routing_layer_adjustment $layer $value
}
global_route -allow_congestion
set pad_nets [get_nets -of_objects [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]]]
set pad_cells [get_cells -of_objects [get_pins -of_objects $pad_nets]]
global_route -start_incremental
set_dont_touch $pad_nets
set_dont_touch $pad_cells

# Sizing only, on the extracted wires of the ECO's routes. A pin swap leaves the swapped pins on the
# other net's extracted network: on full pass 5 two swaps took 7 and 4 fF off the loads of a nor3_2
# and a nand2b_1 here, and the combiner's sticky flag read +0.155 ns in repair and -0.045 ns after
# the reroute (+0.142 ns in repair when sized alone)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap
set hold_repair done
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes $::env(ECO_REPAIR_PASSES)} message]} {
  set hold_repair "stopped: $message"
}
puts "trim: hold repair $hold_repair"
unset_dont_touch $pad_nets
unset_dont_touch $pad_cells

# Only new and changed cells move in legalization
set changed {}
set locked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  if {[info exists before([$inst getName])] && $before([$inst getName]) eq [cell_state $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "trim: [llength $changed] cells new or changed"
detailed_placement

# MACRO DIODES for pins whose driver the steps above moved, counted where legalization put it
source flow/eco_diodes.tcl
set macro_diodes [legal_macro_diodes trim_macro_diode]
puts "trim: $macro_diodes diodes at macro and pad pins"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[string match trim_macro_diode_* [$inst getName]]} {
    lappend changed $inst
  }
}

# REROUTE of the open nets and of every net on a changed cell
set nets {}
foreach name $open_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "open net $name not in the database"
  }
  dict set nets $name $net
}
foreach net $clock_nets {
  dict set nets [$net getName] $net
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "trim: [dict size $nets] nets to route again"
end_incremental_route $stage_dir/congestion_trim.rpt $stage_dir/groute_trim_overflow.odb
puts "decap: [insert_decap] cells added again"
source flow/supplies.tcl
global_connect
check_placement -verbose

set route_command [list detailed_route -output_drc $stage_dir/trim_drc.rpt -verbose 1]
tee -variable route_messages $route_command
write_db $stage_dir/trim.odb

# ANTENNA ROUNDS
# A round gives each pin over the ratio a larger cell of its kind where one has the gate area to
# bring the ratio under the limit with a fifth to spare, or else diodes, and routes again, with
# decap out for room as in the ECO. On full pass 3 a diode beside fanout17196 (buf_1) was joined to
# the net on Metal3 and left its input at 258 against 200 on Metal2 through two diode rounds
proc antenna_count {} {
  tee -variable messages [list check_antennas -report_file $::stage_dir/antenna.rpt]
  if {![regexp {Found (\d+) net violations} $messages -> count]} {
    error "no net count in the antenna check"
  }
  return $count
}
proc gate_areas {} {
  set areas {}
  foreach lef $::env(LEF_FILES) {
    set macro ""
    set pin ""
    foreach line [split [read [set file [open $lef]]] \n] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([\d.]+)} $line -> area]} {
        if {[dict exists $areas $macro/$pin]} {
          set area [expr {[dict get $areas $macro/$pin] + $area}]
        }
        dict set areas $macro/$pin $area
      }
    }
    close $file
  }
  return $areas
}
proc antenna_pins {} {
  set pins {}
  set pin ""
  foreach line [split [read [set file [open $::stage_dir/antenna.rpt]]] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
    } elseif {[regexp {ratio:\s+([\d.]+)\s*$} $line -> ratio]} {
    } elseif {[regexp {Required ratio:\s+([\d.]+).*VIOLATED} $line -> limit]} {
      if {$pin eq ""} {
        error "antenna report: a violation before any pin"
      }
      set factor [expr {$ratio / $limit}]
      if {![dict exists $pins $pin] || [dict get $pins $pin] < $factor} {
        dict set pins $pin $factor
      }
    }
  }
  close $file
  return $pins
}
proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc larger_gates {areas} {
  set sized {}
  foreach {pin factor} [antenna_pins] {
    # Names in the report keep the database's escapes, but not always
    set name [file dirname $pin]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
    }
    set term [file tail $pin]
    if {$inst eq "NULL"} {
      error "antenna report: no instance for $pin"
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> kind drive] || ![dict exists $areas $master/$term]} {
      continue
    }
    set need [expr {[dict get $areas $master/$term] * $factor * 1.2}]
    foreach size {2 4 8 16} {
      set candidate [[ord::get_db] findMaster $kind$size]
      if {$size > $drive && $candidate ne "NULL" && [dict exists $areas $kind$size/$term] &&
          [dict get $areas $kind$size/$term] >= $need && ![dont_use $kind$size]} {
        dict set sized $inst $candidate
        break
      }
    }
  }
  return $sized
}
proc resize_gates {sized} {
  global_route -start_incremental
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach {inst master} $sized {
    puts "trim: [$inst getName] [[$inst getMaster] getName] to [$master getName]"
    $inst swapMaster $master
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach {inst master} $sized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  end_incremental_route $::stage_dir/congestion_antenna.rpt $::stage_dir/groute_antenna_overflow.odb
}
set areas [gate_areas]
set antenna_before [antenna_count]
set antenna_nets $antenna_before
set antenna_rounds 0
set gates_sized 0
while {$antenna_nets > 0 && $antenna_rounds < $::env(TRIM_ANTENNA_ROUNDS)} {
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(DECAP_CELLS) [[$inst getMaster] getName]] >= 0} {
      odb::dbInst_destroy $inst
    }
  }
  # Larger gates first, diodes in a round without them: the diode repair makes wires from the global
  # routes of nets left unrouted, and the router then kept them (RCX-0114 at a resized buffer)
  set sized [larger_gates $areas]
  if {[dict size $sized] > 0} {
    resize_gates $sized
    incr gates_sized [dict size $sized]
  } else {
    repair_antennas $::env(DIODE_CELL)
  }
  puts "decap: [insert_decap] cells added again"
  global_connect
  check_placement -verbose
  tee -variable route_messages $route_command
  write_db $stage_dir/trim.odb
  incr antenna_rounds
  set antenna_nets [antenna_count]
}

# REPORTS
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $route_messages] end]
set report [open $stage_dir/trim.rpt a]
puts $report "open nets routed again [llength $open_nets]"
puts $report "register clock pins moved to a shorter leaf $clock_moved"
puts $report "clock leaves left without sinks removed $leaves_removed"
puts $report "tie cells moved to their loads $ties_moved"
puts $report "clock drivers split $clock_split, clock buffers added $clock_added"
puts $report "SRAM nets buffered at the macro $sram_buffered"
puts $report "macro diodes added $macro_diodes"
puts $report "hold repair $hold_repair"
puts $report "cells new or changed [llength $changed]"
puts $report "nets routed again [dict size $nets]"
puts $report "detailed route violations $violations"
puts $report "antenna nets after routing $antenna_before, after $antenna_rounds rounds ($gates_sized larger gates) $antenna_nets"
close $report
puts [read [open $stage_dir/trim.rpt]]
