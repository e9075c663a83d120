# Tool commands and synthesis rules

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad
PYTHON ?= python3

# Layout runs
# Every layout stage runs on four threads and sources the layout hook
# once its design is loaded.
LAYOUT_THREADS := 4
export LAYOUT_HOOK := tools/layout_hook.tcl
LAYOUT_RUN = $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS)
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init

# Graded slow corner
GRADE_DIR := build/grade
GRADE_CHECK := $(GRADE_DIR)/check.log

$(GRADE_CHECK): constraints/grade.py
	@mkdir -p $(GRADE_DIR)
	$(PYTHON) constraints/grade.py $(GRADE_DIR)
	$(PYTHON) constraints/grade.py --check $(GRADE_DIR) > $@.part || { cat $@.part; exit 1; }
	@tail -1 $@.part
	@mv $@.part $@

# Synthesis of a level, build/synth/LEVEL/synth.v
# The bank depends on its own files only, so that a spine edit leaves the
# partition's layout alone.
BANK_SOURCES := rtl/vsc_pkg.sv rtl/vsc_clock_gate.sv rtl/vsc_sram_64x64.sv $(wildcard rtl/vsc_bank*.sv)
TOP_SOURCES := $(wildcard rtl/*.sv)

build/synth/vsc_bank/synth.v: $(BANK_SOURCES)
build/synth/vsc_top/synth.v: $(TOP_SOURCES)

build/synth/%/synth.v: tools/synth.tcl constraints/%.sdc designs/%.json $(GRADE_CHECK)
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl $* $(@D) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth.log

# Equivalence of the placed bank netlist to the RTL
.PHONY: bank-equiv equiv-selftest

bank-equiv: build/vsc_bank/5_place.odb
	tools/equiv.sh vsc_bank build/vsc_bank/5_place.v

# The same job on a netlist with one gate swapped must fail.
equiv-selftest: build/vsc_bank/5_place.odb
	sed -f tests/cases/equiv/swap_gate.sed build/vsc_bank/5_place.v > build/vsc_bank/5_place_swapped.v
	! tools/equiv.sh vsc_bank build/vsc_bank/5_place_swapped.v
