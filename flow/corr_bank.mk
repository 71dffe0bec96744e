BANK := build/corr_bank
BANK_RTL := rtl/otdr_pkg.sv rtl/otdr_clock_gate.sv rtl/corr_lane.sv rtl/corr_bank.sv
BANK_SDC := constraints/corr_bank.sdc

# SYNTHESIS
BANK_SYNTH_ENV := SYNTH_TOP=corr_bank SYNTH_FILES="$(BANK_RTL)" SYNTH_PERIOD_PS=8695 \
  SYNTH_NETLIST=$(BANK)/synth.v SYNTH_STATS=$(BANK)/synth_stats.txt

# FLOORPLAN
# Synthesis at 24 lanes gives 274,900 um2 of logic (18,500 cells, no buffers). The placed
# database held 1.25 times that: scan flops add 14%, a tie for every flop without a reset 7%,
# and port and fanout buffers 4%. The routed bank held 1.312 times it, so the tree and timing
# repair took 5% more. The height stays at 530 um, so four banks and three 30 um channels stack
# in 2,210 um. That leaves 138 rows (521.6 um) inside a margin of at least 2.2 um. A final 57.5%,
# half a point under the specification's 58% for the next repair, needs
# 274,900 x 1.312 / 0.575 / 521.6 = 1,202 um of core width, and the die is 1,205.76 um (2,512 sites).
BANK_FLOORPLAN_ENV := DIE_WIDTH=1205.76 DIE_HEIGHT=530.0 CORE_MARGIN=2.2 PIN_LAYER=Metal3

# POWER GRID
# Rows start at 3.78 um, so rails lie every 3.78 um from there. Each Metal5 strap runs midway
# between two rails (the first pair centred at 24.57 and 62.37 um) and repeats every twenty
# rows. Straps 2 um wide blocked the rails' via stacks to TopMetal1 for two rows on either side
# (PDN-0178), and at 1.2 um none is blocked.
BANK_PDN_ENV := M5_STRAP_WIDTH=1.2 M5_STRAP_PITCH=75.6 M5_STRAP_OFFSET=20.19 M5_STRAP_SPACING=36.6 \
  TM1_STRAP_WIDTH=2.2 TM1_STRAP_PITCH=75.6 TM1_STRAP_OFFSET=13.6

# SCAN
BANK_SCAN_ENV := SCAN_CHAINS=4 SCAN_BAND_HEIGHT=30 SCAN_IN_PORT=scan_in SCAN_OUT_PORT=scan_out \
  SCAN_ENABLE_PORT=scan_en

# PLACEMENT AND ROUTING LAYERS
BANK_PLACE_ENV := PLACE_DENSITY=0.72 MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal4 \
  ROUTING_ADJUSTMENT=0.3

# SPARE CELLS
# Twenty-one groups of eleven gates give 231 spares, 1% of the 23,331 cells of release 1.0's routed
# bank. With their 63 ties they take 3,620 um2, 0.6 points of the core.
BANK_SPARE_ENV := $(SPARE_ENV) SPARE_GROUPS=21 SPARE_SUPPLY=VDD_COR

# CLOCK TREE
# Leaf clusters of 8 keep the kit's fanout limit of 8 on the clock too. Left to itself the tree
# builder took sg13g2_buf_16 for every stage, which raised the block from 58% to 61%, so it is
# given the 4 and 8 strengths only.
BANK_CTS_ENV := CTS_CLUSTER_SIZE=8 CTS_BUF_DISTANCE=100 CTS_BUFFERS="sg13g2_buf_4 sg13g2_buf_8" \
  SETUP_MARGIN=0.05 HOLD_MARGIN=0.05

# ROUTING
# Metal3 is the only horizontal signal layer below Metal5, so it keeps most of its tracks while
# Metal2 gives up the share that pin access needs. Fill leaves out decap cells, which break M1.b.
BANK_ROUTE_ENV := LAYER_ADJUSTMENTS="Metal2 0.65 Metal3 0.15 Metal4 0.15" ANTENNA_CELL=sg13g2_antennanp \
  ANTENNA_MARGIN=30 ANTENNA_ROUNDS=3 FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

BANK_ENV := DESIGN=corr_bank SDC_FILE=$(BANK_SDC) REPORTS_DIR=$(BANK)/reports SUPPLY_NETS="VDD_COR VSS" \
  $(BANK_FLOORPLAN_ENV) $(BANK_PDN_ENV) $(BANK_SCAN_ENV) $(BANK_PLACE_ENV) $(BANK_SPARE_ENV) $(BANK_CTS_ENV) \
  $(BANK_ROUTE_ENV)

# FLOORPLAN AND SCAN TARGETS
BANK_CHECK_ENV := LIMITS_FILE=signoff/corr_bank.limits.toml SYNTH_STATS=$(BANK)/synth_stats.txt \
  UTILIZATION_TARGET=58 FINAL_GROWTH=1.32 STACK_HEIGHT=2210 STACK_COUNT=4 CHANNEL_MAX=30 \
  PIN_EDGE=right PIN_LAYERS="Metal2 Metal3 Metal4" CLOCK_PORT=clk CLOCK_PIN_WINDOW=10 \
  PIN_GROUPS="bc_* {clk rst_n} res_* {scan_en test_mode scan_in* scan_out*}" \
  MACRO_ORIENTATIONS="R0 MX" GRID_LAYERS="Metal1 Metal5 TopMetal1"

.PHONY: bank-synth bank-place bank-views bank-cts bank-route bank-gds bank-final-views ci-bank-gpl \
  check-floorplan check-floorplan-case bank-spares

bank-synth: $(BANK)/synth.v
bank-place: $(BANK)/placed.odb $(BANK)/reports/placed_summary.txt $(BANK)/reports/floorplan_check.txt \
  $(BANK)/reports/placed.png
bank-views: $(BANK)/views/corr_bank.lef $(BANK)/views/corr_bank_slow.lib \
  $(BANK)/views/corr_bank_typ.lib $(BANK)/views/corr_bank_fast.lib
bank-cts: $(BANK)/cts.odb
bank-route: $(BANK)/routed.odb
bank-gds: $(BANK)/routed.gds
bank-final-views: $(BANK)/final/corr_bank.v $(BANK)/final/corr_bank.lef $(BANK)/final/corr_bank_slow.lib \
  $(BANK)/final/corr_bank_typ.lib $(BANK)/final/corr_bank_fast.lib

# STAMPS
$(BANK)/stamps/synth: FORCE
	$(call stamp,flow/common.mk flow/synth.tcl $(BANK_RTL),$(BANK_SYNTH_ENV) $(DONT_USE))
$(BANK)/stamps/floorplan: FORCE
	$(call stamp,flow/load.tcl flow/corr_bank/floorplan.tcl,$(BANK_FLOORPLAN_ENV))
$(BANK)/stamps/scan_swap: FORCE
	$(call stamp,flow/load.tcl flow/scan_swap.tcl,$(BANK_SCAN_ENV))
$(BANK)/stamps/pdn: FORCE
	$(call stamp,flow/load.tcl flow/corr_bank/pdn.tcl,$(BANK_PDN_ENV))
$(BANK)/stamps/gpl: FORCE
	$(call stamp,flow/load.tcl flow/global_place.tcl flow/spares.tcl $(BANK_SDC),$(BANK_PLACE_ENV) $(BANK_SPARE_ENV))
$(BANK)/stamps/stitch: FORCE
	$(call stamp,flow/load.tcl flow/scan_stitch.tcl,$(BANK_SCAN_ENV))
$(BANK)/stamps/place: FORCE
	$(call stamp,flow/load.tcl flow/detail_place.tcl $(BANK_SDC),$(BANK_PLACE_ENV))
$(BANK)/stamps/report: FORCE
	$(call stamp,flow/load.tcl flow/timing_report.tcl $(BANK_SDC),$(BANK_PLACE_ENV))
$(BANK)/stamps/cts: FORCE
	$(call stamp,flow/load.tcl flow/cts.tcl $(BANK_SDC),$(BANK_PLACE_ENV) $(BANK_CTS_ENV) $(DONT_USE))
$(BANK)/stamps/route: FORCE
	$(call stamp,flow/load.tcl flow/route.tcl flow/route_summary.tcl $(BANK_SDC),$(BANK_PLACE_ENV) \
	  $(BANK_ROUTE_ENV) $(DONT_USE))
$(BANK)/stamps/route_finish: FORCE
	$(call stamp,flow/load.tcl flow/route_finish.tcl flow/route_summary.tcl flow/route_steps.tcl \
	  $(BANK_SDC),$(BANK_PLACE_ENV) $(BANK_ROUTE_ENV) $(DONT_USE))
$(BANK)/stamps/gds: FORCE
	$(call stamp,$(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds,$(PLATFORM_DIR))
$(BANK)/stamps/finish: FORCE
	$(call stamp,flow/load.tcl flow/finish.tcl $(BANK_SDC),$(BANK_PLACE_ENV))
$(BANK)/stamps/check: FORCE
	$(call stamp,scripts/check_floorplan.tcl signoff/corr_bank.limits.toml,$(BANK_CHECK_ENV))
$(BANK)/stamps/views: FORCE
	$(call stamp,flow/load.tcl flow/abstract.tcl $(BANK_SDC),$(BANK_PLACE_ENV))

# STAGES
$(BANK)/synth.v: $(BANK)/stamps/synth
	$(BANK_SYNTH_ENV) $(YOSYS) -c flow/synth.tcl > $(BANK)/synth.log 2>&1 || { tail -20 $(BANK)/synth.log; exit 1; }
	cat $(BANK)/synth_stats.txt

$(BANK)/floorplan.odb: $(BANK)/synth.v $(BANK)/stamps/floorplan
	$(BANK_ENV) SYNTH_NETLIST=$< OUTPUT_DB=$@ $(OPENROAD_RUN) flow/corr_bank/floorplan.tcl 2>&1 | tee $(BANK)/floorplan.log

$(BANK)/scan.odb: $(BANK)/floorplan.odb $(BANK)/stamps/scan_swap
	$(BANK_ENV) INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD_RUN) flow/scan_swap.tcl 2>&1 | tee $(BANK)/scan.log

$(BANK)/pdn.odb: $(BANK)/scan.odb $(BANK)/stamps/pdn
	$(BANK_ENV) INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD_RUN) flow/corr_bank/pdn.tcl 2>&1 | tee $(BANK)/pdn.log

$(BANK)/gpl.odb: $(BANK)/pdn.odb $(BANK)/stamps/gpl
	$(BANK_ENV) INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD_RUN) flow/global_place.tcl 2>&1 | tee $(BANK)/gpl.log

$(BANK)/stitched.odb: $(BANK)/gpl.odb $(BANK)/stamps/stitch
	$(BANK_ENV) INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD_RUN) flow/scan_stitch.tcl 2>&1 | tee $(BANK)/stitch.log

$(BANK)/placed.odb: $(BANK)/stitched.odb $(BANK)/stamps/place
	$(BANK_ENV) INPUT_DB=$< OUTPUT_DB=$@ OUTPUT_DEF=$(BANK)/placed.def $(OPENROAD_RUN) flow/detail_place.tcl 2>&1 | tee $(BANK)/place.log

$(BANK)/reports/placed_summary.txt: $(BANK)/placed.odb $(BANK)/stamps/report
	$(BANK_ENV) INPUT_DB=$< REPORT_NAME=placed $(OPENROAD_RUN) flow/timing_report.tcl 2>&1 | tee $(BANK)/report.log

$(BANK)/reports/floorplan_check.txt: $(BANK)/placed.odb $(BANK)/stamps/check
	$(BANK_ENV) $(BANK_CHECK_ENV) CHECK_DB=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $@.log
	mv $@.log $@

$(BANK)/reports/placed.png: $(BANK)/placed.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(BANK)/placed.def $@
	test -s $@

$(BANK)/views/corr_bank.lef: $(BANK)/views/corr_bank_slow.lib
$(BANK)/views/corr_bank_%.lib: $(BANK)/placed.odb $(BANK)/stamps/views
	$(BANK_ENV) INPUT_DB=$< VIEW_CORNER=$* VIEWS_DIR=$(BANK)/views $(OPENROAD_RUN) flow/abstract.tcl 2>&1 | tee $(BANK)/views_$*.log

$(BANK)/cts.odb: $(BANK)/placed.odb $(BANK)/stamps/cts
	$(BANK_ENV) INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD_RUN) flow/cts.tcl 2>&1 | tee $(BANK)/cts.log

$(BANK)/routed.def $(BANK)/routed.spef $(BANK)/routed_slow.spef $(BANK)/routed_fast.spef: $(BANK)/routed.odb ;
$(BANK)/detailed.odb: $(BANK)/cts.odb $(BANK)/stamps/route
	$(BANK_ENV) INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD_RUN) flow/route.tcl 2>&1 | tee $(BANK)/route.log
$(BANK)/routed.odb: $(BANK)/detailed.odb $(BANK)/stamps/route_finish
	$(BANK_ENV) INPUT_DB=$< OUTPUT_DB=$@ OUTPUT_DEF=$(BANK)/routed.def OUTPUT_SPEF=$(BANK)/routed.spef \
	  $(OPENROAD_RUN) flow/route_finish.tcl 2>&1 | tee $(BANK)/route_finish.log

# GDS
# The technology file names its LEFs relative to the DEF's folder, and a GDS streamed with
# unresolved LEFs loses its vias with only a warning, so the copy is written beside the DEF.
$(BANK)/klayout.lyt: $(BANK)/stamps/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $@ --lef-files $(TECH_LEF) $(CELL_LEF) --reference-dir $(BANK) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map

$(BANK)/routed.gds: $(BANK)/routed.def $(BANK)/klayout.lyt
	$(KLAYOUT) -zz -rd design_name=corr_bank -rd in_def=$< -rd in_files=$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(BANK)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BANK)/gds.log
	! grep -q -i -E "error|warn" $(BANK)/gds.log

# FINAL VIEWS
# One session a corner, as for the placed views. The netlist and the abstract come with the slow one.
$(BANK)/final/corr_bank.v $(BANK)/final/corr_bank.lef: $(BANK)/final/corr_bank_slow.lib
$(BANK)/final/corr_bank_%.lib: $(BANK)/routed.odb $(BANK)/routed.spef $(BANK)/routed_slow.spef $(BANK)/routed_fast.spef \
  $(BANK)/stamps/finish
	$(BANK_ENV) INPUT_DB=$< SPEF_FILE=$(BANK)/routed$(if $(filter typ,$*),,_$*).spef VIEW_CORNER=$* VIEWS_DIR=$(BANK)/final \
	  $(OPENROAD_RUN) flow/finish.tcl 2>&1 | tee $(BANK)/final_$*.log

# CHECKS
# CI goes through global placement and stitching only, and holds that database to the
# constraints in both modes and to the floorplan targets.
ci-bank-gpl: $(BANK)/stitched.odb
	$(BANK_ENV) INPUT_DB=$< CHECK_MODE=func_on $(OPENROAD_RUN) flow/ci_checks.tcl 2>&1 | tee $(BANK)/ci_func_on.log
	$(BANK_ENV) INPUT_DB=$< CHECK_MODE=scan_shift $(OPENROAD_RUN) flow/ci_checks.tcl 2>&1 | tee $(BANK)/ci_scan_shift.log
	$(BANK_ENV) $(BANK_CHECK_ENV) CHECK_DB=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl

check-floorplan: $(BANK)/placed.odb
	$(BANK_ENV) $(BANK_CHECK_ENV) CHECK_DB=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl

# The case moves one pin off the right edge onto Metal5. The check must fail on it and name
# that pin.
check-floorplan-case: $(BANK)/stitched.odb
	mkdir -p build/flowtest
	$(BANK_ENV) INPUT_DB=$< OUTPUT_DB=build/flowtest/moved_pin.odb $(OPENROAD_RUN) tests/cases/floorplan_moved_pin.tcl
	if $(BANK_ENV) $(BANK_CHECK_ENV) CHECK_DB=build/flowtest/moved_pin.odb $(OPENROAD_RUN) \
	    scripts/check_floorplan.tcl > build/flowtest/moved_pin.log 2>&1; then \
	  echo "check_floorplan passed a pin on the wrong edge"; exit 1; fi
	grep -q "pin res_data\[0\]" build/flowtest/moved_pin.log
	echo "check_floorplan caught the moved pin"

# SPARE LIST
BANK_SPARES_DB ?= $(BANK)/routed.odb
bank-spares: $(BANK_SPARES_DB)
	mkdir -p $(BANK)/reports
	$(BANK_ENV) CHECK_DB=$< SPARE_LIST=$(BANK)/reports/spares.txt $(OPENROAD_RUN) scripts/report_spares.tcl
