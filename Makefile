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

.PHONY: all help ci lock bench-top bench-bank bench-drain-order bench-bank-order bench-beat-latency bench-flush-status close-order-proof early-bank early-top
.PHONY: signoff signoff-bank signoff-top

all: top-place

help:
	@echo "make ci          checks run on every landing"
	@echo "make bank-place  partition through placement"
	@echo "make top-place   top through placement"
	@echo "make model       protocol and pipeline models"
	@echo "make bench-drain-order  drains through one gather column, on the sources and mutated copies"
	@echo "make bench-bank-order   close order of one bank, on the sources and a mutated copy"
	@echo "make bench-beat-latency beat latency from an idle X1, on the sources and the RTL before its mend"
	@echo "make bench-flush-status FLUSH_DONE against stale status, on the sources and mutated copies"
	@echo "make close-order-proof  proof of the close order's count term at 8 and 16 entries"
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

# Beat latency from an idle X1, simulated in four states on a copy of the
# sources and on a copy that the case folder's patch takes back to the RTL
# before X1 could issue at the edge that loads its descriptor. The sources
# must pass every test. On the old RTL the tests with the descriptor taken
# at the transfer's edge must fail with latency faults that the bench counts,
# so a crash or a time-out is not a catch, and desc_ahead must still pass.
BEAT_LATENCY_WORK ?= $(BUILD)/beat_latency
BEAT_LATENCY_PATCH := tests/cases/beat_latency/before_mend.patch
BEAT_LATENCY_CAUGHT := same_edge residue stream
BEAT_LATENCY_KEPT := desc_ahead
BEAT_LATENCY_FILES := tb/fakeregfile_64x64.sv tb/ICGx2_ASAP7_75t_R.sv tb/TIEHIx1_ASAP7_75t_R.sv tb/TIELOx1_ASAP7_75t_R.sv \
	tb/vsc_tb_pkg.sv tb/vsc_tb_stream.sv tb/vsc_tb_l2.sv tb/vsc_tb_ahb.sv tb/vsc_tb_beat_latency.sv

bench-beat-latency:
	@rm -rf $(BEAT_LATENCY_WORK) && mkdir -p $(BEAT_LATENCY_WORK)
	@good=0; runs=0; \
	for version in design before_mend; do \
	  copy=$(BEAT_LATENCY_WORK)/$$version; \
	  mkdir -p $$copy && cp -r rtl $$copy/; \
	  if [ $$version = before_mend ] && ! patch -s -p1 -d $$copy < $(BEAT_LATENCY_PATCH); then \
	    echo "beat latency: $(BEAT_LATENCY_PATCH) does not apply"; runs=$$((runs + 1)); continue; \
	  fi; \
	  { echo $$copy/rtl/vsc_pkg.sv; ls $$copy/rtl/*.sv | grep -v /vsc_pkg.sv; printf '%s\n' $(BEAT_LATENCY_FILES); } > $$copy/files.f; \
	  for test in $(BEAT_LATENCY_CAUGHT) $(BEAT_LATENCY_KEPT); do \
	    runs=$$((runs + 1)); label="$$version +test=$$test"; log=$$copy/$$test.log; \
	    tools/simulate.sh --log $$log vsc_tb_beat_latency $$copy/files.f +test=$$test +period_ns=1 > /dev/null; \
	    status=$$?; \
	    verdict=$$(grep '^BENCH ' $$log | tail -1); \
	    errors=$$(grep -c ' ERROR ' $$log); \
	    faults=$$(sed -n 's/.* cases, \([0-9]*\) latency faults$$/\1/p' $$log); \
	    if [ $$version = design ] || echo " $(BEAT_LATENCY_KEPT) " | grep -q " $$test "; then \
	      if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && [ $$errors -eq 0 ]; then \
	        good=$$((good + 1)); echo "beat latency: $$label: passes, $$(sed -n 's/.*: \([0-9]* cases\), 0 latency faults$$/\1 timed/p' $$log), last: $$(grep -h 'n+[0-9]*' $$log | tail -1 | sed 's/^\[[0-9]*\] //')"; \
	      else \
	        echo "beat latency: $$label: expected to pass, exit $$status, $$errors errors, see $$log"; \
	      fi; \
	    elif [ $$status -eq 1 ] && [ "$$verdict" = "BENCH FAIL" ] && [ $${faults:-0} -gt 0 ] && grep -q "test $$test failed" $$log; then \
	      good=$$((good + 1)); \
	      echo "beat latency: $$label: caught, $$faults latency faults, first: $$(grep -h -m1 ' ERROR ' $$log | sed 's/^\[[0-9]*\] ERROR //')"; \
	    elif [ "$$verdict" = "BENCH PASS" ]; then \
	      echo "beat latency: $$label: the bench passes on the RTL before the mend"; \
	    else \
	      echo "beat latency: $$label: fails, but with no latency fault that the bench counts, see $$log"; \
	    fi; \
	  done; \
	done; \
	if [ $$good -eq $$runs ]; then echo "PASS beat latency: $$good of $$runs runs as listed"; \
	else echo "FAIL beat latency: $$good of $$runs runs as listed"; exit 1; fi

# The bank's close order case, simulated in four states on a copy of the
# sources and on a copy with one bit of the close order match inverted (bank
# draw 20). The sources must pass. The mutation must fail with an error that
# the case prints, so a crash or a time-out is not a catch.
BANK_ORDER_WORK ?= $(BUILD)/bank_order
BANK_ORDER_MUTATIONS := tests/cases/mutants/close_order_match_15_inverted.sed
BANK_ORDER_FILES := tb/fakeregfile_64x64.sv tb/ICGx2_ASAP7_75t_R.sv tb/vsc_tb_bank_order.sv

bench-bank-order:
	@rm -rf $(BANK_ORDER_WORK) && mkdir -p $(BANK_ORDER_WORK)
	@good=0; runs=0; \
	for mutation in design $(BANK_ORDER_MUTATIONS); do \
	  name=$$(basename $$mutation .sed); copy=$(BANK_ORDER_WORK)/$$name; log=$$copy/bench.log; \
	  runs=$$((runs + 1)); \
	  mkdir -p $$copy && cp -r rtl $$copy/; \
	  if [ $$mutation != design ]; then \
	    sed -i -f $$mutation $$copy/rtl/*.sv; \
	    if diff -rq rtl $$copy/rtl > /dev/null; then \
	      echo "bank order: $$name changes no RTL file"; continue; \
	    fi; \
	  fi; \
	  { echo $$copy/rtl/vsc_pkg.sv; ls $$copy/rtl/*.sv | grep -v /vsc_pkg.sv; printf '%s\n' $(BANK_ORDER_FILES); } > $$copy/files.f; \
	  tools/simulate.sh --log $$log vsc_tb_bank_order $$copy/files.f > /dev/null; \
	  status=$$?; \
	  verdict=$$(grep '^BENCH ' $$log | tail -1); \
	  errors=$$(grep -c ' ERROR ' $$log); \
	  if [ $$mutation = design ]; then \
	    if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && [ $$errors -eq 0 ]; then \
	      good=$$((good + 1)); \
	      echo "bank order: design: passes, $$(grep -h 'drained$$' $$log | sed 's/^\[\([0-9]*\)\] \(.*\): drained$$/\2 drained by cycle \1/' | paste -sd, | sed 's/,/, /g')"; \
	    else \
	      echo "bank order: design: expected to pass, exit $$status, $$errors errors, see $$log"; \
	    fi; \
	  elif [ "$$verdict" = "BENCH FAIL" ] && [ $$errors -gt 0 ]; then \
	    good=$$((good + 1)); \
	    echo "bank order: $$name: caught, $$(grep -h -m1 ' ERROR ' $$log)"; \
	  elif [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "bank order: $$name: the bench passes on this mutation"; \
	  else \
	    echo "bank order: $$name: fails, but with no error that the case prints, see $$log"; \
	  fi; \
	done; \
	if [ $$good -eq $$runs ]; then echo "PASS bank order: $$good of $$runs runs as listed"; \
	else echo "FAIL bank order: $$good of $$runs runs as listed"; exit 1; fi

# FLUSH_DONE against stale status images, simulated in four states on a copy
# of the sources and on a copy with each patch of the case folder applied.
# Each run is a test, an hclk period in clk periods and a clk period in ns.
# The sources must pass every run. Each patched copy must be caught by at
# least one run, with FLUSH_DONE read 1 early and the bench's own error, so a
# crash or a time-out is not a catch, and no run on it may fail otherwise.
# A patch listed as a survivor changes nothing that the interface specifies,
# so no run may catch it, and the target fails once one does.
FLUSH_STATUS_WORK ?= $(BUILD)/flush_status
FLUSH_STATUS_CASES := tests/cases/flush_status
FLUSH_STATUS_RUNS := two_flush:4:1 two_flush:5.5:1 two_flush:10:1 \
	flush_after_ahb_reset:4:1 flush_after_ahb_reset:5.5:1 flush_after_ahb_reset:10:1 \
	flush_phase:0.4:10 flush_phase:0.8:5 \
	core_reset_flush:0.4:10 core_reset_flush:1:4 core_reset_flush:4:1 core_reset_flush:10:1
FLUSH_STATUS_SURVIVORS := no_core_reset_restart
FLUSH_STATUS_FILES := tb/fakeregfile_64x64.sv tb/ICGx2_ASAP7_75t_R.sv tb/TIEHIx1_ASAP7_75t_R.sv tb/TIELOx1_ASAP7_75t_R.sv tb/vsc_tb_pkg.sv \
	tb/vsc_tb_stream.sv tb/vsc_tb_l2.sv tb/vsc_tb_flush_status.sv

bench-flush-status:
	@rm -rf $(FLUSH_STATUS_WORK) && mkdir -p $(FLUSH_STATUS_WORK)
	@good=0; checks=0; \
	for change in design $(notdir $(wildcard $(FLUSH_STATUS_CASES)/*.patch)); do \
	  name=$${change%.patch}; copy=$(FLUSH_STATUS_WORK)/$$name; \
	  mkdir -p $$copy && cp -r rtl $$copy/; \
	  if [ $$change != design ] && ! patch -p1 -d $$copy --quiet < $(FLUSH_STATUS_CASES)/$$change; then \
	    echo "flush status: $$change does not apply to rtl"; checks=$$((checks + 1)); continue; \
	  fi; \
	  { echo $$copy/rtl/vsc_pkg.sv; ls $$copy/rtl/*.sv | grep -v /vsc_pkg.sv; printf '%s\n' $(FLUSH_STATUS_FILES); } > $$copy/files.f; \
	  caught=0; odd=0; \
	  for run in $(FLUSH_STATUS_RUNS); do \
	    test=$${run%%:*}; rest=$${run#*:}; ratio=$${rest%%:*}; period=$${rest#*:}; \
	    label="$$name +test=$$test +hclk_ratio=$$ratio +period_ns=$$period"; log=$$copy/$${test}_$${ratio}_$$period.log; \
	    tools/simulate.sh --log $$log vsc_tb_flush_status $$copy/files.f +test=$$test +hclk_ratio=$$ratio +need_probes +period_ns=$$period > /dev/null; \
	    status=$$?; \
	    verdict=$$(grep '^BENCH ' $$log | tail -1); \
	    errors=$$(grep -c ' ERROR ' $$log); \
	    early=$$(grep -c ' ERROR .* reads FLUSH_DONE 1 ' $$log); \
	    own=$$(grep -c "test $$test failed with [0-9]* errors" $$log); \
	    if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && [ $$errors -eq 0 ]; then \
	      echo "flush status: $$label: passes, $$(grep -h -m1 ' trials, ' $$log | sed 's/^.*: //')"; \
	      if [ $$change = design ]; then good=$$((good + 1)); fi; \
	    elif [ $$change != design ] && [ $$status -ne 0 ] && [ "$$verdict" = "BENCH FAIL" ] && [ $$early -gt 0 ] && [ $$own -gt 0 ]; then \
	      caught=$$((caught + 1)); \
	      echo "flush status: $$label: caught, $$(grep -h 'early in' $$log | sed 's/^.*: //')"; \
	      echo "flush status: $$label: $$(grep -h -m1 ' ERROR .* reads FLUSH_DONE 1 ' $$log | sed 's/^.* ERROR //')"; \
	    else \
	      odd=$$((odd + 1)); \
	      echo "flush status: $$label: fails, exit $$status, $$errors errors, $$early with FLUSH_DONE read early, see $$log"; \
	    fi; \
	    if [ $$change = design ]; then checks=$$((checks + 1)); fi; \
	  done; \
	  if [ $$change = design ]; then continue; fi; \
	  checks=$$((checks + 1)); \
	  if echo " $(FLUSH_STATUS_SURVIVORS) " | grep -q " $$name "; then \
	    if [ $$caught -eq 0 ] && [ $$odd -eq 0 ]; then good=$$((good + 1)); echo "flush status: $$name survives every run, as listed"; \
	    else echo "flush status: $$name is listed as a survivor but $$caught runs catch it and $$odd fail otherwise"; fi; \
	  elif [ $$caught -gt 0 ] && [ $$odd -eq 0 ]; then \
	    good=$$((good + 1)); echo "flush status: $$name caught by $$caught runs"; \
	  else \
	    echo "flush status: $$name caught by $$caught runs, $$odd runs fail otherwise"; \
	  fi; \
	done; \
	if [ $$good -eq $$checks ]; then echo "PASS flush status: $$good of $$checks checks as listed"; \
	else echo "FAIL flush status: $$good of $$checks checks as listed"; exit 1; fi

# Proof that top mutant #109 (the count term of the close order match stuck
# at 1) changes nothing, in the bank's CAM and close logic at 8 and 16
# entries, by k-induction with five invariants of the order list. A cover
# shows that a stale slot past the count does meet a close. Every bad input in
# the case folder must end in a counterexample from reset at 8 entries, so an
# error or a time-out is not a catch. Task prove_32, at the design's size,
# gave no answer in 15 minutes and is left out.
CLOSE_ORDER_WORK ?= $(BUILD)/close_order
CLOSE_ORDER_CASES := tests/cases/close_order
CLOSE_ORDER_PROOF := tb/vsc_close_order_proof.sby
CLOSE_ORDER_TASKS ?= prove_8 stale_8 prove_16 stale_16

close-order-proof:
	@rm -rf $(CLOSE_ORDER_WORK) && mkdir -p $(CLOSE_ORDER_WORK)
	@good=0; runs=0; \
	for task in $(CLOSE_ORDER_TASKS); do \
	  runs=$$((runs + 1)); start=$$(date +%s); log=$(CLOSE_ORDER_WORK)/design_$$task.log; \
	  echo "close order: $$task started"; \
	  sby -f --prefix $(CLOSE_ORDER_WORK)/design $(CLOSE_ORDER_PROOF) $$task > $$log 2>&1; \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  verdict=$$(cut -d' ' -f1 $(CLOSE_ORDER_WORK)/design_$$task/status 2>/dev/null); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = PASS ]; then \
	    good=$$((good + 1)); \
	    echo "close order: $$task: PASS in $$seconds s, $$(grep -h -m1 'summary: successful proof\|summary: *reached cover' $$log | sed 's/^.*summary: *//; s/^successful proof by k-induction\.$$/proved by k-induction/; s/^reached cover statement .* at \([a-z_]*\) step \([0-9]*\)$$/\1 reached at step \2/')"; \
	  else \
	    echo "close order: $$task: $${verdict:-no verdict} after $$seconds s (exit $$status), see $$log"; \
	  fi; \
	done; \
	for case in $(wildcard $(CLOSE_ORDER_CASES)/*.sed); do \
	  name=$$(basename $$case .sed); copy=$(CLOSE_ORDER_WORK)/$$name; log=$$copy/prove_8.log; \
	  runs=$$((runs + 1)); \
	  mkdir -p $$copy && cp tb/vsc_close_order_proof.sv $$copy/; \
	  sed -i -f $$case $$copy/vsc_close_order_proof.sv; \
	  if cmp -s tb/vsc_close_order_proof.sv $$copy/vsc_close_order_proof.sv; then \
	    echo "close order: $$name changes nothing in the scope"; continue; \
	  fi; \
	  sed "s#^tb/vsc_close_order_proof.sv\$$#$$copy/vsc_close_order_proof.sv#" $(CLOSE_ORDER_PROOF) > $$copy/proof.sby; \
	  sby -f --prefix $$copy/proof $$copy/proof.sby prove_8 > $$log 2>&1; \
	  verdict=$$(cut -d' ' -f1 $$copy/proof_prove_8/status 2>/dev/null); \
	  if [ "$$verdict" = FAIL ] && grep -q 'summary: counterexample trace \[basecase\]' $$log; then \
	    good=$$((good + 1)); \
	    echo "close order: $$name: refuted, $$(grep -h -m1 'summary: *failed assertion .* step' $$log | sed 's/^.* at \([a-z_]*\) step \([0-9]*\)$$/\1 fails at step \2/')"; \
	  else \
	    echo "close order: $$name: expected a counterexample from reset, got $${verdict:-no verdict}, see $$log"; \
	  fi; \
	done; \
	if [ $$good -eq $$runs ]; then echo "PASS close order: $$good of $$runs runs as listed"; \
	else echo "FAIL close order: $$good of $$runs runs as listed"; exit 1; fi

# constraints and taps before routing
early-bank: build/vsc_bank/5_place.odb
	signoff run signoff/vsc_bank.toml --early build/vsc_bank/5_place.def

# The early top run times the banks by their views at every corner, so write
# any that are missing from the placed bank first.
early-top: build/synth/vsc_top/synth.v
	$(MAKE) --no-print-directory top-abstract BANK_DB=build/vsc_bank/5_place.odb
	signoff run signoff/vsc_top.toml --early build/synth/vsc_top/synth.v

# landing checks
# The steps run side by side, each into its own log under build/ci, and the
# logs are printed in the order of CI_STEPS once every step has ended. Each
# step is counted, so that a failed step never hides behind a later one.
CI_STEPS ?= lock bench-top bench-bank bench-drain-order bench-bank-order bench-beat-latency bench-flush-status bank-place bank-check floorplan-selftest bank-equiv early-bank top-check-placed early-top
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
CI_PLACED := bank-check floorplan-selftest bank-equiv early-bank top-check-placed

# The top placed beside views of the placed bank, for its spare cells and
# chains; the views of the routed bank come only in make signoff.
.PHONY: top-check-placed

top-check-placed:
	$(MAKE) --no-print-directory top-check BANK_DB=build/vsc_bank/5_place.odb

$(CI_PLACED:%=$(CI_DIR)/%.rc): $(CI_DIR)/bank-place.rc

# The early top run writes its bank views after the placed top check has
# written the slow one, so that the two never write one view at once. Run
# side by side, the early run once found no view, took the banks as unbuilt
# blocks with no arcs and found the gather stages' address registers
# unconstrained.
$(CI_DIR)/early-top.rc: $(CI_DIR)/top-check-placed.rc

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
# every own check on the layouts, the two reports, the placed top's scan and
# spare-cell check, and the release bars of both levels in the same build.
SIGNOFF_STEPS ?= signoff-bank signoff-top handoff own-checks trunk-report idle-report top-check release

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
