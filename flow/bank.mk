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

$(BANK_DIR)/3_scan.odb: flow/bank/3_scan.tcl $(BANK_DIR)/2_floorplan.odb $(BANK_SDC) $(BANK_VIEWS)
	$(call bank_stage,flow/bank/3_scan.tcl,3_scan)

$(BANK_DIR)/4_pdn.odb: flow/bank/4_pdn.tcl $(BANK_DIR)/3_scan.odb $(BANK_VIEWS)
	$(call bank_stage,flow/bank/4_pdn.tcl,4_pdn)

$(BANK_DIR)/5_place.odb: flow/bank/5_place.tcl $(BANK_DIR)/4_pdn.odb $(BANK_SDC) $(BANK_VIEWS)
	$(call bank_stage,flow/bank/5_place.tcl,5_place)

# Floorplan and scan targets of the placed bank
bank-check: $(BANK_DIR)/5_place.odb flow/check_floorplan.py
	$(PYTHON) flow/check_floorplan.py $(BANK_DIR)/5_place.def

# Pictures of the floorplan and the placement
bank-pictures: $(BANK_DIR)/5_place.odb
	PICTURE_DEF=$(BANK_DIR)/2_floorplan.def PICTURE_PNG=$(BANK_DIR)/2_floorplan.png $(PICTURE_RUN) flow/bank/picture.tcl
	PICTURE_DEF=$(BANK_DIR)/5_place.def PICTURE_PNG=$(BANK_DIR)/5_place.png $(PICTURE_RUN) flow/bank/picture.tcl
