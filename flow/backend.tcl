# CORNERS
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# CONSTRAINTS
proc read_constraints {} {
  foreach sdc $::env(SDC_FILES) {
    tee -variable sdc_messages -quiet [list read_sdc $sdc]
    puts -nonewline $sdc_messages
    if {[regexp {\[WARNING (STA-\d+)\]} $sdc_messages -> code]} {
      error "$sdc: $code, a constraint matches nothing or is not understood"
    }
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }

  # With both corners loaded, the forwarded clock's latency mixes them (a fast strobe against slow
  # data) and the report outputs show misses of up to 1.8 ns that neither corner has alone. They are
  # left out of repair here and timed one corner at a time in the views stage.
  set_false_path -to [get_ports {rpt_data[*] rpt_valid}]
}
read_constraints

set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# Per-layer resistance and capacitance correlated with extraction, read in place from the reference
# flow's platform. The technology LEF's values give about half the extracted capacitance: the first
# full pass met setup at global route and missed it by 4.2 ns after extraction.
source $::env(PLATFORM_RC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Worst and total negative slack at each corner, to the log and a file
proc report_corners {file {label ""}} {
  set report [open $file a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    set line [format "%s%-5s setup wns %.3f tns %.3f  hold wns %.3f tns %.3f" $label $corner \
      [expr {min(0.0, $setup)}] $tns [expr {min(0.0, $hold)}] $hold_tns]
    puts $line
    puts $report $line
    set line [format "%s%-5s setup worst slack %.3f  hold worst slack %.3f" $label $corner $setup $hold]
    puts $line
    puts $report $line
  }
  close $report
}

# Clock and repair buffers belong to no group, and the detailed placer pushes a cell out of a fence
# it is not a member of. Each such cell joins the fence it stands in.
proc adopt_fenced_cells {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [$block getRegions] {
      foreach fence [$region getBoundaries] {
        if {$x > [$fence xMin] && $x < [$fence xMax] && $y > [$fence yMin] && $y < [$fence yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
          break
        }
      }
    }
  }
}

# CLOCK FANOUT
# A clock buffer driving more than the Liberty fanout limit of 8 gets a level of its own buffers,
# one to each group of at most 8 loads split by position, so every load keeps the same depth.
# Diodes count as capacitance, not fanout, and stay on the net. On the Metal5 grid's full pass the
# tree builder put no buffer on the three upper levels of the clk_spi tree (103 sinks in 300 by
# 170 um), and its root drove the sixteen level-four buffers. Returns the drivers split, the buffers
# added and the nets changed.
proc split_load_groups {loads count} {
  if {$count == 1} {
    return [list $loads]
  }
  set xs [lsort -integer [lmap load $loads {lindex [[$load getInst] getLocation] 0}]]
  set ys [lsort -integer [lmap load $loads {lindex [[$load getInst] getLocation] 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set loads [lsort -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $loads]
  set lower [expr {$count / 2}]
  set cut [expr {round(double([llength $loads]) * $lower / $count)}]
  concat [split_load_groups [lrange $loads 0 $cut-1] $lower] \
    [split_load_groups [lrange $loads $cut end] [expr {$count - $lower}]]
}

proc split_clock_fanout {buffer_prefix net_prefix} {
  set block [ord::get_db_block]
  set limit 8
  set split 0
  set added 0
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [$master getName] ne $::env(DIODE_CELL)} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]] || \
      [llength $loads] <= $limit} {
      continue
    }
    set count [expr {([llength $loads] + $limit - 1) / $limit}]
    if {$count > $limit} {
      error "clock net [$net getName]: [llength $loads] loads need more than one level"
    }
    foreach group [split_load_groups $loads $count] {
      incr added
      while {[$block findInst "${buffer_prefix}_$added"] ne "NULL"} {
        incr added
      }
      set buffer [odb::dbInst_create $block [$driver getMaster] "${buffer_prefix}_$added"]
      set out [odb::dbNet_create $block "${net_prefix}_$added"]
      $out setSigType CLOCK
      set cx 0
      set cy 0
      foreach load $group {
        lassign [[$load getInst] getLocation] x y
        incr cx $x
        incr cy $y
        $load disconnect
        $load connect $out
      }
      $buffer setLocation [expr {$cx / [llength $group]}] [expr {$cy / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out
      lappend changed $out
    }
    lappend changed $net
    incr split
  }
  list $split [expr {[llength $changed] - $split}] $changed
}

# INCREMENTAL ROUTE
# One that ends congested writes its report and the database before the stage stops, so that the
# overflow can be read
proc end_incremental_route {report database} {
  tee -variable messages [list global_route -end_incremental -allow_congestion \
    -congestion_report_file [file normalize $report]]
  if {[regexp {GRT-0115} $messages]} {
    write_db $database
    error "incremental global route ends congested: [file tail $report], [file tail $database]"
  }
}

# FULL ROUTE
# With its congestion report and table in the stage report; an overflow writes the database and
# stops the stage
proc route_globally {label} {
  set stage_dir $::stage_dir
  tee -variable messages [list global_route -allow_congestion -verbose \
    -congestion_report_file [file normalize $stage_dir/congestion_$label.rpt]]
  if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $messages -> horizontal vertical overflow]} {
    error "no congestion summary in the $label global route"
  }
  set iterations [regexp -all {GRT-0102} $messages]
  set report [open $stage_dir/[file tail $stage_dir].rpt a]
  puts $report "$label global route overflow $overflow (horizontal $horizontal, vertical $vertical),\
    $iterations extra iterations"
  if {[regexp {\nLayer\s+Resource.*?\nTotal[^\n]*} $messages table]} {
    puts $report [string trim $table]
  }
  close $report
  if {$overflow > 0} {
    write_db $stage_dir/groute_${label}_overflow.odb
    error "$label global route leaves an overflow of $overflow"
  }
}
