# Release 1.1: the credit-overflow change as an ECO on the routed 1.0 top

ECO_SRC := build/eco/src
ECO_DIR := build/vsc_top_1_1
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_STAMP := $(ECO_SRC)/patched.txt

.PHONY: eco-source eco-synth eco-layout eco-final

eco-source: $(ECO_STAMP)
eco-synth: $(ECO_NETLIST)
eco-layout: $(ECO_DIR)/final.def
eco-final: $(ECO_DIR)/final.gds

# Copy the released sources and apply the patches
# The copy is read from the project's root through build/eco/src/..., and
# from its own folder by synthesis, so it links the build folder and the
# constraints back.
$(ECO_STAMP): $(ECO_PATCHES) designs/vsc_top_1_1.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard model/*.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/designs
	cp -r rtl tb model $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch; \
	done
	cp designs/vsc_top_1_1.json $(ECO_SRC)/designs/vsc_top.json
	ln -s $(CURDIR)/constraints $(ECO_SRC)/constraints
	ln -s $(abspath build) $(ECO_SRC)/build
	@echo "eco: $(words $(ECO_PATCHES)) patches applied" | tee $@

# The ECO stage on the routed 1.0 top
# It reads the start's database and extraction, adds the cells, routes the
# touched nets and writes the 1.1 layout, its netlist and scan chains.
$(ECO_DIR)/final.def $(ECO_DIR)/final.odb $(ECO_DIR)/final.v $(ECO_DIR)/final.spef \
  $(ECO_DIR)/scan_chains.txt $(ECO_DIR)/eco_cells.txt &: flow/eco/eco.tcl $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TOP_DIR)/scan_chains.txt \
  $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_CORNERS) $(ROUTE_HOOK)
	$(call top_run,$(LAYOUT_RUN) flow/eco/eco.tcl,$(ECO_DIR),eco)

# Stream the 1.1 top as the 1.0 top is streamed
$(ECO_DIR)/final.gds: flow/top/gds_merge.py $(ECO_DIR)/final.def $(BANK_DB) $(BANK_GDS)
	$(KLAYOUT_PYTHON) flow/top/gds_merge.py $(ECO_DIR)/final.def $@ --tech $(KIT)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_LEFS)) $(addprefix --layout ,$(TOP_LAYOUTS)) --black-box 'fakeregfile_.*' \
	  > $(ECO_DIR)/gds_merge.log 2>&1 || { tail -20 $(ECO_DIR)/gds_merge.log; exit 1; }
	@grep -E "^gds: " $(ECO_DIR)/gds_merge.log

# Pictures of the two ECO regions, the added cells in red and their nets in yellow
runs/vsc_top_1_1_eco_status.png runs/vsc_top_1_1_eco_arbiter.png &: $(ECO_DIR)/final.def flow/eco/picture.tcl
	PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_CELLS=$(ECO_DIR)/eco_cells.txt PICTURE_PREFIX=runs/vsc_top_1_1_eco \
	  PICTURE_LEFS=$(BANK_LEF) $(PICTURE_RUN) flow/eco/picture.tcl

# Own checks of the 1.1 layout
# Every own check runs on the ECO layout, its sign-off run and the 1.1
# views, with the bank as in 1.0. The four-state check reads the patched
# sources and their synthesis, the workload comes from the 1.1 bench, and the
# gating check runs the 1.1 bench on copies of the patched sources.
OWN_CHECKS_1_1 := CHECKS_DIR=build/checks_1_1 REPORTS_DIR=build/reports_1_1 \
  TOP_FINAL_DEF=$(ECO_DIR)/final.def TOP_FINAL_NETLIST=build/signoff/vsc_top_1_1/layout/final.v \
  TOP_PARASITICS=build/signoff/vsc_top_1_1/parasitics/{corner}.spef TOP_REPORT=build/signoff/vsc_top_1_1/report.json \
  TOP_CHAINS=$(ECO_DIR)/scan_chains.txt XRESET_ROOT=$(ECO_SRC) XRESET_TOP_NETLIST=$(ECO_NETLIST) \
  ACTIVITY_DESIGN=designs/vsc_top_1_1.json GATING_DESIGN=designs/vsc_top_1_1.json GATING_ROOT=$(ECO_SRC) \
  $(HANDOFF_1_1)

.PHONY: own-checks-1-1 trunk-report-1-1 idle-report-1-1 gating-check-1-1

own-checks-1-1 trunk-report-1-1 idle-report-1-1 gating-check-1-1: %-1-1:
	$(MAKE) --no-print-directory $* $(OWN_CHECKS_1_1)
