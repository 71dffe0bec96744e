# GLOBAL-ROUTE FLOORPLAN
# Judges a floorplan on the top's global-route database: demand against the router's capacity by
# region, and guide length against the shortest path for every net. The report builds no stage, so
# a missing database fails here. GRT_FLOORPLAN_DB names another global-routed top, for a trial.
.PHONY: report-grt-floorplan
GRT_FLOORPLAN_DB ?= $(TOP)/grt.odb
report-grt-floorplan:
	test -f $(GRT_FLOORPLAN_DB)
	mkdir -p $(TOP)/reports
	$(TOP_ENV) INPUT_DB=$(GRT_FLOORPLAN_DB) GRT_FLOORPLAN_OUT=$(TOP)/reports/grt_floorplan.txt \
	  $(OPENROAD_RUN) scripts/grt_floorplan.tcl 2>&1 | tee $(TOP)/grt_floorplan.log
	cat $(TOP)/reports/grt_floorplan.txt
