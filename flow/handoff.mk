# Hand-off views of both levels

# Another folder or top run can be given on make's command line.
HANDOFF_DIR ?= build/handoff
HANDOFF_TOP_RUN ?= vsc_top
HANDOFF_CHECK_DIR ?= build/checks/handoff
HANDOFF_LEVELS := vsc_bank vsc_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_SCRIPTS := flow/handoff/timing.tcl $(GRADE_CHECK)
HANDOFF_BANK_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(ABSTRACT_DIR)/vsc_bank_$(corner).lib)

# Routed databases and sign-off extraction
# The layouts are taken as they stand, as the top takes the bank's GDS, so
# that a hand-off never reruns a layout flow. The parasitics are those of
# the last sign-off run of each level, which timed the layout with them.
HANDOFF_RUN = $(if $(filter vsc_top,$(1)),$(HANDOFF_TOP_RUN),$(1))
HANDOFF_DB = build/$(call HANDOFF_RUN,$(1))/final.odb
HANDOFF_NETLIST = build/$(call HANDOFF_RUN,$(1))/final.v
HANDOFF_GDS = build/$(call HANDOFF_RUN,$(1))/final.gds
HANDOFF_SPEF = build/signoff/$(call HANDOFF_RUN,$(1))/parasitics/SS.spef

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),\
  $(addprefix $(HANDOFF_DIR)/$(level)/$(level),.odb .gds .lef .v .spef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level)/$(level)_$(mode)_$(corner).sdc)))

.PHONY: handoff handoff-check handoff-selftest spare-report

# Spare cells of both routed levels
HANDOFF_SPARES := $(HANDOFF_DIR)/spare_cells.rst

spare-report: $(HANDOFF_SPARES)

$(HANDOFF_SPARES): $(call HANDOFF_DB,vsc_bank) $(call HANDOFF_DB,vsc_top) flow/spare_report.py flow/check_floorplan.py
	@mkdir -p $(@D)
	$(PYTHON) flow/spare_report.py --bank build/vsc_bank/final.def --top build/$(HANDOFF_TOP_RUN)/final.def \
	  --bank-lef $(BANK_LEF) --out $@

HANDOFF_FILES += $(HANDOFF_SPARES)

handoff: $(HANDOFF_FILES)
	@cd $(HANDOFF_DIR) && md5sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)) > manifest.md5
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR), listed in $(HANDOFF_DIR)/manifest.md5"

# Refuse a layout file older than its database
define handoff_fresh
	@test -f $(1) || { echo "handoff: $(1) is missing"; exit 1; }
	@test $(1) -nt $(2) || { echo "handoff: $(1) is older than $(2); $(3)"; exit 1; }
endef

# Databases, netlists, GDS and parasitics of each level
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).odb: $(call HANDOFF_DB,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(call HANDOFF_NETLIST,$(1)) $(call HANDOFF_DB,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).gds: $(call HANDOFF_DB,$(1))
	$(call handoff_fresh,$(call HANDOFF_GDS,$(1)),$$<,stream it first)
	@mkdir -p $$(@D)
	cp $(call HANDOFF_GDS,$(1)) $$@

$(HANDOFF_DIR)/$(1)/$(1).spef: $(call HANDOFF_DB,$(1))
	$(call handoff_fresh,$(call HANDOFF_SPEF,$(1)),$$<,run the sign-off of $(1) first)
	@mkdir -p $$(@D)
	cp $(call HANDOFF_SPEF,$(1)) $$@

# Stand-alone constraints, one session for each mode and corner
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: flow/handoff/sdc.tcl constraints/$(1).sdc $(HANDOFF_DIR)/$(1)/$(1).v \
  $(HANDOFF_DIR)/$(1)/$(1).spef $(HANDOFF_SCRIPTS) $(if $(filter vsc_top,$(1)),$(HANDOFF_BANK_VIEWS))
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$(word 1,$$(subst _, ,$$*)) HANDOFF_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef HANDOFF_SDC=$$@ \
	  $(LAYOUT_RUN) flow/handoff/sdc.tcl > $(HANDOFF_WORK)/$$(@F:.sdc=.log) 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$$(@F:.sdc=.log); exit 1; }
	@grep -E "^handoff sdc: .*(arrival|rewritten)" $(HANDOFF_WORK)/$$(@F:.sdc=.log)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Bank abstract and views, as the top was built with them
$(HANDOFF_DIR)/vsc_bank/vsc_bank.lef: $(BANK_LEF)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/vsc_bank/vsc_bank_%.lib: $(ABSTRACT_DIR)/vsc_bank_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Top abstract from its routed database
$(HANDOFF_DIR)/vsc_top/vsc_top.lef: flow/top/9_abstract.tcl $(call HANDOFF_DB,vsc_top) $(TOP_SCRIPTS)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	ABSTRACT_DB=$(call HANDOFF_DB,vsc_top) ABSTRACT_LEF=$@ ABSTRACT_WORK=$(HANDOFF_WORK) \
	  $(LAYOUT_RUN) flow/top/9_abstract.tcl > $(HANDOFF_WORK)/vsc_top_lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/vsc_top_lef.log; exit 1; }
	@grep -E "^abstract: " $(HANDOFF_WORK)/vsc_top_lef.log

# Top timing views, one session for each corner
$(HANDOFF_DIR)/vsc_top/vsc_top_%.lib: flow/top/9_views.tcl $(HANDOFF_DIR)/vsc_top/vsc_top_func_%.sdc \
  $(HANDOFF_DIR)/vsc_top/vsc_top.v $(HANDOFF_DIR)/vsc_top/vsc_top.spef $(HANDOFF_SCRIPTS) $(HANDOFF_BANK_VIEWS)
	@mkdir -p $(HANDOFF_WORK)
	VIEW_CORNER=$* VIEW_WORK=$(HANDOFF_WORK) VIEW_NETLIST=$(HANDOFF_DIR)/vsc_top/vsc_top.v VIEW_SPEF=$(HANDOFF_DIR)/vsc_top/vsc_top.spef \
	  VIEW_SDC=$(HANDOFF_DIR)/vsc_top/vsc_top_func_$*.sdc VIEW_LIBERTY=$@ \
	  $(LAYOUT_RUN) flow/top/9_views.tcl > $(HANDOFF_WORK)/$(@F:.lib=_lib.log) 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(@F:.lib=_lib.log); exit 1; }
	@grep -E "^views: " $(HANDOFF_WORK)/$(@F:.lib=_lib.log)

# Checks of the stand-alone constraints and the top's views
HANDOFF_TIMER := $(LAYOUT_RUN)
HANDOFF_TOP_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vsc_top/vsc_top_$(mode)_$(corner).sdc))
HANDOFF_TOP_LIB := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vsc_top/vsc_top_$(corner).lib)
HANDOFF_BANK_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vsc_bank/vsc_bank_$(mode)_$(corner).sdc))
HANDOFF_SDC_CHECK = $(PYTHON) signoff/checks/handoff_sdc.py --timer "$(HANDOFF_TIMER)" \
  --netlist $(HANDOFF_DIR)/vsc_top/vsc_top.v --spef $(HANDOFF_DIR)/vsc_top/vsc_top.spef
HANDOFF_BANK_SDC_CHECK = $(PYTHON) signoff/checks/handoff_sdc.py --timer "$(HANDOFF_TIMER)" --level vsc_bank \
  --netlist $(HANDOFF_DIR)/vsc_bank/vsc_bank.v --spef $(HANDOFF_DIR)/vsc_bank/vsc_bank.spef
HANDOFF_LIBERTY_CHECK = $(PYTHON) signoff/checks/handoff_liberty.py --timer "$(HANDOFF_TIMER)" \
  --netlist $(HANDOFF_DIR)/vsc_top/vsc_top.v --spef $(HANDOFF_DIR)/vsc_top/vsc_top.spef

handoff-check: $(HANDOFF_TOP_SDC) $(HANDOFF_TOP_LIB) $(HANDOFF_BANK_SDC)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	set -o pipefail; $(HANDOFF_SDC_CHECK) --handoff '$(HANDOFF_DIR)/vsc_top/vsc_top_{mode}_{corner}.sdc' \
	  --work $(HANDOFF_CHECK_DIR)/sdc | tee $(HANDOFF_CHECK_DIR)/sdc.log
	set -o pipefail; $(HANDOFF_BANK_SDC_CHECK) --handoff '$(HANDOFF_DIR)/vsc_bank/vsc_bank_{mode}_{corner}.sdc' \
	  --work $(HANDOFF_CHECK_DIR)/bank_sdc | tee $(HANDOFF_CHECK_DIR)/bank_sdc.log
	set -o pipefail; $(HANDOFF_LIBERTY_CHECK) --sdc '$(HANDOFF_DIR)/vsc_top/vsc_top_func_{corner}.sdc' \
	  --view '$(HANDOFF_DIR)/vsc_top/vsc_top_{corner}.lib' --corners SS,TT,FF \
	  --work $(HANDOFF_CHECK_DIR)/liberty | tee $(HANDOFF_CHECK_DIR)/liberty.log

# Bad inputs
# The constraints with the core arrival 50 ps late, and the fast view
# handed in as the slow one, must both fail.
handoff-selftest: $(HANDOFF_DIR)/vsc_top/vsc_top_func_SS.sdc $(HANDOFF_DIR)/vsc_top/vsc_top_FF.lib
	@mkdir -p $(HANDOFF_CHECK_DIR)/selftest
	sed -f tests/cases/handoff/core_arrival_late.sed $(HANDOFF_DIR)/vsc_top/vsc_top_func_SS.sdc \
	  > $(HANDOFF_CHECK_DIR)/selftest/vsc_top_func_SS.sdc
	grep -q '^set core_mean .* + 50' $(HANDOFF_CHECK_DIR)/selftest/vsc_top_func_SS.sdc
	! $(HANDOFF_SDC_CHECK) --handoff '$(HANDOFF_CHECK_DIR)/selftest/vsc_top_{mode}_{corner}.sdc' \
	  --modes func --corners SS --work $(HANDOFF_CHECK_DIR)/selftest/sdc > $(HANDOFF_CHECK_DIR)/selftest/sdc.log 2>&1
	@grep -E "^(FAIL|PASS) " $(HANDOFF_CHECK_DIR)/selftest/sdc.log
	! $(HANDOFF_LIBERTY_CHECK) --sdc '$(HANDOFF_DIR)/vsc_top/vsc_top_func_{corner}.sdc' \
	  --view '$(HANDOFF_DIR)/vsc_top/vsc_top_FF.lib' --corners SS \
	  --work $(HANDOFF_CHECK_DIR)/selftest/liberty > $(HANDOFF_CHECK_DIR)/selftest/liberty.log 2>&1
	@grep -E "^(FAIL|PASS) " $(HANDOFF_CHECK_DIR)/selftest/liberty.log
	@echo "handoff selftest: both bad inputs fail"
