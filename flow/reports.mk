# CELL ORIGIN
# Each stage database is compared with the one before it by instance name, from the synthesized
# netlist to the final database. The targets read a built flow and build nothing, so a missing
# database fails the report instead of starting the flow. Another build is measured by naming its
# databases, in build order, in CELL_ORIGIN_TOP_DBS or CELL_ORIGIN_BANK_DBS on the command line.
CELL_ORIGIN_TOP_STAGES := floorplan macros pins scan pdn gpl stitched placed cts grt detailed routed eco eco2
CELL_ORIGIN_TOP_DBS ?= $(TOP)/synth.v $(foreach stage,$(CELL_ORIGIN_TOP_STAGES),$(TOP)/$(stage).odb)
CELL_ORIGIN_BANK_STAGES := floorplan scan pdn gpl stitched placed cts detailed routed
CELL_ORIGIN_BANK_DBS ?= $(BANK)/synth.v $(foreach stage,$(CELL_ORIGIN_BANK_STAGES),$(BANK)/$(stage).odb)

# Spare cells are counted apart by instance name, where a build has them.
CELL_ORIGIN_SPARES ?=

.PHONY: report-cell-origin report-cell-origin-bank

report-cell-origin:
	mkdir -p $(TOP)/reports
	rm -f $(TOP)/reports/cell_origin.txt
	$(TOP_ENV) CELL_ORIGIN_DBS="$(CELL_ORIGIN_TOP_DBS)" CELL_ORIGIN_SPARES="$(CELL_ORIGIN_SPARES)" \
	  CELL_ORIGIN_OUT=$(TOP)/reports/cell_origin.txt $(OPENROAD_RUN) scripts/cell_origin.tcl > $(TOP)/cell_origin.log 2>&1 \
	  || { tail -n 5 $(TOP)/cell_origin.log; exit 1; }
	cat $(TOP)/reports/cell_origin.txt

report-cell-origin-bank:
	mkdir -p $(BANK)/reports
	rm -f $(BANK)/reports/cell_origin.txt
	$(BANK_ENV) CELL_ORIGIN_DBS="$(CELL_ORIGIN_BANK_DBS)" CELL_ORIGIN_SPARES="$(CELL_ORIGIN_SPARES)" \
	  CELL_ORIGIN_OUT=$(BANK)/reports/cell_origin.txt $(OPENROAD_RUN) scripts/cell_origin.tcl > $(BANK)/cell_origin.log 2>&1 \
	  || { tail -n 5 $(BANK)/cell_origin.log; exit 1; }
	cat $(BANK)/reports/cell_origin.txt

# POWER BY GROUP
# Reads the power figures of the last sign-off runs of both levels and builds nothing.
SIGNOFF_OUT ?= build/signoff
.PHONY: report-power-groups
report-power-groups:
	$(PYTHON) scripts/power_groups.py $(SIGNOFF_OUT)/yoke_otdr/report.json $(SIGNOFF_OUT)/corr_bank/report.json
