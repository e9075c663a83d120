# Bank flow through placement

BANK_DIR := build/vsc_bank
BANK_VIEWS := flow/bank/views.tcl $(GRADE_CHECK) $(LAYOUT_HOOK)
BANK_SDC := constraints/vsc_bank.sdc

.PHONY: bank-synth bank-floorplan bank-scan bank-pdn bank-place bank-check bank-pictures

bank-synth: build/synth/vsc_bank/synth.v
bank-floorplan: $(BANK_DIR)/2_floorplan.odb
bank-scan: $(BANK_DIR)/3_scan.odb
bank-pdn: $(BANK_DIR)/4_pdn.odb
bank-place: $(BANK_DIR)/5_place.odb

# Run one stage script, keeping its log beside the database
define bank_stage
	@mkdir -p $(BANK_DIR)
	$(LAYOUT_RUN) $(1) > $(BANK_DIR)/$(2).log 2>&1 || { tail -30 $(BANK_DIR)/$(2).log; exit 1; }
	@grep -E "^[a-z]+: " $(BANK_DIR)/$(2).log
endef

$(BANK_DIR)/2_floorplan.odb: flow/bank/2_floorplan.tcl build/synth/vsc_bank/synth.v $(BANK_VIEWS)
	$(call bank_stage,flow/bank/2_floorplan.tcl,2_floorplan)

$(BANK_DIR)/3_scan.odb $(BANK_DIR)/scan_chains.txt &: flow/bank/3_scan.tcl $(BANK_DIR)/2_floorplan.odb $(BANK_SDC) $(BANK_VIEWS)
	$(call bank_stage,flow/bank/3_scan.tcl,3_scan)

$(BANK_DIR)/4_pdn.odb: flow/bank/4_pdn.tcl $(BANK_DIR)/3_scan.odb $(BANK_VIEWS)
	$(call bank_stage,flow/bank/4_pdn.tcl,4_pdn)

$(BANK_DIR)/5_place.odb $(BANK_DIR)/5_place_chains.txt &: flow/bank/5_place.tcl flow/spare_cells.tcl $(BANK_DIR)/4_pdn.odb $(BANK_DIR)/scan_chains.txt $(BANK_SDC) $(BANK_VIEWS)
	$(call bank_stage,flow/bank/5_place.tcl,5_place)

# Floorplan, scan and spare-cell targets of the placed bank
bank-check: $(BANK_DIR)/5_place.odb flow/check_floorplan.py
	$(PYTHON) flow/check_floorplan.py $(BANK_DIR)/5_place.def

# The same check on the case folder's faulty bank and on two copies of the
# placed bank, one without a spare cell and one with a spare flop taken off
# its chain, must fail each time on the fault that it holds.
FLOORPLAN_CASES := tests/cases/floorplan
FLOORPLAN_WORK := build/checks/floorplan

.PHONY: floorplan-selftest

floorplan-selftest: $(BANK_DIR)/5_place.odb flow/check_floorplan.py
	@mkdir -p $(FLOORPLAN_WORK)
	sed -f $(FLOORPLAN_CASES)/spare_removed.sed $(BANK_DIR)/5_place.def > $(FLOORPLAN_WORK)/spare_removed.def
	$(PYTHON) $(FLOORPLAN_CASES)/spare_off_chain.py $(BANK_DIR)/5_place.def $(FLOORPLAN_WORK)/spare_off_chain.def spare_drain_SDFHx1_1
	@status=0; \
	for case in $(FLOORPLAN_CASES)/bad_bank.def:"FAIL scan chains" \
	    $(FLOORPLAN_WORK)/spare_removed.def:"FAIL spare cells: cluster cam holds 2 NAND2x1" \
	    $(FLOORPLAN_WORK)/spare_off_chain.def:"FAIL spare cells: spare_drain_SDFHx1_1 is on no scan chain"; do \
	  file=$${case%%:*}; fault=$${case#*:}; \
	  if $(PYTHON) flow/check_floorplan.py $$file > $(FLOORPLAN_WORK)/$$(basename $$file .def).log 2>&1; then \
	    echo "floorplan selftest: $$file passed the check"; status=1; \
	  elif grep -q "$$fault" $(FLOORPLAN_WORK)/$$(basename $$file .def).log; then \
	    echo "floorplan selftest: $$file fails with '$$fault'"; \
	  else \
	    echo "floorplan selftest: $$file fails, but not with '$$fault'"; status=1; \
	  fi; \
	done; \
	exit $$status

# Pictures of the floorplan and the placement
bank-pictures: $(BANK_DIR)/5_place.odb
	PICTURE_DEF=$(BANK_DIR)/2_floorplan.def PICTURE_PNG=$(BANK_DIR)/2_floorplan.png $(PICTURE_RUN) flow/bank/picture.tcl
	PICTURE_DEF=$(BANK_DIR)/5_place.def PICTURE_PNG=$(BANK_DIR)/5_place.png $(PICTURE_RUN) flow/bank/picture.tcl

# Bank clock tree, routing and finish
# Each stage reads both the graded slow and the fast corner. The route hook
# holds the clock trunks to M5 and M6.
export ROUTE_HOOK := tools/route_hook.tcl
BANK_CORNERS := flow/bank/stages.tcl flow/extract_routed.tcl $(GRADE_CHECK) $(LAYOUT_HOOK)

.PHONY: bank-cts bank-route bank-eco bank-leakage bank-final bank-views bank-trunk bank-picture bank-signoff

bank-cts: $(BANK_DIR)/6_cts.odb
bank-route: $(BANK_DIR)/7_route.odb
bank-eco: $(BANK_DIR)/7_eco.odb
bank-leakage: $(BANK_DIR)/7_leakage.odb
bank-final: $(BANK_DIR)/final.gds
bank-views: $(BANK_DIR)/views/vsc_bank_SS.lib $(BANK_DIR)/views/vsc_bank_TT.lib $(BANK_DIR)/views/vsc_bank_FF.lib

$(BANK_DIR)/6_cts.odb: flow/bank/6_cts.tcl flow/bank/sram_clocks.tcl $(BANK_DIR)/5_place.odb $(BANK_SDC) $(BANK_CORNERS)
	$(call bank_stage,flow/bank/6_cts.tcl,6_cts)

$(BANK_DIR)/7_route.odb: flow/bank/7_route.tcl $(BANK_DIR)/6_cts.odb $(BANK_SDC) $(BANK_CORNERS) $(ROUTE_HOOK)
	$(call bank_stage,flow/bank/7_route.tcl,7_route)

$(BANK_DIR)/7_eco.odb $(BANK_DIR)/7_eco.spef &: flow/bank/eco.tcl $(BANK_DIR)/7_route.odb $(BANK_SDC) $(BANK_CORNERS) $(ROUTE_HOOK)
	$(call bank_stage,flow/bank/eco.tcl,7_eco)

# Routed leakage recovery, which changes cells' flavours and no wire
$(BANK_DIR)/7_leakage.odb: flow/bank/7_leakage.tcl flow/recover_leakage.tcl $(BANK_DIR)/7_eco.odb $(BANK_SDC) $(BANK_CORNERS)
	$(call bank_stage,flow/bank/7_leakage.tcl,7_leakage)

$(BANK_DIR)/final.gds $(BANK_DIR)/final.odb $(BANK_DIR)/final.def $(BANK_DIR)/final.v $(BANK_DIR)/final.spef &: flow/bank/8_finish.tcl flow/bank/gds_merge.py $(BANK_DIR)/7_leakage.odb $(BANK_SDC) $(BANK_CORNERS)
	$(call bank_stage,flow/bank/8_finish.tcl,8_finish)

# Write each timing view in a session of its own corner, the abstract with the slow one
define bank_view
	@mkdir -p $(BANK_DIR)/views
	VIEW_CORNER=$(1) $(LAYOUT_RUN) flow/bank/9_views.tcl > $(BANK_DIR)/9_views_$(1).log 2>&1 || { tail -30 $(BANK_DIR)/9_views_$(1).log; exit 1; }
	@grep -E "^[a-z]+: " $(BANK_DIR)/9_views_$(1).log
endef

$(BANK_DIR)/views/vsc_bank_SS.lib $(BANK_DIR)/views/vsc_bank.lef &: flow/bank/9_views.tcl $(BANK_DIR)/final.gds $(BANK_SDC) $(BANK_CORNERS)
	$(call bank_view,SS)

$(BANK_DIR)/views/vsc_bank_TT.lib $(BANK_DIR)/views/vsc_bank_FF.lib: $(BANK_DIR)/views/vsc_bank_%.lib: flow/bank/9_views.tcl $(BANK_DIR)/final.gds $(BANK_SDC) $(BANK_CORNERS)
	$(call bank_view,$*)

# Share of the clock trunk on M5 and M6 in the final layout
bank-trunk: $(BANK_DIR)/final.gds signoff/checks/trunk_layers.py
	set -o pipefail; $(PYTHON) signoff/checks/trunk_layers.py $(BANK_DIR)/final.def --layers M5,M6 | tee $(BANK_DIR)/trunk_layers.rpt

# Picture of the routed bank
bank-picture: $(BANK_DIR)/final.gds
	PICTURE_DEF=$(BANK_DIR)/final.def PICTURE_PNG=runs/vsc_bank_route.png $(PICTURE_RUN) flow/bank/picture.tcl

# Sign-off of the bank, alone on the machine
bank-signoff: $(BANK_DIR)/final.gds
	signoff run signoff/vsc_bank.toml
