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
-include model/model.mk

.PHONY: all help ci lock bench-top bench-bank

all: top-place

help:
	@echo "make ci          checks run on every landing"
	@echo "make bank-place  partition through placement"
	@echo "make top-place   top through placement"
	@echo "make model       protocol and pipeline models"

# sign-off groups used while working
lock:
	signoff lock

bench-top:
	signoff run signoff/vsc_top.toml --only lock,design,bench

bench-bank:
	signoff run signoff/vsc_bank.toml --only lock,design,bench

# landing checks, counted so that a failed step never hides behind a later one
CI_STEPS ?= lock bench-top bench-bank

ci:
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	  echo "== ci step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); else fail=$$((fail + 1)); echo "== ci step $$step FAILED"; fi; \
	done; \
	echo "ci: $$pass passed, $$fail failed"; \
	test $$fail -eq 0
