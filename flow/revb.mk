# REVISION B
# A metal-only change on revision A's final database. The patches in eco/revb apply to a copy of
# the RTL, bench and model, whose synthesis is the reference for equivalence; the layout comes from
# revision A's final database by flow/revb_eco.tcl alone
REVB_BUILD := build/$(DESIGN)_revb
REVB_SRC := $(REVB_BUILD)/src
REVB_PATCHES := $(sort $(wildcard eco/revb/*.patch))
REVB_RTL = $(addprefix $(REVB_SRC)/,$(RTL_FILES))

.PHONY: revb-src revb-synth

revb-src: $(REVB_SRC)/design.json
revb-synth: $(REVB_BUILD)/synth/synth.v

# SOURCES
$(REVB_SRC)/inputs.sha256: FORCE
	$(call stamp,$(REVB_PATCHES) eco/revb/design.py design.json $(RTL_FILES) $(wildcard tb/*.sv) model/acq_model.py,)

$(REVB_SRC)/design.json: $(REVB_SRC)/inputs.sha256
	rm -rf $(REVB_SRC)/rtl $(REVB_SRC)/tb $(REVB_SRC)/model $(REVB_SRC)/tests
	mkdir -p $(REVB_SRC)/tests
	cp -r rtl tb model $(REVB_SRC)/
	for patch in $(REVB_PATCHES); do patch -s -d $(REVB_SRC) -p1 < $$patch || exit 1; done
	python3 $(REVB_SRC)/model/acq_model.py > $(REVB_SRC)/cases.log
	python3 eco/revb/design.py design.json $(REVB_SRC) > $@.new
	mv $@.new $@

# SYNTH of the patched copy, with revision A's settings
$(REVB_BUILD)/synth/inputs.sha256: $(REVB_SRC)/design.json FORCE
	$(call stamp,flow/synth.tcl $(REVB_RTL) $(LIB_FILES),$(SYNTH_VARS))

$(REVB_BUILD)/synth/synth.v: $(REVB_BUILD)/synth/inputs.sha256
	$(call run,STAGE_DIR=$(@D) RTL_FILES="$(REVB_RTL)" $(YOSYS) -c flow/synth.tcl)

# ECO
# Spare gates rewired on revision A's final database, then the changed nets alone routed in a session
# where every other net is held as special wires, and their routes joined into the edited database.
# A changed net keeps the part of its old wire that joins the pins it keeps, and only its new pins
# are routed to that part
# Metal1 takes pin access only: with it open for wires, the router was left with 39 violations
# after 20 iterations, against none on Metal2 and Metal3
export REVB_ROUTING_LAYERS ?= Metal2-Metal3
# Routing rounds: after a round with violations, the changed nets in them that keep part of their
# wire are routed whole, or else the held signal nets in them are released and routed whole; a kept
# wire that its new routes miss is routed whole too. Release 1.3's layout needs five: its fourth round
# routed clean, but one new route met a kept wire off a node
export REVB_ROUTE_ROUNDS ?= 5
# Spares whose pins have no access past the held wires. spare_15_4's output lies under a Metal2 wire
# of u_core.rd_data[4], which the router may not move
export REVB_SPARE_EXCLUDE ?= spare_15_4
REVB_ECO_RUN = STAGE_DIR=$(REVB_BUILD)/eco
$(REVB_BUILD)/eco/inputs.sha256: $(BUILD_DIR)/final/final.odb FORCE
	$(call stamp,flow/revb_eco.tcl flow/revb_wires.py flow/revb_route.tcl $< $(LEF_FILES),REVB_ROUTING_LAYERS REVB_SPARE_EXCLUDE REVB_ROUTE_ROUNDS)

$(REVB_BUILD)/eco/eco.odb: $(REVB_BUILD)/eco/inputs.sha256
	$(call run,{ $(REVB_ECO_RUN) ECO_INPUT=$(BUILD_DIR)/final/final.odb $(OPENROAD) flow/revb_eco.tcl && \
	  rm -f $(@D)/route.clean && : > $(@D)/whole.txt && \
	  for round in $$(seq $(REVB_ROUTE_ROUNDS)); do \
	    echo "revision B: routing round $$round" && \
	    openroad -python -exit flow/revb_wires.py hold $(@D)/edit.def $(@D)/changed_nets.txt $(TECH_LEF) $(@D)/hold.def \
	      $(BUILD_DIR)/final/final.odb $(@D)/whole.txt || break; \
	    if $(REVB_ECO_RUN) $(OPENROAD) flow/revb_route.tcl; then \
	      if python3 flow/revb_wires.py meet $(@D)/routed.def $(@D)/hold.def.kept $(@D)/whole.txt; then \
	        touch $(@D)/route.clean; break; fi; \
	    else \
	      python3 flow/revb_wires.py release $(@D)/route_drc.rpt $(@D)/edit.def $(@D)/changed_nets.txt $(@D)/hold.def \
	        $(@D)/whole.txt || break; \
	    fi; \
	  done && test -f $(@D)/route.clean && \
	  openroad -python -exit flow/revb_wires.py join $(@D)/routed.def $(@D)/changed_nets.txt $(@D)/edit.odb $@ \
	    $(@D)/hold.def.kept $(@D)/whole.txt; })

# FINAL, GDS and VIEWS as for revision A
$(REVB_BUILD)/final/inputs.sha256: $(REVB_BUILD)/eco/eco.odb FORCE
	$(call stamp,flow/final.tcl flow/rc_corners.tcl flow/backend.tcl flow/supplies.tcl $(PLATFORM_RC) $< $(SDC_INPUTS) $(LIB_FILES) $(FAST_LIB_FILES),$(FINAL_VARS))

$(REVB_BUILD)/final/final.odb: $(REVB_BUILD)/final/inputs.sha256
	$(call run,STAGE_DIR=$(@D) FINAL_INPUT=$(REVB_BUILD)/eco/eco.odb $(OPENROAD) flow/final.tcl)

$(REVB_BUILD)/gds/inputs.sha256: $(REVB_BUILD)/final/final.odb FORCE
	$(call stamp,flow/gds.py flow/metal_fill.py $(REVB_BUILD)/final/final.def $(GDS_FILES) $(LEF_FILES),$(GDS_VARS))

$(REVB_BUILD)/gds/$(DESIGN).gds: $(REVB_BUILD)/gds/inputs.sha256
	$(call run,STAGE_DIR=$(@D) BUILD_DIR=$(REVB_BUILD) PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH_DIR) klayout -n sg13g2 -zz -r flow/gds.py)

$(REVB_BUILD)/final/final.gds: $(REVB_BUILD)/gds/$(DESIGN).gds
	cp $< $@

$(REVB_BUILD)/views/inputs.sha256: $(REVB_BUILD)/final/final.odb FORCE
	$(call stamp,flow/views.tcl flow/rc_corners.tcl $< $(SDC_INPUTS) $(LIB_FILES) $(FAST_LIB_FILES) $(TYP_LIB_FILES),$(VIEWS_VARS))

REVB_VIEWS_RUN = STAGE_DIR=$(REVB_BUILD)/views BUILD_DIR=$(REVB_BUILD) $(OPENROAD) flow/views.tcl
revb_view_session = VIEW_CORNER=$(word 1,$(subst :, ,$(1))) VIEW_MODE=$(word 2,$(subst :, ,$(1))) $(REVB_VIEWS_RUN)

$(REVB_BUILD)/views/$(DESIGN).lef: $(REVB_BUILD)/views/inputs.sha256
	@rm -f $(@D)/$(DESIGN).sdc $(@D)/$(DESIGN)_*.spef
	$(call run,{ $(foreach session,$(VIEW_SESSIONS),$(call revb_view_session,$(session)) &&) true; })

.PHONY: revb-eco revb-final revb-gds revb-views signoff-revb $(addsuffix -revb,$(FINAL_CHECKS))
revb-eco: $(REVB_BUILD)/eco/eco.odb
revb-final: $(REVB_BUILD)/final/final.odb
revb-gds: $(REVB_BUILD)/final/final.gds
revb-views: $(REVB_BUILD)/views/$(DESIGN).lef

# SIGN-OFF of revision B, with the same own checks on its final database and netlist
REVB_SIGNOFF_DIR ?= build/signoff/$(DESIGN)_revb
signoff-revb: $(REVB_BUILD)/final/final.gds $(REVB_BUILD)/views/$(DESIGN).lef $(REVB_BUILD)/synth/synth.v
	@status=0; \
	signoff run signoff/dalhart_acq_revb.toml $(SIGNOFF_FLAGS) --out $(REVB_SIGNOFF_DIR) || status=1; \
	for check in $(FINAL_CHECKS); do $(MAKE) --no-print-directory $$check-revb || status=1; done; \
	exit $$status

check-final-revb: $(REVB_BUILD)/final/final.odb
	ODB=$< DECAP_SITES=$(DECAP_SITES) $(OPENROAD) scripts/check_final.tcl

check-antenna-final-revb: $(REVB_BUILD)/final/final.gds
	python3 scripts/antenna_gds.py $< --top $(DESIGN) --out build/checks/antenna_$(DESIGN)_revb --threads $(NUM_CORES)

check-layers-final-revb: $(REVB_BUILD)/final/final.odb
	python3 scripts/check_layers.py $(REVB_BUILD)/final/final.def

check-floorplan-final-revb: $(REVB_BUILD)/final/final.odb
	ODB=$< PLAN=$(BUILD_DIR)/floorplan/plan.txt CONFIG=flow/config.mk STAGE=final \
	  $(OPENROAD) scripts/check_floorplan.tcl

check-scan-final-revb: $(REVB_BUILD)/final/final.odb
	python3 scripts/scan_shift.py $(REVB_BUILD)/final/final.v --chains $(BUILD_DIR)/place/scan_chains.txt \
	  --build build/checks/scan_final_revb

check-xcheck-revb: $(REVB_SRC)/design.json
	python3 scripts/reset_xcheck.py --design $< --build build/checks/xcheck_revb

check-xcheck-synth-revb: $(REVB_BUILD)/synth/synth.v $(REVB_SRC)/design.json
	python3 scripts/reset_xcheck.py $< --design $(REVB_SRC)/design.json --build build/checks/xcheck_synth_revb

check-grid-current-revb:
	python3 scripts/grid_current.py $(REVB_SIGNOFF_DIR)/ir --def $(REVB_BUILD)/final/final.def --tech-lef $(TECH_LEF) \
	  --cell-lef $(IO_LEF) $(SRAM_LEFS) $(BONDPAD_LEF)
