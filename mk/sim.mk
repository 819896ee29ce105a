# SCAN SHIFT AND FOUR-STATE RESET SIMULATION
# scan-sim reads each level's newest database with chains as it stands and builds none, so run
# make place (or the final stage) first. At the top the cluster's own netlist fills every cluster
# instance, so each top scan port is flushed end to end.
PYTHON ?= python3
SIM_WORK := $(BUILD)/sim_work
SCAN_SIM_LEVELS ?= cor_cluster stibnite_cor
SCAN_SIM_JOBS ?= 4
SCAN_SIM_LIBS := $(sort $(wildcard $(foreach vt,LVT RVT SLVT,$(KIT_LIBS)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
SIM_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv
scan_macros_stibnite_cor := cor_cluster

.PHONY: scan-sim xprop

scan-sim:
	@status=0; \
	for level in $(SCAN_SIM_LEVELS); do \
	  $(MAKE) --no-print-directory scan-sim-$$level || status=1; \
	done; \
	exit $$status

scan-sim-%:
	@mkdir -p $(SIM_WORK)/$*
	@for level in $* $(scan_macros_$*); do \
	  database=$(BUILD)/$$level/final.odb; \
	  [ -e $$database ] || database=$(BUILD)/$$level/detail_place.odb; \
	  [ -e $$database ] || { echo "scan-sim: no placed database for $$level"; exit 1; }; \
	  echo "scan-sim: $$level netlist from $$database"; \
	  SCAN_DB=$$database SCAN_NETLIST=$(SIM_WORK)/$*/$$level.v openroad -no_init -exit \
	    scripts/scan_sim/write_netlist.tcl > $(SIM_WORK)/$*/$$level.log 2>&1 \
	    || { tail -n 20 $(SIM_WORK)/$*/$$level.log; exit 1; }; \
	done
	$(PYTHON) scripts/scan_sim/scan_sim.py --top $* --chains $(BUILD)/$*/scan_chains.txt \
	  $(foreach macro,$(scan_macros_$*),--macro-chains $(macro)=$(BUILD)/$(macro)/scan_chains.txt) \
	  $(foreach level,$* $(scan_macros_$*),--netlist $(SIM_WORK)/$*/$(level).v) \
	  --liberty $(SCAN_SIM_LIBS) --models $(SIM_MODELS) \
	  --bench tb/scan/scan_flush.sv tb/scan/$*_scan_tb.sv --work $(SIM_WORK)/$* --jobs $(SCAN_SIM_JOBS)

# Icarus reads the RTL as written where it can, else Yosys's elaboration of it, which the Liberty
# views of the SRAMs and the clock gate leave as instances of the models.
XPROP_BENCH ?= tb/xprop/stibnite_cor_xprop_tb.sv
XPROP_WORK ?= $(SIM_WORK)/xprop

xprop:
	@mkdir -p $(XPROP_WORK)
	$(PYTHON) scripts/scan_sim/xprop.py --top stibnite_cor \
	  --rtl $(RTL_DIR)/cor_pkg.sv $(filter-out $(RTL_DIR)/cor_pkg.sv,$(call rtl_of,stibnite_cor)) \
	  --models $(SIM_MODELS) \
	  --liberty $(KIT_LIBS)/fakeram_256x64.lib $(KIT_LIBS)/fakeram_256x128.lib $(KIT_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  --bench $(XPROP_BENCH) --work $(XPROP_WORK)
