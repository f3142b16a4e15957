# -----------------------------------------------------------------------------
# top.mk : top layout rules, floorplan to GDS and flat timing
# -----------------------------------------------------------------------------

TOP_THREADS    ?= 6
TOP_LAYPNR     := laypnr -threads $(TOP_THREADS) -no_splash -exit
TOP_FLOW       := $(TOP_BUILD)/flow
ECO_BUILD      := $(TOP_BUILD)/eco
FLAT_RUNS      := func_slow func_fast shift_slow shift_fast enable_slow
SLICE_PORT_FIGURES := $(ECO_BUILD)/port_figures.txt
TOP_NETLIST    ?= $(TOP_BUILD)/synth/synth.v
TOP_FUNC_SDC   ?= constraints/rqp_top_func.sdc
SLICE_LEF      ?= $(SLICE_VIEWS)/rqp_slice.lef
SLICE_SLOW_LIB ?= $(SLICE_VIEWS)/rqp_slice_slow.lib
SLICE_FAST_LIB ?= $(SLICE_VIEWS)/rqp_slice_fast.lib
SLICE_GDS      ?= $(SLICE_FLOW)/final.gds

# laypnr's repair buffers nets into and over the slices against crosstalk
# unless this turns it off; it also gives the hold repair's options. Its
# repair on extracted wires stands in a hook of its own.
TOP_REPAIR_SETTINGS := tools/hooks/top_repair.tcl
TOP_ROUTED_REPAIR   := tools/hooks/top_routed_repair.tcl

TOP_LAYOUT_ENV := PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(TOP_FLOW) \
                  FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_FUNC_SDC) \
                  SLICE_LEF=$(SLICE_LEF) SLICE_SLOW_LIB=$(SLICE_SLOW_LIB) \
                  SLICE_FAST_LIB=$(SLICE_FAST_LIB) \
                  FLOW_REPAIR_SETTINGS=$(TOP_REPAIR_SETTINGS) \
                  WIRING_CHECK_SCRIPT=$(WIRING_CHECK_SCRIPT)

# The slice's own rules make its views.
TOP_SLICE_VIEWS := $(SLICE_LEF) $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB)

# Every repair step of the top, and its timing ECO, time the slices through
# budget timing models, one corner a session, built from the slice's
# reference latency and output buffers. The views, flat timing and hand-off
# take the slice's own views.
BUDGET_BUILD  := $(TOP_BUILD)/budget
BUDGET_MODELS := $(BUDGET_BUILD)/rqp_slice_budget_slow.lib $(BUDGET_BUILD)/rqp_slice_budget_fast.lib

TOP_REPAIR_ENV := $(TOP_LAYOUT_ENV) SLICE_SLOW_LIB=$(BUDGET_BUILD)/rqp_slice_budget_slow.lib \
                  SLICE_FAST_LIB=$(BUDGET_BUILD)/rqp_slice_budget_fast.lib \
                  ROUTED_REPAIR_SCRIPT=$(TOP_ROUTED_REPAIR)
TOP_REPAIR_SUMS = $(call sum,flow/top/slice_models.tcl $(TOP_REPAIR_SETTINGS))

$(BUDGET_BUILD)/slice_reference_%.log: $(SLICE_FLOW)/final.odb $(SLICE_VIEWS)/rqp_slice_%.spef \
        $(call sum,flow/slice_reference.tcl) $(call sum,$(SLICE_SETTINGS)) $(call sum,$(SLICE_SDC))
	mkdir -p $(@D)
	$(SLICE_VIEW_ENV) VIEW_CORNER=$* $(TOP_LAYPNR) -log $@.new flow/slice_reference.tcl > /dev/null
	mv $@.new $@
	grep '^slice reference' $@

# A model that comes out the same keeps its date, so that a change to the
# limits that the models do not read leaves the top's layout standing.
$(BUDGET_BUILD)/rqp_slice_budget_%.lib: $(SLICE_VIEWS)/rqp_slice_%.lib $(BUDGET_BUILD)/slice_reference_%.log \
        $(call sum,flow/slice_budget.py constraints/rqp_slice_budget.sdc signoff/rqp_slice.limits.toml)
	$(PYTHON_EXE) flow/slice_budget.py --model $< $(BUDGET_BUILD)/slice_reference_$*.log $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The reference logs and models are kept: they record what the layout was held to.
.PRECIOUS: $(BUDGET_BUILD)/slice_reference_%.log $(BUDGET_BUILD)/rqp_slice_budget_%.lib

.PHONY: floorplan-top place-top cts-top route-top gds-top flat-top picture-top views-top handoff slice-budget

floorplan-top: $(TOP_FLOW)/floorplan.odb
place-top:     $(TOP_FLOW)/placed.odb
cts-top:       $(TOP_FLOW)/cts.odb
route-top:     $(TOP_FLOW)/final.def
gds-top:       $(TOP_FLOW)/final.gds
flat-top:      $(FLAT_RUNS:%=$(ECO_BUILD)/flat_%.log) $(SLICE_PORT_FIGURES)
picture-top:   $(TOP_FLOW)/placed.png $(TOP_FLOW)/final.png

# ------------------------------------------------------------------
# Top layout stages
# ------------------------------------------------------------------
$(TOP_FLOW)/floorplan.odb: $(TOP_NETLIST) $(TOP_SLICE_VIEWS) $(call sum,flow/top/floorplan.tcl) $(call sum,$(TOP_SETTINGS))
	mkdir -p $(@D)
	$(TOP_LAYOUT_ENV) $(TOP_LAYPNR) -log $(@D)/floorplan.log flow/top/floorplan.tcl > /dev/null
	grep -E '^(outline|pins at|u_slice)' $(@D)/floorplan.log

$(TOP_FLOW)/pdn.odb: $(TOP_FLOW)/floorplan.odb $(call sum,flow/top/pdn.tcl)
	$(TOP_LAYOUT_ENV) $(TOP_LAYPNR) -log $(@D)/pdn.log flow/top/pdn.tcl > /dev/null
	! grep -E '^\[(ERROR|WARNING) (PSM|PDN)' $(@D)/pdn.log

$(TOP_FLOW)/scan.odb: $(TOP_FLOW)/pdn.odb $(call sum,flow/scan_swap.tcl)
	$(TOP_LAYOUT_ENV) FLOW_LEVEL=top $(TOP_LAYPNR) -log $(@D)/scan.log flow/scan_swap.tcl > /dev/null
	grep -E '^scan swap' $(@D)/scan.log

# Unmatched names in the constraints are warnings to the timer: stop on them.
# The placed DEF is drawn for the picture, so it is named as a target too.
$(TOP_FLOW)/placed.odb $(TOP_FLOW)/placed.def &: $(TOP_FLOW)/scan.odb $(BUDGET_MODELS) $(call sum,flow/top/place.tcl) $(call sum,$(TOP_SDC)) $(TOP_REPAIR_SUMS)
	$(TOP_REPAIR_ENV) $(TOP_LAYPNR) -log $(@D)/place.log flow/top/place.tcl > /dev/null
	! grep -E '^\[WARNING STA-[0-9]+\].*not found' $(@D)/place.log
	grep -E '^(worst slack|tns|Design area|placed:|column|scan chain|slice chain|scan_en tree|Percentage drop)|GRT-9011' $(@D)/place.log

$(TOP_FLOW)/cts.odb: $(TOP_FLOW)/placed.odb $(BUDGET_MODELS) $(call sum,flow/top/cts.tcl) $(call sum,flow/scan_chains.tcl flow/macro_gates.tcl) $(call sum,$(TOP_SETTINGS)) $(call sum,$(TOP_SDC)) $(TOP_REPAIR_SUMS)
	$(TOP_REPAIR_ENV) $(TOP_LAYPNR) -log $(@D)/cts.log flow/top/cts.tcl > /dev/null
	! grep -E '^\[WARNING STA-[0-9]+\].*not found' $(@D)/cts.log
	grep -E '^(worst slack|tns|Design area|clock pin|scan chain|buffers left|scan_en free|mean|macro gate)|RSZ-0032' $(@D)/cts.log

# The page SRAMs' clock gates, as for the slice's register files
.PHONY: gate-paths-top
gate-paths-top: $(TOP_FLOW)/gate_paths_placed.log $(TOP_FLOW)/gate_paths_cts.log

$(TOP_FLOW)/gate_paths_%.log: $(TOP_FLOW)/%.odb $(BUDGET_MODELS) $(call sum,flow/gate_paths.tcl flow/macro_gates.tcl)
	$(TOP_REPAIR_ENV) FLOW_LEVEL=top GATE_DATABASE=$< GATE_TREE=$(if $(filter cts,$*),1,0) \
	    $(TOP_LAYPNR) -log $@.new flow/gate_paths.tcl > /dev/null
	mv $@.new $@
	grep -E '^(macro clock gates|func|shift)' $@

$(TOP_FLOW)/final.odb $(TOP_FLOW)/final.def $(TOP_FLOW)/final.v $(TOP_FLOW)/final.spef &: $(TOP_FLOW)/cts.odb $(BUDGET_MODELS) $(call sum,flow/top/route.tcl) $(TOP_REPAIR_SUMS) $(call sum,$(TOP_ROUTED_REPAIR) $(WIRING_CHECK_SCRIPT))
	$(TOP_REPAIR_ENV) $(TOP_LAYPNR) -log $(@D)/route.log flow/top/route.tcl > /dev/null
	! grep -E '^\[WARNING STA-[0-9]+\].*not found' $(@D)/route.log
	grep -E '^(worst slack|tns|wiring faults|Design area|scan_en free)|RSZ-0038|GRT-9010|GRT-9011|DRT-9903|DRT-9905' $(@D)/route.log

# KLayout merges the routed DEF with the cells' and the slice's layouts, for
# the routed top and for its ECO.
$(TOP_BUILD)/%/final.gds: $(TOP_BUILD)/%/final.def $(SLICE_GDS) $(call sum,flow/gds.py)
	GDS_TOP=rqp_top GDS_MACRO_LEFS=$(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	BLOCK_NAME=rqp_slice BLOCK_LEF=$(SLICE_LEF) BLOCK_GDS=$(SLICE_GDS) \
	    $(PYTHON_EXE) flow/gds.py $< $@ > $(@D)/gds.log 2>&1 \
	    || (cat $(@D)/gds.log; exit 1)
	tail -4 $(@D)/gds.log

# ------------------------------------------------------------------
# Timing ECO against the slice budgets
# ------------------------------------------------------------------
# The ECO repairs what the routed top above leaves against the slice's port
# budgets, through the same budget models.
.PHONY: eco-top gds-eco picture-eco

eco-top:     $(ECO_BUILD)/final.def
gds-eco:     $(ECO_BUILD)/final.gds
picture-eco: $(ECO_BUILD)/final.png

ECO_REPAIR_SETTINGS := tools/hooks/eco_repair.tcl

ECO_ENV := $(TOP_REPAIR_ENV) FLOW_BUILD=$(ECO_BUILD) ECO_START=$(TOP_FLOW)/final.odb \
           ECO_REPAIR_SETTINGS=$(ECO_REPAIR_SETTINGS)

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v &: $(TOP_FLOW)/final.odb \
        $(BUDGET_MODELS) $(call sum,eco/top_timing.tcl) \
        $(call sum,$(TOP_SETTINGS)) $(call sum,$(TOP_SDC)) $(TOP_REPAIR_SUMS) $(call sum,$(ECO_REPAIR_SETTINGS) $(WIRING_CHECK_SCRIPT))
	mkdir -p $(ECO_BUILD)
	$(ECO_ENV) $(TOP_LAYPNR) -log $(ECO_BUILD)/eco.log eco/top_timing.tcl > /dev/null
	! grep -E '^\[WARNING STA-[0-9]+\].*not found' $(ECO_BUILD)/eco.log
	grep -E '^(start|round|end|cells|moved|wiring faults)' $(ECO_BUILD)/eco.log

# ------------------------------------------------------------------
# Top views, one corner a session
# ------------------------------------------------------------------
# The views, flat timing and hand-off take the top after its timing ECO.
TOP_VIEWS    := $(TOP_BUILD)/views
VIEW_CORNERS := slow typical fast
CORNER_VIEWS := $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef)

TOP_VIEW_ENV := $(TOP_LAYOUT_ENV) FLOW_BUILD=$(ECO_BUILD) SLICE_TYPICAL_LIB=$(SLICE_VIEWS)/rqp_slice_typical.lib \
                FLOW_LEVEL=top VIEW_DIR=$(TOP_VIEWS) VIEW_SHIFT_SDC=constraints/rqp_top_shift.sdc

views-top: $(addprefix $(TOP_VIEWS)/rqp_top,.lef .v .sdc _shift.sdc $(CORNER_VIEWS))

$(TOP_VIEWS)/rqp_top_%.lib $(TOP_VIEWS)/rqp_top_%.spef: $(ECO_BUILD)/final.odb $(SLICE_VIEWS)/rqp_slice_%.lib \
        $(call sum,flow/views.tcl) $(call sum,$(TOP_SETTINGS)) $(call sum,$(TOP_SDC))
	mkdir -p $(@D)
	$(TOP_VIEW_ENV) VIEW_CORNER=$* $(TOP_LAYPNR) -log $(@D)/views_$*.log flow/views.tcl > /dev/null
	! grep -E '^\[WARNING STA-[0-9]+\].*not found' $(@D)/views_$*.log
	grep -E '^worst slack' $(@D)/views_$*.log

$(TOP_VIEWS)/rqp_top.lef $(TOP_VIEWS)/rqp_top.v $(TOP_VIEWS)/rqp_top.sdc $(TOP_VIEWS)/rqp_top_shift.sdc &: \
        $(ECO_BUILD)/final.odb $(SLICE_SLOW_LIB) $(call sum,flow/abstract.tcl) $(call sum,$(TOP_SETTINGS)) $(call sum,$(TOP_SDC))
	mkdir -p $(@D)
	$(TOP_VIEW_ENV) $(TOP_LAYPNR) -log $(@D)/abstract.log flow/abstract.tcl > /dev/null
	! grep -E '^\[WARNING STA-[0-9]+\].*not found' $(@D)/abstract.log

# ------------------------------------------------------------------
# Hand-off set of both levels
# ------------------------------------------------------------------
# Each level gives its layout, routed database, pin order, abstract, netlist,
# constraints by mode, and Liberty and parasitics by corner. The functional
# constraints are renamed by their mode on the way.
HANDOFF := build/handoff

SLICE_HANDOFF_VIEWS := $(addprefix $(HANDOFF)/rqp_slice/rqp_slice,.lef .v _shift.sdc $(CORNER_VIEWS))
TOP_HANDOFF_VIEWS   := $(addprefix $(HANDOFF)/rqp_top/rqp_top,.lef .v _shift.sdc $(CORNER_VIEWS))
HANDOFF_FILES       := $(SLICE_HANDOFF_VIEWS) $(HANDOFF)/rqp_slice/rqp_slice.gds $(HANDOFF)/rqp_slice/rqp_slice_func.sdc \
                       $(HANDOFF)/rqp_slice/rqp_slice.odb $(HANDOFF)/rqp_slice/rqp_slice_pins.txt \
                       $(TOP_HANDOFF_VIEWS) $(HANDOFF)/rqp_top/rqp_top.gds $(HANDOFF)/rqp_top/rqp_top_func.sdc \
                       $(HANDOFF)/rqp_top/rqp_top.odb $(HANDOFF)/rqp_top/rqp_top_pins.txt

# The slice's constraints as written, beside the timer's copies above. The
# mode files source constraints/rqp_slice_common.sdc, so the copies keep that
# folder.
SLICE_HANDOFF_SDC := $(addprefix $(HANDOFF)/rqp_slice/constraints/, \
                         rqp_slice_func.sdc rqp_slice_shift.sdc rqp_slice_common.sdc \
                         $(notdir $(wildcard constraints/rqp_slice_budget*.sdc)))
HANDOFF_FILES += $(SLICE_HANDOFF_SDC)

copy_file = mkdir -p $(@D) && cp $< $@

# The slice's first and rebudgeted port figures and the flat slack of each
# instance
SLICE_HANDOFF_FIGURES := $(HANDOFF)/rqp_slice/port_figures.txt
HANDOFF_FILES += $(SLICE_HANDOFF_FIGURES)

$(SLICE_HANDOFF_FIGURES): $(SLICE_PORT_FIGURES)
	$(copy_file)

handoff: $(HANDOFF)/MANIFEST

$(SLICE_HANDOFF_VIEWS): $(HANDOFF)/rqp_slice/%: $(SLICE_VIEWS)/%
	$(copy_file)

$(TOP_HANDOFF_VIEWS): $(HANDOFF)/rqp_top/%: $(TOP_VIEWS)/%
	$(copy_file)

$(HANDOFF)/rqp_slice/rqp_slice.gds: $(SLICE_FLOW)/final.gds
	$(copy_file)

$(HANDOFF)/rqp_slice/rqp_slice_func.sdc: $(SLICE_VIEWS)/rqp_slice.sdc
	$(copy_file)

$(HANDOFF)/rqp_top/rqp_top.gds: $(ECO_BUILD)/final.gds
	$(copy_file)

$(HANDOFF)/rqp_top/rqp_top_func.sdc: $(TOP_VIEWS)/rqp_top.sdc
	$(copy_file)

# laypnr's own databases, which only laypnr reads
$(HANDOFF)/rqp_slice/rqp_slice.odb: $(SLICE_FLOW)/final.odb
	$(copy_file)

$(HANDOFF)/rqp_top/rqp_top.odb: $(ECO_BUILD)/final.odb
	$(copy_file)

$(SLICE_HANDOFF_SDC): $(HANDOFF)/rqp_slice/constraints/%: $(call sum,constraints/%)
	mkdir -p $(@D) && cp constraints/$* $@

# Pin order from each routed DEF against the ports of the netlist written in
# the same routing session. The slice's table also reads where the top places
# the four instances.
$(HANDOFF)/rqp_slice/rqp_slice_pins.txt: $(SLICE_FLOW)/final.def $(SLICE_FLOW)/final.v $(ECO_BUILD)/final.def \
        $(call sum,flow/pin_order.py)
	python3 flow/pin_order.py --top rqp_slice --def $(SLICE_FLOW)/final.def --netlist $(SLICE_FLOW)/final.v \
	    --instances $(ECO_BUILD)/final.def --out $@

$(HANDOFF)/rqp_top/rqp_top_pins.txt: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(call sum,flow/pin_order.py)
	python3 flow/pin_order.py --top rqp_top --def $(ECO_BUILD)/final.def --netlist $(ECO_BUILD)/final.v --out $@

# A file left from an earlier set would be handed over unlisted: remove it.
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES)
	cd $(HANDOFF) && files="$(sort $(HANDOFF_FILES:$(HANDOFF)/%=%))" && \
	    find . -type f ! -name MANIFEST -printf '%P\n' | while read -r file; do \
	        case " $$files " in *" $$file "*) ;; *) echo "removed, not in the set: $$file"; rm -- "$$file" ;; esac; \
	    done && \
	    find . -mindepth 1 -type d -empty -delete && \
	    width=$$(printf '%s\n' file $$files | awk '{ if (length > width) width = length } END { print width }') && { \
	    printf '%-*s %10s  %s\n' $$width file bytes sha256; \
	    for file in $$files; do \
	        printf '%-*s %10d  %s\n' $$width $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	    done; } > MANIFEST
	cat $@

# ------------------------------------------------------------------
# Flat timing, one mode and corner a session
# ------------------------------------------------------------------
# func and shift give each slice's slack and port figures; enable gives the
# arrival of scan_en at every scan-enable pin.
$(ECO_BUILD)/flat_%.log: $(ECO_BUILD)/final.v $(SLICE_VIEWS)/rqp_slice.v $(SLICE_VIEWS)/rqp_slice_slow.spef \
        $(SLICE_VIEWS)/rqp_slice_fast.spef $(call sum,flow/top/flat.tcl flow/port_reference.tcl flow/flat_figures.tcl) $(call sum,$(TOP_SDC))
	$(TOP_LAYOUT_ENV) FLOW_BUILD=$(ECO_BUILD) FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	    SLICE_NETLIST=$(SLICE_VIEWS)/rqp_slice.v SLICE_SPEF=$(SLICE_VIEWS)/rqp_slice_$(word 2,$(subst _, ,$*)).spef \
	    $(TOP_LAYPNR) -log $@.new flow/top/flat.tcl > /dev/null
	mv $@.new $@
	grep -E '^(reference|crossing|flat|scan_en|worst|tns)' $@

# Slice port budgets, rewritten only on request from the flat runs above and
# committed with the run that they come from
BUDGET_SOURCE ?=

slice-budget: $(FLAT_RUNS:%=$(ECO_BUILD)/flat_%.log)
	test -n "$(BUDGET_SOURCE)" || { echo "name the run in BUDGET_SOURCE"; exit 1; }
	$(PYTHON_EXE) flow/slice_budget.py --flat $(ECO_BUILD) --source "$(BUDGET_SOURCE)" \
	    --sdc constraints/rqp_slice_budget.sdc --toml signoff/rqp_slice_ports.toml

# The spine's figures at each slice instance against the committed budgets
$(SLICE_PORT_FIGURES): $(FLAT_RUNS:%=$(ECO_BUILD)/flat_%.log) $(SLICE_BUILD)/synth/synth.v $(call sum,flow/slice_budget.py) \
        $(call sum,constraints/rqp_slice_budget.sdc)
	$(PYTHON_EXE) flow/slice_budget.py --flat $(ECO_BUILD) \
	    --source "flat timing of the routed top after its timing ECO at $$(git rev-parse --short HEAD)" \
	    --report $@ | tail -12

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------
# The router draws no pictures, so the open tool's viewer draws the DEFs. At
# 800 pixels across the die a cell row is under a pixel and the viewer leaves
# the cells out, so the picture is drawn three times as wide and scaled down.
$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.def $(call sum,flow/top/picture.tcl)
	$(TOP_LAYOUT_ENV) PICTURE_DEF=$< PICTURE_FILE=$(basename $@)_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(TOP_THREADS) -no_splash -exit flow/top/picture.tcl > $(@D)/picture_$(notdir $(basename $@)).log 2>&1
	convert $(basename $@)_full.png -resize 800x $@

# ------------------------------------------------------------------
# Added cells by cause, and the extraction gap
# ------------------------------------------------------------------
# What each hold buffer and repeater of the routed top serves, by mode and
# corner, and the slack of the same ends on the flow's and on sign-off's
# parasitics. The gap needs a sign-off run of the routed top.
.PHONY: report-cell-causes report-extraction-gap

CAUSE_DIR          := $(TOP_BUILD)/causes
CAUSE_RUNS         := func_fast func_slow shift_fast
GAP_RUNS           := min_fast min_slow max_slow

report-cell-causes:    $(CAUSE_RUNS:%=$(CAUSE_DIR)/%.txt)
report-extraction-gap: $(GAP_RUNS:%=$(CAUSE_DIR)/gap_%.txt)

$(CAUSE_DIR)/%.txt: $(TOP_FLOW)/final.odb $(TOP_FLOW)/cts.def $(BUDGET_MODELS) $(call sum,flow/cell_causes.tcl)
	mkdir -p $(@D)
	$(TOP_REPAIR_ENV) CAUSE_MODE=$(word 1,$(subst _, ,$*)) CAUSE_CORNER=$(word 2,$(subst _, ,$*)) \
	    CAUSE_DB=$< CAUSE_TREE_DEF=$(TOP_FLOW)/cts.def CAUSE_OUT=$@.new \
	    $(TOP_LAYPNR) -log $(CAUSE_DIR)/$*.log flow/cell_causes.tcl > /dev/null
	mv $@.new $@

$(CAUSE_DIR)/gap_%.txt: $(TOP_FLOW)/final.odb $(TOP_FLOW)/final.spef $(call sum,flow/extraction_gap.tcl)
	mkdir -p $(@D)
	$(TOP_LAYOUT_ENV) GAP_CHECK=$(word 1,$(subst _, ,$*)) GAP_CORNER=$(word 2,$(subst _, ,$*)) \
	    GAP_DB=$< GAP_FLOW_SPEF=$(TOP_FLOW)/final.spef \
	    GAP_SIGNOFF_SPEF=$(ROUTED_TOP_SIGNOFF)/parasitics/$(if $(findstring fast,$*),FF,SS).spef GAP_OUT=$@.new \
	    $(TOP_LAYPNR) -log $(CAUSE_DIR)/gap_$*.log flow/extraction_gap.tcl > /dev/null
	mv $@.new $@

# ------------------------------------------------------------------
# The top's clock tree by stage
# ------------------------------------------------------------------
# Arrival at every clk tree cell and clock pin after the tree and at global
# route, on the estimates with and without the extraction rules, and routed,
# on the flow's extraction and on sign-off's parasitics of both routed tops.
# The sign-off stages need both top sign-off runs.
.PHONY: report-clock-top

CLOCK_READ_DIR    ?= $(TOP_BUILD)/clock_read
CLOCK_READ_STAGES := cts cts_rules global global_rules routed routed_signoff eco_signoff
CLOCK_READ_TABLES := $(foreach stage,$(CLOCK_READ_STAGES),$(CLOCK_READ_DIR)/$(stage)_slow.sinks $(CLOCK_READ_DIR)/$(stage)_fast.sinks)

report-clock-top: $(CLOCK_READ_TABLES) $(call sum,flow/clock_compare.py)
	python3 flow/clock_compare.py $(CLOCK_READ_DIR) --def $(TOP_FLOW)/final.def > $(CLOCK_READ_DIR)/compare.txt
	grep -E '^(rqp_top|==)' $(CLOCK_READ_DIR)/compare.txt

# Stage and corner of a table named stage_corner
clock_corner  = $(lastword $(subst _, ,$(1)))
clock_stage   = $(patsubst %_$(call clock_corner,$(1)),%,$(1))
clock_process = $(if $(filter slow,$(call clock_corner,$(1))),SS,FF)

clock_database = $(strip \
    $(if $(filter cts%,$(1)),$(TOP_FLOW)/cts.odb, \
    $(if $(filter global%,$(1)),$(TOP_FLOW)/global.odb, \
    $(if $(filter eco%,$(1)),$(ECO_BUILD)/final.odb,$(TOP_FLOW)/final.odb))))

clock_parasitics = $(strip \
    $(if $(filter cts%,$(1)),placement, \
    $(if $(filter global%,$(1)),global, \
    $(if $(filter routed,$(1)),$(TOP_FLOW)/final.spef, \
    $(if $(filter routed_signoff,$(1)),$(ROUTED_TOP_SIGNOFF)/parasitics/$(2).spef, \
    $(SIGNOFF_TOP)/parasitics/$(2).spef)))))

.SECONDEXPANSION:
$(CLOCK_READ_DIR)/%.sinks: $$(call clock_database,$$(call clock_stage,$$*)) $(BUDGET_MODELS) \
        $(call sum,flow/clock_read.tcl) $(call sum,$(TOP_SETTINGS)) $(call sum,$(TOP_SDC))
	mkdir -p $(@D)
	$(TOP_REPAIR_ENV) CLOCK_READ_DB=$< CLOCK_READ_CORNER=$(call clock_corner,$*) \
	    CLOCK_READ_PARASITICS=$(call clock_parasitics,$(call clock_stage,$*),$(call clock_process,$*)) \
	    CLOCK_READ_RULES=$(if $(filter %_rules,$(call clock_stage,$*)),1,0) CLOCK_READ_OUT=$(@D)/$* \
	    $(TOP_LAYPNR) -log $(@D)/$*.log flow/clock_read.tcl > /dev/null
	grep '^clock read' $(@D)/$*.log
