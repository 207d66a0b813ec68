# Physical checks of the project's own

# The floorplan check's default database is the placed one, so these checks take the
# final database unless CHECK_DB is given on the command line or in the environment.
ifeq ($(origin CHECK_DB),file)
PHYSICAL_DB := $(FLOW_OUT)/final.odb
else
PHYSICAL_DB := $(CHECK_DB)
endif

CELL_REPORT ?= $(FLOW_OUT)/reports/cell_list.txt

.PHONY: check-cells cell-report check-clock-tree check-hold-cells own-checks-physical

check-cells:
	$(FLOW_ENV) CHECK_DB=$(PHYSICAL_DB) $(OPENROAD) scripts/check_cells.tcl

# Cell list of the database, written to a file of its own
cell-report:
	$(FLOW_ENV) CHECK_DB=$(PHYSICAL_DB) CELL_REPORT=$(CELL_REPORT) RUN_LABEL="$(RUN_LABEL)" $(OPENROAD) scripts/check_cells.tcl

check-clock-tree:
	$(FLOW_ENV) CHECK_DB=$(PHYSICAL_DB) $(OPENROAD) scripts/check_clock_tree.tcl

check-hold-cells:
	$(FLOW_ENV) CHECK_DB=$(PHYSICAL_DB) $(OPENROAD) scripts/check_hold_cells.tcl

# Run every check even when an earlier one fails, then fail if any did
own-checks-physical:
	@status=0; \
	for target in check-cells check-clock-tree check-hold-cells; do \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $$target CHECK_DB=$(PHYSICAL_DB) || status=1; \
	done; \
	exit $$status
