# Own sign-off checks

PYTHON ?= python3
CHECKS := signoff/checks
CHECKS_DIR := build/checks
CASES := tests/cases

# Final databases, netlists and reports
BANK_FINAL_DEF ?= build/vsc_bank/final.def
TOP_FINAL_DEF ?= build/vsc_top/final.def
BANK_FINAL_NETLIST ?= build/signoff/vsc_bank/layout/final.v
TOP_FINAL_NETLIST ?= build/signoff/vsc_top/layout/final.v
BANK_PARASITICS ?= build/signoff/vsc_bank/parasitics/{corner}.spef
TOP_PARASITICS ?= build/signoff/vsc_top/parasitics/{corner}.spef
BANK_REPORT ?= build/signoff/vsc_bank/report.json
TOP_REPORT ?= build/signoff/vsc_top/report.json
BANK_CHAINS ?= build/vsc_bank/5_place_chains.txt
TOP_CHAINS ?= build/vsc_top/scan_chains.txt

# Synthesized netlists for the four-state check
XRESET_TOP_NETLIST ?= build/synth/vsc_top/synth.v
XRESET_BANK_NETLIST ?= build/synth/vsc_bank/synth.v
XRESET_ROOT ?= .

# Design file whose bench gives the workload's activity
ACTIVITY_DESIGN ?= designs/vsc_top.json

# Idle run length in core cycles, after each of its three resets
IDLE_CYCLES ?= 2000

FLAT_DESIGN = --netlist $(TOP_FINAL_NETLIST) --block vsc_bank=$(BANK_FINAL_NETLIST) \
	--spef '$(TOP_PARASITICS)' --block-spef 'vsc_bank=$(BANK_PARASITICS)'

# The sign-off runs write the netlists, extractions and reports that these
# checks read; say which run is missing instead of "no rule".
build/signoff/%/layout/final.v build/signoff/%/report.json:
	@echo "own checks: $@ is missing; run 'signoff run signoff/$*.toml' first (make signoff runs them in order)"; exit 1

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
	$(call own_check,own-xreset,tools/xcheck.sh --root $(XRESET_ROOT) --work $(CHECKS_DIR)/xreset/rtl rtl \
	  && tools/xcheck.sh --work $(CHECKS_DIR)/xreset/netlist netlist $(XRESET_TOP_NETLIST) $(XRESET_BANK_NETLIST))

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

own-trunk:
	$(call own_check,own-trunk,PYTHON=$(PYTHON) $(CHECKS)/trunk_levels.sh $(BANK_FINAL_DEF) $(TOP_FINAL_DEF))

own-ir:
	$(call own_check,own-ir,$(PYTHON) $(CHECKS)/ir_split.py $(BANK_REPORT) $(TOP_REPORT))

own-scan:
	$(call own_check,own-scan,$(PYTHON) $(CHECKS)/scan_shift.py $(BANK_FINAL_NETLIST) --top vsc_bank \
	  --chains $(BANK_CHAINS) --models tb/fakeregfile_64x64.sv --work $(CHECKS_DIR)/scan/vsc_bank \
	  && $(PYTHON) $(CHECKS)/scan_shift.py $(TOP_FINAL_NETLIST) $(BANK_FINAL_NETLIST) --top vsc_top \
	  $(if $(TOP_CHAINS),--chains $(TOP_CHAINS)) --models tb/fakeregfile_64x64.sv --work $(CHECKS_DIR)/scan/vsc_top)

# Equivalence of listed mutations that the sign-off command left undecided,
# or a bench case that catches them. It takes about 40 minutes and is not one
# of the own checks, since the command's mutants check passes; run records
# give its outcome.
MUTANTS := $(CASES)/mutants
MUTANT_PROVER := tools/mutant_proof.sh
MUTANT_TRACER := tools/mutant_trace.sh
MUTANT_SIMULATOR := tools/simulate.sh

# MUTANT_ONLY=NAME,NAME runs only those listed mutations, named without .sed
MUTANT_ONLY ?=

.PHONY: mutant-proofs

mutant-proofs: $(GRADE_CHECK)
	$(call own_check,mutant-proofs,$(PYTHON) $(CHECKS)/mutant_proofs.py $(MUTANTS)/mutants.list \
	  --prover $(MUTANT_PROVER) --tracer $(MUTANT_TRACER) --simulator $(MUTANT_SIMULATOR) \
	  $(if $(MUTANT_ONLY),--only $(MUTANT_ONLY)) --work $(CHECKS_DIR)/mutants)

# Gating checks of the bench
# The checks attach to the gate cells, the bank ports, the column registers,
# the gather stages and the L2 port by bind, which the sign-off command's
# bench may not do, so they run here: every bench run on the RTL, then each
# listed mutation, which they must catch.
GATING_CASES := $(CASES)/gating
# The gating check runs the bench of the design file on a copy of the rtl/
# folder under GATING_ROOT: the released sources, or the 1.1 patched copy
GATING_DESIGN ?= designs/vsc_top.json
GATING_ROOT ?= .
GATING_CHECK = $(PYTHON) $(CHECKS)/gating_check.py --bench-file tb/vsc_tb_gating.sv \
	--bench-file tb/vsc_tb_gating_drain.sv --design $(GATING_DESIGN) --source-root $(GATING_ROOT)

gating-check:
	$(call own_check,gating-check,$(GATING_CHECK) $(GATING_CASES)/cases.list --work $(CHECKS_DIR)/gating)

# Activity of the final netlists
ACTIVITY := $(PYTHON) $(CHECKS)/activity.py --netlist $(TOP_FINAL_NETLIST) --block vsc_bank=$(BANK_FINAL_NETLIST) \
	--model tb/fakeregfile_64x64.sv --design $(ACTIVITY_DESIGN)

$(CHECKS_DIR)/power/workload.vcd: $(TOP_FINAL_NETLIST) $(BANK_FINAL_NETLIST) $(CHECKS)/activity.py
	$(ACTIVITY) $@ --bench vsc_tb --plusarg=+test=workload --plusarg=+period_ns=1

$(CHECKS_DIR)/power/idle.vcd: $(TOP_FINAL_NETLIST) $(BANK_FINAL_NETLIST) $(CHECKS)/activity.py tb/vsc_reset_x_tb.sv
	$(ACTIVITY) $@ --bench vsc_reset_x_tb --bench-file tb/vsc_reset_x_tb.sv --plusarg=+idle_cycles=$(IDLE_CYCLES)

# Idle power against full load
# The same two dumps are analysed at every corner. The limit is judged at
# each, and a corner above it must stand in the pending list.
IDLE_CORNERS := SS,TT,FF
IDLE_JUDGED := TT,SS,FF
IDLE_JOBS ?= 3
PENDING := signoff/pending
IDLE_POWER = $(PYTHON) $(CHECKS)/idle_power.py $(FLAT_DESIGN) --corners $(IDLE_CORNERS) --judged $(IDLE_JUDGED) \
	--pending $(PENDING) --jobs $(IDLE_JOBS) --mode func \
	--workload $(CHECKS_DIR)/power/workload.vcd --idle $(CHECKS_DIR)/power/idle.vcd --work $(CHECKS_DIR)/power

own-idle: $(CHECKS_DIR)/power/workload.vcd $(CHECKS_DIR)/power/idle.vcd
	$(call own_check,own-idle,$(IDLE_POWER))


# Hand-off reports
# The trunk report runs the script of own-trunk, and the idle report takes
# the figures of the last own-idle run. Both keep their output under
# build/reports, headed by the layouts that they read.
REPORTS_DIR := build/reports
LAYOUTS = --bank $(BANK_FINAL_DEF) --bank-report $(BANK_REPORT) --top $(TOP_FINAL_DEF) --top-report $(TOP_REPORT)

.PHONY: trunk-report idle-report power-breakdown

trunk-report:
	PYTHON=$(PYTHON) $(PYTHON) $(CHECKS)/trunk_report.py $(LAYOUTS) --out $(REPORTS_DIR)/trunk_layers.rpt

idle-report:
	$(PYTHON) $(CHECKS)/idle_report.py $(LAYOUTS) --top-netlist $(TOP_FINAL_NETLIST) --bank-netlist $(BANK_FINAL_NETLIST) \
	  --top-spef '$(TOP_PARASITICS)' --bank-spef '$(BANK_PARASITICS)' --corners $(IDLE_CORNERS) --judged $(IDLE_JUDGED) \
	  --idle-cycles $(IDLE_CYCLES) --log $(CHECKS_DIR)/own-idle.log --out $(REPORTS_DIR)/idle_power.rpt


# Bad inputs
# Each check must fail on its bad inputs and pass on the few good ones.
SELFTEST := $(CHECKS_DIR)/selftest

own-checks-selftest:
	PYTHON=$(PYTHON) $(CHECKS)/selftest.sh --work $(SELFTEST) --kit $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  --grade $(GRADE_DIR) --xcheck tools/xcheck.sh --prover $(MUTANT_PROVER) --tracer $(MUTANT_TRACER)


# Power by hierarchy and class
# A report for choosing power levers: the same two dumps as own-idle, every
# instance's power at each corner, summed by unit and class.
power-breakdown: $(CHECKS_DIR)/power/workload.vcd $(CHECKS_DIR)/power/idle.vcd
	$(PYTHON) $(CHECKS)/power_breakdown.py $(FLAT_DESIGN) --corners $(IDLE_CORNERS) --jobs $(IDLE_JOBS) --mode func \
	  --workload $(CHECKS_DIR)/power/workload.vcd --idle $(CHECKS_DIR)/power/idle.vcd --work $(CHECKS_DIR)/breakdown \
	  --out $(REPORTS_DIR)/power_breakdown.rpt 2>&1 | tee $(CHECKS_DIR)/power-breakdown.log; test $${PIPESTATUS[0]} -eq 0
