# SURVIVING MUTANTS AGAINST THE UNMUTATED DESIGN
# make mutant-traces                           the survivors of the top's whole sign-off run
# make mutant-traces MUTANTS_DIR=build/signoff/stibnite_cor_function/mutants MUTANT_TRACES_ALSO=0
#                                              another run's survivors, plus a caught mutant
# The sign-off's equivalence proof gives up on the flattened top, so its survivors stay undecided.
# This check runs the published mutant netlist in the top bench with every top output hashed at
# each clock edge, and passes only when every survivor leaves every trace as the unmutated design's.
PYTHON ?= python3
CHECKS_BUILD ?= build/checks
MUTANTS_DIR ?= build/signoff/stibnite_cor/mutants
MUTANT_TRACES_WORK ?= $(BUILD)/mutant_traces
MUTANT_TRACES_SEEDS ?= 3
MUTANT_TRACES_JOBS ?= 3
MUTANT_TRACES_ALSO ?=

.PHONY: mutant-traces

mutant-traces:
	$(PYTHON) scripts/checks/mutant_traces.py --mutants $(MUTANTS_DIR) --work $(MUTANT_TRACES_WORK) \
	    --seeds $(MUTANT_TRACES_SEEDS) --jobs $(MUTANT_TRACES_JOBS) $(foreach number,$(MUTANT_TRACES_ALSO),--also $(number)) \
	    --report $(CHECKS_BUILD)/mutant_traces.rpt
