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

.PHONY: all help ci lock bench-top bench-bank early-bank early-top
.PHONY: signoff signoff-bank signoff-top

all: top-place

help:
	@echo "make ci          checks run on every landing"
	@echo "make bank-place  partition through placement"
	@echo "make top-place   top through placement"
	@echo "make model       protocol and pipeline models"
	@echo "make handoff     views of both levels for chip integration"

# sign-off groups used while working
lock:
	signoff lock

bench-top: $(GRADE_CHECK)
	signoff run signoff/vsc_top.toml --only lock,design,bench,coverage,mutants

bench-bank: $(GRADE_CHECK)
	signoff run signoff/vsc_bank.toml --only lock,design,bench

# constraints and taps before routing
early-bank: build/vsc_bank/5_place.odb
	signoff run signoff/vsc_bank.toml --early build/vsc_bank/5_place.def

early-top: build/synth/vsc_top/synth.v
	signoff run signoff/vsc_top.toml --early build/synth/vsc_top/synth.v

# landing checks, counted so that a failed step never hides behind a later one
CI_STEPS ?= lock bench-top bench-bank bank-place bank-check bank-equiv early-bank early-top

ci:
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	  echo "== ci step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); else fail=$$((fail + 1)); echo "== ci step $$step FAILED"; fi; \
	done; \
	echo "ci: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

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

signoff: build/vsc_bank/final.gds build/vsc_top/final.gds
	@pass=0; fail=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== signoff step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); else fail=$$((fail + 1)); echo "== signoff step $$step FAILED"; fi; \
	done; \
	echo "signoff: $$pass passed, $$fail failed"; \
	test $$fail -eq 0
