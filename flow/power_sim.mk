POWER_SIM := build/power_sim
POWER_SIM_TOP ?= build/yoke_otdr/final/yoke_otdr.v
POWER_SIM_BANK ?= rtl
POWER_SIM_NETLISTS := $(POWER_SIM_TOP) $(filter-out rtl,$(POWER_SIM_BANK))

.PHONY: check-power-sim check-power-sim-case

# NETLIST POWER SIMULATION
# Icarus runs the top netlist with the four banks from their RTL, or from the bank netlist named
# in POWER_SIM_BANK, which runs about 60 times slower. POWER_SIM_TOP=build/yoke_otdr/synth.v runs it
# on the synthesized top.
check-power-sim: $(POWER_SIM_NETLISTS)
	TOP_NETLIST=$(POWER_SIM_TOP) BANK_NETLIST=$(POWER_SIM_BANK) POWER_SIM_BUILD=$(POWER_SIM)/main \
	  scripts/power_sim.sh

# The case ties the enable of one clamp on u_bank2 high. The simulation must fail on it and name
# the trace accumulator flop that the bank's unknown output reaches when power-good is lost
# mid-drain. The first full trace is skipped, because the open clamp changes nothing while the
# banks are powered.
check-power-sim-case: $(POWER_SIM_NETLISTS)
	mkdir -p $(POWER_SIM)/case
	rm -f $(POWER_SIM)/case/run.log
	INPUT_NETLIST=$(POWER_SIM_TOP) OUTPUT_NETLIST=$(POWER_SIM)/case/yoke_otdr.v tclsh tests/cases/power_sim_open_clamp.tcl
	if TOP_NETLIST=$(POWER_SIM)/case/yoke_otdr.v BANK_NETLIST=$(POWER_SIM_BANK) POWER_SIM_BUILD=$(POWER_SIM)/case \
	    POWER_SIM_ARGS=+skip_first_trace scripts/power_sim.sh > $(POWER_SIM)/case/check.log 2>&1; then \
	  echo "the power simulation passed a netlist with an open clamp"; exit 1; fi
	grep "VDD_AON state went unknown: u_trace_acc\..* (rail off)" $(POWER_SIM)/case/run.log
	echo "the power simulation caught the open clamp"

# BANK NETLISTS
# The same run with the four banks as their final netlist, so the clamps and the top's flops see
# the outputs of the routed bank's own cells when the rail switches. Icarus took 94 minutes for it
# (about 76 cycles a second while averaging and 10 during the correlation), so it has a time limit
# of its own and runs in the full sign-off only.
POWER_SIM_BANK_NETLIST ?= build/corr_bank/final/corr_bank.v
POWER_SIM_BANK_TIME_LIMIT ?= 14400

.PHONY: check-power-sim-banks

check-power-sim-banks: $(POWER_SIM_TOP) $(POWER_SIM_BANK_NETLIST)
	TOP_NETLIST=$(POWER_SIM_TOP) BANK_NETLIST=$(POWER_SIM_BANK_NETLIST) POWER_SIM_BUILD=$(POWER_SIM)/banks \
	  POWER_SIM_TIME_LIMIT=$(POWER_SIM_BANK_TIME_LIMIT) scripts/power_sim.sh
