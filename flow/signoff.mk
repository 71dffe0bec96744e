# FULL SIGN-OFF
# Every level from its RTL to GDS and views, the sign-off command on the bank and then on the top
# (whose levels check needs the bank's whole run), the hand-off views, then the project's own
# checks and their failing cases. It takes hours and runs outside CI.
#
# The simulations and netlist checks read only the final netlists and databases, so they start as
# soon as both levels have them, and with make -j they run beside the sign-off runs, CHECK_JOBS at
# a time, each in a folder of its own. The bank netlist simulation alone takes over two hours, so
# it goes first. Flat timing reads the sign-off runs' netlists and parasitics and follows them.
NETLIST_CHECKS := check-power-sim-banks check-power-sim check-power-sim-case check-scan check-scan-case \
  check-reset-x check-reset-x-case check-upf check-electrical-case check-floorplan check-floorplan-case report-spares
SIGNOFF_CHECKS := check-flat-timing check-flat-timing-case
CHECK_JOBS ?= 4

.PHONY: signoff signoff-bank signoff-top signoff-handoff own-checks netlist-checks signoff-checks

signoff: own-checks

signoff-bank: bank-gds bank-final-views
	$(SIGNOFF) run signoff/corr_bank.toml

signoff-top: signoff-bank top-gds top-final-views
	$(SIGNOFF) run signoff/yoke_otdr.toml

# The hand-off views follow the sign-off runs, from the same databases.
signoff-handoff: signoff-top
	$(MAKE) --no-print-directory handoff

# Every check runs even after one has failed (make -k), so the hours of the bank netlist
# simulation are never skipped; make lists the checks that failed.
netlist-checks: bank-final-views top-final-views
	$(MAKE) --no-print-directory -k -j$(CHECK_JOBS) $(NETLIST_CHECKS)

signoff-checks: signoff-handoff
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS)

own-checks: netlist-checks signoff-checks
