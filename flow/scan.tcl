set_thread_count $::env(NUM_CORES)
set stage_dir $::env(STAGE_DIR)

read_db $::env(BUILD_DIR)/floorplan/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# The pad's core side is the scan enable
set enable_pad [$block findInst $::env(SCAN_ENABLE_PAD)]
if {$enable_pad eq "NULL"} {
  error "no scan enable pad $::env(SCAN_ENABLE_PAD)"
}
set scan_enable [[$enable_pad findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
  error "the scan enable pad drives no net"
}

array set scan_master {}
foreach pair $::env(SCAN_CELLS) {
  lassign [split $pair :] plain scan
  set scan_master($plain) [$db findMaster $scan]
  if {$scan_master($plain) eq "NULL"} {
    error "no scan cell $scan"
  }
}

# FLOP REPLACEMENT
# Each flop becomes its scan twin under the same name; scan_replace is avoided, as it crashes on this kit
set replaced 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![info exists scan_master($plain)]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block $scan_master($plain) $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable

  # Until the chains are stitched, each flop shifts into itself, so no scan input is left open
  set output [[$twin findITerm Q] getNet]
  if {$output ne "NULL"} {
    [$twin findITerm SCD] connect $output
  }
  $twin setOrient $orient
  $twin setLocation {*}$location
  $twin setPlacementStatus $status
  incr replaced
}
puts "scan: $replaced flops replaced, enable on [$scan_enable getName]"

write_db $stage_dir/scan.odb
