# vdec GDS and hand-off views

FINAL_DB ?= $(FLOW_OUT)/final.odb
FINAL_DEF ?= $(FLOW_OUT)/final.def
FINAL_GDS ?= $(FLOW_OUT)/final.gds
VIEWS_DIR ?= $(FLOW_OUT)/views
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PYTHON_EXE ?= python3

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_CELLS = RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_LEFS = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(SRAM_CELLS:%=$(KIT_REF)/sg13g2_sram/lef/%.lef)
KIT_GDS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_CELLS:%=$(KIT_REF)/sg13g2_sram/gds/%.gds)
LVS_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/lvs/rule_decks/layers_definitions.lvs

.PHONY: gds views

gds: $(FINAL_GDS)
views: $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(FLOW_TOP)_%.lib)

# GDS from the final DEF, with the kit's own cell layouts
$(STAMPS)/gds.sum: flow/stream_gds.py $(FINAL_DEF) FORCE
	$(content_stamp)

$(FINAL_GDS): $(STAMPS)/gds.sum
	set -o pipefail; $(PYTHON_EXE) flow/stream_gds.py --def $(FINAL_DEF) --top $(FLOW_TOP) --out $@ \
		$(KIT_LEFS:%=--lef %) $(KIT_GDS:%=--gds %) \
		--map $(PLATFORM_DIR)/sg13g2.map --lvs-layers $(LVS_LAYERS) 2>&1 | tee $(FLOW_OUT)/logs/gds.log

# Timing model and parasitics of each corner in a session of its own, because with several
# corners loaded the fast model gets the slow corner's clock-to-output delay. The first
# corner's session also writes the abstract, the netlists and the SDC.
$(STAMPS)/views.sum: flow/views.tcl flow/settings.tcl $(SDC_FUNC) $(FINAL_DB) FORCE
	$(content_stamp)

$(VIEWS_DIR)/$(FLOW_TOP)_%.lib: $(STAMPS)/views.sum
	@mkdir -p $(VIEWS_DIR)
	$(FLOW_ENV) VIEW_DB=$(FINAL_DB) VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) \
		VIEWS_COMMON=$(if $(filter $*,$(firstword $(VIEW_CORNERS))),1,0) \
		$(OPENROAD) -log $(FLOW_OUT)/logs/views_$*.log flow/views.tcl
	$(call sdc_matches,$(FLOW_OUT)/logs/views_$*.log)
