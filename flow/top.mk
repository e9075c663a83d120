# Top flow through placement

TOP_DIR := build/vsc_top
ABSTRACT_DIR := build/abstract
TOP_NETLIST ?= build/synth/vsc_top/synth.v
TOP_SDC := constraints/vsc_top.sdc
TOP_SCRIPTS := flow/top/libraries.tcl $(LAYOUT_HOOK)

# Bank views
# They come from the placed bank until the routed one exists; give
# BANK_DB=build/vsc_bank/STAGE.odb to take another stage.
BANK_DB ?= build/vsc_bank/5_place.odb
BANK_LEF := $(ABSTRACT_DIR)/vsc_bank.lef
BANK_VIEWS := $(foreach corner,SS TT FF,$(ABSTRACT_DIR)/vsc_bank_$(corner).lib)

# Spine height in um; left empty, the floorplan derives it from the wires
SPINE_HEIGHT ?=

.PHONY: top-abstract top-synth top-floorplan top-pdn top-place top-picture

top-abstract: $(BANK_LEF) $(BANK_VIEWS)
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-place: $(TOP_DIR)/4_place.odb
top-picture: runs/vsc_top_place.png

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
	$(call top_run,TOP_NETLIST=$(TOP_NETLIST) SPINE_HEIGHT=$(SPINE_HEIGHT) $(LAYOUT_RUN) flow/top/2_floorplan.tcl,$(TOP_DIR),2_floorplan)

$(TOP_DIR)/3_pdn.odb: flow/top/3_pdn.tcl $(TOP_DIR)/2_floorplan.odb $(TOP_SCRIPTS)
	$(call top_run,$(LAYOUT_RUN) flow/top/3_pdn.tcl,$(TOP_DIR),3_pdn)

$(TOP_DIR)/4_place.odb: flow/top/4_place.tcl $(TOP_DIR)/3_pdn.odb $(TOP_SDC) $(TOP_SCRIPTS)
	$(call top_run,$(LAYOUT_RUN) flow/top/4_place.tcl,$(TOP_DIR),4_place)

# Picture of the placed top for the README and runs/
runs/vsc_top_place.png: $(TOP_DIR)/4_place.odb flow/picture.tcl
	PICTURE_DEF=$(TOP_DIR)/4_place.def PICTURE_PNG=$@ PICTURE_LEFS=$(BANK_LEF) $(PICTURE_RUN) flow/picture.tcl
