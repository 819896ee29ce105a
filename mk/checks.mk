# OWN SIGN-OFF CHECKS
# make checks -j4                 every check, on the output folders of a full `signoff run` of each
#                                 level and on the final databases
# make checks-flat-timing         one check, with the flat sessions that it reads
# make checks-netlists checks CHECKS_STAGE=placed
#                                 before routing: placed netlists, no parasitics, ideal clocks, and
#                                 every figure marked as an estimate
CHECKS_BUILD ?= build/checks
PYTHON ?= python3
CHECKS_STAGE ?= final
CHECKS_SECONDS ?= 3600
CHECKS_TOP_OUT ?= build/signoff/stibnite_cor
CHECKS_CLUSTER_OUT ?= build/signoff/cor_cluster
CHECKS_CLOCK_CORNERS ?= ss ff

ifeq ($(CHECKS_STAGE),placed)
CHECKS_TOP_NETLIST ?= $(CHECKS_BUILD)/placed/stibnite_cor.v
CHECKS_CLUSTER_NETLIST ?= $(CHECKS_BUILD)/placed/cor_cluster.v
CHECKS_PARASITICS ?= none
CHECKS_CLOCKS ?= ideal
CHECKS_TOP_ODB ?= $(BUILD)/stibnite_cor/detail_place.odb
CHECKS_CLUSTER_ODB ?= $(BUILD)/cor_cluster/detail_place.odb
CHECKS_ESTIMATE ?= --allow-estimate
else
CHECKS_TOP_NETLIST ?= $(CHECKS_TOP_OUT)/layout/final.v
CHECKS_CLUSTER_NETLIST ?= $(CHECKS_CLUSTER_OUT)/layout/final.v
CHECKS_PARASITICS ?= spef
CHECKS_CLOCKS ?= propagated
CHECKS_TOP_ODB ?= $(BUILD)/stibnite_cor/final.odb
CHECKS_CLUSTER_ODB ?= $(BUILD)/cor_cluster/final.odb
CHECKS_ESTIMATE ?=
endif

CHECKS_RESULTS := $(CHECKS_BUILD)/$(CHECKS_STAGE)
CHECKS_FLAT := $(CHECKS_RESULTS)/flat
CHECKS_TIMING_SESSIONS := func_ss func_ff shift_ss shift_ff
CHECKS_SESSIONS := $(sort $(CHECKS_TIMING_SESSIONS) $(addprefix func_,$(CHECKS_CLOCK_CORNERS)))
checks_summaries = $(foreach session,$1,$(CHECKS_FLAT)/$(session)/summary.txt)
checks_spef_name = $(patsubst ss,SS,$(patsubst ff,FF,$(patsubst tt,TT,$1)))
checks_python = $(PYTHON) scripts/checks/$1.py --report $(CHECKS_RESULTS)/$1.rpt

.PHONY: checks checks-netlists checks-flat-timing checks-clock-tree checks-cluster-budgets checks-sram-hold \
    checks-boundary-hold checks-layout-counts checks-ir-shares

# FLAT SESSIONS
# One OpenSTA session for each mode and corner. A session that fails leaves no summary, and the
# checks that read it then fail as unable to run.
$(CHECKS_FLAT)/%/summary.txt: scripts/checks/flat_session.tcl constraints/stibnite_cor.sdc \
    $(wildcard $(CHECKS_TOP_NETLIST) $(CHECKS_CLUSTER_NETLIST) $(CHECKS_TOP_OUT)/parasitics/*.spef \
    $(CHECKS_CLUSTER_OUT)/parasitics/*.spef)
	@mkdir -p $(@D)
	@rm -f $@
	SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CHECKS_CORNER=$(word 2,$(subst _, ,$*)) \
	    CHECKS_TOP_NETLIST=$(CHECKS_TOP_NETLIST) CHECKS_CLUSTER_NETLIST=$(CHECKS_CLUSTER_NETLIST) \
	    CHECKS_TOP_SPEF=$(if $(filter spef,$(CHECKS_PARASITICS)),$(CHECKS_TOP_OUT)/parasitics/$(call checks_spef_name,$(word 2,$(subst _, ,$*))).spef,none) \
	    CHECKS_CLUSTER_SPEF=$(if $(filter spef,$(CHECKS_PARASITICS)),$(CHECKS_CLUSTER_OUT)/parasitics/$(call checks_spef_name,$(word 2,$(subst _, ,$*))).spef,none) \
	    CHECKS_CLOCKS=$(CHECKS_CLOCKS) CHECKS_LIB_DIR=$(LIB_DIR) CHECKS_OUT=$(@D) FLOW_HOME=$(FLOW_HOME) \
	    timeout $(CHECKS_SECONDS) sta -no_init -exit scripts/checks/flat_session.tcl > $(@D).log 2>&1 \
	    || grep -h "^FAIL" $(@D).log || echo "FAIL flat session $*: stopped, see $(@D).log"

# Placed netlists for flat timing before the layout is finished. The databases are read as they
# stand, never rebuilt from here.
checks-netlists:
	@mkdir -p $(CHECKS_BUILD)/placed
	for level in stibnite_cor cor_cluster; do \
	    CHECKS_DATABASE=$(BUILD)/$$level/detail_place.odb CHECKS_NETLIST=$(CHECKS_BUILD)/placed/$$level.v \
	        openroad -no_init -exit scripts/checks/write_netlist.tcl > $(CHECKS_BUILD)/placed/$$level.log 2>&1 \
	        || { tail -n 5 $(CHECKS_BUILD)/placed/$$level.log; exit 1; }; \
	done

# CHECKS
# Each check's command, run by its own target and by `checks`.
checks_command_flat_timing = $(call checks_python,flat_timing) --sessions $(CHECKS_FLAT) $(CHECKS_ESTIMATE)
checks_command_clock_tree = $(call checks_python,clock_tree) --sessions $(CHECKS_FLAT) --corners $(CHECKS_CLOCK_CORNERS) \
    --table-dir $(CHECKS_RESULTS) $(CHECKS_ESTIMATE)
checks_command_cluster_budgets = $(call checks_python,cluster_budgets) --sessions $(CHECKS_FLAT) $(CHECKS_ESTIMATE)
checks_command_sram_hold = $(call checks_python,sram_hold) --sessions $(CHECKS_FLAT) $(CHECKS_ESTIMATE)
checks_command_boundary_hold = $(call checks_python,boundary_hold) --sessions $(CHECKS_FLAT) $(CHECKS_ESTIMATE)
checks_command_layout_counts = openroad -python scripts/checks/layout_counts.py --cluster $(CHECKS_CLUSTER_ODB) \
    --top $(CHECKS_TOP_ODB) --report $(CHECKS_RESULTS)/layout_counts.rpt 2>&1 | grep -v "^\[WARNING ORD-0039\]"
checks_command_ir_shares = $(call checks_python,ir_shares) --top-report $(CHECKS_TOP_OUT)/report.json \
    --cluster-report $(CHECKS_CLUSTER_OUT)/report.json

CHECKS_ALL := flat_timing clock_tree cluster_budgets sram_hold boundary_hold layout_counts ir_shares
define checks_rule
checks-$(subst _,-,$1):
	$$(checks_command_$1)
endef
$(foreach check,$(CHECKS_ALL),$(eval $(call checks_rule,$(check))))

checks-flat-timing checks-cluster-budgets checks-sram-hold checks-boundary-hold: \
    $(call checks_summaries,$(CHECKS_TIMING_SESSIONS))
checks-clock-tree: $(call checks_summaries,$(addprefix func_,$(CHECKS_CLOCK_CORNERS)))

# Every check runs, whatever the others give, and the verdict lines are listed at the end.
checks: $(call checks_summaries,$(CHECKS_SESSIONS))
	@mkdir -p $(CHECKS_RESULTS); status=0; \
	rm -f $(foreach check,$(CHECKS_ALL),$(CHECKS_RESULTS)/$(check).rpt); \
	$(foreach check,$(CHECKS_ALL),{ $(checks_command_$(check)); } > $(CHECKS_RESULTS)/$(check).log 2>&1 || status=1;) \
	for check in $(CHECKS_ALL); do \
	    grep -h "^PASS \|^FAIL " $(CHECKS_RESULTS)/$$check.rpt 2>/dev/null \
	        || { echo "FAIL $$check: no report, see $(CHECKS_RESULTS)/$$check.log"; status=1; }; \
	done; \
	exit $$status
