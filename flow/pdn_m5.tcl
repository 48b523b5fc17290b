set_thread_count $::env(NUM_CORES)
set stage_dir $::env(STAGE_DIR)

read_db $::env(BUILD_DIR)/scan/scan.odb

# SUPPLY NETS
source flow/supplies.tcl
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $::env(PDN_RING_WIDTH) \
  -spacings $::env(PDN_RING_SPACING) -core_offsets $::env(PDN_RING_OFFSET) -connect_to_pads

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Metal5 straps lie inside the rows, clear of the follow-pins, and connect to TopMetal1 alone. Over a
# follow-pin, even one of its own net, a strap is an obstruction that removes pdngen's Metal1 to
# TopMetal1 stacks on that rail (PDN-0179), and a Metal1 to Metal5 connect along the rail lays
# Metal2 to Metal4 under the whole strap. Where a strap ends on the edge of a TopMetal1 strap beside
# an SRAM, pdngen leaves the overlap without a via and warns (PDN-0110).
add_pdn_stripe -grid core -layer Metal5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) \
  -offset $::env(PDN_M5_OFFSET) -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TOP_WIDTH) -pitch $::env(PDN_TM1_PITCH) \
  -offset $::env(PDN_TOP_OFFSET) -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PDN_TOP_WIDTH) -pitch $::env(PDN_TM2_PITCH) \
  -offset $::env(PDN_TOP_OFFSET) -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs' supplies are upright Metal4 pins, crossed here by Metal5 straps
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match RM_IHPSG13_* [$master getName]]} {
      lappend sram_masters [$master getName]
    }
  }
}
# No halo on this grid: one would trim the core straps beside each SRAM and strand the follow-pins
# of a narrow row strip between macros (PDN-0179); the placement keep-out is set by the rows instead
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_MACRO_M5_WIDTH) -pitch $::env(PDN_MACRO_M5_PITCH) \
  -offset [expr {$::env(PDN_MACRO_M5_PITCH) / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $stage_dir/pdn.odb
