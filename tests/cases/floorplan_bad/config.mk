# Settings that break the targets: signals allowed on TopMetal1
export KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF ?= $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF ?= $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export IO_LEF ?= $(KIT)/sg13g2_io/lef/sg13g2_io.lef
export SRAM_LEFS ?= $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
export BONDPAD_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
export CORE_UTILIZATION ?= 53
export MACRO_HALO ?= 20
export MACRO_MIN_GAP ?= 100
export SCAN_ENABLE_PAD ?= pad_scan_en
export SCAN_CHAINS ?= 8
export SPARE_MAX_DISTANCE ?= 200
export MIN_ROUTING_LAYER ?= Metal2
export MAX_ROUTING_LAYER ?= TopMetal1
export TOP_SUPPLY_LAYER ?= TopMetal2
