# Davenport-VSC build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
THREADS ?= 4
export THREADS

-include tools/tools.mk
-include flow/bank.mk
-include flow/top.mk
-include flow/handoff.mk
-include model/model.mk
-include signoff/checks/checks.mk

.PHONY: all help ci lock bench-top bench-bank bench-drain-order early-bank early-top
.PHONY: signoff signoff-bank signoff-top

all: top-place

help:
	@echo "make ci          checks run on every landing"
	@echo "make bank-place  partition through placement"
	@echo "make top-place   top through placement"
	@echo "make model       protocol and pipeline models"
	@echo "make bench-drain-order  drains through one gather column, on the sources and mutated copies"
	@echo "make handoff     views of both levels for chip integration"
	@echo "make release     release bars of both levels, after make signoff"

# sign-off groups used while working
lock:
	signoff lock

bench-top: $(GRADE_CHECK)
	signoff run signoff/vsc_top.toml --only lock,design,bench,coverage,mutants

bench-bank: $(GRADE_CHECK)
	signoff run signoff/vsc_bank.toml --only lock,design,bench

# Directed drains from banks 0, 4 and 1, simulated in four states on a copy of
# the sources and on one copy for each mutation in the case folder. The
# sources must pass every run. Every mutation must fail every run with a fault
# that the case counts (an L2 write, the L2 port between writes, the order, or
# a bank's drain outputs while idle), so a crash or a time-out is not a catch.
DRAIN_ORDER_WORK ?= $(BUILD)/drain_order
DRAIN_ORDER_CASES := tests/cases/drain_order
DRAIN_ORDER_TESTS := after_power_on steady after_core_reset
DRAIN_ORDER_FILES := tb/fakeregfile_64x64.sv tb/ICGx2_ASAP7_75t_R.sv tb/TIEHIx1_ASAP7_75t_R.sv tb/TIELOx1_ASAP7_75t_R.sv tb/vsc_tb_pkg.sv tb/vsc_tb_stream.sv \
	tb/vsc_tb_l2.sv tb/vsc_tb_ahb.sv tb/vsc_tb_drain_order.sv

bench-drain-order:
	@rm -rf $(DRAIN_ORDER_WORK) && mkdir -p $(DRAIN_ORDER_WORK)
	@good=0; runs=0; \
	for mutation in design $(notdir $(wildcard $(DRAIN_ORDER_CASES)/*.sed)); do \
	  copy=$(DRAIN_ORDER_WORK)/$${mutation%.sed}; \
	  mkdir -p $$copy && cp -r rtl $$copy/; \
	  if [ $$mutation != design ]; then \
	    sed -i -f $(DRAIN_ORDER_CASES)/$$mutation $$copy/rtl/*.sv; \
	    if diff -rq rtl $$copy/rtl > /dev/null; then \
	      echo "drain order: $$mutation changes no RTL file"; runs=$$((runs + 1)); continue; \
	    fi; \
	  fi; \
	  { echo $$copy/rtl/vsc_pkg.sv; ls $$copy/rtl/*.sv | grep -v /vsc_pkg.sv; printf '%s\n' $(DRAIN_ORDER_FILES); } > $$copy/files.f; \
	  for test in $(DRAIN_ORDER_TESTS); do \
	    runs=$$((runs + 1)); label="$${mutation%.sed} +test=$$test"; log=$$copy/$$test.log; \
	    tools/simulate.sh --log $$log vsc_tb_drain_order $$copy/files.f +test=$$test +need_probes +period_ns=1 > /dev/null; \
	    status=$$?; \
	    verdict=$$(grep '^BENCH ' $$log | tail -1); \
	    errors=$$(grep -c ' ERROR ' $$log); \
	    writes=$$(sed -n 's/.* L2 writes checked, \([0-9]*\) wrong, \([0-9]*\) with unknown bits, \([0-9]*\) order faults$$/\1 + \2 + \3/p' $$log); \
	    idle=$$(sed -n 's/.*: \([0-9]*\) cycles with the L2 port not zero between writes, \([0-9]*\) bank drain outputs not zero while idle$$/\1 + \2/p' $$log); \
	    bad=$$(( $${writes:-0} + $${idle:-0} )); \
	    if [ $$mutation = design ]; then \
	      if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && [ $$errors -eq 0 ]; then \
	        good=$$((good + 1)); echo "drain order: $$label: passes, $$(grep -m1 'drained at cycles' $$log | sed 's/^\[[0-9]*\] //')"; \
	      else \
	        echo "drain order: $$label: expected to pass, exit $$status, $$errors errors, see $$log"; \
	      fi; \
	    elif [ "$$verdict" != "BENCH PASS" ] && [ $$bad -gt 0 ]; then \
	      good=$$((good + 1)); \
	      echo "drain order: $$label: caught, $$(grep -h -m1 'L2 writes checked' $$log | sed 's/^.*: //')"; \
	      echo "drain order: $$label: $$(grep -h -m1 'between writes' $$log | sed 's/^.*: //')"; \
	      echo "drain order: $$label: $$(grep -h -m1 'faults in the three drains' $$log | sed 's/^\[[0-9]*\] drain order //')"; \
	    elif [ "$$verdict" = "BENCH PASS" ]; then \
	      echo "drain order: $$label: the bench passes on this mutation"; \
	    else \
	      echo "drain order: $$label: fails, but with no fault that the case counts, see $$log"; \
	    fi; \
	  done; \
	done; \
	if [ $$good -eq $$runs ]; then echo "PASS drain order: $$good of $$runs runs as listed"; \
	else echo "FAIL drain order: $$good of $$runs runs as listed"; exit 1; fi

# constraints and taps before routing
early-bank: build/vsc_bank/5_place.odb
	signoff run signoff/vsc_bank.toml --early build/vsc_bank/5_place.def

early-top: build/synth/vsc_top/synth.v
	signoff run signoff/vsc_top.toml --early build/synth/vsc_top/synth.v

# landing checks
# The steps run side by side, each into its own log under build/ci, and the
# logs are printed in the order of CI_STEPS once every step has ended. Each
# step is counted, so that a failed step never hides behind a later one.
CI_STEPS ?= lock bench-top bench-bank bench-drain-order bank-place bank-check bank-equiv early-bank early-top
CI_JOBS ?= 4
CI_DIR := $(BUILD)/ci

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory --keep-going -j $(CI_JOBS) $(CI_STEPS:%=$(CI_DIR)/%.rc); \
	echo "ci: every step ended after $$(( $$(date +%s) - start )) s"
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	  echo "== ci step $$step"; \
	  status=1; seconds=0; \
	  if [ -f $(CI_DIR)/$$step.rc ]; then read status seconds < $(CI_DIR)/$$step.rc; cat $(CI_DIR)/$$step.log; \
	  else echo "ci: $$step did not start"; fi; \
	  if [ "$$status" = 0 ]; then pass=$$((pass + 1)); echo "== ci step $$step passed in $$seconds s"; \
	  else fail=$$((fail + 1)); echo "== ci step $$step FAILED after $$seconds s"; fi; \
	done; \
	echo "ci: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# The steps that read the placed bank wait for its step, and are not run
# when it failed, to avoid three builds of the same placement at once.
CI_PLACED := bank-check bank-equiv early-bank

$(CI_PLACED:%=$(CI_DIR)/%.rc): $(CI_DIR)/bank-place.rc

# Run one step into its log, keeping its exit status and seconds
# The graded views are built once ahead of the steps, since most of them
# read the views and two builds at once would collide.
$(CI_DIR)/%.rc: | $(GRADE_CHECK)
	@echo "ci: $* started"
	@start=$$(date +%s); \
	if [ -n "$(filter $*,$(CI_PLACED))" ] && [ "$$(cut -d' ' -f1 $(CI_DIR)/bank-place.rc)" != 0 ]; then \
	  echo "ci: not run, since bank-place failed (build/ci/bank-place.log)" > $(CI_DIR)/$*.log; status=1; \
	else \
	  $(MAKE) --no-print-directory --stop $* > $(CI_DIR)/$*.log 2>&1; status=$$?; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$status $$seconds" > $@; \
	if [ $$status -eq 0 ]; then echo "ci: $* passed after $$seconds s"; else echo "ci: $* FAILED after $$seconds s"; fi

# whole sign-off: both levels rebuilt to GDS, the sign-off command on each
# alone (the partition first, since the top reads its run), then the views,
# every own check on the layouts and the two reports.
SIGNOFF_STEPS ?= signoff-bank signoff-top handoff own-checks trunk-report idle-report

# The whole runs renew runs/signoff.csv, which is committed with their figures.
SIGNOFF_RECORD ?= --record

signoff-bank: build/vsc_bank/final.gds $(GRADE_CHECK)
	signoff run signoff/vsc_bank.toml $(SIGNOFF_RECORD)

signoff-top: build/vsc_top/final.gds
	signoff run signoff/vsc_top.toml $(SIGNOFF_RECORD)

# Release bars of both levels, on the layouts and records of a whole run
# Each runs into a folder of its own, so that the whole runs stay.
.PHONY: release release-bank release-top

release: release-bank release-top

release-bank: build/vsc_bank/final.gds
	signoff run signoff/vsc_bank.toml --release --out build/release/vsc_bank

release-top: build/vsc_top/final.gds
	signoff run signoff/vsc_top.toml --release --out build/release/vsc_top

signoff: build/vsc_bank/final.gds build/vsc_top/final.gds
	@pass=0; fail=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== signoff step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); else fail=$$((fail + 1)); echo "== signoff step $$step FAILED"; fi; \
	done; \
	echo "signoff: $$pass passed, $$fail failed"; \
	test $$fail -eq 0
