# -----------------------------------------------------------------------------
# checks.mk : own checks beside the sign-off command
# -----------------------------------------------------------------------------

CHECK_DIR     := build/checks
CHECK_THREADS := 4
CHECK_SIM     := timeout 900 poppy sim --timescale 1ns/1ps --threads $(CHECK_THREADS)
CHECK_TIMER   := timeout 1800 laypnr -threads $(CHECK_THREADS) -no_splash -exit

KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
KIT_GROUPS := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
              SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020

# Latest netlist of each level
latest = $(firstword $(wildcard $(1)/final.v) $(1)/placed.v)

CHECK_SLICE_NETLIST ?= $(call latest,$(SLICE_FLOW))
CHECK_TOP_NETLIST   ?= $(call latest,$(CHECK_TOP_FLOW))
SIGNOFF_OUT         ?= build/signoff

# The top that the hand-off carries, after its timing ECO, and its sign-off
# folder. CHECK_TOP_FLOW=build/rqp_top/flow SIGNOFF_TOP=build/signoff/rqp_top
# checks the top of release 1.0.
CHECK_TOP_FLOW      ?= $(TOP_BUILD)/eco
SIGNOFF_TOP         ?= $(SIGNOFF_OUT)/rqp_top_eco

.PHONY: own-checks check-xprop check-scan-slice check-cells check-slvt check-ir-sum \
        check-flat-timing check-clock check-clock-slice check-clock-top \
        check-bad check-bad-xprop check-bad-scan-slice check-bad-cells check-bad-slvt \
        check-bad-ir-sum check-bad-flat-timing check-bad-clock check-nested-drc check-bad-nested-drc \
        check-bad-pin-order check-bad-flat-crossing check-port-budget check-bad-port-budget \
        check-port-budget-routed

# A bad input must fail its check, and with the failure it was made for.
# Arguments: log file, text the failure prints, command.
define expect_failure
	mkdir -p $(dir $(1))
	@if { $(3); } > $(1) 2>&1; then \
	    echo "FAIL the check passed its bad input (see $(1))"; exit 1; \
	elif grep -q -- '$(2)' $(1); then \
	    grep -m 3 -- '$(2)' $(1); echo "bad input failed, as it must"; \
	else \
	    tail -5 $(1); echo "FAIL the bad input failed, but not with '$(2)'"; exit 1; \
	fi
endef

# ------------------------------------------------------------------
# Cell models for the simulator
# ------------------------------------------------------------------
# The kit ships models of its RVT cells only. The LVT and SLVT cells behave
# alike, so copies with their names are made here, outside the repository.
CHECK_MODELS := $(CHECK_DIR)/models

$(CHECK_MODELS)/cells.f: $(KIT_GROUPS:%=$(KIT_MODELS)/asap7sc7p5t_%.v) $(call sum,tools/checks.mk)
	mkdir -p $(@D)
	for group in $(KIT_GROUPS); do \
	    for flavour in L SL; do \
	        sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' $(KIT_MODELS)/asap7sc7p5t_$$group.v \
	            > $(@D)/$${flavour}_$$group.v; \
	    done; \
	done
	( for file in $(KIT_GROUPS:%=$(KIT_MODELS)/asap7sc7p5t_%.v) $(KIT_MODELS)/empty.v \
	      $(foreach flavour,L SL,$(KIT_GROUPS:%=$(@D)/$(flavour)_%.v)); do \
	      echo "-v $$file"; done ) > $@

# The kit's files are read as libraries, so the project's own clock gate model
# takes the place of the kit's.
SIM_MODELS = tb/cells/icg_model.v tb/macros/fakeregfile_128x64.v tb/macros/fakeram_256x128.v \
             -f $(CHECK_MODELS)/cells.f

# ------------------------------------------------------------------
# Four-state reset run
# ------------------------------------------------------------------
XPROP_RTL := $(sort $(SLICE_RTL) $(TOP_RTL))

check-xprop:
	mkdir -p $(CHECK_DIR)/xprop
	$(CHECK_SIM) --top xcheck_tb tb/xcheck_tb.sv $(XPROP_RTL) tb/macros/*.v tb/cells/icg_model.v \
	    > $(CHECK_DIR)/xprop/sim.log 2>&1; echo "simulator exit $$?"
	tclsh checks/xprop.tcl $(CHECK_DIR)/xprop/sim.log

check-bad-xprop:
	rm -rf $(CHECK_DIR)/xprop_bad && mkdir -p $(CHECK_DIR)/xprop_bad
	cp -r rtl $(CHECK_DIR)/xprop_bad/
	patch -s -p1 -d $(CHECK_DIR)/xprop_bad < tests/cases/xprop_slverr_unreset.patch
	$(CHECK_SIM) --top xcheck_tb tb/xcheck_tb.sv $(XPROP_RTL:%=$(CHECK_DIR)/xprop_bad/%) \
	    tb/macros/*.v tb/cells/icg_model.v > $(CHECK_DIR)/xprop_bad/sim.log 2>&1 || true
	$(call expect_failure,$(CHECK_DIR)/xprop_bad/check.log,samples held an unknown control output,\
	    tclsh checks/xprop.tcl $(CHECK_DIR)/xprop_bad/sim.log)

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------
# Arguments: netlist, scratch folder, module, bench, netlist of the hardened
# block inside, block module and its chains file. The chains are found in the
# netlist, the simulator shifts a pattern through them, and the trace is
# compared.
scan_shift = rm -rf $(2) && mkdir -p $(2) \
    && tclsh checks/scan_shift.tcl chains $(1) $(3) $(2) $(6) \
    && { $(CHECK_SIM) -nospecify --top $(4) tb/$(4).sv $(1) $(5) $(SIM_MODELS) -f $(2)/shift.args \
         > $(2)/sim.log 2>&1; echo "simulator exit $$?"; } \
    && tclsh checks/scan_shift.tcl compare $(2)/chains.txt $(2)/sim.log

.PHONY: check-scan-top check-bad-scan-top

check-scan-slice: $(CHECK_MODELS)/cells.f
	$(call scan_shift,$(CHECK_SLICE_NETLIST),$(CHECK_DIR)/scan_slice,rqp_slice,scan_tb)

check-bad-scan-slice: $(CHECK_MODELS)/cells.f
	$(call expect_failure,$(CHECK_DIR)/scan_bad.log,scan_out is not scan_in delayed,\
	    $(call scan_shift,tests/cases/scan_gate_closed.v,$(CHECK_DIR)/scan_bad,rqp_slice,scan_tb))

# The top's trace passes through each slice instance with the chains of the
# slice netlist. They are traced again on every call, and the netlist is no
# prerequisite, because make would otherwise rebuild the slice layout whenever
# a flow script is newer than it.
SCAN_SLICE_CHAINS := $(CHECK_DIR)/scan_top_slice/chains.txt

.PHONY: $(SCAN_SLICE_CHAINS)
$(SCAN_SLICE_CHAINS):
	rm -rf $(@D)
	tclsh checks/scan_shift.tcl chains $(CHECK_SLICE_NETLIST) rqp_slice $(@D) || { rm -f $@; exit 1; }

check-scan-top: $(CHECK_MODELS)/cells.f $(SCAN_SLICE_CHAINS)
	$(call scan_shift,$(CHECK_TOP_NETLIST),$(CHECK_DIR)/scan_top,rqp_top,scan_top_tb,$(CHECK_SLICE_NETLIST),rqp_slice $(SCAN_SLICE_CHAINS))

# Two faults of the top's stitching, made from the latest netlist: u_slice1's
# scan_in bits swapped, which the trace must see, and u_slice2's scan_en tied
# low, which only the shift can show.
SCAN_TOP_BAD := $(CHECK_DIR)/scan_top_bad

check-bad-scan-top: $(CHECK_MODELS)/cells.f $(SCAN_SLICE_CHAINS)
	rm -rf $(SCAN_TOP_BAD) && mkdir -p $(SCAN_TOP_BAD)
	sed -z 's/\(rqp_slice u_slice1 [^;]*\.scan_in({\)\([^,]*\),\s*\([^}]*\)}/\1\3, \2}/' \
	    $(CHECK_TOP_NETLIST) > $(SCAN_TOP_BAD)/swapped.v
	sed -z "s/\(rqp_slice u_slice2 [^;]*\.scan_en(\)[^)]*)/\11'b0)/" \
	    $(CHECK_TOP_NETLIST) > $(SCAN_TOP_BAD)/tied.v
	$(call expect_failure,$(SCAN_TOP_BAD)/swapped.log,chain 2 ends at scan_out\[3\],\
	    $(call scan_shift,$(SCAN_TOP_BAD)/swapped.v,$(SCAN_TOP_BAD)/swapped,rqp_top,scan_top_tb,$(CHECK_SLICE_NETLIST),rqp_slice $(SCAN_SLICE_CHAINS)))
	$(call expect_failure,$(SCAN_TOP_BAD)/tied.log,chain 4: scan_out is not scan_in delayed,\
	    $(call scan_shift,$(SCAN_TOP_BAD)/tied.v,$(SCAN_TOP_BAD)/tied,rqp_top,scan_top_tb,$(CHECK_SLICE_NETLIST),rqp_slice $(SCAN_SLICE_CHAINS)))

# ------------------------------------------------------------------
# Cell counts and threshold voltage
# ------------------------------------------------------------------
CELL_NETLISTS = rqp_slice $(SLICE_BUILD)/synth/synth.v rqp_slice $(CHECK_SLICE_NETLIST) \
                rqp_top $(TOP_BUILD)/synth/synth.v rqp_top $(CHECK_TOP_NETLIST)

# Synthesized, placed and routed netlist of each level, - for one not built.
# Only the synthesized netlists are judged.
built       = $(or $(wildcard $(1)),-)
CELL_STAGES = rqp_slice $(SLICE_BUILD)/synth/synth.v \
                  $(call built,$(SLICE_FLOW)/placed.v) $(call built,$(SLICE_FLOW)/final.v) \
              rqp_top $(TOP_BUILD)/synth/synth.v \
                  $(call built,$(TOP_BUILD)/flow/placed.v) $(call built,$(CHECK_TOP_FLOW)/final.v)

check-cells:
	tclsh checks/cells.tcl $(CELL_STAGES)

check-slvt:
	tclsh checks/slvt.tcl $(CELL_NETLISTS)

check-bad-cells:
	$(call expect_failure,$(CHECK_DIR)/cells_bad.log,over 1.5 times the plan,\
	    tclsh checks/cells.tcl rqp_slice tests/cases/cells_over_ceiling.v - -)

check-bad-slvt:
	$(call expect_failure,$(CHECK_DIR)/slvt_bad.log,SLVT is 30.0%,\
	    tclsh checks/slvt.tcl rqp_slice tests/cases/slvt_over_share.v)

# Cells that layout adds to each level, by kind, from the routed netlist and
# DEF. This is a report and judges nothing.
KIND_LEFS   = $(foreach vt,R L SL,-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIND_LEVELS = rqp_top $(TOP_BUILD)/synth/synth.v $(CHECK_TOP_FLOW)/final.v $(CHECK_TOP_FLOW)/final.def \
              rqp_slice $(SLICE_BUILD)/synth/synth.v $(SLICE_FLOW)/final.v $(SLICE_FLOW)/final.def

.PHONY: report-cell-kinds

report-cell-kinds:
	mkdir -p $(CHECK_DIR)
	set -o pipefail; tclsh checks/cell_kinds.tcl $(KIND_LEFS) $(KIND_LEVELS) | tee $(CHECK_DIR)/cell_kinds.txt

# ------------------------------------------------------------------
# IR drop of both levels
# ------------------------------------------------------------------
check-ir-sum:
	tclsh checks/ir_sum.tcl $(SIGNOFF_OUT)/rqp_slice/report.json $(SIGNOFF_TOP)/report.json

check-bad-ir-sum:
	$(call expect_failure,$(CHECK_DIR)/ir_sum_bad.log,VDD drops 3.090%,\
	    tclsh checks/ir_sum.tcl tests/cases/ir_sum_over/rqp_slice.report.json \
	        tests/cases/ir_sum_over/rqp_top.report.json)

# ------------------------------------------------------------------
# Top drc markers at the slices' register files
# ------------------------------------------------------------------
# The sign-off deck leaves out the LEF pins of the register files inside the
# slice's layout when it checks the top, so its M4 markers there are placed
# against those macros here.
NESTED_RULES := M4.S.2 M4.W.3
nested_markers = $(PYTHON_EXE) checks/nested_markers.py $(CHECK_TOP_FLOW)/final.gds \
    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(1) $(NESTED_RULES)

check-nested-drc:
	$(call nested_markers,$(SIGNOFF_TOP)/drc/violations.txt)

check-bad-nested-drc:
	$(call expect_failure,$(CHECK_DIR)/nested_bad.log,markers lie away from every,\
	    $(call nested_markers,tests/cases/nested_marker_in_spine.txt))

# ------------------------------------------------------------------
# Flat timing of the top with four slices
# ------------------------------------------------------------------
# Each level's final netlist and parasitics as the sign-off run extracted
# them, one corner and mode a session. SIGNOFF_TOP names the top's sign-off
# folder, so that another top layout is checked the same way, each in a
# folder of its own.
SIGNOFF_SLICE ?= $(SIGNOFF_OUT)/rqp_slice
FLAT_DIR      := $(CHECK_DIR)/flat/$(notdir $(SIGNOFF_TOP))
FLAT_RUNS_CHECKED := func_slow func_fast shift_slow shift_fast
FLAT_SCRIPTS  := checks/flat_timing.tcl flow/flat_figures.tcl flow/port_reference.tcl flow/libraries.tcl

FLAT_ENV = FLAT_TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v \
           FLAT_SLICE_NETLIST=$(SIGNOFF_SLICE)/layout/final.v

# Arguments: mode, corner, top SPEF, slice SPEF, options of the timer
flat_session = $(FLAT_ENV) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/rqp_top_$(1).sdc \
               FLAT_TOP_SPEF=$(3) FLAT_SLICE_SPEF=$(4) $(CHECK_TIMER) $(5) checks/flat_timing.tcl

# Mode, corner and a level's SPEF of a run named mode_corner
flat_mode   = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
flat_spef   = $(1)/parasitics/$(if $(filter %_slow,$(2)),SS,FF).spef

# The timing and budget checks share one session a mode and corner. Its exit
# status stays in its output, so neither check takes a failed session for a
# pass, and the port figures of an earlier session are removed first.
$(FLAT_DIR)/%.out: $(SIGNOFF_TOP)/layout/final.v $(SIGNOFF_SLICE)/layout/final.v \
        $(SIGNOFF_TOP)/parasitics/SS.spef $(SIGNOFF_TOP)/parasitics/FF.spef \
        $(SIGNOFF_SLICE)/parasitics/SS.spef $(SIGNOFF_SLICE)/parasitics/FF.spef \
        $(call sum,$(FLAT_SCRIPTS)) $(call sum,$(TOP_SDC))
	mkdir -p $(@D)
	rm -f $(@D)/flat_$*_ports.txt
	FLAT_PORTS=$(@D)/flat_$*_ports.txt $(call flat_session,$(call flat_mode,$*),$(call flat_corner,$*),$(call \
	    flat_spef,$(SIGNOFF_TOP),$*),$(call flat_spef,$(SIGNOFF_SLICE),$*),-log $(@D)/$*.log) \
	    > $@.new 2>&1; echo "session exit $$?" >> $@.new
	mv $@.new $@

FLAT_OUTS := $(FLAT_RUNS_CHECKED:%=$(FLAT_DIR)/%.out)

check-flat-timing: $(FLAT_OUTS)
	status=0; \
	for out in $(FLAT_OUTS); do \
	    grep -E '^(FAIL|FLAT|part|top |u_slice|parasitics)' $$out || tail -5 $$out; \
	    grep -qx 'session exit 0' $$out || status=1; \
	done; \
	exit $$status

check-bad-flat-timing:
	$(call expect_failure,$(CHECK_DIR)/flat_bad.log,setup slack,\
	    $(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=tests/cases/flat_tight_margin.sdc \
	    FLAT_TOP_SPEF=$(SIGNOFF_TOP)/parasitics/SS.spef \
	    FLAT_SLICE_SPEF=$(SIGNOFF_SLICE)/parasitics/SS.spef \
	        $(CHECK_TIMER) checks/flat_timing.tcl)

# A crossing net taken out of either level's parasitics, made from the sign-off
# SPEF: the slice's cpl_valid (driven inside every instance) and the top's net
# into u_slice0's cpl_ready (driven in the spine).
FLAT_BAD := $(CHECK_DIR)/flat_crossing_bad

check-bad-flat-crossing:
	rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	python3 tests/cases/spef_without_net.py $(SIGNOFF_SLICE)/parasitics/SS.spef cpl_valid > $(FLAT_BAD)/slice.spef
	python3 tests/cases/spef_without_net.py $(SIGNOFF_TOP)/parasitics/SS.spef u_slice0:cpl_ready > $(FLAT_BAD)/top.spef
	$(call expect_failure,$(FLAT_BAD)/slice.log,u_slice3/cpl_valid: driver .* has no parasitics across the pin,\
	    $(call flat_session,func,slow,$(SIGNOFF_TOP)/parasitics/SS.spef,$(FLAT_BAD)/slice.spef))
	$(call expect_failure,$(FLAT_BAD)/top.log,u_slice0/cpl_ready: driver .* has no parasitics across the pin,\
	    $(call flat_session,func,slow,$(FLAT_BAD)/top.spef,$(SIGNOFF_SLICE)/parasitics/SS.spef))
	rm -f $(FLAT_BAD)/*.spef

# ------------------------------------------------------------------
# Slice port budgets at the four instances
# ------------------------------------------------------------------
# The flat sessions above give the spine's figure at every slice pin, setup
# at SS and hold at FF in both modes, which must lie within the budgets.
check-port-budget: $(FLAT_OUTS)
	python3 checks/port_budget.py --figures $(FLAT_DIR) --netlist $(SIGNOFF_SLICE)/layout/final.v \
	    --table $(FLAT_DIR)/port_budget.txt

# The routed top must meet the budgets before its timing ECO too, since its
# own flow times the slices through the budget models.
ROUTED_TOP_SIGNOFF := $(SIGNOFF_OUT)/rqp_top

check-port-budget-routed:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-port-budget \
	    CHECK_TOP_FLOW=$(TOP_BUILD)/flow SIGNOFF_TOP=$(ROUTED_TOP_SIGNOFF)

check-bad-port-budget:
	$(call expect_failure,$(CHECK_DIR)/port_budget_bad.log,FAIL cpl_valid at u_slice2,\
	    python3 checks/port_budget.py --figures tests/cases/port_budget_over \
	        --netlist tests/cases/port_budget_over/rqp_slice.v)

# ------------------------------------------------------------------
# Utilization, skew and insertion delay
# ------------------------------------------------------------------
CLOCK_SLICE_ENV = FLOW_BUILD=$(CHECK_DIR)/clock CLOCK_LEVEL=rqp_slice \
                  CLOCK_DEF=$(SLICE_FLOW)/final.def
CLOCK_TOP_ENV   = FLOW_BUILD=$(CHECK_DIR)/clock CLOCK_LEVEL=rqp_top \
                  CLOCK_DEF=$(CHECK_TOP_FLOW)/final.def \
                  FLOW_SDC=constraints/rqp_top_func.sdc SLICE_LEF=$(SLICE_VIEWS)/rqp_slice.lef \
                  SLICE_SLOW_LIB=$(SLICE_VIEWS)/rqp_slice_slow.lib SLICE_FAST_LIB=$(SLICE_VIEWS)/rqp_slice_fast.lib

check-clock: check-clock-slice check-clock-top

check-clock-slice:
	mkdir -p $(CHECK_DIR)/clock
	status=0; \
	for corner in slow fast; do \
	    $(CLOCK_SLICE_ENV) CLOCK_CORNER=$$corner CLOCK_SPEF=$(SLICE_VIEWS)/rqp_slice_$$corner.spef \
	    CLOCK_RESULT=$(CHECK_DIR)/clock/rqp_slice_$$corner.txt \
	        $(CHECK_TIMER) checks/clock.tcl > $(CHECK_DIR)/clock/rqp_slice_$$corner.out 2>&1 || status=1; \
	    grep -E '^(FAIL|CLOCK|utilization|level|rqp_)' $(CHECK_DIR)/clock/rqp_slice_$$corner.out \
	        || tail -5 $(CHECK_DIR)/clock/rqp_slice_$$corner.out; \
	done; \
	exit $$status

check-clock-top: check-clock-slice
	status=0; \
	for run in slow:SS fast:FF; do \
	    IFS=: read corner process <<< "$$run"; \
	    $(CLOCK_TOP_ENV) CLOCK_CORNER=$$corner CLOCK_SPEF=$(SIGNOFF_TOP)/parasitics/$$process.spef \
	    SLICE_LIB=$(SLICE_VIEWS)/rqp_slice_$$corner.lib CLOCK_SLICE_LIB=$(SLICE_VIEWS)/rqp_slice_$$corner.lib \
	    CLOCK_SLICE_RESULT=$(CHECK_DIR)/clock/rqp_slice_$$corner.txt \
	        $(CHECK_TIMER) checks/clock.tcl > $(CHECK_DIR)/clock/rqp_top_$$corner.out 2>&1 || status=1; \
	    grep -E '^(FAIL|CLOCK|utilization|level|rqp_|u_slice)' $(CHECK_DIR)/clock/rqp_top_$$corner.out \
	        || tail -5 $(CHECK_DIR)/clock/rqp_top_$$corner.out; \
	done; \
	exit $$status

check-bad-clock:
	mkdir -p $(CHECK_DIR)/clock
	$(call expect_failure,$(CHECK_DIR)/clock_bad.log,rqp_slice skew,\
	    $(CLOCK_SLICE_ENV) CLOCK_CORNER=slow CLOCK_SPEF=$(SLICE_VIEWS)/rqp_slice_slow.spef \
	    CLOCK_EDIT=tests/cases/clock_slow_leaf.tcl $(CHECK_TIMER) checks/clock.tcl)

# ------------------------------------------------------------------
# Pin order of a routed level
# ------------------------------------------------------------------
# The hand-off rules write each level's table; a netlist port without a pin
# must stop the script.
check-bad-pin-order:
	$(call expect_failure,$(CHECK_DIR)/pin_order_bad.log,port hw_be\[1\] of rqp_slice .* has no pin,\
	    python3 flow/pin_order.py --top rqp_slice --def tests/cases/pin_order_missing_pin.def \
	        --netlist tests/cases/pin_order_missing_pin.v --out $(CHECK_DIR)/pin_order_bad.txt)

check-bad: check-bad-xprop check-bad-scan-slice check-bad-cells check-bad-slvt check-bad-ir-sum \
           check-bad-flat-timing check-bad-flat-crossing check-bad-clock check-bad-nested-drc check-bad-scan-top \
           check-bad-pin-order check-bad-port-budget

# ------------------------------------------------------------------
# All that the stage reached allows
# ------------------------------------------------------------------
# Each check whose inputs the flow has not made yet is named and left out;
# make signoff, which builds every level first, runs them all.
OWN_CHECKS := check-xprop check-bad-xprop check-cells check-bad-cells check-slvt check-bad-slvt \
              check-bad-ir-sum check-bad-pin-order check-bad-port-budget
OWN_LEFT   :=

reached = $(if $(wildcard $(2)),$(eval OWN_CHECKS += $(1)),\
              $(eval OWN_LEFT += $(foreach check,$(1),$(check):$(2))))
$(call reached,check-scan-slice check-bad-scan-slice,$(CHECK_SLICE_NETLIST))
$(call reached,check-scan-top check-bad-scan-top,$(CHECK_TOP_NETLIST))
$(call reached,check-clock-slice check-bad-clock,$(SLICE_FLOW)/final.def)
$(call reached,check-clock-top,$(CHECK_TOP_FLOW)/final.def)
$(call reached,check-ir-sum,$(SIGNOFF_TOP)/report.json)
$(call reached,check-nested-drc check-bad-nested-drc,$(SIGNOFF_TOP)/drc/violations.txt)
$(call reached,check-flat-timing check-bad-flat-timing check-bad-flat-crossing check-port-budget,$(SIGNOFF_TOP)/layout/final.v)
$(call reached,check-port-budget-routed,$(ROUTED_TOP_SIGNOFF)/layout/final.v)

own-checks:
	@for left in $(OWN_LEFT); do echo "left out: $${left%%:*}, which needs $${left#*:}"; done
	status=0; \
	for check in $(OWN_CHECKS); do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || { status=1; echo "=== $$check FAILED"; }; \
	done; \
	exit $$status
