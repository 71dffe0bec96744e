# FULL SIGN-OFF
# Every level from its RTL to GDS and views, the sign-off command on the bank and then on the top
# (whose levels check needs the bank's whole run), the hand-off views, then the project's own
# checks and their failing cases. It takes hours and runs outside CI.
OWN_CHECKS := check-floorplan check-floorplan-case check-electrical-case check-upf check-scan check-scan-case check-reset-x \
  check-reset-x-case check-power-sim check-power-sim-case check-flat-timing check-flat-timing-case \
  check-power-sim-banks

.PHONY: signoff signoff-bank signoff-top signoff-handoff own-checks

signoff: own-checks

signoff-bank: bank-gds bank-final-views
	$(SIGNOFF) run signoff/corr_bank.toml

signoff-top: signoff-bank top-gds top-final-views
	$(SIGNOFF) run signoff/yoke_otdr.toml

# The hand-off views follow the sign-off runs, from the same databases.
signoff-handoff: signoff-top
	$(MAKE) --no-print-directory handoff

# One after another: flat timing reads the sign-off runs' netlists and parasitics. Every check runs
# even after one has failed, so the hours of the bank netlist simulation are never skipped.
own-checks: signoff-handoff
	failed=""; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi
