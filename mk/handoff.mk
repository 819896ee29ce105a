# HAND-OFF VIEWS
# make handoff                    both levels' views from their final databases into build/handoff,
#                                 each read back once by the tool that takes it
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

.PHONY: handoff

# FILES OF THE FLOW
# GDS, extraction and the cluster's views are taken as the flow wrote them. The top's GDS already
# holds the cluster's layout, which flow/gds.py merges in.
handoff_copies := stibnite_cor.gds:$(BUILD)/stibnite_cor/final.gds stibnite_cor.spef:$(BUILD)/stibnite_cor/final.spef \
    cor_cluster.gds:$(BUILD)/cor_cluster/final.gds cor_cluster.spef:$(BUILD)/cor_cluster/final.spef \
    cor_cluster.lef:$(CLUSTER_VIEWS)/cor_cluster.lef \
    $(foreach corner,$(HANDOFF_CORNERS),cor_cluster_$(corner).lib:$(CLUSTER_VIEWS)/cor_cluster_$(corner).lib)
handoff_sources := $(foreach copy,$(handoff_copies),$(word 2,$(subst :, ,$(copy))))
handoff_files_inputs = $(handoff_sources) $(BUILD)/stibnite_cor/final.odb $(BUILD)/cor_cluster/final.odb flow/handoff_netlist.tcl

$(HANDOFF)/handoff_files.hash: $(BUILD)/stibnite_cor/final.gds $(CLUSTER_VIEWS)/stamp

$(HANDOFF_WORK)/files.stamp: $(HANDOFF)/handoff_files.hash
	@mkdir -p $(HANDOFF_WORK)
	for copy in $(handoff_copies); do \
	    cmp -s $${copy#*:} $(HANDOFF)/$${copy%%:*} || cp $${copy#*:} $(HANDOFF)/$${copy%%:*}; \
	done
	for level in $(LEVELS); do \
	    BUILD_DIR=$(BUILD)/$$level HANDOFF_NETLIST=$(HANDOFF)/$$level.v openroad -no_init -exit flow/handoff_netlist.tcl \
	        > $(HANDOFF_WORK)/netlist_$$level.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/netlist_$$level.log; exit 1; }; \
	done
	touch $@

# TOP VIEWS
# One OpenROAD session for each mode and corner on the top's final database: the timing model for
# each corner, the SDC of each mode and the abstract. The SDC of each mode is the slow corner's.
handoff_models_inputs = flow/common.tcl flow/stibnite_cor.tcl flow/handoff.tcl flow/handoff_ports.tcl \
    constraints/stibnite_cor.sdc $(BUILD)/stibnite_cor/final.odb $(BUILD)/stibnite_cor/final.spef \
    $(call view_files,$(CLUSTER_VIEWS))

$(HANDOFF)/handoff_models.hash: $(BUILD)/stibnite_cor/final.odb $(CLUSTER_VIEWS)/stamp

# The sessions run two at a time, each with the top's thread count; one that fails fails the step
# once its partner has ended.
handoff_session = SIGNOFF_MODE=$(word 1,$(subst _, ,$1)) CORNER=$(word 2,$(subst _, ,$1)) HANDOFF_WORK=$(HANDOFF_WORK) \
    $(call flow_env,stibnite_cor,$(CLUSTER_VIEWS)) openroad -no_init -exit flow/handoff.tcl \
    > $(HANDOFF_WORK)/$1.log 2>&1 || { tail -n 30 $(HANDOFF_WORK)/$1.log; echo "handoff session $1 failed"; exit 1; }

$(HANDOFF_WORK)/models.stamp: $(HANDOFF)/handoff_models.hash
	@mkdir -p $(HANDOFF_WORK)
	status=0; \
	( $(call handoff_session,func_ss) ) & first=$$!; ( $(call handoff_session,shift_ss) ) & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	( $(call handoff_session,func_tt) ) & first=$$!; ( $(call handoff_session,func_ff) ) & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	exit $$status
	cp $(HANDOFF_WORK)/stibnite_cor.lef $(HANDOFF)/
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_WORK)/stibnite_cor_$$corner.lib $(HANDOFF)/; done
	for mode in $(HANDOFF_MODES); do cp $(HANDOFF_WORK)/stibnite_cor_$${mode}_ss.sdc $(HANDOFF)/stibnite_cor_$$mode.sdc; done
	touch $@

# READ-BACK
# The GDS in KLayout against the LEF masters, the top's abstract and models in OpenROAD, each SDC
# on the top's netlist and extraction, and the models against flat timing of both netlists.
handoff_views := $(addprefix $(HANDOFF)/,stibnite_cor.gds stibnite_cor.lef stibnite_cor.v stibnite_cor.spef \
    $(foreach corner,$(HANDOFF_CORNERS),stibnite_cor_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),stibnite_cor_$(mode).sdc)) \
    $(addprefix $(HANDOFF)/,$(foreach copy,$(handoff_copies),$(word 1,$(subst :, ,$(copy)))) cor_cluster.v)
handoff_readback_inputs = $(handoff_views) $(BUILD)/stibnite_cor/final.def $(BUILD)/cor_cluster/final.def \
    flow/common.tcl flow/stibnite_cor.tcl flow/handoff_ports.tcl flow/handoff_gds.py flow/handoff_model.tcl \
    flow/handoff_sdc.tcl flow/handoff_flat.tcl flow/handoff_readback.py
handoff_cell_lefs := $(KIT_LEFS)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(KIT_LEFS)/fakeram_256x64.lef $(KIT_LEFS)/fakeram_256x128.lef
handoff_gds_check = HANDOFF_GDS=$(HANDOFF)/$1.gds HANDOFF_TOP=$1 HANDOFF_DEF=$(BUILD)/$1/final.def \
    HANDOFF_LEFS="$(handoff_cell_lefs) $2" HANDOFF_BLOCKS="$3" HANDOFF_EMPTY_ALLOWED='^fakeram_' \
    HANDOFF_REPORT=$(HANDOFF_WORK)/gds_$1.rpt klayout -zz -r flow/handoff_gds.py > $(HANDOFF_WORK)/gds_$1.log 2>&1
handoff_sta_env = LIB_DIR=$(LIB_DIR) FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK)

$(HANDOFF)/handoff_readback.hash: $(HANDOFF_WORK)/files.stamp $(HANDOFF_WORK)/models.stamp

# Every session runs, whatever the others give, in four groups side by side (the GDS, the models,
# the SDCs and flat timing); the report then fails on any view left unread.
$(HANDOFF)/readback.rpt: $(HANDOFF)/handoff_readback.hash
	rm -f $(HANDOFF_WORK)/gds_*.rpt $(HANDOFF_WORK)/abstract_*.rpt $(HANDOFF_WORK)/*.tsv $(HANDOFF_WORK)/sdc_*
	( $(call handoff_gds_check,cor_cluster,,) || echo "gds cor_cluster failed"; \
	  $(call handoff_gds_check,stibnite_cor,$(HANDOFF)/cor_cluster.lef,cor_cluster=$(HANDOFF)/cor_cluster.gds) \
	      || echo "gds stibnite_cor failed" ) & \
	( for corner in $(HANDOFF_CORNERS); do \
	    CORNER=$$corner $(handoff_sta_env) $(call flow_env,stibnite_cor,$(CLUSTER_VIEWS)) \
	        openroad -no_init -exit flow/handoff_model.tcl > $(HANDOFF_WORK)/model_$$corner.log 2>&1 || echo "model $$corner failed"; \
	  done ) & \
	( for mode in $(HANDOFF_MODES); do \
	    SIGNOFF_MODE=$$mode $(handoff_sta_env) sta -no_init -exit flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1 || echo "sdc $$mode failed"; \
	  done ) & \
	( for corner in $(HANDOFF_CORNERS); do \
	    CORNER=$$corner $(handoff_sta_env) sta -no_init -exit flow/handoff_flat.tcl > $(HANDOFF_WORK)/flat_$$corner.log 2>&1 || echo "flat $$corner failed"; \
	  done ) & \
	wait
	$(PYTHON) flow/handoff_readback.py --work $(HANDOFF_WORK) --sdc $(HANDOFF)/stibnite_cor_func.sdc --report $@.new && mv $@.new $@ \
	    || { cat $@.new; rm -f $@.new; exit 1; }

# MANIFEST
# Written on every run, so that it names the checkout in hand.
handoff: $(HANDOFF)/readback.rpt
	{ echo "commit $$(git rev-parse HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ', with uncommitted changes')"; \
	  printf '%-24s %-11s %s\n' file view "written by"; \
	  printf '%-24s %-11s %s\n' stibnite_cor.gds layout "flow/gds.py (KLayout): the routed top with the cluster's layout in all four copies"; \
	  printf '%-24s %-11s %s\n' stibnite_cor.lef abstract "flow/handoff.tcl (OpenROAD write_abstract_lef), obstructions set per layer"; \
	  for corner in $(HANDOFF_CORNERS); do \
	      printf '%-24s %-11s %s\n' stibnite_cor_$$corner.lib $$corner "flow/handoff.tcl (OpenSTA write_timing_model), func constraints"; \
	  done; \
	  for mode in $(HANDOFF_MODES); do \
	      printf '%-24s %-11s %s\n' stibnite_cor_$$mode.sdc $$mode "flow/handoff.tcl (OpenSTA write_sdc) at ss"; \
	  done; \
	  printf '%-24s %-11s %s\n' stibnite_cor.v netlist "flow/handoff_netlist.tcl (OpenROAD write_verilog)"; \
	  printf '%-24s %-11s %s\n' stibnite_cor.spef "ss tt ff" "flow/finish.tcl (OpenROAD extract_parasitics)"; \
	  printf '%-24s %-11s %s\n' cor_cluster.gds layout "flow/gds.py (KLayout)"; \
	  printf '%-24s %-11s %s\n' cor_cluster.lef abstract "flow/views.tcl (OpenROAD write_abstract_lef) on the placed database"; \
	  for corner in $(HANDOFF_CORNERS); do \
	      printf '%-24s %-11s %s\n' cor_cluster_$$corner.lib $$corner "flow/views.tcl (OpenSTA write_timing_model), as the top reads it"; \
	  done; \
	  printf '%-24s %-11s %s\n' cor_cluster.v netlist "flow/handoff_netlist.tcl (OpenROAD write_verilog)"; \
	  printf '%-24s %-11s %s\n' cor_cluster.spef "ss tt ff" "flow/finish.tcl (OpenROAD extract_parasitics)"; \
	  printf '%-24s %-11s %s\n' readback.rpt read-back "flow/handoff_readback.py"; \
	  echo; \
	  echo "Each level has one extraction, with the kit's single set of RC rules, and the same SPEF is read for every corner."; \
	  echo "The SRAMs (fakeram_256x64, fakeram_256x128) are empty cells in both GDS: the kit gives only their abstracts."; \
	  echo "The timing models carry no on-chip variation derate; readback.rpt compares them with flat timing."; \
	  echo "The top's SDCs and timing models carry no driving cell on any pin, since the chip drives them with its own cells; sign-off timed the block with a BUFx2_ASAP7_75t_R at every input."; \
	  echo "The cluster's timing views leave only its clock pin undriven, as the top reads them."; \
	  echo "Fill, decap and tap cells are left out of the netlists."; \
	} > $(HANDOFF)/MANIFEST
	@cat $(HANDOFF)/MANIFEST
