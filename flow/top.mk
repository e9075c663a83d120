# Top flow

TOP_DIR := build/vsc_top
ABSTRACT_DIR := build/abstract
TOP_NETLIST ?= build/synth/vsc_top/synth.v
TOP_SDC := constraints/vsc_top.sdc
TOP_SCRIPTS := flow/top/libraries.tcl $(LAYOUT_HOOK) $(GRADE_CHECK)

# Bank views
# They come from the routed bank; give BANK_DB=build/vsc_bank/STAGE.odb to
# take another stage.
BANK_DB ?= build/vsc_bank/final.odb
BANK_LEF := $(ABSTRACT_DIR)/vsc_bank.lef
BANK_VIEWS := $(foreach corner,SS TT FF,$(ABSTRACT_DIR)/vsc_bank_$(corner).lib)

.PHONY: top-abstract top-synth top-floorplan top-pdn top-place top-picture
.PHONY: top-scan top-cts top-route top-final top-trunk top-signoff

top-abstract: $(BANK_LEF) $(BANK_VIEWS)
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-place: $(TOP_DIR)/4_place.odb
top-picture: runs/vsc_top_place.png
top-scan: $(TOP_DIR)/5_scan.odb
top-cts: $(TOP_DIR)/6_cts.odb
top-route: $(TOP_DIR)/7_route.odb
top-final: $(TOP_DIR)/final.gds

# Run one script, keeping its log beside its results
define top_run
	@mkdir -p $(2)
	$(1) > $(2)/$(3).log 2>&1 || { tail -30 $(2)/$(3).log; exit 1; }
	@grep -E "^[a-z]+: " $(2)/$(3).log
endef

# Write the abstract in the slow session and each view in a session of its own
$(ABSTRACT_DIR)/vsc_bank_SS.lib $(BANK_LEF) &: $(BANK_DB) flow/top/1_abstract.tcl $(TOP_SCRIPTS) constraints/vsc_bank.sdc
	$(call top_run,CORNER=SS BANK_DB=$(BANK_DB) $(LAYOUT_RUN) flow/top/1_abstract.tcl,$(ABSTRACT_DIR),1_abstract_SS)

$(ABSTRACT_DIR)/vsc_bank_TT.lib $(ABSTRACT_DIR)/vsc_bank_FF.lib: $(ABSTRACT_DIR)/vsc_bank_%.lib: $(BANK_DB) flow/top/1_abstract.tcl $(TOP_SCRIPTS) constraints/vsc_bank.sdc
	$(call top_run,CORNER=$* BANK_DB=$(BANK_DB) $(LAYOUT_RUN) flow/top/1_abstract.tcl,$(ABSTRACT_DIR),1_abstract_$*)

# Stages
$(TOP_DIR)/2_floorplan.odb: flow/top/2_floorplan.tcl $(TOP_NETLIST) $(BANK_LEF) $(ABSTRACT_DIR)/vsc_bank_SS.lib $(TOP_SDC) $(TOP_SCRIPTS)
	$(call top_run,TOP_NETLIST=$(TOP_NETLIST) $(LAYOUT_RUN) flow/top/2_floorplan.tcl,$(TOP_DIR),2_floorplan)

$(TOP_DIR)/3_pdn.odb: flow/top/3_pdn.tcl $(TOP_DIR)/2_floorplan.odb $(TOP_SCRIPTS)
	$(call top_run,$(LAYOUT_RUN) flow/top/3_pdn.tcl,$(TOP_DIR),3_pdn)

$(TOP_DIR)/4_place.odb: flow/top/4_place.tcl $(TOP_DIR)/3_pdn.odb $(TOP_SDC) $(TOP_SCRIPTS)
	$(call top_run,$(LAYOUT_RUN) flow/top/4_place.tcl,$(TOP_DIR),4_place)

$(TOP_DIR)/5_scan.odb $(TOP_DIR)/scan_chains.txt &: flow/top/5_scan.tcl flow/spare_cells.tcl $(TOP_DIR)/4_place.odb $(TOP_SDC) $(TOP_SCRIPTS)
	$(call top_run,$(LAYOUT_RUN) flow/top/5_scan.tcl,$(TOP_DIR),5_scan)

# Scan and spare-cell targets of the placed top
KIT_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

.PHONY: top-check

top-check: $(TOP_DIR)/5_scan.odb flow/check_floorplan.py
	$(PYTHON) flow/check_floorplan.py $(TOP_DIR)/5_scan.def --level vsc_top $(addprefix --lef ,$(KIT_LEFS) $(BANK_LEF))

TOP_CORNERS := flow/top/corners.tcl flow/extract_routed.tcl $(ABSTRACT_DIR)/vsc_bank_SS.lib $(ABSTRACT_DIR)/vsc_bank_FF.lib

$(TOP_DIR)/6_cts.odb: flow/top/6_cts.tcl $(TOP_DIR)/5_scan.odb $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_CORNERS)
	$(call top_run,$(LAYOUT_RUN) flow/top/6_cts.tcl,$(TOP_DIR),6_cts)

$(TOP_DIR)/7_route.odb $(TOP_DIR)/7_route.spef &: flow/top/7_route.tcl $(TOP_DIR)/6_cts.odb $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_CORNERS) $(ROUTE_HOOK)
	$(call top_run,$(LAYOUT_RUN) flow/top/7_route.tcl,$(TOP_DIR),7_route)

# Routed leakage recovery, which changes cells' flavours and no wire
$(TOP_DIR)/7_leakage.odb: flow/top/7_leakage.tcl flow/recover_leakage.tcl $(TOP_DIR)/7_route.odb $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_CORNERS)
	$(call top_run,$(LAYOUT_RUN) flow/top/7_leakage.tcl,$(TOP_DIR),7_leakage)

# Sign-off times power at TT, so the typical view is made with the others.
$(TOP_DIR)/final.def $(TOP_DIR)/final.odb $(TOP_DIR)/final.v $(TOP_DIR)/final.spef &: flow/top/8_finish.tcl $(TOP_DIR)/7_leakage.odb $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_CORNERS) $(BANK_VIEWS)
	$(call top_run,$(LAYOUT_RUN) flow/top/8_finish.tcl,$(TOP_DIR),8_finish)

# Stream the top with the kit's cells and the banks' own layout; the SRAMs
# inside the banks stay black boxes. The bank's GDS is written with the
# database that the views come from.
KIT := $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
BANK_GDS := build/vsc_bank/final.gds
TOP_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(KIT)/lef/fakeregfile_64x64.lef $(BANK_LEF)
TOP_LAYOUTS := $(foreach flavour,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(BANK_GDS)

$(TOP_DIR)/final.gds: flow/top/gds_merge.py $(TOP_DIR)/final.def $(BANK_DB) $(BANK_GDS)
	$(KLAYOUT_PYTHON) flow/top/gds_merge.py $(TOP_DIR)/final.def $@ --tech $(KIT)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_LEFS)) $(addprefix --layout ,$(TOP_LAYOUTS)) --black-box 'fakeregfile_.*' \
	  > $(TOP_DIR)/gds_merge.log 2>&1 || { tail -20 $(TOP_DIR)/gds_merge.log; exit 1; }
	@grep -E "^gds: " $(TOP_DIR)/gds_merge.log

# Share of the clock trunk on M6 and M7 in the final layout
top-trunk: $(TOP_DIR)/final.def signoff/checks/trunk_layers.py
	set -o pipefail; $(PYTHON) signoff/checks/trunk_layers.py $(TOP_DIR)/final.def --layers M6,M7 --block vsc_bank \
	  | tee $(TOP_DIR)/reports/trunk_layers.rpt

# Whole sign-off of the top; run it alone, since it takes most of the memory
top-signoff: $(TOP_DIR)/final.gds
	signoff run signoff/vsc_top.toml

# Picture of the routed top
runs/vsc_top_route.png: $(TOP_DIR)/final.def flow/top/picture.tcl
	PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_PNG=$@ PICTURE_LEFS=$(BANK_LEF) $(PICTURE_RUN) flow/top/picture.tcl

# Picture of the placed top for the README and runs/
runs/vsc_top_place.png: $(TOP_DIR)/4_place.odb flow/picture.tcl
	PICTURE_DEF=$(TOP_DIR)/4_place.def PICTURE_PNG=$@ PICTURE_LEFS=$(BANK_LEF) $(PICTURE_RUN) flow/picture.tcl

# Bump feed points for the top's sign-off, from the grid stage's bump sites
signoff/vsc_top.power.toml: $(TOP_DIR)/3_pdn.odb flow/top/bump_sources.py
	$(PYTHON) flow/top/bump_sources.py $(TOP_DIR)/bumps.csv $@
