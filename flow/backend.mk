# MODES
# Hold is also repaired in scan shift, in a session of its own
export SHIFT_SDC ?= constraints/shift.sdc

# CORNERS
# Fast and typical views of cells, pads and SRAMs, beside the slow ones in LIB_FILES
export FAST_LIB_FILES ?= $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
export TYP_LIB_FILES ?= $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaves take eight sinks at most. The builder
# uses the largest buffer listed: with sg13g2_buf_16 and 100 um between buffers the clk_core tree came
# out 0.34 ns later with 0.26 ns more spread.
export CTS_BUF_LIST ?= sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF ?= sg13g2_buf_8
export CTS_CLUSTER_SIZE ?= 8
export CTS_CLUSTER_DIAMETER ?= 60
export CTS_BUF_DISTANCE ?= 200
# 0 gives the builder's -no_obstruction_aware
export CTS_OBSTRUCTION_AWARE ?= 1
# Clustering of the clock gates and muxes (the builder's macro tree); empty leaves it to the builder,
# which takes 4 sinks and a diameter from the die (1,569 um here) and gave gate clock pins up to
# 222 ps at typical in release 1.0. Pairs within 300 um read 42 ps on the next-pass trial
export CTS_MACRO_CLUSTER_SIZE ?= 2
export CTS_MACRO_CLUSTER_DIAMETER ?= 300
# 1 splits the registers of unclustered trees again among their leaves and moves registers off branch
# nets (flow/cts.tcl, CLOCK LEAVES); a share of registers wider than CTS_LEAF_SPAN (um, half perimeter)
# gets a leaf of its own. Release 1.0 (0) left registers up to 740 um from their leaf
export CTS_REFINE_LEAVES ?= 1
export CTS_LEAF_SPAN ?= 200
export HOLD_SLACK_MARGIN ?= 0.05
# Timing repair passes with buffers on global-route parasitics, each about ten minutes here
export GRT_REPAIR_PASSES ?= 5
# Rounds of delay cells ahead of shift-mode hold endpoints that the repair leaves (flow/hold_cells.tcl);
# the next-pass trial needed 4 (26 cells, shift hold -0.693 to +0.051 ns at the fast corner)
export HOLD_CELL ?= sg13g2_dlygate4sd3_1
export SHIFT_HOLD_ROUNDS ?= 6
# Hold margin of shift mode at global route (ns). Full pass 5 lost 0.053 ns of shift hold at the fast
# corner from global route to sign-off on the kit's Liberty, and its 0.05 left -0.003 ns there
export SHIFT_HOLD_MARGIN ?= 0.1

# ROUTE
export DIODE_CELL ?= sg13g2_antennanp
# A pin counts as protected by a diode on its net within DIODE_REACH um, or a driver within
# DRIVER_REACH, past the nearest row for a macro or pad pin: on the first trial the rows just outside
# the 20 um halo were full, and diodes of SRAM pins landed up to 82 um from them
export DIODE_REACH ?= 70
export DRIVER_REACH ?= 20
# Percent below the antenna ratio that repair aims for on global routes. At 30 the first full
# pass left 141 nets over the ratio after detailed routing, and each round after it costs a reroute
export ANTENNA_MARGIN ?= 50
# Diode rounds in the route stage, each a full reroute (40 to 75 minutes here). The ECO's rounds come
# after its own reroute and cover the same nets, so the route stage leaves them to it
export ROUTE_ANTENNA_ROUNDS ?= 0
export DECAP_CELLS ?= sg13g2_decap_8 sg13g2_decap_4
export FILL_CELLS ?= sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# The rules are nominal: the slow and fast corners take their capacitance times these, as sign-off does.
# With nominal parasitics on both, the ECO of full pass 2 read -0.133 ns where sign-off read -0.357
export RC_SLOW_CAP_FACTOR ?= 1.12
export RC_FAST_CAP_FACTOR ?= 0.88

# ECO
# Repair passes with buffers on extracted parasitics after detailed routing
export ECO_REPAIR_PASSES ?= 3
# Bounds on a driver's slowest edge at the slow corner (ns): about a third of the kit's 2.507 ns, since
# on full pass 2 such edges cost up to 2.6 ns of an 8.51 ns path each and sign-off read them about a
# tenth slower than the flow; 0.45 ns into an SRAM, whose inputs allow 0.38 ns at the fast corner
export ECO_MAX_SLEW ?= 0.9
export ECO_SRAM_SLEW ?= 0.45
# Buffer of a slow driver. On release 1.3's routes every one of the 743 ECO buffers met its bound as
# buf_4 (worst 0.867 ns), setup moved by 6 ps, and buf_8 cost the core 0.12 point of utilization
export ECO_BUFFER_CELL ?= sg13g2_buf_4
# Register clock pins slower than this at the slow corner (ns) move to a nearer clock buffer: the
# typical corner allows 150 ps, and on full pass 2 the slow corner read 1.4 times the typical
export ECO_CLOCK_SLEW ?= 0.18
# Setup margin of the ECO's sizing: nets that repair changes are timed on global routes until the
# reroute, and full pass 2's ECO read +0.011 ns before it and -0.133 ns on the extraction after it
export ECO_SETUP_MARGIN ?= 0.15
# Diode rounds, each with a reroute. Full pass 5's ECO ended its two rounds with 2 nets over the
# ratio, which the trim mended; a round runs only while a net is over
export ECO_ANTENNA_ROUNDS ?= 3
# Percent below the ratio that the ECO's diode rounds aim for: without it, release 1.0's ECO left 2
# nets that its own reroute had pushed over, and the trim mended them
export ECO_ANTENNA_MARGIN ?= 20
# Antenna rounds of the trim, each a larger gate or a diode per pin and a reroute of 10 to 15 minutes
export TRIM_ANTENNA_ROUNDS ?= 3
# Stage whose database the final stage fills: trim, eco to leave the trim out, or route to leave
# both out (then set ROUTE_ANTENNA_ROUNDS to 2)
FINAL_FROM ?= trim

# GDS
# A Python with KLayout's module, for the metal fill's worker processes
export PYTHON ?= $(or $(PYTHON_EXE),python3)
export KLAYOUT_TECH_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
export LAYER_MAP ?= $(KLAYOUT_TECH_DIR)/tech/sg13g2.map
export GDS_FILES ?= $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
  $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
  $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
  $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds

CTS_VARS := DONT_USE_CELLS DIODE_CELL MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_BUF_LIST CTS_ROOT_BUF CTS_CLUSTER_SIZE \
  CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_OBSTRUCTION_AWARE CTS_MACRO_CLUSTER_SIZE CTS_MACRO_CLUSTER_DIAMETER \
  CTS_REFINE_LEAVES CTS_LEAF_SPAN HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN MACRO_HALO
GRT_VARS := SHIFT_SDC DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUSTMENTS DIODE_CELL DIODE_REACH DRIVER_REACH MACRO_HALO ANTENNA_MARGIN \
  DECAP_CELLS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN GRT_REPAIR_PASSES HOLD_CELL SHIFT_HOLD_ROUNDS SHIFT_HOLD_MARGIN
ROUTE_VARS := DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER DIODE_CELL DECAP_CELLS ROUTE_ANTENNA_ROUNDS
ECO_VARS := DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUSTMENTS DIODE_CELL DIODE_REACH DRIVER_REACH MACRO_HALO DECAP_CELLS FILL_CELLS RCX_RULES \
  RC_SLOW_CAP_FACTOR RC_FAST_CAP_FACTOR HOLD_SLACK_MARGIN ECO_REPAIR_PASSES ECO_MAX_SLEW ECO_SRAM_SLEW \
  ECO_BUFFER_CELL ECO_CLOCK_SLEW ECO_SETUP_MARGIN ECO_ANTENNA_ROUNDS ECO_ANTENNA_MARGIN
TRIM_VARS := DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUSTMENTS DIODE_CELL DIODE_REACH DRIVER_REACH MACRO_HALO DECAP_CELLS RCX_RULES \
  RC_SLOW_CAP_FACTOR RC_FAST_CAP_FACTOR HOLD_SLACK_MARGIN ECO_REPAIR_PASSES ECO_SETUP_MARGIN TRIM_ANTENNA_ROUNDS \
  ECO_SRAM_SLEW ECO_BUFFER_CELL
FINAL_VARS := FILL_CELLS RCX_RULES RC_SLOW_CAP_FACTOR RC_FAST_CAP_FACTOR
GDS_VARS := KLAYOUT_TECH_DIR LAYER_MAP GDS_FILES
VIEWS_VARS := SDC_FILES SHIFT_SDC RCX_RULES RC_SLOW_CAP_FACTOR RC_FAST_CAP_FACTOR

.PHONY: cts grt route eco trim final gds views clock-leaves signoff signoff-reva $(FINAL_CHECKS) check-final-bad check-antenna-bad \
  check-layers-bad check-spef-opens-bad check-grid-current-bad decap-estimate

cts: $(BUILD_DIR)/cts/cts.odb
grt: $(BUILD_DIR)/grt/grt.odb
route: $(BUILD_DIR)/route/route.odb
eco: $(BUILD_DIR)/eco/eco.odb
trim: $(BUILD_DIR)/trim/trim.odb
final: $(BUILD_DIR)/final/final.odb
gds: $(BUILD_DIR)/final/final.gds
views: $(BUILD_DIR)/views/$(DESIGN).lef

# CTS
$(BUILD_DIR)/cts/inputs.sha256: $(BUILD_DIR)/place/place.odb FORCE
	$(call stamp,flow/cts.tcl flow/backend.tcl $(PLATFORM_RC) $< $(SDC_INPUTS) $(LIB_FILES) $(FAST_LIB_FILES),$(CTS_VARS))

$(BUILD_DIR)/cts/cts.odb: $(BUILD_DIR)/cts/inputs.sha256
	$(call run,STAGE_DIR=$(@D) $(OPENROAD) flow/cts.tcl)

# Leaf distances and clock pin slews of a database at one corner (slow, typ or fast), on placement
# parasitics, with CLOCK_GLOBAL_ROUTE=1 on a global route of its own, or with CLOCK_EXTRACT=1 on the
# extraction of its routes
CLOCK_ODB ?= $(BUILD_DIR)/cts/cts.odb
CLOCK_CORNER ?= typ
CLOCK_GLOBAL_ROUTE ?= 0
# 1 extracts a routed database instead
CLOCK_EXTRACT ?= 0
clock-leaves:
	ODB=$(CLOCK_ODB) CORNER=$(CLOCK_CORNER) GLOBAL_ROUTE=$(CLOCK_GLOBAL_ROUTE) EXTRACT=$(CLOCK_EXTRACT) \
	  $(OPENROAD) scripts/clock_leaves.tcl

# GLOBAL ROUTE after the tree, repair, antennas and decap
$(BUILD_DIR)/grt/inputs.sha256: $(BUILD_DIR)/cts/cts.odb FORCE
	$(call stamp,flow/grt.tcl flow/grt_shift.tcl flow/diodes.tcl flow/hold_cells.tcl flow/decap.tcl flow/backend.tcl flow/supplies.tcl $(PLATFORM_RC) $< $(SDC_INPUTS) $(LIB_FILES) $(FAST_LIB_FILES),$(GRT_VARS))

# Func repair first, then hold in shift in a second session, each with its own SDC
$(BUILD_DIR)/grt/grt.odb: $(BUILD_DIR)/grt/inputs.sha256
	$(call run,{ STAGE_DIR=$(@D) $(OPENROAD) flow/grt.tcl && STAGE_DIR=$(@D) $(OPENROAD) flow/grt_shift.tcl; })

# DETAILED ROUTE
$(BUILD_DIR)/route/inputs.sha256: $(BUILD_DIR)/grt/grt.odb FORCE
	$(call stamp,flow/route.tcl flow/decap.tcl flow/backend.tcl flow/supplies.tcl $(PLATFORM_RC) $< $(SDC_INPUTS) $(LIB_FILES) $(FAST_LIB_FILES),$(ROUTE_VARS))

$(BUILD_DIR)/route/route.odb: $(BUILD_DIR)/route/inputs.sha256
	$(call run,STAGE_DIR=$(@D) $(OPENROAD) flow/route.tcl)

# ECO on the routed database, extracted in a session of its own
ECO_RUN = STAGE_DIR=$(BUILD_DIR)/eco ECO_INPUT=$(BUILD_DIR)/route/route.odb $(OPENROAD)
$(BUILD_DIR)/eco/inputs.sha256: $(BUILD_DIR)/route/route.odb FORCE
	$(call stamp,flow/eco_extract.tcl flow/eco.tcl flow/eco_diodes.tcl flow/diodes.tcl flow/rc_corners.tcl flow/decap.tcl flow/backend.tcl flow/supplies.tcl $(PLATFORM_RC) $< $(SDC_INPUTS) $(LIB_FILES) $(FAST_LIB_FILES),$(ECO_VARS))

$(BUILD_DIR)/eco/eco.odb: $(BUILD_DIR)/eco/inputs.sha256
	$(call run,{ $(ECO_RUN) flow/eco_extract.tcl && $(ECO_RUN) flow/eco.tcl; })

# TRIM
# Last fixes on the ECO's routes: nets whose extracted wire is open are routed again, sizing and pin
# swaps for setup on the extracted wires (the ECO times the nets it changes on wire-load models: on
# full pass 3 it read +0.185 ns before its reroute and -0.059 ns on the extraction after it), bounded
# hold repair, reroute and diode rounds
TRIM_RUN = STAGE_DIR=$(BUILD_DIR)/trim ECO_INPUT=$(BUILD_DIR)/eco/eco.odb $(OPENROAD)
$(BUILD_DIR)/trim/inputs.sha256: $(BUILD_DIR)/eco/eco.odb FORCE
	$(call stamp,flow/eco_extract.tcl flow/spef_opens.py flow/trim.tcl flow/eco_diodes.tcl flow/diodes.tcl flow/rc_corners.tcl flow/decap.tcl flow/backend.tcl flow/supplies.tcl $(PLATFORM_RC) $< $(SDC_INPUTS) $(LIB_FILES) $(FAST_LIB_FILES),$(TRIM_VARS))

$(BUILD_DIR)/trim/trim.odb: $(BUILD_DIR)/trim/inputs.sha256
	$(call run,{ $(TRIM_RUN) flow/eco_extract.tcl && python3 flow/spef_opens.py $(@D)/routed.spef $(@D)/open_nets.txt && $(TRIM_RUN) flow/trim.tcl; })

# FINAL
$(BUILD_DIR)/final/inputs.sha256: $(BUILD_DIR)/$(FINAL_FROM)/$(FINAL_FROM).odb FORCE
	$(call stamp,flow/final.tcl flow/rc_corners.tcl flow/backend.tcl flow/supplies.tcl $(PLATFORM_RC) $< $(SDC_INPUTS) $(LIB_FILES) $(FAST_LIB_FILES),$(FINAL_VARS))

$(BUILD_DIR)/final/final.odb: $(BUILD_DIR)/final/inputs.sha256
	$(call run,STAGE_DIR=$(@D) FINAL_INPUT=$(BUILD_DIR)/$(FINAL_FROM)/$(FINAL_FROM).odb $(OPENROAD) flow/final.tcl)

# GDS
# Built in its own folder, then copied to where sign-off reads it
$(BUILD_DIR)/gds/inputs.sha256: $(BUILD_DIR)/final/final.odb FORCE
	$(call stamp,flow/gds.py flow/metal_fill.py $(BUILD_DIR)/final/final.def $(GDS_FILES) $(LEF_FILES),$(GDS_VARS))

$(BUILD_DIR)/gds/$(DESIGN).gds: $(BUILD_DIR)/gds/inputs.sha256
	$(call run,STAGE_DIR=$(@D) PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH_DIR) klayout -n sg13g2 -zz -r flow/gds.py)

$(BUILD_DIR)/final/final.gds: $(BUILD_DIR)/gds/$(DESIGN).gds
	cp $< $@

# VIEWS
$(BUILD_DIR)/views/inputs.sha256: $(BUILD_DIR)/final/final.odb FORCE
	$(call stamp,flow/views.tcl flow/rc_corners.tcl $< $(SDC_INPUTS) $(LIB_FILES) $(FAST_LIB_FILES) $(TYP_LIB_FILES),$(VIEWS_VARS))

# One session a corner and mode. The typical one comes first since it extracts and writes the three
# SPEF files; the slow functional one comes last since it writes the abstract
VIEW_SESSIONS := typ:func fast:func fast:bist fast:shift slow:bist slow:shift slow:func
VIEWS_RUN = STAGE_DIR=$(BUILD_DIR)/views $(OPENROAD) flow/views.tcl
view_session = VIEW_CORNER=$(word 1,$(subst :, ,$(1))) VIEW_MODE=$(word 2,$(subst :, ,$(1))) $(VIEWS_RUN)

$(BUILD_DIR)/views/$(DESIGN).lef: $(BUILD_DIR)/views/inputs.sha256
	@rm -f $(@D)/$(DESIGN).sdc $(@D)/$(DESIGN)_*.spef
	$(call run,{ $(foreach session,$(VIEW_SESSIONS),$(call view_session,$(session)) &&) true; })

# SIGN-OFF
# The command, then the project's own checks on the final database and netlist; every one runs, and
# the target fails if any did
DECAP_SITES ?= 4
# --record renews runs/signoff.csv after a rebuild that moves the main figures
SIGNOFF_FLAGS ?=
SIGNOFF_DIR ?= build/signoff/$(DESIGN)
FINAL_CHECKS := check-final check-layers-final check-floorplan-final check-scan-final check-xcheck check-xcheck-synth \
  check-grid-current check-antenna-final

# Both revisions; revision B starts from revision A's final database (flow/revb.mk)
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-reva || status=1; \
	$(MAKE) --no-print-directory signoff-revb || status=1; \
	exit $$status

signoff-reva: $(BUILD_DIR)/final/final.gds $(BUILD_DIR)/views/$(DESIGN).lef
	@status=0; \
	signoff run signoff/dalhart_acq.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) || status=1; \
	for check in $(FINAL_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

check-final: $(BUILD_DIR)/final/final.odb
	ODB=$< DECAP_SITES=$(DECAP_SITES) $(OPENROAD) scripts/check_final.tcl

check-final-bad:
	@mkdir -p build/checks
	@if ODB=tests/cases/final_bad/bad.def LEF_FILES="$(TECH_LEF) $(SC_LEF) $(SRAM_LEFS)" DECAP_SITES=$(DECAP_SITES) \
	  $(OPENROAD) scripts/check_final.tcl > build/checks/final_bad.log 2>&1; then \
	  cat build/checks/final_bad.log; echo "check-final-bad: the bad case passed"; exit 1; fi
	@cat build/checks/final_bad.log
	@for item in spares spare-ties spare-reach decap macro-diodes; do \
	  grep -q "^FAIL $$item:" build/checks/final_bad.log || \
	  { echo "check-final-bad: no miss reported for $$item"; exit 1; }; done
	@! grep -q "^ERROR" build/checks/final_bad.log || \
	  { echo "check-final-bad: the bad case was not read"; exit 1; }
	@echo "check-final-bad: rejected as expected"

# Antennas on the GDS by a stricter copy of the kit's deck (scripts/antenna_gds.py), which counts
# the SRAMs' and pads' own metal and gates. Up to 1.1 times the ratio may stand; half an hour or more
check-antenna-final: $(BUILD_DIR)/final/final.gds
	python3 scripts/antenna_gds.py $< --top $(DESIGN) --out build/checks/antenna_$(DESIGN) --threads $(NUM_CORES)

check-antenna-bad:
	@mkdir -p build/checks/antenna_bad
	@$(PYTHON) tests/cases/antenna_bad/make_gds.py build/checks/antenna_bad/bad.gds
	@if python3 scripts/antenna_gds.py build/checks/antenna_bad/bad.gds --top antenna_bad \
	  --out build/checks/antenna_bad > build/checks/antenna_bad.log 2>&1; then \
	  cat build/checks/antenna_bad.log; echo "check-antenna-bad: the bad case passed"; exit 1; fi
	@cat build/checks/antenna_bad.log
	@grep -q "^FAIL Ant.b_Metal2: gate at" build/checks/antenna_bad.log || \
	  { echo "check-antenna-bad: no miss reported on Metal2"; exit 1; }
	@echo "check-antenna-bad: rejected as expected"

# Signal wires on Metal1 to Metal5; the ports are the bond pads' TopMetal2 openings
check-layers-final: $(BUILD_DIR)/final/final.odb
	python3 scripts/check_layers.py $(BUILD_DIR)/final/final.def

# The trim's open-net finder on a SPEF with one split net, and on one with a resistor line cut short
check-spef-opens-bad:
	@mkdir -p build/checks
	@python3 flow/spef_opens.py tests/cases/spef_opens/open.spef build/checks/spef_opens.txt
	@test "$$(cat build/checks/spef_opens.txt | tr '\n' ' ')" = "split headless " || \
	  { echo "check-spef-opens-bad: the split or the headless net was not found"; exit 1; }
	@if python3 flow/spef_opens.py tests/cases/spef_opens/unparsed.spef build/checks/spef_unparsed.txt; then \
	  echo "check-spef-opens-bad: the cut line was read"; exit 1; fi
	@echo "check-spef-opens-bad: rejected as expected"

check-layers-bad:
	@mkdir -p build/checks
	@if python3 scripts/check_layers.py tests/cases/layers_bad/bad.def > build/checks/layers_bad.log 2>&1; then \
	  cat build/checks/layers_bad.log; echo "check-layers-bad: the bad case passed"; exit 1; fi
	@cat build/checks/layers_bad.log
	@grep -q "^FAIL layers: 1 of 2 .*n_high on TopMetal1" build/checks/layers_bad.log || \
	  { echo "check-layers-bad: no miss reported for n_high"; exit 1; }
	@echo "check-layers-bad: rejected as expected"

# Current of every grid strap and via in sign-off's IR run against the kit's DC limits, on the DEF of
# the layout that the run analysed
IR_DIR ?= $(SIGNOFF_DIR)/ir
FINAL_DEF ?= $(BUILD_DIR)/final/final.def
check-grid-current:
	python3 scripts/grid_current.py $(IR_DIR) --def $(FINAL_DEF) --tech-lef $(TECH_LEF) \
	  --cell-lef $(IO_LEF) $(SRAM_LEFS) $(BONDPAD_LEF)

# Over-limit strap and via, an unread line, a layer without limit, and no VSS file
check-grid-current-bad:
	@mkdir -p build/checks
	@if python3 scripts/grid_current.py tests/cases/grid_current --def tests/cases/grid_current/bad.def \
	  --tech-lef $(TECH_LEF) > build/checks/grid_current_bad.log 2>&1; then \
	  cat build/checks/grid_current_bad.log; echo "check-grid-current-bad: the bad case passed"; exit 1; fi
	@cat build/checks/grid_current_bad.log
	@for miss in "VDD strap Metal1: .* over" "VDD via Via1: .* over" "VDD.current.csv:8: line not understood" \
	  "VDD GatPoly: no DC current limit" "VSS.current.csv: missing"; do \
	  grep -q "^FAIL grid-current: .*$$miss" build/checks/grid_current_bad.log || \
	  { echo "check-grid-current-bad: no miss reported for $$miss"; exit 1; }; done
	@echo "check-grid-current-bad: rejected as expected"

# Decap between the rails, the current step from idle to a sweep and the first droop, all estimates at
# the typical corner, from the final DEF and sign-off's power check
decap-estimate:
	python3 scripts/decap_estimate.py --def $(FINAL_DEF) --spice $(KIT)/sg13g2_stdcell/spice/sg13g2_stdcell.spice \
	  --signoff $(SIGNOFF_DIR)

check-floorplan-final: $(BUILD_DIR)/final/final.odb
	ODB=$< PLAN=$(BUILD_DIR)/floorplan/plan.txt CONFIG=flow/config.mk STAGE=final \
	  $(OPENROAD) scripts/check_floorplan.tcl

check-scan-final: $(BUILD_DIR)/final/final.odb
	python3 scripts/scan_shift.py $(BUILD_DIR)/final/final.v --chains $(BUILD_DIR)/place/scan_chains.txt \
	  --build build/checks/scan_final
