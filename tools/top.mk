# -----------------------------------------------------------------------------
# top.mk : top layout rules, floorplan to placement
# -----------------------------------------------------------------------------

TOP_FLOW     := $(TOP_BUILD)/flow
TOP_NETLIST  ?= $(TOP_BUILD)/synth/synth.v
TOP_FUNC_SDC ?= constraints/rqp_top_func.sdc
SLICE_LEF    ?= $(SLICE_BUILD)/abstract/rqp_slice.lef
SLICE_LIB    ?= $(SLICE_BUILD)/abstract/rqp_slice_slow.lib

TOP_LAYOUT_ENV := PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(TOP_FLOW) \
                  FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_FUNC_SDC) \
                  SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB)

.PHONY: floorplan-top place-top

floorplan-top: $(TOP_FLOW)/floorplan.odb
place-top:     $(TOP_FLOW)/placed.odb $(TOP_FLOW)/placed.png

# ------------------------------------------------------------------
# Top layout stages
# ------------------------------------------------------------------
$(TOP_FLOW)/floorplan.odb: $(TOP_NETLIST) $(SLICE_LEF) $(SLICE_LIB) \
                           flow/top/floorplan.tcl flow/top/settings.tcl
	mkdir -p $(@D)
	$(TOP_LAYOUT_ENV) $(LAYPNR) -log $(@D)/floorplan.log flow/top/floorplan.tcl > /dev/null
	grep -E '^(outline|pins at)' $(@D)/floorplan.log

$(TOP_FLOW)/pdn.odb: $(TOP_FLOW)/floorplan.odb flow/top/pdn.tcl
	$(TOP_LAYOUT_ENV) $(LAYPNR) -log $(@D)/pdn.log flow/top/pdn.tcl > /dev/null
	! grep -E '^\[(ERROR|WARNING) PSM' $(@D)/pdn.log

# Unmatched names in the constraints are warnings to the timer: stop on them.
$(TOP_FLOW)/placed.odb: $(TOP_FLOW)/pdn.odb flow/top/place.tcl $(TOP_SDC)
	$(TOP_LAYOUT_ENV) $(LAYPNR) -log $(@D)/place.log flow/top/place.tcl > /dev/null
	! grep -E '^\[WARNING STA-[0-9]+\].*not found' $(@D)/place.log
	grep -E '^(worst slack|tns|Design area|placed:|Percentage drop)|GRT-0096|^Total ' $(@D)/place.log

# The router draws no pictures, so the open tool's viewer draws the placed DEF.
$(TOP_FLOW)/placed.png: $(TOP_FLOW)/placed.odb flow/top/picture.tcl
	$(TOP_LAYOUT_ENV) PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/top/picture.tcl > $(TOP_FLOW)/picture.log 2>&1
