# vdec implementation flow

FLOW_OUT ?= build/vdec
# Every stage runs on one thread count, because the router's and the repairs' results depend on it
FLOW_THREADS := 8
DESIGN_JSON ?= design.json
PLATFORM_DIR ?= /opt/orfs/flow/platforms/ihp-sg13g2
CELL_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SDC_FUNC ?= constraints/vdec_func.sdc
PIN_ORDER ?= constraints/vdec.pins
CHECK_DB ?= $(FLOW_OUT)/3_place.odb
# 1 deals the SRAM bands by the pins of the cells' data nets (flow/floorplan.tcl); 0 by the first
# net that reaches the SRAM, as up to run 20
BAND_PINS ?= 1

FLOW_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])' 2>/dev/null)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])' 2>/dev/null)

FLOW_ENV = OUT_DIR=$(FLOW_OUT) TOP=$(FLOW_TOP) THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	SDC_FUNC=$(SDC_FUNC) PIN_ORDER=$(PIN_ORDER) CORE_PERIOD_NS=$(CORE_PERIOD_NS) RTL_FILES="$(RTL_FILES)" \
	BAND_PINS=$(BAND_PINS)
OPENROAD = openroad -no_init -exit -threads $(FLOW_THREADS)

# A stage reruns when the content of its inputs changes. Each .sum file is rewritten only then,
# so its date moves only with the content.
STAMPS = $(FLOW_OUT)/stamps
define content_stamp
	@mkdir -p $(STAMPS) $(FLOW_OUT)/logs $(FLOW_OUT)/reports
	@{ sha256sum $(filter-out FORCE,$^); $(if $(1),echo "$(1)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# OpenSTA only warns when an SDC name matches nothing, so the log is searched for it.
define sdc_matches
	@if grep -E 'WARNING STA-[0-9]+\] .* not found' $(1); then echo "flow: a constraint matches nothing"; exit 1; fi
endef

.PHONY: setup synth floorplan global_place place cts global_route detailed_route eco eco_size eco_electrical final ci-flow check-floorplan flow-clean FORCE

setup: $(FLOW_OUT)/cells_approved.txt
synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
global_place: $(FLOW_OUT)/3_1_global.odb
place: $(FLOW_OUT)/3_place.odb
cts: $(FLOW_OUT)/4_cts.odb
global_route: $(FLOW_OUT)/5_1_grt.odb
detailed_route: $(FLOW_OUT)/5_2_route.odb
eco: $(FLOW_OUT)/5_3_eco.odb
eco_size: $(FLOW_OUT)/5_4_size.odb
eco_electrical: $(FLOW_OUT)/5_5_elec.odb
final: $(FLOW_OUT)/final.odb

# Set-up: the approved cell list from the kit's Liberty
$(STAMPS)/setup.sum: flow/setup.tcl $(CELL_LIBERTY) FORCE
	$(content_stamp)

$(FLOW_OUT)/cells_approved.txt: $(STAMPS)/setup.sum
	tclsh flow/setup.tcl $(CELL_LIBERTY) $(FLOW_OUT)

# Synthesis
# The bench's part of the design file does not touch synthesis, so only the top's name is stamped.
$(STAMPS)/synth.sum: flow/synth.tcl $(RTL_FILES) $(FLOW_OUT)/cells_approved.txt FORCE
	$(call content_stamp,top $(FLOW_TOP))

$(FLOW_OUT)/synth.v: $(STAMPS)/synth.sum
	$(FLOW_ENV) yosys -q -c flow/synth.tcl -l $(FLOW_OUT)/logs/synth.log
	@cat $(FLOW_OUT)/reports/synth_cells.txt

# Floorplan, pins, scan flops, SRAM bands and power grid
$(STAMPS)/floorplan.sum: flow/floorplan.tcl flow/settings.tcl $(SDC_FUNC) $(PIN_ORDER) $(FLOW_OUT)/synth.v FORCE
	$(call content_stamp,band_pins $(BAND_PINS))

$(FLOW_OUT)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_OUT)/logs/floorplan.log flow/floorplan.tcl
	$(call sdc_matches,$(FLOW_OUT)/logs/floorplan.log)

# Global placement and scan chains
$(STAMPS)/global_place.sum: flow/global_place.tcl flow/scan_stitch.tcl flow/settings.tcl $(SDC_FUNC) $(FLOW_OUT)/2_floorplan.odb FORCE
	$(content_stamp)

$(FLOW_OUT)/3_1_global.odb: $(STAMPS)/global_place.sum
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_OUT)/logs/global_place.log flow/global_place.tcl
	$(call sdc_matches,$(FLOW_OUT)/logs/global_place.log)

# Repair and detailed placement
$(STAMPS)/place.sum: flow/place.tcl flow/settings.tcl $(SDC_FUNC) $(FLOW_OUT)/3_1_global.odb FORCE
	$(content_stamp)

$(FLOW_OUT)/3_place.odb: $(STAMPS)/place.sum
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_OUT)/logs/place.log flow/place.tcl
	$(call sdc_matches,$(FLOW_OUT)/logs/place.log)

# Clock trees, then repair on propagated clocks at both corners
$(STAMPS)/cts.sum: flow/cts.tcl flow/trim_delay_buffers.tcl flow/corners.tcl flow/settings.tcl $(SDC_FUNC) $(FLOW_OUT)/3_place.odb FORCE
	$(content_stamp)

$(FLOW_OUT)/4_cts.odb: $(STAMPS)/cts.sum
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_OUT)/logs/cts.log flow/cts.tcl
	$(call sdc_matches,$(FLOW_OUT)/logs/cts.log)

# Global routing, antennas and fill
$(STAMPS)/global_route.sum: flow/global_route.tcl flow/corners.tcl flow/settings.tcl $(FLOW_OUT)/4_cts.odb FORCE
	$(content_stamp)

$(FLOW_OUT)/5_1_grt.odb: $(STAMPS)/global_route.sum
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_OUT)/logs/global_route.log flow/global_route.tcl

# Detailed routing
$(STAMPS)/detailed_route.sum: flow/detailed_route.tcl flow/corners.tcl flow/settings.tcl $(FLOW_OUT)/5_1_grt.odb FORCE
	$(content_stamp)

$(FLOW_OUT)/5_2_route.odb: $(STAMPS)/detailed_route.sum
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_OUT)/logs/detailed_route.log flow/detailed_route.tcl

# Repair on extracted parasitics, routing the touched nets again
$(STAMPS)/eco.sum: flow/eco.tcl flow/extract.tcl flow/corners.tcl flow/settings.tcl $(FLOW_OUT)/5_2_route.odb FORCE
	$(content_stamp)

$(FLOW_OUT)/5_3_eco.odb: $(STAMPS)/eco.sum
	$(FLOW_ENV) EXTRACT_DB=$(FLOW_OUT)/5_2_route.odb EXTRACT_SPEF=$(FLOW_OUT)/5_2_route.spef \
		$(OPENROAD) -log $(FLOW_OUT)/logs/extract_route.log flow/extract.tcl
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_OUT)/logs/eco.log flow/eco.tcl

# Second round on the first round's extracted wires: sizing, driver buffers and hold cells
$(STAMPS)/eco_size.sum: flow/eco_size.tcl flow/eco_clock_steps.tcl flow/spef_drop.py flow/extract.tcl flow/corners.tcl flow/settings.tcl $(FLOW_OUT)/5_3_eco.odb FORCE
	$(content_stamp)

$(FLOW_OUT)/5_4_size.odb: $(STAMPS)/eco_size.sum
	$(FLOW_ENV) EXTRACT_DB=$(FLOW_OUT)/5_3_eco.odb EXTRACT_SPEF=$(FLOW_OUT)/5_3_eco.spef \
		$(OPENROAD) -log $(FLOW_OUT)/logs/extract_eco.log flow/extract.tcl
	$(FLOW_ENV) ECO_IN=5_3_eco ECO_OUT=5_4_size $(OPENROAD) -log $(FLOW_OUT)/logs/eco_size.log flow/eco_size.tcl

# Third round on the second round's extracted wires: fanout as sign-off counts it, and the
# drivers of pins near a slew or capacitance limit
$(STAMPS)/eco_electrical.sum: flow/eco_electrical.tcl flow/eco_clock_steps.tcl flow/spef_drop.py flow/extract.tcl flow/corners.tcl flow/settings.tcl $(FLOW_OUT)/5_4_size.odb FORCE
	$(content_stamp)

$(FLOW_OUT)/5_5_elec.odb: $(STAMPS)/eco_electrical.sum
	$(FLOW_ENV) EXTRACT_DB=$(FLOW_OUT)/5_4_size.odb EXTRACT_SPEF=$(FLOW_OUT)/5_4_size.spef \
		$(OPENROAD) -log $(FLOW_OUT)/logs/extract_size.log flow/extract.tcl
	$(FLOW_ENV) ECO_IN=5_4_size ECO_OUT=5_5_elec $(OPENROAD) -log $(FLOW_OUT)/logs/eco_electrical.log flow/eco_electrical.tcl

# Final database, DEF, netlist and extracted timing
$(STAMPS)/final.sum: flow/final.tcl flow/corners.tcl flow/settings.tcl $(FLOW_OUT)/5_5_elec.odb FORCE
	$(content_stamp)

$(FLOW_OUT)/final.odb: $(STAMPS)/final.sum
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_OUT)/logs/final.log flow/final.tcl

$(FLOW_OUT)/final.def $(FLOW_OUT)/final.v: $(FLOW_OUT)/final.odb ;

# Checks of the placed design against the floorplan and scan targets
check-floorplan:
	$(FLOW_ENV) CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

ci-flow: $(FLOW_OUT)/3_1_global.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan CHECK_DB=$(FLOW_OUT)/3_1_global.odb

flow-clean:
	rm -rf $(FLOW_OUT)
