# REFERENCE MODEL, TEST CASES AND PROTOCOL MODEL CHECK

PYTHON ?= python3
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_BUILD ?= build/work_model
MODEL_THREADS ?= 3
MODEL_SECONDS ?= 300
MURPHI_MODELS := $(basename $(notdir $(wildcard model/murphi/*.m)))

.PHONY: model model-test cases

# A verifier that is cut off by the time limit or reports an error fails.
model:
	@mkdir -p $(MODEL_BUILD)/murphi
	@set -e; for name in $(MURPHI_MODELS); do \
	  echo "model check $$name"; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off \
	    --output $(MODEL_BUILD)/murphi/$$name.c model/murphi/$$name.m; \
	  $(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/murphi/$$name $(MODEL_BUILD)/murphi/$$name.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/murphi/$$name > $(MODEL_BUILD)/murphi/$$name.log 2>&1 || status=$$?; \
	  grep -v "^	 thread\|liveness constraints proved" $(MODEL_BUILD)/murphi/$$name.log | tail -n 4; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/murphi/$$name.log; then \
	    echo "model check $$name FAILED (exit $$status), see $(MODEL_BUILD)/murphi/$$name.log"; exit 1; \
	  fi; \
	done

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

cases:
	$(PYTHON) model/make_cases.py --out tests/cases
