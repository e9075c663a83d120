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
SYNTH_SOURCES := $(wildcard rtl/*.sv)

build/synth/%/synth.v: tools/synth.tcl constraints/%.sdc designs/%.json $(SYNTH_SOURCES) $(GRADE_CHECK)
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl $* $(@D) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth.log
