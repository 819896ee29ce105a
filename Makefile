SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SECONDARY:
.DEFAULT_GOAL := help

LEVEL ?= stibnite_cor
NUM_THREADS ?= 4
# The top's routing stages take most of a clean build and run alone once the cluster is done.
TOP_THREADS ?= $(NUM_THREADS)
RTL_DIR ?= rtl
FLOW_HOME ?= /opt/orfs/flow
BUILD := build

LEVELS := cor_cluster stibnite_cor
STAGES := synth floorplan pdn scan global_place detail_place cts global_route route eco trim patch retrim
# The top is placed against the placed cluster's views and built from the clock tree on against
# its final views, as sign-off and the flat checks read them. The globally routed views put the
# cluster's tree 100 ps slower than extraction did (run e), and a top balanced to them missed hold
# at the cluster outputs. All views share the placed cluster's abstract.
PLACED_VIEWS := $(BUILD)/cor_cluster/views_placed
CLUSTER_VIEWS := $(BUILD)/cor_cluster/views
LIB_DIR := $(BUILD)/lib
KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef
TOOLS := $(shell yosys -V; openroad -version)

# FLOW TARGETS
# make LEVEL=cor_cluster place    one level through detailed placement
# make place                      the top, and the cluster under it first
# make LEVEL=cor_cluster gds      one level through routing, fill and GDS
# make flow                       both levels to GDS, the cluster views and the pictures
# make signoff                    make flow, then the sign-off command on each level and the own checks
.PHONY: help $(STAGES) place views image routed_image flow ci-flow final gds
help:
	@echo "targets: $(STAGES) place views image flow ci-flow (LEVEL=$(LEVEL), NUM_THREADS=$(NUM_THREADS))"

$(STAGES): %: $(BUILD)/$(LEVEL)/%.odb
place: detail_place
final: $(BUILD)/$(LEVEL)/final.odb
gds: $(BUILD)/$(LEVEL)/final.gds
views: $(CLUSTER_VIEWS)/cor_cluster.lef $(PLACED_VIEWS)/cor_cluster.lef
image: $(BUILD)/$(LEVEL)/placed.png
routed_image: $(BUILD)/$(LEVEL)/routed.png
flow: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds $(BUILD)/$(level)/placed.png $(BUILD)/$(level)/routed.png) views

# LIBERTY
# Both tools read plain Liberty, so the kit's compressed views are unpacked once.
KIT_LIB_NAMES := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF TT, \
    asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib \
    asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib \
    asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
LIBS := $(addprefix $(LIB_DIR)/,$(KIT_LIB_NAMES))

$(LIB_DIR)/%.lib:
	@mkdir -p $(@D)
	if [ -e $(KIT_LIBS)/$*.lib.gz ]; then zcat $(KIT_LIBS)/$*.lib.gz > $@; else cp $(KIT_LIBS)/$*.lib $@; fi

# STAGE INPUTS
# A stage runs again when the content of its inputs changes, whatever their dates: each stage
# has a hash of its inputs, and the file is rewritten only when the hash differs.
level_of = $(patsubst %/,%,$(dir $1))
stage_of = $(notdir $1)
common_inputs = flow/common.tcl flow/$1.tcl constraints/$1.sdc
rtl_of = $(shell tclsh flow/rtl_files.tcl $(RTL_DIR) $1)
synth_inputs = $(call common_inputs,$1) flow/synth.tcl flow/abc.script flow/rtl_files.tcl flow/link.tcl $(call rtl_of,$1)
floorplan_inputs = $(call common_inputs,$1) flow/floorplan.tcl
pdn_inputs = $(call common_inputs,$1) flow/pdn.tcl
scan_inputs = $(call common_inputs,$1) flow/scan.tcl
global_place_inputs = $(call common_inputs,$1) flow/place.tcl
detail_place_inputs = $(call common_inputs,$1) flow/detail_place.tcl
cts_inputs = $(call common_inputs,$1) flow/late.tcl flow/$1_late.tcl flow/cts.tcl
global_route_inputs = $(call common_inputs,$1) flow/late.tcl flow/$1_late.tcl flow/global_route.tcl flow/keepout.tcl
route_inputs = $(call common_inputs,$1) flow/late.tcl flow/$1_late.tcl flow/detail_route.tcl flow/keepout.tcl
eco_inputs = $(call common_inputs,$1) flow/late.tcl flow/$1_late.tcl $(wildcard flow/$1_eco.tcl) flow/eco.tcl flow/routed.tcl flow/keepout.tcl flow/extract.tcl
trim_inputs = $(call common_inputs,$1) flow/late.tcl flow/$1_late.tcl flow/trim.tcl flow/routed.tcl
patch_inputs = $(call common_inputs,$1) flow/late.tcl flow/$1_late.tcl flow/patch.tcl flow/routed.tcl flow/keepout.tcl flow/extract.tcl
retrim_inputs = $(call trim_inputs,$1) flow/retrim.tcl
final_inputs = $(call common_inputs,$1) flow/late.tcl flow/$1_late.tcl flow/finish.tcl
gds_inputs = flow/gds.py
views_inputs = $(call common_inputs,$1) flow/views.tcl
image_inputs = flow/image.py

.PHONY: FORCE
$(BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOLS) threads $(call threads_of,$(call level_of,$*)) rtl $(RTL_DIR)"; \
	   sha256sum $(call $(call stage_of,$*)_inputs,$(call level_of,$*)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# STAGES
threads_of = $(if $(filter stibnite_cor,$1),$(TOP_THREADS),$(NUM_THREADS))
flow_env = LEVEL=$1 BUILD_DIR=$(BUILD)/$1 NUM_THREADS=$(call threads_of,$1) SDC_FILE=constraints/$1.sdc \
    LIB_DIR=$(LIB_DIR) RTL_DIR=$(RTL_DIR) CLUSTER_VIEWS=$(or $2,$(PLACED_VIEWS)) FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp
run_openroad = $(call flow_env,$1,$4) openroad -no_init -exit flow/$2.tcl > $(BUILD)/$1/$3.log 2>&1 \
    || { tail -n 30 $(BUILD)/$1/$3.log; exit 1; }
cluster_views_for = $(if $(filter stibnite_cor,$1),$(PLACED_VIEWS)/cor_cluster.lef)
final_views_for = $(if $(filter stibnite_cor,$1),$(CLUSTER_VIEWS)/cor_cluster.lef)
# The top's stages read the Liberty views and the latency too, not only the abstract.
view_files = $(addprefix $1/,cor_cluster.lef $(foreach corner,ss ff tt,cor_cluster_$(corner).lib cor_cluster_latency_$(corner).txt))
cluster_view_files_for = $(if $(filter stibnite_cor,$1),$(call view_files,$(PLACED_VIEWS)))
final_view_files_for = $(if $(filter stibnite_cor,$1),$(call view_files,$(CLUSTER_VIEWS)))
cluster_gds_for = $(if $(filter stibnite_cor,$1),$(BUILD)/cor_cluster/final.gds)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.hash | $(LIBS)
	@echo "synth $*"
	$(call flow_env,$*) yosys -c flow/synth.tcl > $(BUILD)/$*/synth.log 2>&1 || { tail -n 30 $(BUILD)/$*/synth.log; exit 1; }

$(BUILD)/%/synth.odb: $(BUILD)/%/synth.v $$(call cluster_view_files_for,$$*)
	$(call run_openroad,$*,link,link)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.hash $(BUILD)/%/synth.odb
	$(call run_openroad,$*,floorplan,floorplan)

$(BUILD)/%/pdn.odb: $(BUILD)/%/pdn.hash $(BUILD)/%/floorplan.odb
	$(call run_openroad,$*,pdn,pdn)

$(BUILD)/%/scan.odb: $(BUILD)/%/scan.hash $(BUILD)/%/pdn.odb
	$(call run_openroad,$*,scan,scan)

$(BUILD)/%/global_place.odb: $(BUILD)/%/global_place.hash $(BUILD)/%/scan.odb
	$(call run_openroad,$*,place,global_place)

$(BUILD)/%/detail_place.odb: $(BUILD)/%/detail_place.hash $(BUILD)/%/global_place.odb
	$(call run_openroad,$*,detail_place,detail_place)

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.hash $(BUILD)/%/detail_place.odb $$(call final_view_files_for,$$*)
	$(call run_openroad,$*,cts,cts,$(CLUSTER_VIEWS))

$(BUILD)/%/global_route.odb: $(BUILD)/%/global_route.hash $(BUILD)/%/cts.odb
	$(call run_openroad,$*,global_route,global_route,$(CLUSTER_VIEWS))

$(BUILD)/%/route.odb: $(BUILD)/%/route.hash $(BUILD)/%/global_route.odb
	$(call run_openroad,$*,detail_route,route,$(CLUSTER_VIEWS))

# ECO
# Repair on extracted wires of the routed database, then routing of every signal net again on its
# guides. The trim then swaps threshold-voltage flavours on the ECO's extraction, which keeps the
# placement and the routes. The patch puts a hold buffer ahead of each endpoint that the trim
# could not mend and routes every net again on its guides, and the retrim swaps flavours once
# more on the patch's extraction.
$(BUILD)/%/eco.odb: $(BUILD)/%/eco.hash $(BUILD)/%/route.odb
	$(call run_openroad,$*,eco,eco,$(CLUSTER_VIEWS))

$(BUILD)/%/trim.odb: $(BUILD)/%/trim.hash $(BUILD)/%/eco.odb
	$(call run_openroad,$*,trim,trim,$(CLUSTER_VIEWS))

$(BUILD)/%/patch.odb: $(BUILD)/%/patch.hash $(BUILD)/%/trim.odb
	$(call run_openroad,$*,patch,patch,$(CLUSTER_VIEWS))

$(BUILD)/%/retrim.odb: $(BUILD)/%/retrim.hash $(BUILD)/%/patch.odb
	$(call run_openroad,$*,retrim,retrim,$(CLUSTER_VIEWS))

# FINAL DATABASE AND GDS
$(BUILD)/%/final.odb: $(BUILD)/%/final.hash $(BUILD)/%/retrim.odb
	$(call run_openroad,$*,finish,final,$(CLUSTER_VIEWS))

$(BUILD)/%/final.gds: $(BUILD)/%/final.odb $(BUILD)/%/gds.hash $$(call cluster_gds_for,$$*)
	GDS_DEF=$(BUILD)/$*/final.def GDS_OUT=$@ GDS_TECH=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    GDS_LEFS="$(KIT_LEFS)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(KIT_LEFS)/fakeram_256x64.lef $(KIT_LEFS)/fakeram_256x128.lef $(call final_views_for,$*)" \
	    GDS_CELLS="$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(call cluster_gds_for,$*)" \
	    GDS_EMPTY_ALLOWED='^fakeram_' klayout -zz -r flow/gds.py > $(BUILD)/$*/gds.log 2>&1 || { tail -n 20 $(BUILD)/$*/gds.log; exit 1; }

# CLUSTER VIEWS
# One session per corner: with several corners loaded, every view gets the slow corner's
# clock-to-output.
# Files are replaced only where their content changed, so that the top's stages keep their dates.
cluster_views = rm -rf $1.new && mkdir -p $1.new $1 && \
	for corner in ss ff tt; do \
	    CORNER=$$corner TIMING_VIEWS=1 VIEW_SOURCE=$2 $(call flow_env,cor_cluster,$1.new) openroad -no_init -exit flow/views.tcl \
	        > $1/views_$$corner.log 2>&1 || { tail -n 30 $1/views_$$corner.log; exit 1; }; \
	done && \
	for file in $1.new/*; do cmp -s $$file $1/$$(basename $$file) || mv $$file $1/; done && rm -rf $1.new

# Each folder's stamp records the run; the files in it keep their dates while unchanged.
$(PLACED_VIEWS)/stamp: $(BUILD)/cor_cluster/views.hash $(BUILD)/cor_cluster/detail_place.odb
	$(call cluster_views,$(PLACED_VIEWS),detail_place)
	touch $@

$(CLUSTER_VIEWS)/stamp: $(BUILD)/cor_cluster/views.hash $(BUILD)/cor_cluster/final.odb $(PLACED_VIEWS)/cor_cluster.lef
	$(call cluster_views,$(CLUSTER_VIEWS),final)
	cmp -s $(PLACED_VIEWS)/cor_cluster.lef $(CLUSTER_VIEWS)/cor_cluster.lef || cp -p $(PLACED_VIEWS)/cor_cluster.lef $(CLUSTER_VIEWS)/
	touch $@

$(foreach views,$(PLACED_VIEWS) $(CLUSTER_VIEWS),$(call view_files,$(views))): $$(@D)/stamp ;

# PICTURES
$(BUILD)/%/placed.png: $(BUILD)/%/detail_place.odb $(BUILD)/%/image.hash
	IMAGE_DEF=$(BUILD)/$*/detail_place.def IMAGE_PNG=$@ \
	    IMAGE_LEFS="$(KIT_LEFS)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(KIT_LEFS)/fakeram_256x64.lef $(KIT_LEFS)/fakeram_256x128.lef $(call cluster_views_for,$*)" \
	    klayout -zz -r flow/image.py > $(BUILD)/$*/image_png.log 2>&1

$(BUILD)/%/routed.png: $(BUILD)/%/final.odb $(BUILD)/%/image.hash
	IMAGE_DEF=$(BUILD)/$*/final.def IMAGE_PNG=$@ \
	    IMAGE_LEFS="$(KIT_LEFS)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(KIT_LEFS)/fakeram_256x64.lef $(KIT_LEFS)/fakeram_256x128.lef $(call cluster_views_for,$*)" \
	    klayout -zz -r flow/image.py > $(BUILD)/$*/image_routed.log 2>&1

# CI
# The cluster through global placement, then the checks that the placed database must pass.
ci-flow: $(BUILD)/cor_cluster/global_place.odb
	$(call run_openroad,cor_cluster,check,check)
	@cat $(BUILD)/cor_cluster/check.rpt
	@! grep -E "WARNING STA-[0-9]+\].*(not found|matches nothing)" $(BUILD)/cor_cluster/check.log

-include mk/*.mk
