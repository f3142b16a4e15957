# -----------------------------------------------------------------------------
# tools.mk : synthesis, layout and equivalence rules
# -----------------------------------------------------------------------------

THREADS ?= 8
GATESYN := gatesyn
LAYPNR  := laypnr -threads $(THREADS) -no_splash -exit
EQCHECK := eqcheck

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
$(SLICE_BUILD)/synth/synth.v: $(call sum,$(SLICE_RTL)) $(call sum,$(SLICE_SDC)) $(call sum,tools/synth.tcl)
	mkdir -p $(@D)
	SYNTH_TOP=rqp_slice \
	SYNTH_OUT=$(@D) \
	SYNTH_FILES="$(SLICE_RTL)" \
	SYNTH_SDC=constraints/rqp_slice_func.sdc \
	SYNTH_MACROS=fakeregfile_128x64 \
	SYNTH_PARAMETERS="SKID_DEPTH=$(SKID_DEPTH)" \
	SYNTH_BLACKBOXES= \
	$(GATESYN) --run-record $(@D)/record.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	    || (tail -20 $(@D)/synth.log; exit 1)
	grep -E 'FLOW-040|FLOW-046|PROOF-001' $(@D)/synth.log

$(TOP_BUILD)/synth/synth.v: $(call sum,$(TOP_RTL)) $(call sum,$(TOP_SDC)) $(call sum,tools/synth.tcl)
	mkdir -p $(@D)
	SYNTH_TOP=rqp_top \
	SYNTH_OUT=$(@D) \
	SYNTH_FILES="$(TOP_RTL)" \
	SYNTH_SDC=constraints/rqp_top_func.sdc \
	SYNTH_MACROS=fakeram_256x128 \
	SYNTH_PARAMETERS= \
	SYNTH_BLACKBOXES=rqp_slice \
	$(GATESYN) --run-record $(@D)/record.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	    || (tail -20 $(@D)/synth.log; exit 1)
	grep -E 'FLOW-040|FLOW-046|PROOF-001' $(@D)/synth.log

# ------------------------------------------------------------------
# Slice layout stages
# ------------------------------------------------------------------
# laypnr's own repair on extracted wires, which a route script sources
ROUTED_REPAIR_SCRIPT := tools/hooks/routed_repair.tcl
# laypnr's own check of the routed wiring, which route scripts and the ECO source
WIRING_CHECK_SCRIPT := tools/hooks/wiring_check.tcl

SLICE_LAYOUT_ENV := PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(SLICE_FLOW) \
                    FLOW_NETLIST=$(SLICE_BUILD)/synth/synth.v \
                    ROUTED_REPAIR_SCRIPT=$(ROUTED_REPAIR_SCRIPT) \
                    WIRING_CHECK_SCRIPT=$(WIRING_CHECK_SCRIPT)

$(SLICE_FLOW)/floorplan.odb: $(SLICE_BUILD)/synth/synth.v $(call sum,flow/slice/floorplan.tcl) $(call sum,$(SLICE_SETTINGS))
	mkdir -p $(@D)
	$(SLICE_LAYOUT_ENV) $(LAYPNR) -log $(@D)/floorplan.log flow/slice/floorplan.tcl > /dev/null
	! grep -E '^\[WARNING STA-[0-9]+\].*not found' $(@D)/floorplan.log
	grep -E '^outline' $(@D)/floorplan.log

$(SLICE_FLOW)/pdn.odb: $(SLICE_FLOW)/floorplan.odb $(call sum,flow/slice/pdn.tcl)
	$(SLICE_LAYOUT_ENV) $(LAYPNR) -log $(@D)/pdn.log flow/slice/pdn.tcl > /dev/null
	! grep -E '^\[(ERROR|WARNING) (PSM|PDN)' $(@D)/pdn.log

$(SLICE_FLOW)/scan.odb: $(SLICE_FLOW)/pdn.odb $(call sum,flow/scan_swap.tcl)
	$(SLICE_LAYOUT_ENV) FLOW_LEVEL=slice $(LAYPNR) -log $(@D)/scan.log flow/scan_swap.tcl > /dev/null

# Unmatched names in the constraints are warnings to the timer: stop on them.
$(SLICE_FLOW)/placed.odb: $(SLICE_FLOW)/scan.odb $(call sum,flow/slice/place.tcl) $(call sum,$(SLICE_SDC))
	$(SLICE_LAYOUT_ENV) $(LAYPNR) -log $(@D)/place.log flow/slice/place.tcl > /dev/null
	! grep -E '^\[WARNING STA-[0-9]+\].*not found' $(@D)/place.log
	grep -E '^(worst slack|tns|Design area|scan chain|port buffers)|GRT-9038|GRT-9011' $(@D)/place.log

$(SLICE_FLOW)/cts.odb: $(SLICE_FLOW)/placed.odb $(call sum,flow/slice/cts.tcl) $(call sum,flow/scan_chains.tcl flow/macro_gates.tcl) $(call sum,$(SLICE_SETTINGS)) $(call sum,$(SLICE_SDC))
	$(SLICE_LAYOUT_ENV) $(LAYPNR) -log $(@D)/cts.log flow/slice/cts.tcl > /dev/null
	! grep -E '^\[WARNING STA-[0-9]+\].*not found' $(@D)/cts.log
	grep -E '^(worst slack|tns|Design area|macro gate)|CTS-0901|RSZ-0032' $(@D)/cts.log

# The register files' clock gates: enable setup and macro hold at placement,
# and the macro clocks' arrival once the tree is built
GATE_PATH_LOGS := $(SLICE_FLOW)/gate_paths_placed.log $(SLICE_FLOW)/gate_paths_cts.log

.PHONY: gate-paths-slice
gate-paths-slice: $(GATE_PATH_LOGS)

$(SLICE_FLOW)/gate_paths_%.log: $(SLICE_FLOW)/%.odb $(call sum,flow/gate_paths.tcl flow/macro_gates.tcl)
	$(SLICE_LAYOUT_ENV) FLOW_LEVEL=slice GATE_DATABASE=$< GATE_TREE=$(if $(filter cts,$*),1,0) \
	    $(LAYPNR) -log $@.new flow/gate_paths.tcl > /dev/null
	mv $@.new $@
	grep -E '^(macro clock gates|func|shift)' $@

# The global route stops on overflow by itself; edges over the held-back
# share of a layer are only told (GRT-9010).
$(SLICE_FLOW)/final.odb $(SLICE_FLOW)/final.def $(SLICE_FLOW)/final.v &: $(SLICE_FLOW)/cts.odb $(call sum,flow/slice/route.tcl) \
        $(call sum,$(ROUTED_REPAIR_SCRIPT) $(WIRING_CHECK_SCRIPT))
	$(SLICE_LAYOUT_ENV) $(LAYPNR) -log $(@D)/route.log flow/slice/route.tcl > /dev/null
	! grep -E '^\[WARNING STA-[0-9]+\].*not found' $(@D)/route.log
	grep -E '^wiring faults|GRT-9010|GRT-9011|RCX-091[01]|DPL-0001|DRT-9903|DRT-9905' $(@D)/route.log

$(SLICE_FLOW)/final_setup_slow.rpt: $(SLICE_FLOW)/final.odb $(call sum,flow/slice/final.tcl) $(call sum,$(SLICE_SDC))
	$(SLICE_LAYOUT_ENV) $(LAYPNR) -log $(@D)/final.log flow/slice/final.tcl > /dev/null
	grep -E '^(mean clock|worst slack|tns|Design area|Setup is met)' $(@D)/final.log

# ------------------------------------------------------------------
# Slice views for the top
# ------------------------------------------------------------------
SLICE_VIEW_ENV := $(SLICE_LAYOUT_ENV) FLOW_LEVEL=slice VIEW_DIR=$(SLICE_VIEWS) \
                  VIEW_SHIFT_SDC=constraints/rqp_slice_shift.sdc

$(SLICE_VIEWS)/rqp_slice_%.lib $(SLICE_VIEWS)/rqp_slice_%.spef: $(SLICE_FLOW)/final.odb $(call sum,flow/views.tcl) $(call sum,$(SLICE_SDC))
	mkdir -p $(@D)
	$(SLICE_VIEW_ENV) VIEW_CORNER=$* $(LAYPNR) -log $(@D)/views_$*.log flow/views.tcl > /dev/null
	! grep -E '^\[WARNING STA-[0-9]+\].*not found' $(@D)/views_$*.log
	grep -E '^worst slack' $(@D)/views_$*.log

$(SLICE_VIEWS)/rqp_slice.lef $(SLICE_VIEWS)/rqp_slice.v $(SLICE_VIEWS)/rqp_slice.sdc $(SLICE_VIEWS)/rqp_slice_shift.sdc &: \
        $(SLICE_FLOW)/final.odb $(call sum,flow/abstract.tcl) $(call sum,$(SLICE_SDC))
	mkdir -p $(@D)
	$(SLICE_VIEW_ENV) $(LAYPNR) -log $(@D)/abstract.log flow/abstract.tcl > /dev/null
	! grep -E '^\[WARNING STA-[0-9]+\].*not found' $(@D)/abstract.log

check-floorplan-slice: $(SLICE_FLOW)/placed.odb $(call sum,flow/check_floorplan.tcl)
	$(SLICE_LAYOUT_ENV) CHECK_DATABASE=$(SLICE_FLOW)/placed.odb \
	    $(LAYPNR) -log $(SLICE_FLOW)/check_floorplan.log flow/check_floorplan.tcl

# The bad case must fail the check; a pass here is the failure.
check-floorplan-bad: $(SLICE_FLOW)/placed.odb $(call sum,flow/check_floorplan.tcl) $(call sum,tests/cases/floorplan_rotated_macro.tcl)
	if $(SLICE_LAYOUT_ENV) CHECK_DATABASE=$(SLICE_FLOW)/placed.odb \
	    CHECK_EDIT=tests/cases/floorplan_rotated_macro.tcl \
	    $(LAYPNR) -log $(SLICE_FLOW)/check_floorplan_bad.log flow/check_floorplan.tcl; then \
	    echo "floorplan check passed a bad floorplan"; exit 1; \
	else \
	    echo "floorplan check failed the bad floorplan, as it must"; \
	fi

check-floorplan-moved-pin: $(SLICE_FLOW)/placed.odb $(call sum,flow/check_floorplan.tcl) $(call sum,tests/cases/floorplan_moved_pin.tcl)
	if $(SLICE_LAYOUT_ENV) CHECK_DATABASE=$(SLICE_FLOW)/placed.odb \
	    CHECK_EDIT=tests/cases/floorplan_moved_pin.tcl \
	    $(LAYPNR) -log $(SLICE_FLOW)/check_floorplan_pin.log flow/check_floorplan.tcl; then \
	    echo "floorplan check passed a moved pin"; exit 1; \
	else \
	    grep -m1 'off its frozen place' $(SLICE_FLOW)/check_floorplan_pin.log; \
	    echo "floorplan check failed the moved pin, as it must"; \
	fi

# ------------------------------------------------------------------
# Equivalence of the placed slice
# ------------------------------------------------------------------
# The checker refuses linked paths and inputs in its own folder, so it runs in
# the real build folder with its inputs one level down. Scan outputs are taken
# off both sides and scan_en is held low.
EQ_DIR := $(abspath $(shell realpath -m $(SLICE_BUILD)))/eqcheck

equiv-slice: $(SLICE_FLOW)/placed.odb $(call sum,tools/eqcheck_job.yaml)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top rqp_slice $(SLICE_LIBS:%=--lib %) \
	    -G SKID_DEPTH=$(SKID_DEPTH) --remove-port scan_out \
	    -o $(EQ_DIR)/in/reference.v $(SLICE_RTL) > $(EQ_DIR)/reference.log 2>&1
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\(\s*scan_out\s*,/(/; s/,\s*scan_out\s*,/,/; \
	    s/\boutput \[1:0\] scan_out;/wire [1:0] scan_out;/' \
	    $(SLICE_FLOW)/placed.v > $(EQ_DIR)/in/placed.v
	cp -r $(SLICE_BUILD)/synth/stages $(EQ_DIR)/in/stages
	libs=$$(printf "'%s', " $(SLICE_LIBS)); \
	    sed -e "s|@LIBS@|$${libs%, }|" tools/eqcheck_job.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; exit $$status
