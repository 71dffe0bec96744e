# TOOLS
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
YOSYS ?= yosys
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit
PYTHON ?= python3
PYTHON_EXE ?= python3
THREADS ?= 8
export THREADS
export TMPDIR := /tmp

# KIT VIEWS
# The kit's views are read where they are installed and never copied here.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export LAYER_RC := $(PLATFORM_DIR)/setRC.tcl

# CELL CHOICES
# Clock gates and scan flops are placed by the flow itself, never by ABC.
export DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
export CLOCK_GATE_CELL := sg13g2_slgcp_1
export TIE_HI := sg13g2_tiehi L_HI
export TIE_LO := sg13g2_tielo L_LO
export PORT_BUFFER := sg13g2_buf_2

# SPARE CELLS
# A group holds the functions that a metal-only change most often needs, with the reset flop that
# synthesis maps every register to. Its inputs are tied low and its outputs left open.
SPARE_ENV := SPARE_PREFIX=spare_ SPARE_CLEARANCE=5 SPARE_CELLS="sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 \
  sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_dfrbpq_1"

# CONTENT STAMPS
# A stage depends on a stamp that changes only when the digest of its inputs and settings does,
# so a touched but unchanged file reruns nothing.
# $(call stamp,FILES,SETTINGS)
define stamp
@mkdir -p $(@D)
@{ md5sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

.PHONY: FORCE
FORCE:
