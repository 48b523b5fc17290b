set_thread_count $::env(NUM_CORES)
set stage_dir $::env(STAGE_DIR)

read_db $stage_dir/place.odb
source flow/timing.tcl

set block [ord::get_db_block]
set misses {}

# CONSTRAINTS
# Unclocked registers fail, and so does every unconstrained endpoint but two
# kinds: the output port of a forwarded clock, which is its generated clock's
# source and carries no data, and an endpoint reached only from asynchronous
# inputs, whose set_max_delay bound check_setup does not count.
tee -variable clock_messages [list check_setup -verbose -no_clock]
if {[string trim $clock_messages] ne ""} {
  lappend misses "unclocked registers"
}

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

tee -variable endpoint_messages [list check_setup -verbose -unconstrained_endpoints]
foreach line [split $endpoint_messages "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  if {[lsearch -exact $clock_sources $name] >= 0} {
    puts "unconstrained endpoint $name: forwarded clock"
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    lappend misses "unconstrained endpoint $name"
    continue
  }
  set foreign {}
  foreach start [get_fanin -to $pins -startpoints_only] {
    set start_name [get_full_name $start]
    set known 0
    foreach pattern $::env(ASYNC_INPUTS) {
      if {[string match $pattern $start_name]} {
        set known 1
      }
    }
    if {!$known} {
      lappend foreign $start_name
    }
  }
  if {[llength $foreign] > 0} {
    lappend misses "unconstrained endpoint $name"
  } else {
    puts "unconstrained endpoint $name: bounded asynchronous input"
  }
}
check_setup -verbose -multiple_clock -loops -generated_clocks

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[lsearch {R0 MX} [$inst getOrient]] < 0} {
    lappend misses "$name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend misses "$name is off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    lappend misses "$name is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend misses "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "macros: [llength $macros] checked"

# SUPPLIES
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[lsearch {POWER GROUND} [$iterm getSigType]] >= 0 && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_pins > 0} {
  lappend misses "$open_pins supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $stage_dir/power_grid_$net.rpt} result]} {
    lappend misses "$net fails check_power_grid: $result"
  }
}

foreach miss $misses {
  puts "MISS $miss"
}
if {[llength $misses] > 0} {
  error "[llength $misses] placement checks failed"
}
puts "placement checks passed"
