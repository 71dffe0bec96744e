# CONGESTION MAP
# Wires against free tracks on the vertical layers, per routing cell of the global-route stage.
# The spine's own figures are printed with the picture. The paths are spelt out because this file
# is read before flow/yoke_otdr.mk sets TOP.
CONGESTION_DB ?= build/yoke_otdr/grt.odb
CONGESTION_REPORTS ?= build/yoke_otdr/reports

.PHONY: report-congestion-map
report-congestion-map: $(CONGESTION_REPORTS)/congestion_map.png

$(CONGESTION_REPORTS)/congestion_map.csv: $(CONGESTION_DB) scripts/congestion_map.tcl
	mkdir -p $(@D)
	$(TOP_ENV) INPUT_DB=$< CONGESTION_CSV=$@ CONGESTION_MACROS=$(@D)/congestion_macros.csv \
	  CONGESTION_LAYERS="Metal2 Metal4" $(OPENROAD_RUN) scripts/congestion_map.tcl 2>&1 | tee $(@D)/congestion_map.log

$(CONGESTION_REPORTS)/congestion_map.png: $(CONGESTION_REPORTS)/congestion_map.csv scripts/congestion_map.py flow/picture.py
	$(PYTHON_EXE) scripts/congestion_map.py $< $(@D)/congestion_macros.csv $@ | tee $(@D)/congestion_spine.txt
