export DESIGN := dalhart_acq
export BUILD_DIR := build/$(DESIGN)

include flow/config.mk

# DESIGN FILES
json = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
ifndef RTL_FILES
RTL_FILES := $(call json," ".join(d["files"]))
endif
ifndef SDC_FILES
SDC_FILES := $(call json," ".join(d["flow"]["sdc"]))
endif
ifndef ABC_CLOCK_PS
ABC_CLOCK_PS := $(call json,round(d["clocks"][0]["period_ns"] * 1000))
endif
export RTL_FILES SDC_FILES ABC_CLOCK_PS

# A mode SDC sources the shared one, so every constraint file counts as an input
SDC_INPUTS := $(sort $(SDC_FILES) $(wildcard constraints/*.sdc))
export LEF_FILES := $(TECH_LEF) $(SC_LEF) $(IO_LEF) $(SRAM_LEFS) $(BONDPAD_LEF)

OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
YOSYS := yosys

# STAGE SETTINGS
SYNTH_VARS := DESIGN DONT_USE_CELLS SYNTH_DONT_USE SYNTH_UNITS ABC_SCRIPT ABC_DRIVER_CELL ABC_LOAD_FF \
  ABC_CLOCK_PS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT
FLOORPLAN_VARS := TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT CORE_UTILIZATION SCAN_GROWTH REPAIR_GROWTH IO_CORE_GAP IO_BONDPAD_SIZE \
  IO_SEALRING_OFFSET IO_FILLER_CELLS MACRO_HALO MACRO_MIN_GAP CHANNEL_SHARE SOFT_BLOCKAGE_MAX_GAP \
  PADS_WEST PADS_SOUTH PADS_EAST PADS_NORTH MIN_ROUTING_LAYER MAX_ROUTING_LAYER
SCAN_VARS := SCAN_CELLS SCAN_ENABLE_PAD
PDN_VARS := PDN_RING_WIDTH PDN_RING_SPACING PDN_RING_OFFSET PDN_TOP_WIDTH PDN_TM1_PITCH PDN_TM2_PITCH PDN_TOP_OFFSET \
  PDN_MACRO_M5_WIDTH PDN_MACRO_M5_PITCH
# Grid script: flow/pdn_m5.tcl has the Metal5 straps across the logic; flow/pdn.tcl is release 1.0's
# grid, with Metal5 over the SRAMs only. The strap settings join the stamp only with the first.
PDN_SCRIPT ?= flow/pdn_m5.tcl
ifneq ($(PDN_SCRIPT),flow/pdn.tcl)
PDN_VARS += PDN_M5_WIDTH PDN_M5_PITCH PDN_M5_OFFSET
endif
PLACE_VARS := DONT_USE_CELLS PLACE_DENSITY SETUP_SLACK_MARGIN SPARE_PERCENT SPARE_MAX_DISTANCE SPARE_CELLS \
  TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUSTMENTS MACRO_HALO \
  FENCE_UTILIZATION SCAN_CHAINS PLACE_SLEW_MARGIN PLACE_CAP_MARGIN SPARE_TIE_FANOUT SPARE_TIE_SPAN TIE_SPAN TIE_FANOUT
GROUTE_VARS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUSTMENTS

# A stage reruns when the hash of its inputs changes, whatever their dates
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $(@D)): inputs changed"; fi
endef

define run
	@echo "$(notdir $(@D)): running, log in $(@D)/$(notdir $(@D)).log"
	@start=$$(date +%s); \
	if $(1) > $(@D)/$(notdir $(@D)).log 2>&1; then \
	  echo "$$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; \
	  echo "$(notdir $(@D)): done in $$(cat $(@D)/runtime.txt)"; \
	else \
	  tail -n 40 $(@D)/$(notdir $(@D)).log; rm -f $@; exit 1; \
	fi
endef

.PHONY: all synth floorplan scan pdn place groute grid-compare ci-place check-floorplan check-floorplan-bad \
  image image-final image-units clean test check-xcheck check-xcheck-synth check-xcheck-bad check-scan check-scan-bad FORCE
.DELETE_ON_ERROR:

all: groute

synth: $(BUILD_DIR)/synth/synth.v
floorplan: $(BUILD_DIR)/floorplan/floorplan.odb
scan: $(BUILD_DIR)/scan/scan.odb
pdn: $(BUILD_DIR)/pdn/pdn.odb
place: $(BUILD_DIR)/place/place.odb
groute: $(BUILD_DIR)/groute/groute.odb

# SYNTH
$(BUILD_DIR)/synth/inputs.sha256: FORCE
	$(call stamp,flow/synth.tcl $(RTL_FILES) $(LIB_FILES),$(SYNTH_VARS))

$(BUILD_DIR)/synth/synth.v: $(BUILD_DIR)/synth/inputs.sha256
	$(call run,STAGE_DIR=$(@D) $(YOSYS) -c flow/synth.tcl)

# FLOORPLAN
$(BUILD_DIR)/floorplan/inputs.sha256: $(BUILD_DIR)/synth/synth.v FORCE
	$(call stamp,flow/floorplan.tcl flow/supplies.tcl $< $(LEF_FILES) $(LIB_FILES),$(FLOORPLAN_VARS))

$(BUILD_DIR)/floorplan/floorplan.odb: $(BUILD_DIR)/floorplan/inputs.sha256
	$(call run,STAGE_DIR=$(@D) $(OPENROAD) flow/floorplan.tcl)

# SCAN
$(BUILD_DIR)/scan/inputs.sha256: $(BUILD_DIR)/floorplan/floorplan.odb FORCE
	$(call stamp,flow/scan.tcl $<,$(SCAN_VARS))

$(BUILD_DIR)/scan/scan.odb: $(BUILD_DIR)/scan/inputs.sha256
	$(call run,STAGE_DIR=$(@D) $(OPENROAD) flow/scan.tcl)

# PDN
$(BUILD_DIR)/pdn/inputs.sha256: $(BUILD_DIR)/scan/scan.odb FORCE
	$(call stamp,$(PDN_SCRIPT) flow/supplies.tcl $<,$(PDN_VARS))

$(BUILD_DIR)/pdn/pdn.odb: $(BUILD_DIR)/pdn/inputs.sha256
	$(call run,STAGE_DIR=$(@D) $(OPENROAD) $(PDN_SCRIPT))

# PLACE
$(BUILD_DIR)/place/inputs.sha256: $(BUILD_DIR)/pdn/pdn.odb FORCE
	$(call stamp,flow/place.tcl flow/stitch.tcl flow/spare_ties.tcl flow/ties.tcl flow/timing.tcl flow/supplies.tcl $(PLATFORM_RC) $< $(SDC_INPUTS) $(LIB_FILES),$(PLACE_VARS))

$(BUILD_DIR)/place/place.odb: $(BUILD_DIR)/place/inputs.sha256
	$(call run,STAGE_DIR=$(@D) openroad -exit -no_init -threads $(PLACE_CORES) flow/place.tcl)

# GLOBAL ROUTE, a trial ahead of the clock tree
$(BUILD_DIR)/groute/inputs.sha256: $(BUILD_DIR)/place/place.odb FORCE
	$(call stamp,flow/groute.tcl flow/timing.tcl $< $(SDC_INPUTS) $(LIB_FILES),$(GROUTE_VARS))

$(BUILD_DIR)/groute/groute.odb: $(BUILD_DIR)/groute/inputs.sha256
	$(call run,STAGE_DIR=$(@D) $(OPENROAD) flow/groute.tcl)

# CHECKS
check-floorplan: $(BUILD_DIR)/place/place.odb
	ODB=$< PLAN=$(BUILD_DIR)/floorplan/plan.txt CONFIG=flow/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The bad case must fail on the items it breaks, not on a file that cannot be read
check-floorplan-bad:
	@mkdir -p $(BUILD_DIR)/check
	@if ODB=tests/cases/floorplan_bad/bad.def PLAN=tests/cases/floorplan_bad/plan.txt \
	  CONFIG=tests/cases/floorplan_bad/config.mk $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD_DIR)/check/floorplan_bad.log 2>&1; then \
	  cat $(BUILD_DIR)/check/floorplan_bad.log; echo "check-floorplan-bad: the bad case passed"; exit 1; fi
	@cat $(BUILD_DIR)/check/floorplan_bad.log
	@for item in die utilization pads macros keepouts layers scan; do \
	  grep -q "^FAIL $$item" $(BUILD_DIR)/check/floorplan_bad.log || \
	  { echo "check-floorplan-bad: no miss reported for $$item"; exit 1; }; done
	@grep -q "^FAIL scan: .* of 8 chains" $(BUILD_DIR)/check/floorplan_bad.log || \
	  { echo "check-floorplan-bad: no missing chain reported"; exit 1; }
	@! grep -q "^ERROR" $(BUILD_DIR)/check/floorplan_bad.log || \
	  { echo "check-floorplan-bad: the bad case was not read"; exit 1; }
	@echo "check-floorplan-bad: rejected as expected"

ci-place: $(BUILD_DIR)/place/place.odb
	STAGE_DIR=$(BUILD_DIR)/place $(OPENROAD) flow/check_place.tcl
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad check-scan

# REPORTS
image: $(BUILD_DIR)/place/place.odb
	STAGE_DIR=$(BUILD_DIR)/place $(OPENROAD) flow/image.tcl > $(BUILD_DIR)/place/image.log 2>&1
	STAGE_DIR=$(BUILD_DIR)/place klayout -zz -r flow/image.py

# The final stage writes its DEF
image-final: $(BUILD_DIR)/final/final.odb
	STAGE_DIR=$(BUILD_DIR)/final klayout -zz -r flow/image.py

image-units: $(BUILD_DIR)/final/final.def
	STAGE_DIR=$(BUILD_DIR)/final klayout -zz -r flow/unit_image.py

# The grid of PDN_SCRIPT rebuilt on a placed database, then global route, congestion and IR drop at
# GRID_POWER (W), in build/grid/GRID_NAME. The placement is not a prerequisite: with another grid
# script its stamp would change and the stages up to it would run again.
GRID_NAME ?= $(basename $(notdir $(PDN_SCRIPT)))
GRID_PLACE ?= $(BUILD_DIR)/place/place.odb
GRID_POWER ?= 0.0794
grid-compare:
	bash scripts/grid_compare.sh $(GRID_NAME) $(PDN_SCRIPT) $(GRID_PLACE) $(GRID_POWER)

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# OWN CHECKS
SCAN_NETLIST ?= $(BUILD_DIR)/place/scan.v

# The placement stage stitches the chains and writes the netlist and its chain file
$(BUILD_DIR)/place/scan.v: $(BUILD_DIR)/place/place.odb

check-xcheck:
	python3 scripts/reset_xcheck.py

check-xcheck-synth: $(BUILD_DIR)/synth/synth.v
	python3 scripts/reset_xcheck.py $< --build build/checks/xcheck_synth

check-xcheck-bad:
	@mkdir -p build/checks
	@if python3 scripts/reset_xcheck.py --top-file tests/cases/xcheck_bad/dalhart_acq.v --cycles 2000 \
	  --build build/checks/xcheck_bad > build/checks/xcheck_bad.log 2>&1; then \
	  cat build/checks/xcheck_bad.log; echo "check-xcheck-bad: the bad case passed"; exit 1; fi
	@cat build/checks/xcheck_bad.log
	@grep -q "^FAIL rpt_valid" build/checks/xcheck_bad.log || \
	  { echo "check-xcheck-bad: no X reported on rpt_valid"; exit 1; }
	@echo "check-xcheck-bad: rejected as expected"

check-scan: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --chains $(dir $(SCAN_NETLIST))scan_chains.txt

check-scan-bad:
	@mkdir -p build/checks
	@if python3 scripts/scan_shift.py tests/cases/scan_bad/netlist.v --build build/checks/scan_bad \
	  > build/checks/scan_bad.log 2>&1; then \
	  cat build/checks/scan_bad.log; echo "check-scan-bad: the bad case passed"; exit 1; fi
	@cat build/checks/scan_bad.log
	@grep -q "^FAIL chain 0: .*inverted" build/checks/scan_bad.log || \
	  { echo "check-scan-bad: no inverted stage reported"; exit 1; }
	@grep -q "^FAIL chain 1: SCD" build/checks/scan_bad.log || \
	  { echo "check-scan-bad: no missing link reported"; exit 1; }
	@echo "check-scan-bad: rejected as expected"

# TEST
test:
	bash scripts/test.sh

# BACK END
include flow/backend.mk
include flow/revb.mk
