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
  puts "floorplan check: cannot read its inputs"
  exit 1
}

foreach name {ODB PLAN CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    give_up "$name is not set or not readable"
  }
}

# SETTINGS
# Every line is a comment, a blank or an assignment; anything else stops the check
array set setting {}
set text [read [open $::env(CONFIG)]]
regsub -all {\\\n} $text " " text
set number 0
foreach line [split $text "\n"] {
  incr number
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {![regexp {^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?:\?=|:=|=)\s*(.*?)\s*$} $line -> key value]} {
    give_up "$::env(CONFIG) line $number is not an assignment: $line"
  }
  set setting($key) $value
}

proc expand {value} {
  global setting
  while {[regexp {\$\(([A-Za-z_][A-Za-z0-9_]*)\)} $value whole key]} {
    if {[info exists setting($key)]} {
      set replacement $setting($key)
    } elseif {[info exists ::env($key)]} {
      set replacement $::env($key)
    } else {
      give_up "setting $key is not defined"
    }
    set value [string map [list $whole $replacement] $value]
  }
  return $value
}

proc setting {key} {
  global setting
  if {![info exists setting($key)]} {
    give_up "setting $key is missing from $::env(CONFIG)"
  }
  return [expand $setting($key)]
}

array set plan {}
set number 0
foreach line [split [read [open $::env(PLAN)]] "\n"] {
  incr number
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\w+)\s+(\S+)$} $line -> key value]} {
    give_up "$::env(PLAN) line $number cannot be read: $line"
  }
  set plan($key) $value
}
foreach key {std_area_um2 macro_area_um2 growth core_side_um} {
  if {![info exists plan($key)] || ![string is double -strict $plan($key)]} {
    give_up "$::env(PLAN) has no number for $key"
  }
}

# DATABASE
if {[file extension $::env(ODB)] eq ".def"} {
  foreach key {TECH_LEF SC_LEF IO_LEF SRAM_LEFS BONDPAD_LEF} {
    foreach lef [setting $key] {
      if {![file readable $lef]} {
        give_up "LEF $lef is not readable"
      }
      read_lef $lef
    }
  }
  if {[catch {read_def $::env(ODB)} message]} {
    give_up "$::env(ODB): $message"
  }
} elseif {[catch {read_db $::env(ODB)} message]} {
  give_up "$::env(ODB): $message"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$::env(ODB) holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# DIE
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
if {$die_width != $die_height || $core_width != $core_height} {
  report FAIL die "die [um $die_width] x [um $die_height] um, core [um $core_width] x [um $core_height] um, not square"
} elseif {abs([um $core_width] - $plan(core_side_um)) > 0.01} {
  report FAIL die "core side [um $core_width] um, the plan says $plan(core_side_um) um"
} else {
  report PASS die "square, die [um $die_width] um, core [um $core_width] um"
}

# UTILIZATION
# The core side moves in steps of 30.24 um, which shifts the planned value by at most 0.7 points
# at a side of 2.3 mm; one point is allowed
set target [setting CORE_UTILIZATION]
set tolerance 1.0
set core_area [expr {double($core_width) * $core_height / $dbu / $dbu}]
set planned [expr {100.0 * ($plan(macro_area_um2) + $plan(std_area_um2) * $plan(growth)) / $core_area}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK" || ([$master isCore] && ![regexp {^sg13g2_(fill|decap)} [$master getName]])} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set actual [expr {100.0 * $cell_area / $core_area}]
set summary "planned [format %.1f $planned]%, now [format %.1f $actual]% (macros and cells without fill or decap), target $target +- $tolerance"
# After routing the tree and repair are in, so the figure itself must meet the target, and the
# outline that the target gives from this area is reported
set final [expr {[info exists ::env(STAGE)] && $::env(STAGE) eq "final"}]
if {$final} {
  set side [expr {sqrt($cell_area / ($target / 100.0))}]
  append summary ", [format %.1f $target]% gives a core of [format %.1f $side] um on a side"
}
if {abs($planned - $target) > $tolerance} {
  report FAIL utilization $summary
} elseif {$final && abs($actual - $target) > $tolerance} {
  report FAIL utilization "$summary, off the target after routing"
} elseif {!$final && $actual > $target + $tolerance} {
  report FAIL utilization "$summary, over the target before the clock tree"
} else {
  report PASS utilization $summary
}

# PADS
# Sides and supplies as in the interface note, section Pads and ports
set expected_signals {
  west  {^(clk_smp|smp_rst_n|smp_[iq]\[[01]\])$}
  south {^(clk_core|rst_n|clk_spi|spi_csn|spi_mosi|spi_miso)$}
  east  {^(clk_rpt|rpt_valid|rpt_data\[([0-9]|1[0-5])\])$}
  north {^(test_mode|scan_en|scan_(in|out)\[[0-7]\])$}
}
set expected_count {west 12 south 12 east 24 north 24}
set expected_supplies {
  west  {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
  south {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
  east  {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 2 sg13g2_IOPadIOVss 2}
  north {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 2 sg13g2_IOPadIOVss 2}
}

set pad_misses {}
set pads {}
set corners 0
set bondpads 0
foreach side {west south east north} {
  set side_pads($side) {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_Corner"} {
    incr corners
  }
  if {[string match bondpad_* $master]} {
    incr bondpads
  }
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  lappend pads $inst
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
  set distances [list [list west $x] [list south $y] [list east [expr {$die_width - $x}]] [list north [expr {$die_height - $y}]]]
  set side [lindex [lsort -integer -index 1 $distances] 0 0]
  lappend side_pads($side) $inst
  set inst_side([$inst getName]) $side
}
if {[llength $pads] != 72} {
  lappend pad_misses "[llength $pads] pads, 72 wanted"
}
if {$corners != 4} {
  lappend pad_misses "$corners corner cells"
}
if {$bondpads != [llength $pads]} {
  lappend pad_misses "$bondpads bond pads for [llength $pads] pads"
}
foreach {side count} $expected_count {
  if {[llength $side_pads($side)] != $count} {
    lappend pad_misses "$side has [llength $side_pads($side)] pads, $count wanted"
  }
  foreach {master wanted} [dict get $expected_supplies $side] {
    set found 0
    foreach inst $side_pads($side) {
      if {[[$inst getMaster] getName] eq $master} {
        incr found
      }
    }
    if {$found != $wanted} {
      lappend pad_misses "$side has $found $master, $wanted wanted"
    }
  }
}
foreach inst $pads {
  set iterm [$inst findITerm pad]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set ports [[$iterm getNet] getBTerms]
  if {[llength $ports] == 0} {
    lappend pad_misses "[$inst getName] reaches no port"
    continue
  }
  set port [string map {\\ ""} [[lindex $ports 0] getName]]
  set side $inst_side([$inst getName])
  if {![regexp [dict get $expected_signals $side] $port]} {
    lappend pad_misses "$port is on the $side side"
  }
}

# A supply pad never abuts another pad; an I/O filler stands between them
foreach side {west south east north} {
  set axis [expr {$side eq "west" || $side eq "east" ? "y" : "x"}]
  set spans {}
  foreach inst $side_pads($side) {
    set box [$inst getBBox]
    if {$axis eq "x"} {
      lappend spans [list [$box xMin] [$box xMax] $inst]
    } else {
      lappend spans [list [$box yMin] [$box yMax] $inst]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  for {set index 1} {$index < [llength $spans]} {incr index} {
    lassign [lindex $spans [expr {$index - 1}]] - previous_end previous
    lassign [lindex $spans $index] start - current
    set supply [expr {[[$previous getMaster] getType] eq "PAD_POWER" || [[$current getMaster] getType] eq "PAD_POWER"}]
    if {$start < $previous_end} {
      lappend pad_misses "[$previous getName] overlaps [$current getName]"
    } elseif {$start == $previous_end && $supply} {
      lappend pad_misses "[$previous getName] abuts [$current getName]"
    }
  }
}
if {[llength $pad_misses] > 0} {
  report FAIL pads [join $pad_misses "; "]
} else {
  report PASS pads "72 pads, west 12, south 12, east 24, north 24, supplies and signals on their sides"
}

# MACROS
set macro_misses {}
set macros {}
set halo [expr {round([setting MACRO_HALO] * $dbu)}]
set min_gap [expr {round([setting MACRO_MIN_GAP] * $dbu)}]
set grid [[ord::get_db_tech] getManufacturingGrid]
set rows [$block getRows]
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 14} {
  lappend macro_misses "[llength $macros] SRAMs, 14 wanted"
}

# Rows that reach into a band of the given box
proc rows_in {x0 y0 x1 y1} {
  global rows
  set found 0
  foreach row $rows {
    set box [$row getBBox]
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      incr found
    }
  }
  return $found
}

foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[lsearch {R0 MX} $orient] < 0} {
    lappend macro_misses "$name in $orient"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_misses "$name outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend macro_misses "$name off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_misses "$name overlaps [string map {\\ ""} [$other getName]]"
    }
    set gap [expr {[$other_box xMin] - [$box xMax]}]
    if {$gap > 0 && $gap < $min_gap && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_misses "$name stands [um $gap] um beside [string map {\\ ""} [$other getName]]"
    }
  }

  # The pins (bottom edge in R0, top in MX) face rows beyond the keep-out
  set depth [expr {$halo + 10 * $dbu}]
  if {$orient eq "R0"} {
    set y0 [expr {[$box yMin] - $depth}]
    set y1 [expr {[$box yMin] - $halo}]
  } else {
    set y0 [expr {[$box yMax] + $halo}]
    set y1 [expr {[$box yMax] + $depth}]
  }
  if {$y0 < [$core yMin] || $y1 > [$core yMax] || [rows_in [$box xMin] $y0 [$box xMax] $y1] == 0} {
    lappend macro_misses "$name has its pins toward no logic"
  }
}
if {[llength $macro_misses] > 0} {
  report FAIL macros [join $macro_misses "; "]
} else {
  report PASS macros "[llength $macros] SRAMs in R0 or MX, inside the core, apart, pins toward the logic"
}

# KEEP-OUTS
set keepout_misses {}
if {[info exists plan(macro_halo_um)] && $plan(macro_halo_um) != [setting MACRO_HALO]} {
  lappend keepout_misses "plan halo $plan(macro_halo_um) um, settings [setting MACRO_HALO] um"
}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [rows_in [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
    [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
  if {$inside > 0} {
    lappend keepout_misses "[string map {\\ ""} [$inst getName]] has $inside rows within [setting MACRO_HALO] um"
  }
}
if {[llength $macros] == 0} {
  lappend keepout_misses "no SRAMs to keep out"
}
if {[llength $keepout_misses] > 0} {
  report FAIL keepouts [join $keepout_misses "; "]
} else {
  report PASS keepouts "no row within [setting MACRO_HALO] um of an SRAM"
}

# LAYERS
set layer_misses {}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
if {[lsearch $signal_layers [setting MIN_ROUTING_LAYER]] < 0} {
  lappend layer_misses "lowest signal layer [setting MIN_ROUTING_LAYER]"
}
if {[setting MAX_ROUTING_LAYER] ne "Metal5"} {
  lappend layer_misses "highest signal layer [setting MAX_ROUTING_LAYER], Metal5 wanted"
}
if {[setting TOP_SUPPLY_LAYER] ne "TopMetal2"} {
  lappend layer_misses "highest supply layer [setting TOP_SUPPLY_LAYER], TopMetal2 wanted"
}
if {[llength $layer_misses] > 0} {
  report FAIL layers [join [lrange $layer_misses 0 9] "; "]
} else {
  report PASS layers "signals on [setting MIN_ROUTING_LAYER] to Metal5, supplies up to TopMetal2"
}

# SCAN
set scan_misses {}
set enable_net "NULL"
set enable_pad [$block findInst [setting SCAN_ENABLE_PAD]]
if {$enable_pad ne "NULL"} {
  set enable_net [[$enable_pad findITerm p2c] getNet]
}
if {$enable_net eq "NULL"} {
  lappend scan_misses "no scan enable net from [setting SCAN_ENABLE_PAD]"
}

# The enable reaches the flops through repair's buffer tree
array set enable_nets {}
set pending {}
if {$enable_net ne "NULL"} {
  set pending [list $enable_net]
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set enable_nets([$net getName]) 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && ![info exists enable_nets([$output getName])]} {
        lappend pending $output
      }
    }
  }
}

proc on_enable {inst} {
  global enable_nets
  set net [[$inst findITerm SCE] getNet]
  return [expr {$net ne "NULL" && [info exists enable_nets([$net getName])]}]
}
set scan_flops 0
set plain_flops 0
set loose_enables 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[regexp {^sg13g2_sdf} $master]} {
    incr scan_flops
    if {![on_enable $inst]} {
      incr loose_enables
    }
  } elseif {[regexp {^sg13g2_df} $master]} {
    incr plain_flops
  } elseif {[regexp {^sg13g2_slgcp} $master]} {
    if {![on_enable $inst]} {
      incr loose_enables
    }
  }
}

# Each chain is walked from its output pad back to its input pad, over the buffers and inverters
# that repair put on its nets
proc driver_through_buffers {net} {
  for {set step 0} {$step < 1000 && $net ne "NULL"} {incr step} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return "NULL"
}

proc scan_pad_pin {name pin} {
  global block
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    return "NULL"
  }
  return [$inst findITerm $pin]
}

set chain_count [setting SCAN_CHAINS]
set chains 0
set chain_misses {}
set lengths {}
array set on_chain {}
for {set index 0} {$index < $chain_count} {incr index} {
  set output [scan_pad_pin "g_scan\[$index\].pad_scan_out" c2p]
  set input [scan_pad_pin "g_scan\[$index\].pad_scan_in" p2c]
  if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL"} {
    lappend chain_misses "chain $index has no scan pads"
    continue
  }
  set driver [driver_through_buffers [$output getNet]]
  set length 0
  set last ""
  while {$driver ne "NULL" && [regexp {^sg13g2_sdf} [[[$driver getInst] getMaster] getName]]} {
    set flop [$driver getInst]
    if {[info exists on_chain([$flop getName])]} {
      break
    }
    set on_chain([$flop getName]) $index
    if {$last eq ""} {
      set last [string map {\\ ""} [$flop getName]]
    }
    incr length
    set driver [driver_through_buffers [[$flop findITerm SCD] getNet]]
  }
  if {$length == 0} {
    lappend chain_misses "scan_out\[$index\] is not driven by a scan flop"
  } elseif {$driver eq "NULL" || [$driver getInst] ne [$input getInst]} {
    lappend chain_misses "chain $index breaks $length flops from scan_out\[$index\]"
  } elseif {[string match *stage1_reg $last]} {
    lappend chain_misses "chain $index ends on the synchronizer stage $last"
  } else {
    incr chains
    lappend lengths $length
  }
}
set unchained [expr {$scan_flops - [array size on_chain]}]
if {$plain_flops > 0} {
  lappend scan_misses "$plain_flops flops without scan"
}
if {$scan_flops == 0} {
  lappend scan_misses "no scan flops"
}
if {$loose_enables > 0} {
  lappend scan_misses "$loose_enables scan flops or clock gates with the test enable off the scan enable"
}
if {$chains != $chain_count} {
  lappend scan_misses "$chains of $chain_count chains from scan_in to scan_out"
}
set scan_misses [concat $scan_misses [lrange $chain_misses 0 3]]
if {$unchained > 0} {
  lappend scan_misses "$unchained scan flops on no chain"
}
if {[llength $scan_misses] > 0} {
  report FAIL scan [join $scan_misses "; "]
} else {
  report PASS scan "$scan_flops scan flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to\
    [tcl::mathfunc::max {*}$lengths]"
}

# SPARES
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName]] && [$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend groups [regexp -inline {\d+} [$inst getName]] \
      [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set reach [expr {[setting SPARE_MAX_DISTANCE] * $dbu}]
set centres {}
dict for {group points} $groups {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  lappend centres [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
# Every 20 um along every tenth row
set farthest 0
set row_index 0
foreach row $rows {
  if {[incr row_index] % 10 != 0} {
    continue
  }
  set box [$row getBBox]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {20 * $dbu}]} {
    set nearest ""
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], [$box yMin] - [lindex $centre 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq "" || $nearest > $farthest} {
      set farthest [expr {$nearest eq "" ? 1e12 : $nearest}]
    }
  }
}
if {[dict size $groups] == 0} {
  report FAIL spares "no spare groups placed"
} elseif {$farthest > $reach} {
  report FAIL spares "[dict size $groups] groups, a site lies [um [expr {round($farthest)}]] um from the nearest"
} else {
  report PASS spares "[dict size $groups] groups, every site within [um [expr {round($farthest)}]] um of one"
}

if {$failures > 0} {
  puts "floorplan check: $failures items missed"
  exit 1
}
puts "floorplan check: passed"
