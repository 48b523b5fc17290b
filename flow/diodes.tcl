# MACRO DIODES
# The SRAMs' abstracts give their inputs' own wire (up to 41% of the ratio) as partial metal, which
# check_antennas leaves out, and the pads' give no antenna values at all, so nets across a macro's
# edge can break the rule in the GDS while the check passes. Every signal input of an SRAM or pad,
# and every gate that one drives, gets a diode beside it unless a diffusion already stands beside it
# on its net: a diode, or a driver such as a tie cell or a buffer placed at the pin.
# Returns the diodes added; the caller legalizes them.
proc macro_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isPad]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} ||
          [llength [$net getBTerms]] > 0} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_master [[$load getInst] getMaster]
          if {[$load isInputSignal] && [$load_master isCore] && [$load_master getName] ne $::env(DIODE_CELL)} {
            lappend pins $load
          }
        }
      }
    }
  }
  return $pins
}

# Distance in um from a pin to the nearest edge of a box
proc pin_distance {iterm box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [pin_point $iterm] x y
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  expr {double($dx + $dy) / $dbu}
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A macro's or pad's pin lies away from the rows, so its reach counts from the nearest row. A driver
# counts only within DRIVER_REACH, since one further off may join the net on a higher metal
proc protected {iterm} {
  set gap 0
  if {![[[$iterm getInst] getMaster] isCore]} {
    set gap ""
    foreach row [[ord::get_db_block] getRows] {
      set distance [pin_distance $iterm [$row getBBox]]
      if {$gap eq "" || $distance < $gap} {
        set gap $distance
      }
    }
  }
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    set master [$inst getMaster]
    if {![$master isCore] || $inst eq [$iterm getInst]} {
      continue
    }
    if {[$master getName] eq $::env(DIODE_CELL)} {
      set reach $::env(DIODE_REACH)
    } elseif {[$other isOutputSignal]} {
      set reach $::env(DRIVER_REACH)
    } else {
      continue
    }
    if {[pin_distance $iterm [$inst getBBox]] <= $gap + $reach} {
      return 1
    }
  }
  return 0
}

# A diode for an SRAM pin starts just outside the macro's halo on the pin's side, one for a pad pin
# at the nearest point of the core, one for a gate at the gate; detailed placement takes it to the
# nearest free site
proc macro_diodes {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(DIODE_CELL)]
  set step [expr {round(($::env(MACRO_HALO) + 1) * $dbu)}]
  set added 0
  set index 0
  foreach iterm [macro_pins] {
    if {[protected $iterm]} {
      continue
    }
    lassign [pin_point $iterm] x y
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} {
      set core [$block getCoreArea]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    } elseif {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] -> x y
    }
    while {[$block findInst "${prefix}_$index"] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master "${prefix}_$index"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr added
  }
  return $added
}
