set_thread_count $::env(NUM_CORES)
set stage_dir $::env(STAGE_DIR)

read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
source flow/backend.tcl
source flow/decap.tcl
source flow/rc_corners.tcl

set block [ord::get_db_block]
# PARASITICS of the routed design at each corner, from the extraction session
read_corner_spefs $stage_dir/routed.spef

proc routed_nets {label} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  puts "eco: $count nets with wires $label"
}
routed_nets "as read"

# DECAP and fill out, so resized and new cells find room beside them
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $::env(DECAP_CELLS) $master] >= 0 || [lsearch -exact $::env(FILL_CELLS) $master] >= 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "decap: $removed cells removed"

# Master, place and connections of each cell before repair
proc cell_state {inst} {
  set pins [lsort [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }]]
  list [[$inst getMaster] getName] [$inst getLocation] $pins
}
array set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    set before([$inst getName]) [cell_state $inst]
  }
}

# REPAIR on extracted parasitics
# Global routes again, for the nets that repair changes: the routed database keeps too few of them
# for buffering (RSZ-0074)
foreach adjustment $::env(GRT_ADJUSTMENTS) {
  lassign [split $adjustment :] layer value
  set_global_routing_layer_adjustment $layer $value
}
global_route -allow_congestion

# Nets to the pads and the cells on them stay as they are: the bond-pad terminals lie above the
# routing layers, and the global router's tree of such a net, once changed, stops repair (RSZ-0074)
set pad_nets [get_nets -of_objects [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]]]
set pad_cells [get_cells -of_objects [get_pins -of_objects $pad_nets]]
global_route -start_incremental

# SLOW EDGES
# On full pass 2 the kit's smallest gates (sg13g2_o21ai_1 has no other size) drove up to 1 mm of
# wire at 2.4 to 3.4 ns here and 3.8 ns at sign-off, and buf_2 cells of the reset release tree drove
# 350 fF at 1.1 ns. A driver with a slow edge goes up to the smallest size of its kind that meets its
# bound on the routed wire. A buffer or inverter that no size brings under it stays at the largest;
# any other driver keeps its size and gets a buffer beside it, placed by hand since repair's
# buffering stops on these routes. On release 1.5's routes sizing met 613 of the 959 slow drivers,
# and the 305 buffers it saved were 0.08 point of utilization. Nets into an SRAM have a tighter
# bound: its inputs allow 0.476 ns typical and 0.38 ns fast.
array set kept {}
foreach net $pad_nets {
  set kept([get_full_name $net]) 1
}
set slow_drivers {}
foreach driver [get_pins -hierarchical * -filter "direction == output"] {
  set slew [get_property $driver slew_max]
  if {$slew <= $::env(ECO_SRAM_SLEW)} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || [string match sg13g2_IOPad* [get_property $cell ref_name]] ||
      [info exists kept([get_full_name $net])]} {
    continue
  }
  set limit $::env(ECO_MAX_SLEW)
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $load] ref_name]]} {
      set limit $::env(ECO_SRAM_SLEW)
    }
  }
  if {$slew > $limit} {
    lappend slow_drivers [list $cell $driver $limit]
  }
}

# SRAM inputs whose edge is slow at the pin: the wire to the macro slows it, so the net's SRAM pins
# move to a buffer beside the macro
set slow_macro_nets {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13*" *] \
    -filter "direction == input"] {
  if {[string match *CLK [get_name $pin]] || [get_property $pin slew_max] <= $::env(ECO_SRAM_SLEW)} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && ![info exists kept([get_full_name $net])]} {
    dict lappend slow_macro_nets [get_full_name $net] $pin
  }
}

# The buffer is made in the database: insert_buffer stops in naming it (signal 11)
set buffer_master [[ord::get_db] findMaster $::env(ECO_BUFFER_CELL)]
proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set resized 0
set buffered 0
foreach entry $slow_drivers {
  lassign $entry cell driver limit
  set master [get_property $cell ref_name]
  set output [get_full_name $driver]
  set met 0
  if {[regexp {^(.*_)(\d+)$} $master -> kind size]} {
    foreach larger {2 4 8 16} {
      if {$larger <= $size || [[ord::get_db] findMaster $kind$larger] eq "NULL" || [dont_use $kind$larger]} {
        continue
      }
      replace_cell $cell $kind$larger
      if {[get_property [get_pins $output] slew_max] <= $limit} {
        set met 1
        break
      }
    }
  }
  if {$met || [regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
    if {[get_property $cell ref_name] ne $master} {
      incr resized
    }
    continue
  }
  if {[get_property $cell ref_name] ne $master} {
    replace_cell $cell $master
  }
  set output [sta::sta_to_db_pin $driver]
  set net [$output getNet]
  set buffer [odb::dbInst_create $block $buffer_master "eco_buffer_$buffered"]
  $buffer setLocation {*}[[$output getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set input_net [odb::dbNet_create $block "eco_buffer_${buffered}_net"]
  $output disconnect
  $output connect $input_net
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $net
  incr buffered
}
set macro_buffered 0
dict for {name pins} $slow_macro_nets {
  set iterms [lmap pin $pins {sta::sta_to_db_pin $pin}]
  set net [[lindex $iterms 0] getNet]
  set box [[lindex $iterms 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "eco_macro_buffer_$macro_buffered"]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block "eco_macro_buffer_${macro_buffered}_net"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output_net
  incr macro_buffered
}
puts "eco: [llength $slow_drivers] slow drivers, $resized resized, $buffered buffered;\
  $macro_buffered SRAM nets buffered at the macro"

# CLOCK PINS
# Clock tree synthesis left a few registers on a branch buffer's net, up to 600 um from the buffer:
# on full pass 2 nine register clock pins had 185 ps of slew at the typical corner against 150.
# Such a register moves to the nearest buffer that the same net drives, or where the net drives no
# buffer, the net's driver goes up a size.
set clock_moved 0
set clock_drivers {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![string match sg13g2_*df* [get_property $cell ref_name]] ||
      [get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW)} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  set nearest ""
  set best ""
  foreach load [[$iterm getNet] getITerms] {
    set inst [$load getInst]
    if {[[$load getMTerm] getName] ne "A" || ![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  if {$nearest ne ""} {
    set net [[$nearest findITerm X] getNet]
    $iterm disconnect
    $iterm connect $net
    incr clock_moved
  } else {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict set clock_drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
set clock_resized 0
foreach name [dict keys $clock_drivers] {
  set cell [get_cells $name]
  if {[regexp {^sg13g2_buf_(\d+)$} [get_property $cell ref_name] -> size] && $size < 16} {
    replace_cell $cell sg13g2_buf_[expr {$size < 8 ? 8 : 16}]
    incr clock_resized
  }
}
puts "eco: $clock_moved register clock pins moved to a nearer buffer, $clock_resized clock drivers resized"

# Pad nets and their cells kept from here on
set_dont_touch $pad_nets
set_dont_touch $pad_cells
puts "eco: [llength $pad_nets] pad nets and [llength $pad_cells] cells on them kept"

# Sizing and pin swaps only for setup: they add no cell, and took full pass 1's routed design from
# -4.218 to -1.070 ns. Setup buffering on these routes stops on a net whose global route misses its
# pins (RSZ-0074); hold repair, which needs buffers, is bounded, and where it stops the same way the
# stage goes on with what it has done, and says so.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal
set hold_repair done
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes $::env(ECO_REPAIR_PASSES)} message]} {
  set hold_repair "stopped: $message"
}
puts "eco: hold repair $hold_repair"
routed_nets "after repair"
unset_dont_touch $pad_nets
unset_dont_touch $pad_cells

# Only new and changed cells move in legalization
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isCore]} {
    continue
  }
  if {[info exists before($name)] && $before($name) eq [cell_state $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells new or changed"
detailed_placement

# MACRO DIODES for pins whose driver the steps above moved, counted where legalization put it: on
# release 1.5 the trim counted two SRAM buffers as the pins' drivers before legalization took them
# 58 to 76 um away. Each round's diodes are legalized with every other cell held.
source flow/eco_diodes.tcl
set macro_diodes [legal_macro_diodes eco_macro_diode]
puts "eco: $macro_diodes diodes at macro and pad pins"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[string match eco_macro_diode_* [$inst getName]]} {
    lappend changed $inst
  }
}

# Wires of every net on a changed cell go, and are routed again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $nets] nets to route again"
routed_nets "before routing"
end_incremental_route $stage_dir/congestion_eco.rpt $stage_dir/groute_eco_overflow.odb

puts "decap: [insert_decap] cells added again"
source flow/supplies.tcl
global_connect
check_placement -verbose

# DETAILED ROUTE
set route_command [list detailed_route -output_drc $stage_dir/eco_drc.rpt -verbose 1]
tee -variable route_messages $route_command
write_db $stage_dir/eco.odb

# Diode rounds where the new routes break an antenna rule, decap out as in the route stage
proc antenna_count {} {
  tee -variable messages [list check_antennas -report_file $::stage_dir/antenna.rpt]
  if {![regexp {Found (\d+) net violations} $messages -> count]} {
    error "no net count in the antenna check"
  }
  return $count
}
set antenna_before [antenna_count]
set antenna_nets $antenna_before
set antenna_rounds 0
while {$antenna_nets > 0 && $antenna_rounds < $::env(ECO_ANTENNA_ROUNDS)} {
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(DECAP_CELLS) [[$inst getMaster] getName]] >= 0} {
      odb::dbInst_destroy $inst
    }
  }
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ECO_ANTENNA_MARGIN)
  puts "decap: [insert_decap] cells added again"
  global_connect
  check_placement -verbose
  tee -variable route_messages $route_command
  write_db $stage_dir/eco.odb
  incr antenna_rounds
  set antenna_nets [antenna_count]
}

# REPORTS
# Timing after the ECO is the final stage's, on its own extraction
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $route_messages] end]
set report [open $stage_dir/eco.rpt a]
puts $report "slow drivers [llength $slow_drivers], $resized resized, $buffered buffered"
puts $report "SRAM nets buffered at the macro $macro_buffered"
puts $report "macro diodes added $macro_diodes"
puts $report "hold repair $hold_repair"
puts $report "cells new or changed [llength $changed]"
puts $report "nets routed again [dict size $nets]"
puts $report "detailed route violations $violations"
puts $report "register clock pins moved $clock_moved, clock drivers resized $clock_resized"
puts $report "antenna nets after routing $antenna_before, after $antenna_rounds diode rounds $antenna_nets"
close $report
puts [read [open $stage_dir/eco.rpt]]
