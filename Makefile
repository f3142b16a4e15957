# -----------------------------------------------------------------------------
# Makefile : synthesis, slice layout and landing checks
# -----------------------------------------------------------------------------

SHELL        := /bin/bash
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SKID_DEPTH   ?= 4
export PLATFORM_DIR

SLICE_BUILD := build/rqp_slice
SLICE_FLOW  := $(SLICE_BUILD)/flow
SLICE_VIEWS := $(SLICE_BUILD)/views
TOP_BUILD   := build/rqp_top

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------
# A checkout dates every file anew. Each committed file that a stage reads
# is stood for by a stamp that is rewritten only when the file's content
# changes, so a stage is redone when what it reads changes and not when its
# date does.
SUMS := build/sums
sum   = $(1:%=$(SUMS)/%.md5)

$(SUMS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------
SLICE_UNITS := rqp_slice rqp_slice_ctrl rqp_slice_in rqp_alloc rqp_addr rqp_realign \
               rqp_wr_skid rqp_cpl rqp_cfg rqp_ram_1r1w rqp_clock_gate
TOP_UNITS   := rqp_top rqp_ingress rqp_desc rqp_page_table rqp_dispatch rqp_merge \
               rqp_merge_pair rqp_merge_lane rqp_merge_hold rqp_apb rqp_apb_sequencer \
               rqp_cdc_bridge rqp_reset rqp_ram_sp rqp_sync rqp_clock_gate rqp_slice

SLICE_RTL := $(SLICE_UNITS:%=rtl/%.v)
TOP_RTL   := $(TOP_UNITS:%=rtl/%.v)
SLICE_SDC := $(wildcard constraints/rqp_slice_*.sdc)
TOP_SDC   := $(wildcard constraints/rqp_top_*.sdc)
SLICE_SETTINGS := flow/slice/settings.tcl flow/libraries.tcl
TOP_SETTINGS   := flow/top/settings.tcl flow/libraries.tcl

KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
SLICE_LIBS := $(foreach vt,RVT LVT, \
                   $(foreach group,AO OA SIMPLE,$(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
                   $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                 $(KIT_LIB)/fakeregfile_128x64.lib

.PHONY: all synth-slice synth-top floorplan place cts route final gds views-slice \
        picture check-floorplan ci-flow early-slice early-top ci clean-flow

all: place

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
synth-slice: $(SLICE_BUILD)/synth/synth.v
synth-top:   $(TOP_BUILD)/synth/synth.v

# ------------------------------------------------------------------
# Slice layout
# ------------------------------------------------------------------
floorplan: $(SLICE_FLOW)/floorplan.odb
place:     $(SLICE_FLOW)/placed.odb
cts:       $(SLICE_FLOW)/cts.odb
route:     $(SLICE_FLOW)/final.def
final:     $(SLICE_FLOW)/final_setup_slow.rpt
gds:       $(SLICE_FLOW)/final.gds

views-slice: $(SLICE_FLOW)/final.gds \
             $(addprefix $(SLICE_VIEWS)/rqp_slice,.lef .v .sdc _shift.sdc _slow.lib _typical.lib _fast.lib \
                 _slow.spef _typical.spef _fast.spef)

# The router draws no pictures, so the open timer's viewer draws the DEFs.
picture: $(SLICE_FLOW)/placed.png $(SLICE_FLOW)/routed.png

$(SLICE_FLOW)/placed.png: $(SLICE_FLOW)/placed.odb $(call sum,flow/picture.tcl)
	PICTURE_DEF=$(SLICE_FLOW)/placed.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(SLICE_FLOW)/picture.log 2>&1

$(SLICE_FLOW)/routed.png: $(SLICE_FLOW)/final.def $(call sum,flow/picture.tcl)
	PICTURE_DEF=$(SLICE_FLOW)/final.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(SLICE_FLOW)/picture_routed.log 2>&1

# KLayout merges the routed DEF with the cells' layouts.
$(SLICE_FLOW)/final.gds: $(SLICE_FLOW)/final.def $(call sum,flow/gds.py)
	GDS_TOP=rqp_slice GDS_MACRO_LEFS=$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	    $(PYTHON_EXE) flow/gds.py $(SLICE_FLOW)/final.def $@ > $(SLICE_FLOW)/gds.log 2>&1 \
	    || (cat $(SLICE_FLOW)/gds.log; exit 1)
	tail -3 $(SLICE_FLOW)/gds.log

check-floorplan: check-floorplan-slice check-floorplan-bad check-floorplan-moved-pin

# ------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------
ci-flow: place check-floorplan equiv-slice

early-slice: $(SLICE_FLOW)/placed.odb
	signoff run signoff/rqp_slice.toml --early $(SLICE_FLOW)/placed.def --out build/flow/so_early_slice

early-top: $(TOP_BUILD)/synth/synth.v
	signoff run signoff/rqp_top.toml --early $(TOP_BUILD)/synth/synth.v --out build/flow/so_early_top

# Function checks at both levels, coverage and mutants included; each run has
# its own folder
ci: ci-flow early-slice early-top
	signoff run signoff/rqp_slice.toml -j 6 --only lock,design,bench,coverage,mutants --out build/ci/slice
	signoff run signoff/rqp_top.toml -j 6 --only lock,design,bench,coverage,mutants --out build/ci/top

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
# Every level from its sources to GDS, then the sign-off command on the slice
# and on the top, the hand-off set, and the project's own checks. Outside CI.
.PHONY: signoff signoff-slice signoff-top signoff-top-eco signoff-record

# The recorded figures (runs/signoff.csv) that each later run is held to
SIGNOFF_RECORD ?=

signoff: signoff-slice signoff-top signoff-top-eco handoff
	$(MAKE) own-checks

# Writes runs/signoff.csv anew, to be committed after a change that moves it.
# Each run rewrites the file, so these runs go one at a time.
signoff-record:
	$(MAKE) -j1 signoff SIGNOFF_RECORD=--record

signoff-slice: views-slice gds final picture
	signoff run signoff/rqp_slice.toml -j 6 $(SIGNOFF_RECORD) --out build/signoff/rqp_slice

signoff-top: signoff-slice gds-top picture-top
	signoff run signoff/rqp_top.toml -j 6 $(SIGNOFF_RECORD) --out build/signoff/rqp_top

# The top after its timing ECO, which the hand-off carries. Both tops need
# only the slice's run (the levels check reads it), so under -j they run side
# by side.
signoff-top-eco: signoff-slice gds-eco flat-top picture-eco
	signoff run signoff/rqp_top_eco.toml -j 6 $(SIGNOFF_RECORD) --out build/signoff/rqp_top_eco

clean-flow:
	rm -rf $(SLICE_BUILD) $(TOP_BUILD)/synth

include tools/tools.mk
-include tools/checks.mk
-include tools/bench.mk
-include tools/top.mk
-include model/murphi/model.mk
