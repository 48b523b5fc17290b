set stage_dir $::env(STAGE_DIR)

read_db $::env(ECO_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "revision B: no instance $name"
  }
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "revision B: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    error "revision B: [$inst getName]/$name is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets whose pins change
set touched {}
proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# SPARE GATES
# Unused spares have no output net. A function takes the nearest free spare of the masters it
# lists, in order of preference; an inverter may be a two-input NAND or NOR with both inputs joined
set used {}
set excluded [expr {[info exists ::env(REVB_SPARE_EXCLUDE)] ? $::env(REVB_SPARE_EXCLUDE) : {}}]
proc free_spare {masters near} {
  lassign [centre $near] x y
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_\d+_\d+$} [$inst getName]] || [lsearch -exact $::used $inst] >= 0 ||
        [lsearch -exact $::excluded [$inst getName]] >= 0} {
      continue
    }
    set rank [lsearch -exact $masters [[$inst getMaster] getName]]
    if {$rank < 0 || [[pin $inst [spare_output $inst]] getNet] ne "NULL"} {
      continue
    }
    lassign [centre $inst] sx sy
    # a less preferred master counts 50 um further away
    set distance [expr {abs($sx - $x) + abs($sy - $y) + $rank * 50 * $::dbu}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "revision B: no free spare of $masters"
  }
  lappend ::used $best
  return $best
}

proc spare_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
}

# Connects the spare's inputs (pin net ...) and its output, and frees its tie nets
proc use_spare {inst inputs output purpose} {
  $inst setDoNotTouch 0
  foreach {name net} $inputs {
    connect [pin $inst $name] $net
  }
  connect [pin $inst [spare_output $inst]] $output
  lassign [centre $inst] x y
  puts [format "revision B: %-12s %-16s at %8.2f %8.2f um: %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $purpose]
}

set inverters {sg13g2_inv_4 sg13g2_nand2_2 sg13g2_nor2_2}
proc invert {from to near purpose} {
  set inst [free_spare $::inverters $near]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName] $from
    }
  }
  use_spare $inst $inputs $to $purpose
}

# SMP_THRESH RESET 3
# The flops reset to 0. A bit that resets to 1 is stored inverted, with an inverter ahead of D and
# one ahead of its functional loads; scan loads stay on the stored value, so the chain keeps its
# polarity and its hold. Bits 0 and 1 become inverted, bit 2 (inverted in revision A) plain.
foreach bit {0 1 2} {
  set flop [find_inst "u_core.u_regs.smp_thresh\[$bit\]_reg"]

  set data [pin_net $flop D]
  set stored [new_net "revb_smp_thresh_${bit}_d"]
  connect [pin $flop D] $stored
  invert $data $stored $flop "SMP_THRESH\[$bit\] D"

  # functional loads behind the flop's output buffers
  set value [pin_net $flop Q]
  while 1 {
    set loads {}
    foreach iterm [$value getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set next [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$next getMaster] getName]]} break
    set value [pin_net $next X]
  }
  # the driver and the scan load move to a new net, so the functional loads keep their wire
  set stored_q [new_net "revb_smp_thresh_${bit}_q"]
  foreach iterm [$value getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      connect $iterm $stored_q
    }
  }
  invert $stored_q $value $flop "SMP_THRESH\[$bit\] loads"
}

# ID 0xDA1D
# Bit 0 of the global read value, ORed with the decode of offset 0: the NAND that takes it into
# rd_data[0] gets value | (rd_addr[3:0] == 0) from two NORs, an AOI and an inverter. The value is
# the output of synthesis's NAND4 _77009_ over the global registers' bit 0
set value [pin_net [find_inst _77009_] Y]
set merge_pins {}
foreach iterm [$value getITerms] {
  if {[$iterm isInputSignal]} {
    lappend merge_pins $iterm
  }
}
if {[llength $merge_pins] != 1} {
  error "revision B: the global read value of bit 0 has [llength $merge_pins] loads, not one"
}
set merge_pin [lindex $merge_pins 0]
set merge [$merge_pin getInst]
set address {}
foreach bit {0 1 2 3} {
  lappend address [pin_net [find_inst "u_core.u_spi_slave.rd_addr\[$bit\]_reg"] Q]
}
set low [new_net revb_id_offset_low]
set high [new_net revb_id_offset_high]
set value_n [new_net revb_id_value_n]
set value_id [new_net revb_id_value]
connect $merge_pin $value_id
use_spare [free_spare sg13g2_nor2_2 $merge] [list A [lindex $address 0] B [lindex $address 1]] $low "ID offset bits 1:0"
use_spare [free_spare sg13g2_nor2_2 $merge] [list A [lindex $address 2] B [lindex $address 3]] $high "ID offset bits 3:2"
use_spare [free_spare sg13g2_a21oi_2 $merge] [list A1 $low A2 $high B1 $value] $value_n "ID bit 0"
invert $value_n $value_id $merge "ID bit 0"

# TIE NETS
# A tie net left without loads goes, and its tie cell stays in place unconnected
foreach net $touched {
  if {[$net isSpecial] || [string match revb_* [$net getName]]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    puts "revision B: [$net getName] has no load left and is removed"
    set touched [lsearch -all -inline -not -exact $touched $net]
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 0
    }
    odb::dbNet_destroy $net
  }
}

# CHANGED NETS keep their old wires here; flow/revb_wires.py cuts them back to the pins they keep
set names {}
foreach net $touched {
  lappend names [$net getName]
}
set out [open $stage_dir/changed_nets.txt w]
puts $out [join [lsort $names] \n]
close $out
puts "revision B: [llength $used] spare gates used, [llength $names] nets to route"

write_db $stage_dir/edit.odb
write_def $stage_dir/edit.def
