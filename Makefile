include flow/flow.mk

CHECKS := build/checks
SIGNOFF := signoff run signoff/qfm.toml -j $(NUM_CORES)

.PHONY: bench function xcheck early scan-flush ci signoff

# bench and mutants on the RTL
bench:
	$(SIGNOFF) --only lock,design,bench --out $(CHECKS)/bench

function:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(CHECKS)/function
	signoff run signoff/qfm_final.toml -j $(NUM_CORES) --only lock,design,bench --out $(CHECKS)/function_final

# four-state reset simulation
xcheck:
	scripts/reset_xcheck.sh --elaborate --out $(CHECKS)/reset_xcheck

# constraints and taps on the placed database
early: place
	$(SIGNOFF) --early $(RESULTS)/3_place.odb --out $(CHECKS)/early_$(REV)

# every chain shifted through the placed netlist
scan-flush: place
	scripts/scan_flush.sh --odb $(RESULTS)/3_place.odb --chains $(REPORTS)/scan_chains.txt --out $(CHECKS)/scan_flush_$(REV)

ci: function xcheck place check-floorplan early scan-flush

signoff: place
	$(SIGNOFF)
