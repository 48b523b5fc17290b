source flow/diodes.tcl

# MACRO DIODES after legalization
# Rounds of diodes for the pins that stand unprotected where legalization put their drivers. Every
# placed cell is held, so that only each round's new diodes move. Returns the diodes added.
proc legal_macro_diodes {prefix} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    set count [macro_diodes $prefix]
    if {$count == 0} {
      break
    }
    incr added $count
    detailed_placement
    foreach inst [$block getInsts] {
      if {[string match ${prefix}_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return $added
}
