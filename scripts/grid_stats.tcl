read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

proc in_macro {x y} {
  foreach box $::macros {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# SHAPES
# Every supply box on a routing layer goes to the dump, vias as their own boxes
set dump [open $::env(DUMP) w]
puts $dump "core [$core xMin] [$core yMin] [$core xMax] [$core yMax] $dbu"
foreach box $macros {
  puts $dump "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach name {VDD VSS} {
  set vias [dict create]
  set cuts [dict create]
  set strap_area 0.0
  set macro_strap_area 0.0
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        lassign [$wire getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "CUT"} {
            dict incr cuts [$layer getName]
            continue
          }
          puts $dump "$name [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]\
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]"
        }
        dict incr vias [[[$via getBottomLayer] getUpperLayer] getName]
        continue
      }
      set layer [[$wire getTechLayer] getName]
      puts $dump "$name $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
      if {$layer eq "Metal5" && [$wire getWireShapeType] eq "STRIPE"} {
        set area [expr {double([$wire getDX]) * [$wire getDY] / $dbu / $dbu}]
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        if {[in_macro $x $y]} {
          set macro_strap_area [expr {$macro_strap_area + $area}]
        } else {
          set strap_area [expr {$strap_area + $area}]
        }
      }
    }
  }
  puts [format "%s Metal5 straps: logic %.0f um2, over SRAMs %.0f um2" $name $strap_area $macro_strap_area]
  foreach cut [lsort [dict keys $cuts]] {
    puts [format "%s %-8s vias %6d cuts %7d" $name $cut [dict get $vias $cut] [dict get $cuts $cut]]
  }
}
close $dump
