# Reference model and Murphi models

MODEL_BUILD := build/model
MODEL_TIMEOUT := 300

.PHONY: model model-test model-tools

# Generate, compile and explore one Murphi model: name, source, rumur options
define murphi_check
	@echo "model: $(1): generating the verifier from $(2)"
	@rumur --threads 1 $(3) --output $(MODEL_BUILD)/$(1).c $(2)
	@echo "model: $(1): compiling"
	@gcc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model: $(1): exploring, time-out $(MODEL_TIMEOUT) s, log in $(MODEL_BUILD)/$(1).log"
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -E 'cover |states, |No error|error\(s\)|violated|failed' $(MODEL_BUILD)/$(1).log | sed -e 's/^[[:space:]]*/model: $(1): /'; \
	if [ $$status -eq 124 ]; then echo "model: $(1): FAIL, no verdict within $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  echo "model: $(1): FAIL"; exit 1; \
	fi; \
	echo "model: $(1): PASS"
endef

model-tools:
	@for tool in rumur gcc timeout python3; do \
	  command -v $$tool > /dev/null || { echo "model: $$tool not found"; exit 1; }; \
	done
	@mkdir -p $(MODEL_BUILD)

# The threshold check needs more lines than entries, so it runs with one entry.
$(MODEL_BUILD)/bank_one_entry.m: model/murphi/bank.m | model-tools
	@sed -e 's/^  ENTRIES : 2;/  ENTRIES : 1;/' -e '/^-- Collisions the model must reach/,$$d' $< > $@
	@grep -q '^  ENTRIES : 1;' $@ || { echo "model: bank_one_entry: ENTRIES not found in $<"; exit 1; }

model: model-tools $(MODEL_BUILD)/bank_one_entry.m
	$(call murphi_check,drain,model/murphi/drain.m,)
	$(call murphi_check,bank,model/murphi/bank.m,--deadlock-detection off)
	$(call murphi_check,bank_one_entry,$(MODEL_BUILD)/bank_one_entry.m,--deadlock-detection off)
	@echo "model: PASS"

model-test: model-tools
	@python3 -c 'import pytest' 2> /dev/null || { echo "model-test: pytest not found"; exit 1; }
	@echo "model-test: self-test of the reference model"
	PYTHONDONTWRITEBYTECODE=1 python3 model/vsc_model.py --self-test
	@echo "model-test: directed tests"
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -v -p no:cacheprovider model/test_vsc_model.py
