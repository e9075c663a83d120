# Own sign-off checks

PYTHON ?= python3
CHECKS := signoff/checks
CHECKS_DIR := build/checks
CASES := tests/cases
comma := ,

# Final databases, netlists and reports
BANK_FINAL_DEF ?= build/vsc_bank/final.def
TOP_FINAL_DEF ?= build/vsc_top/final.def
BANK_FINAL_NETLIST ?= build/signoff/vsc_bank/layout/final.v
TOP_FINAL_NETLIST ?= build/signoff/vsc_top/layout/final.v
BANK_PARASITICS ?= build/signoff/vsc_bank/parasitics/{corner}.spef
TOP_PARASITICS ?= build/signoff/vsc_top/parasitics/{corner}.spef
BANK_REPORT ?= build/signoff/vsc_bank/report.json
TOP_REPORT ?= build/signoff/vsc_top/report.json
BANK_CHAINS ?= build/vsc_bank/scan_chains.txt
TOP_CHAINS ?= build/vsc_top/scan_chains.txt

# Synthesized netlists for the four-state check
XRESET_TOP_NETLIST ?= build/synth/vsc_top/synth.v
XRESET_BANK_NETLIST ?= build/synth/vsc_bank/synth.v

# Idle run length in core cycles, after each of its three resets
IDLE_CYCLES ?= 2000

FLAT_DESIGN = --netlist $(TOP_FINAL_NETLIST) --block vsc_bank=$(BANK_FINAL_NETLIST) \
	--spef '$(TOP_PARASITICS)' --block-spef 'vsc_bank=$(BANK_PARASITICS)'

# Run a check and keep its log
define own_check
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(2) 2>&1 | tee $(CHECKS_DIR)/$(1).log
endef

OWN_CHECKS := own-xreset own-slvt own-clock own-flat own-trunk own-idle own-ir own-scan handoff-check gating-check

.PHONY: own-checks own-checks-selftest $(OWN_CHECKS)

# Run every check, counting each, so that no failure hides another
own-checks:
	@pass=0; fail=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then pass=$$((pass + 1)); else fail=$$((fail + 1)); echo "== $$check FAILED"; fi; \
	done; \
	echo "own checks: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

own-xreset:
	$(call own_check,own-xreset,tools/xcheck.sh rtl && tools/xcheck.sh netlist $(XRESET_TOP_NETLIST) $(XRESET_BANK_NETLIST))

own-slvt:
	$(call own_check,own-slvt,$(PYTHON) $(CHECKS)/slvt_share.py $(TOP_FINAL_DEF) $(BANK_FINAL_DEF))

own-clock:
	$(call own_check,own-clock,$(PYTHON) $(CHECKS)/clock_tree.py $(FLAT_DESIGN) --work $(CHECKS_DIR)/clock)

# Port budgets count from the top's mean register arrival, as the hand-off
# constraints give it in numbers. The mean of the flat design would take in
# every bank register, none of which drives a port, and sat 59 ps later at SS.
own-flat: $(HANDOFF_TOP_SDC)
	$(call own_check,own-flat,$(PYTHON) $(CHECKS)/flat_timing.py $(FLAT_DESIGN) \
	  --sdc '$(HANDOFF_DIR)/vsc_top/vsc_top_{mode}_{corner}.sdc' --work $(CHECKS_DIR)/flat)

# Trunk layers of both levels
# Both levels are reported when the bank fails, and the status is the
# worse of the two.
TRUNK_LAYERS = ( $(PYTHON) $(CHECKS)/trunk_layers.py $(BANK_FINAL_DEF) --layers M5$(comma)M6; bank=$$?; \
	  $(PYTHON) $(CHECKS)/trunk_layers.py $(TOP_FINAL_DEF) --layers M6$(comma)M7 --block vsc_bank && exit $$bank )

own-trunk:
	$(call own_check,own-trunk,$(TRUNK_LAYERS))

own-ir:
	$(call own_check,own-ir,$(PYTHON) $(CHECKS)/ir_split.py $(BANK_REPORT) $(TOP_REPORT))

own-scan:
	$(call own_check,own-scan,$(PYTHON) $(CHECKS)/scan_shift.py $(BANK_FINAL_NETLIST) --top vsc_bank \
	  --chains $(BANK_CHAINS) --models tb/fakeregfile_64x64.sv --work $(CHECKS_DIR)/scan/vsc_bank \
	  && $(PYTHON) $(CHECKS)/scan_shift.py $(TOP_FINAL_NETLIST) $(BANK_FINAL_NETLIST) --top vsc_top \
	  $(if $(TOP_CHAINS),--chains $(TOP_CHAINS)) --models tb/fakeregfile_64x64.sv --work $(CHECKS_DIR)/scan/vsc_top)

# Equivalence of listed mutations that the sign-off command left undecided.
# It takes about 25 minutes and is not one of the own checks, since the
# command's mutants check passes; run records give its outcome.
MUTANTS := $(CASES)/mutants
MUTANT_PROVER := tools/mutant_proof.sh
MUTANT_TRACER := tools/mutant_trace.sh

.PHONY: mutant-proofs

mutant-proofs: $(GRADE_CHECK)
	$(call own_check,mutant-proofs,$(PYTHON) $(CHECKS)/mutant_proofs.py $(MUTANTS)/mutants.list \
	  --prover $(MUTANT_PROVER) --tracer $(MUTANT_TRACER) --work $(CHECKS_DIR)/mutants)

# Gating checks of the bench
# The checks attach to the gate cells, the bank ports and the column
# registers by bind, which the sign-off command's bench may not do, so they
# run here: every bench run on the RTL, then each listed mutation, which
# they must catch.
GATING_CASES := $(CASES)/gating
GATING_CHECK = $(PYTHON) $(CHECKS)/gating_check.py --bench-file tb/vsc_tb_gating.sv

gating-check:
	$(call own_check,gating-check,$(GATING_CHECK) $(GATING_CASES)/cases.list --work $(CHECKS_DIR)/gating)

# Activity of the final netlists
ACTIVITY := $(PYTHON) $(CHECKS)/activity.py --netlist $(TOP_FINAL_NETLIST) --block vsc_bank=$(BANK_FINAL_NETLIST) \
	--model tb/fakeregfile_64x64.sv

$(CHECKS_DIR)/power/workload.vcd: $(TOP_FINAL_NETLIST) $(BANK_FINAL_NETLIST) $(CHECKS)/activity.py
	$(ACTIVITY) $@ --bench vsc_tb --plusarg=+test=workload --plusarg=+period_ns=1

$(CHECKS_DIR)/power/idle.vcd: $(TOP_FINAL_NETLIST) $(BANK_FINAL_NETLIST) $(CHECKS)/activity.py tb/vsc_reset_x_tb.sv
	$(ACTIVITY) $@ --bench vsc_reset_x_tb --bench-file tb/vsc_reset_x_tb.sv --plusarg=+idle_cycles=$(IDLE_CYCLES)

# Idle power against full load
IDLE_CORNER := TT
IDLE_POWER = $(PYTHON) $(CHECKS)/idle_power.py $(FLAT_DESIGN) --corner $(IDLE_CORNER) --mode func \
	--workload $(CHECKS_DIR)/power/workload.vcd --idle $(CHECKS_DIR)/power/idle.vcd --work $(CHECKS_DIR)/power

own-idle: $(CHECKS_DIR)/power/workload.vcd $(CHECKS_DIR)/power/idle.vcd
	$(call own_check,own-idle,$(IDLE_POWER))


# Hand-off reports
# The trunk report runs the script of own-trunk, and the idle report takes
# the figures of the last own-idle run. Both keep their output under
# build/reports, headed by the layouts that they read.
REPORTS_DIR := build/reports

.PHONY: trunk-report idle-report

# Name each layout, and the sign-off run whose report lists the same file
define layout_lines
for pair in $(1); do \
	  file=$${pair%%=*}; report=$${pair#*=}; \
	  [ -f $$file ] || { echo "layout: $$file is missing"; continue; }; \
	  hash=$$(sha256sum < $$file | cut -d' ' -f1); \
	  verdict=$$(grep -o '"verdict": "[A-Z]*"' $$report | cut -d'"' -f4); \
	  if grep -q "\"$$file\": \"$$hash\"" $$report; then \
	    echo "layout: $$file (sha256 $${hash:0:16}), read by the sign-off run in $$(dirname $$report) ($$verdict)"; \
	  else \
	    echo "layout: $$file (sha256 $${hash:0:16}), not the file that the sign-off run in $$(dirname $$report) read"; \
	  fi; \
	done
endef

trunk-report:
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; { \
	  echo "Clock trunk wire on the trunk layers"; \
	  $(call layout_lines,$(BANK_FINAL_DEF)=$(BANK_REPORT) $(TOP_FINAL_DEF)=$(TOP_REPORT)); \
	  echo "definition: nets from clk through buffers, inverters and clock gates that still reach a clock gate or a bank clock pin"; \
	  echo "limit: at least 95 % of each level's trunk wire on M5/M6 in the bank and on M6/M7 at the top"; \
	  $(TRUNK_LAYERS); } 2>&1 | tee $(REPORTS_DIR)/trunk_layers.rpt

idle-report:
	@mkdir -p $(REPORTS_DIR)
	set -o pipefail; { \
	  echo "Idle standard-cell power of vsc_top against full load"; \
	  $(call layout_lines,$(BANK_FINAL_DEF)=$(BANK_REPORT) $(TOP_FINAL_DEF)=$(TOP_REPORT)); \
	  echo "netlists: $(TOP_FINAL_NETLIST), with $(BANK_FINAL_NETLIST) in each of the eight banks"; \
	  echo "parasitics: $(subst {corner},$(IDLE_CORNER),$(TOP_PARASITICS) $(BANK_PARASITICS))"; \
	  echo "corner: $(IDLE_CORNER) (0.70 V, 25 C), mode func, the SRAM on its only (typical) view"; \
	  echo "idle: bench vsc_reset_x_tb, clk at 1 GHz and hclk at 250 MHz running throughout, no store and no AHB transfer,"; \
	  echo "      so every line buffer stays empty; both resets, then rst_n alone, then hresetn alone, each followed by"; \
	  echo "      $(IDLE_CYCLES) clk cycles; the activity is averaged over the whole run"; \
	  echo "full load: bench vsc_tb +test=workload at a 1 ns clock period, averaged over the whole run"; \
	  echo "figure: standard cells only (total less macros and pads); limit: idle at most 15 % of full load"; \
	  test -f $(CHECKS_DIR)/own-idle.log || { echo "idle: $(CHECKS_DIR)/own-idle.log is missing; run make own-idle"; exit 1; }; \
	  grep -E '^(power: (workload|idle) |FIGURE idle|FIGURE workload|PASS |FAIL )' $(CHECKS_DIR)/own-idle.log; \
	  grep -qE '^PASS idle power' $(CHECKS_DIR)/own-idle.log; } 2>&1 | tee $(REPORTS_DIR)/idle_power.rpt


# Bad inputs
# Each check must fail on its bad inputs and pass on the few good ones.
SELFTEST := $(CHECKS_DIR)/selftest

own-checks-selftest:
	@mkdir -p $(SELFTEST)
	@pass=0; fail=0; \
	expect() { \
	  want=$$1; name=$$2; shift 2; \
	  "$$@" > $(SELFTEST)/$$name.log 2>&1; status=$$?; \
	  verdict=$$(grep -E "^(PASS|FAIL) " $(SELFTEST)/$$name.log | tail -1); \
	  if { [ $$want = fail ] && [ $$status -ne 0 ]; } || { [ $$want = pass ] && [ $$status -eq 0 ]; }; then \
	    pass=$$((pass + 1)); echo "selftest $$name: $$verdict"; \
	  else \
	    fail=$$((fail + 1)); echo "selftest $$name: expected to $$want, got exit $$status: $$verdict"; \
	  fi; \
	}; \
	rm -rf $(SELFTEST)/root && mkdir -p $(SELFTEST)/root && cp -r rtl $(SELFTEST)/root/ && \
	  patch -s -p1 -d $(SELFTEST)/root < $(CASES)/xreset/l2_valid_no_reset.patch || fail=$$((fail + 1)); \
	expect fail xreset_no_reset tools/xcheck.sh --root $(SELFTEST)/root --work $(SELFTEST)/xreset rtl; \
	expect fail slvt_many $(PYTHON) $(CHECKS)/slvt_share.py $(CASES)/slvt/many_slvt.v; \
	expect fail clock_skewed $(PYTHON) $(CHECKS)/clock_tree.py --top skewed_top --netlist $(CASES)/clock/skewed_top.v \
	  --block skewed_block=$(CASES)/clock/skewed_block.v --spef $(CASES)/clock/skewed_top.spef \
	  --block-spef skewed_block=$(CASES)/clock/skewed_block.spef --sdc $(CASES)/clock/skewed.sdc --work $(SELFTEST)/clock; \
	expect fail flat_late $(PYTHON) $(CHECKS)/flat_timing.py --top late_top --netlist $(CASES)/flat/late_top.v \
	  --block late_block=$(CASES)/flat/late_block.v --no-parasitics --sdc $(CASES)/flat/late.sdc --work $(SELFTEST)/flat; \
	expect fail grade_ungraded $(PYTHON) constraints/grade.py --check $(FLOW_HOME)/platforms/asap7/lib/NLDM; \
	expect pass grade_graded $(PYTHON) constraints/grade.py --check $(GRADE_DIR); \
	expect fail trunk_m2 $(PYTHON) $(CHECKS)/trunk_layers.py $(CASES)/trunk/trunk_on_m2.def --layers M5,M6; \
	expect pass trunk_m5_m6 $(PYTHON) $(CHECKS)/trunk_layers.py $(CASES)/trunk/trunk_on_m5_m6.def --layers M5,M6; \
	expect fail idle_busy $(PYTHON) $(CHECKS)/idle_power.py --top busy_idle --netlist $(CASES)/idle/busy_idle.v \
	  --no-parasitics --sdc $(CASES)/idle/busy_idle.sdc --workload $(CASES)/idle/workload.vcd --idle $(CASES)/idle/idle.vcd \
	  --scope tb/dut --work $(SELFTEST)/idle; \
	expect fail ir_high $(PYTHON) $(CHECKS)/ir_split.py $(CASES)/ir/bank_report.json $(CASES)/ir/top_high_report.json; \
	expect fail ir_no_ground $(PYTHON) $(CHECKS)/ir_split.py $(CASES)/ir/bank_report.json $(CASES)/ir/top_no_ground_report.json; \
	expect pass ir_within $(PYTHON) $(CHECKS)/ir_split.py $(CASES)/ir/bank_report.json $(CASES)/ir/top_report.json; \
	expect fail scan_broken_netlist $(PYTHON) $(CHECKS)/scan_shift.py $(CASES)/scan/broken_link.v --top chain_slice \
	  --work $(SELFTEST)/scan_broken; \
	expect fail scan_broken_list $(PYTHON) $(CHECKS)/scan_shift.py $(CASES)/scan/chain_slice.v --top chain_slice \
	  --chains $(CASES)/scan/broken_link_chains.txt --work $(SELFTEST)/scan_list; \
	expect fail scan_gate_shut $(PYTHON) $(CHECKS)/scan_shift.py $(CASES)/scan/gate_shut.v --top chain_slice \
	  --work $(SELFTEST)/scan_gate; \
	expect pass scan_slice $(PYTHON) $(CHECKS)/scan_shift.py $(CASES)/scan/chain_slice.v --top chain_slice \
	  --chains $(CASES)/scan/chain_slice_chains.txt --work $(SELFTEST)/scan_slice; \
	expect fail mutants_bad $(PYTHON) $(CHECKS)/mutant_proofs.py $(MUTANTS)/bad.list --prover $(MUTANT_PROVER) \
	  --work $(SELFTEST)/mutants; \
	expect fail mutants_bad_trace $(PYTHON) $(CHECKS)/mutant_proofs.py $(MUTANTS)/bad_trace.list \
	  --prover $(MUTANT_PROVER) --tracer $(MUTANT_TRACER) --work $(SELFTEST)/mutants_trace; \
	expect fail gating_bad $(GATING_CHECK) $(GATING_CASES)/bad.list --work $(SELFTEST)/gating; \
	echo "own checks selftest: $$pass passed, $$fail failed"; \
	test $$fail -eq 0
