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
-include flow/eco.mk
-include model/model.mk
-include signoff/checks/checks.mk

.PHONY: all help ci lock bench-top bench-top-1-1 bench-bank early-bank early-top
.PHONY: signoff signoff-bank signoff-top signoff-top-1-1

all: top-place

help:
	@echo "make ci          checks run on every landing"
	@echo "make bank-place  partition through placement"
	@echo "make top-place   top through placement"
	@echo "make model       protocol and pipeline models"
	@echo "make handoff     views of both levels for chip integration"
	@echo "make eco-final   release 1.1 ECO on the routed top, to GDS"
	@echo "make handoff-1-1 views of release 1.1"

# sign-off groups used while working
lock:
	signoff lock

bench-top: $(GRADE_CHECK)
	signoff run signoff/vsc_top.toml --only lock,design,bench,coverage,mutants

bench-bank: $(GRADE_CHECK)
	signoff run signoff/vsc_bank.toml --only lock,design,bench

# The release 1.1 bench runs on the patched copy. Coverage, mutants and
# gate-level runs of release 1.1 are left to make signoff.
bench-top-1-1: build/eco/src/patched.txt $(GRADE_CHECK)
	signoff run signoff/vsc_top_1_1.toml --only lock,design,bench

# constraints and taps before routing
early-bank: build/vsc_bank/5_place.odb
	signoff run signoff/vsc_bank.toml --early build/vsc_bank/5_place.def

early-top: build/synth/vsc_top/synth.v
	signoff run signoff/vsc_top.toml --early build/synth/vsc_top/synth.v

# landing checks, counted so that a failed step never hides behind a later one
CI_STEPS ?= lock bench-top bench-top-1-1 bench-bank bank-place bank-check bank-equiv early-bank early-top

ci:
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	  echo "== ci step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); else fail=$$((fail + 1)); echo "== ci step $$step FAILED"; fi; \
	done; \
	echo "ci: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# whole sign-off: the bank, the 1.0 top and the 1.1 ECO rebuilt to GDS, the
# sign-off command on each alone (the partition first, since the tops read
# its run), then the 1.1 views, every own check on the 1.1 layout and the
# two reports. make handoff still builds the 1.0 views.
SIGNOFF_STEPS ?= signoff-bank signoff-top signoff-top-1-1 handoff-1-1 own-checks-1-1 trunk-report-1-1 idle-report-1-1

# The whole runs renew runs/signoff.csv, which is committed with their figures.
SIGNOFF_RECORD ?= --record

signoff-bank: build/vsc_bank/final.gds $(GRADE_CHECK)
	signoff run signoff/vsc_bank.toml $(SIGNOFF_RECORD)

signoff-top: build/vsc_top/final.gds
	signoff run signoff/vsc_top.toml $(SIGNOFF_RECORD)

signoff-top-1-1: build/vsc_top_1_1/final.gds $(ECO_NETLIST)
	signoff run signoff/vsc_top_1_1.toml $(SIGNOFF_RECORD)

signoff: build/vsc_bank/final.gds build/vsc_top/final.gds build/vsc_top_1_1/final.gds $(ECO_NETLIST)
	@pass=0; fail=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== signoff step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); else fail=$$((fail + 1)); echo "== signoff step $$step FAILED"; fi; \
	done; \
	echo "signoff: $$pass passed, $$fail failed"; \
	test $$fail -eq 0
