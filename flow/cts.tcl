set_thread_count $::env(NUM_CORES)
set stage_dir $::env(STAGE_DIR)

read_db $::env(BUILD_DIR)/place/place.odb
source flow/backend.tcl

set block [ord::get_db_block]
file delete -force $stage_dir/timing.rpt

# CLOCK TREES
# Without -dont_use_dummy_load the builder stops on its dummy loads (CTS-0118, no physical master)
set tree_options {}
# Without obstruction awareness the builder leaves branch points over macros to the legalizer after
# it; on pass 3's placement that brought no leaf nearer its registers
if {!$::env(CTS_OBSTRUCTION_AWARE)} {
  lappend tree_options -no_obstruction_aware
}
if {$::env(CTS_MACRO_CLUSTER_SIZE) ne ""} {
  lappend tree_options -macro_clustering_size $::env(CTS_MACRO_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_MACRO_CLUSTER_DIAMETER)
}
repair_clock_inverters
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets -dont_use_dummy_load {*}$tree_options
report_cts

# SRAM CLOCK BUFFERS
# The builder centres a macro's own tree buffers on its sink box, which can fall beyond the SRAM:
# the clock wire then runs round the macro. The second pass read one SRAM clock 1.8 ns later at
# global route than after the tree, and hold at its data pins -1.4 ns. A buffer that drives only
# one SRAM's clock pins moves beside them, on the logic side; one that drives only moved buffers
# moves beside its own driver.
proc macro_side_point {iterm} {
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set gap [expr {round(($::env(MACRO_HALO) + 2) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]} {
    return [list $x [expr {[$macro yMin] - $gap}]]
  }
  return [list $x [expr {[$macro yMax] + $gap}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pull_macro_clock_buffers {} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match *_CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set own 1
      foreach sink [$net getITerms] {
        if {$sink ne $driver && [$sink getInst] ne $inst} {
          set own 0
        }
      }
      set buffer [$driver getInst]
      if {$own && [lsearch -exact $moved [$buffer getName]] < 0} {
        lassign [macro_side_point $iterm] x y
        $buffer setLocation $x $y
        lappend moved [$buffer getName]
      }
    }
  }
  set leaves [llength $moved]
  set changed 1
  while {$changed} {
    set changed 0
    foreach name $moved {
      set input [[$block findInst $name] findITerm A]
      set driver [net_driver [$input getNet]]
      if {$driver eq "NULL"} {
        continue
      }
      set buffer [$driver getInst]
      if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || \
        [lsearch -exact $moved [$buffer getName]] >= 0} {
        continue
      }
      set own 1
      foreach sink [[$driver getNet] getITerms] {
        if {$sink ne $driver && [lsearch -exact $moved [[$sink getInst] getName]] < 0} {
          set own 0
        }
      }
      set source [net_driver [[$buffer findITerm A] getNet]]
      if {$own && $source ne "NULL" && ![[[$source getInst] getMaster] isBlock] && \
        ![[[$source getInst] getMaster] isPad]} {
        $buffer setLocation {*}[[$source getInst] getLocation]
        lappend moved [$buffer getName]
        set changed 1
      }
    }
  }
  puts "SRAM clock buffers moved: $leaves beside their pins, [expr {[llength $moved] - $leaves}] beside their drivers"
}
pull_macro_clock_buffers

# REPORT LAUNCH CLOCK
# The builder drives the report registers' clock mux from two places: its test input (A1) from the
# root, and its func input through the inverter from a leaf, with a long wire on the inverter. Shift
# then clocks the registers about 0.5 ns ahead of the rest, and the hold cells that their scan hop
# out gets cost that hop its half period in func (-0.87 ns at global route). The test input moves to
# the inverter's own leaf, and the inverter gets the strength for its wire.
set launch_mux [$block findInst u_core.u_rpt_port.u_launch_mux.u_cell]
set launch_inverter [[net_driver [[$launch_mux findITerm A0] getNet]] getInst]
if {![string match sg13g2_inv_* [[$launch_inverter getMaster] getName]]} {
  error "report launch clock: [$launch_inverter getName] drives the mux's func input, not an inverter"
}
set launch_leaf [[$launch_inverter findITerm A] getNet]
[$launch_mux findITerm A1] disconnect
[$launch_mux findITerm A1] connect $launch_leaf
$launch_inverter swapMaster [[ord::get_db] findMaster sg13g2_inv_4]
puts "report launch clock: mux test input on [$launch_leaf getName], [$launch_inverter getName] as sg13g2_inv_4"

# CLOCK LEAVES
# Trees of fewer than 200 registers (every gated tree here) are built without sink clustering, and
# the builder places each of their buffers one segment of its level from the parent, the segment
# sized for the sink box. In a channel 35 um tall every other level is one wire unit long, so the
# sixteen leaves of a channel gate sat within 19 um of their four parents while each drove registers
# spread over 366 um of channel. Those registers are split again here by halving the longer side, a
# share wider than CTS_LEAF_SPAN gets a leaf of its own on the same parent while the parent has room,
# and each leaf moves onto its share.
proc is_clock_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK" && \
    [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]}]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point end-1]
    lappend ys [lindex $point end]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [pin_point $iterm]
  }
  return $points
}

# The net below the topmost buffer of a leaf's chain names its tree, so the builder's register and
# macro trees under one clock stay apart
proc tree_key {buffer} {
  set inst $buffer
  for {set depth 0} {$depth < 64} {incr depth} {
    set key [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      break
    }
    set driver [net_driver $input]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
  }
  return [$key getName]
}

proc split_leaves {sinks leaves} {
  if {[llength $leaves] == 1} {
    return [list [list [lindex $leaves 0] $sinks]]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set leaves [lsort -integer -index $axis $leaves]
  set lower [expr {[llength $leaves] / 2}]
  set cut [expr {round(double([llength $sinks]) * $lower / [llength $leaves])}]
  return [concat [split_leaves [lrange $sinks 0 $cut-1] [lrange $leaves 0 $lower-1]] \
    [split_leaves [lrange $sinks $cut end] [lrange $leaves $lower end]]]
}

proc refine_clock_leaves {} {
  set block [ord::get_db_block]
  set size $::env(CTS_CLUSTER_SIZE)
  set leaf_span [expr {round($::env(CTS_LEAF_SPAN) * [$block getDbUnitsPerMicron])}]
  set trees {}
  foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      continue
    }
    set sinks {}
    set others 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      if {[is_clock_sink $iterm]} {
        lappend sinks $iterm
      } else {
        incr others
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set kind [expr {$others == 0 ? "leaves" : "branches"}]
    dict lappend trees [tree_key [$driver getInst]] [list $kind $net $sinks]
  }

  set moved 0
  set placed 0
  set added 0
  dict for {key nets} $trees {
    set leaves {}
    set sinks {}
    set stray {}
    foreach entry $nets {
      lassign $entry kind net iterms
      if {$kind eq "leaves"} {
        lassign [[[net_driver $net] getInst] getLocation] x y
        lappend leaves [list $net $x $y]
        foreach iterm $iterms {
          lappend sinks [list $iterm {*}[pin_point $iterm]]
        }
      } else {
        lappend stray {*}$iterms
      }
    }
    if {[llength $leaves] == 0} {
      continue
    }

    # Split again where the builder did not cluster (the same bound as its own)
    if {[llength $sinks] < 200 && [llength $stray] == 0 && [llength $sinks] <= $size * [llength $leaves]} {
      set pending [split_leaves $sinks $leaves]
      set shares {}
      while {[llength $pending] > 0} {
        set share [lindex $pending end]
        set pending [lreplace $pending end end]
        lassign $share leaf members
        set driver [[net_driver [lindex $leaf 0]] getInst]
        set parent [[$driver findITerm A] getNet]
        if {[llength $members] > 1 && [span $members] > $leaf_span && [llength [$parent getITerms]] <= $size} {
          incr added
          set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_share_$added"]
          $buffer setPlacementStatus PLACED
          set net [odb::dbNet_create $block "clknet_share_$added"]
          $net setSigType CLOCK
          [$buffer findITerm A] connect $parent
          [$buffer findITerm X] connect $net
          lappend pending {*}[split_leaves $members [list $leaf [list $net {*}[lrange $leaf 1 2]]]]
          continue
        }
        lappend shares $share
      }

      foreach share $shares {
        lassign $share leaf members
        set net [lindex $leaf 0]
        set cx 0.0
        set cy 0.0
        foreach member $members {
          set cx [expr {$cx + [lindex $member 1] / double([llength $members])}]
          set cy [expr {$cy + [lindex $member 2] / double([llength $members])}]
        }
        # The buffer takes the spot of the register nearest the centre, inside that register's fence
        set best ""
        foreach member $members {
          set distance [expr {abs([lindex $member 1] - $cx) + abs([lindex $member 2] - $cy)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [lindex $member 0]]
          }
        }
        [[net_driver $net] getInst] setLocation {*}[[[lindex $best 1] getInst] getLocation]
        foreach member $members {
          set iterm [lindex $member 0]
          if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
          }
        }
        incr placed
      }
      continue
    }

    # A register that the clustering left on a branch net sees all of that net's wire; it moves to
    # the leaf with room whose net stays shortest with it, if that is shorter than the branch net
    foreach iterm $stray {
      set point [pin_point $iterm]
      set branch [span [net_points [$iterm getNet]]]
      set best ""
      foreach leaf $leaves {
        set net [lindex $leaf 0]
        lassign [pin_point [net_driver $net]] x y
        if {[llength [$net getITerms]] > $size || abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) > $branch} {
          continue
        }
        set length [span [concat [net_points $net] [list $point]]]
        if {$best eq "" || $length < [lindex $best 0]} {
          set best [list $length $net]
        }
      }
      if {$best ne "" && [lindex $best 0] < $branch} {
        $iterm disconnect
        $iterm connect [lindex $best 1]
        incr moved
      }
    }
  }
  puts "clock leaves: $placed leaves placed on their registers ($added of them new),\
    $moved registers moved off branch nets"
}
if {$::env(CTS_REFINE_LEAVES)} {
  refine_clock_leaves
}

# FANOUT
lassign [split_clock_fanout clkbuf_fanout clknet_fanout] fanout_split fanout_added
puts "clock fanout: $fanout_split drivers over the fanout limit split, $fanout_added buffers added"

# The SDC takes its port budgets from the built tree, so it is read again
set ::clock_tree_built 1
read_constraints

# The reach is widened as in placement: clock buffers of the island gates can
# land over the SRAM rows, far from any row inside their fence
adopt_fenced_cells
detailed_placement -max_displacement {1000 600}
estimate_parasitics -placement
report_corners $stage_dir/timing.rpt "tree    "

# REPAIR
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

adopt_fenced_cells
detailed_placement -max_displacement {1000 600}
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_corners $stage_dir/timing.rpt "repaired "
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# Register arrivals of each clock, and the SRAM clock pins against them, by the sign-off
# command's own helper
source /opt/signoff/sdc.tcl
set report [open $stage_dir/clocks.rpt w]
foreach clock {clk_core clk_smp clk_spi} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {corner mean} $means {
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $corner]
    }
    puts $report [format "%s %s: %d registers, arrival mean %.3f ns, from %.3f to %.3f ns" $clock \
      $corner [llength $times] [expr {$mean * 1e9}] \
      [expr {[tcl::mathfunc::min {*}$times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]
  }
}

# Latest registers at the slow corner
set arrivals {}
lassign [::clock_arrival::measure clk_core] name pins means
dict for {pin corners} $pins {
  lappend arrivals [list [dict get $corners slow] [get_full_name $pin]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $arrivals] 0 19] {
  puts $report [format "late %.3f %s" [expr {[lindex $entry 0] * 1e9}] [lindex $entry 1]]
}
foreach pin [get_pins */A_CLK] {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict exists $arrival clk_core]} {
    set line [get_full_name $pin]
    dict for {corner time} [dict get $arrival clk_core] {
      append line [format " %s %.3f" $corner [expr {$time * 1e9}]]
    }
    puts $report $line
  }
}
close $report
puts [read [open $stage_dir/clocks.rpt]]

write_db $stage_dir/cts.odb
