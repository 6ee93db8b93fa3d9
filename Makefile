include flow/flow.mk

CHECKS := build/checks
SIGNOFF := signoff run signoff/qfm.toml -j $(NUM_CORES)
SIGNOFF_REV := signoff run $(if $(filter final,$(REV)),signoff/qfm_final.toml,signoff/qfm.toml) -j $(NUM_CORES)

.PHONY: bench function bench-internal xcheck mutant-proofs early scan-flush ci signoff signoff-rev compare-pins

# bench, mutants and coverage on the RTL
bench:
	$(SIGNOFF) --only lock,design,bench --out $(CHECKS)/bench

function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(CHECKS)/function
	signoff run signoff/qfm_final.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out $(CHECKS)/function_final

# bench runs that read inside the design: window take and FIFO growth, tokens that meet an issue write, and every
# bench run of the revision with the window's advance check
bench-internal:
	scripts/bench_internal.sh --design $(if $(filter final,$(REV)),designs/qfm_final.json,design.json) \
	  --config $(if $(filter final,$(REV)),signoff/qfm_final.toml,signoff/qfm.toml) --jobs $(NUM_CORES) \
	  --out $(CHECKS)/bench_internal_$(REV)

# four-state reset simulation
xcheck:
	scripts/reset_xcheck.sh --elaborate --out $(CHECKS)/reset_xcheck

# proofs that surviving mutants change no output
mutant-proofs:
	mkdir -p $(CHECKS)
	sby -f -j 2 --prefix $(CHECKS)/mutant_proofs scripts/formal/mutants.sby

# constraints and taps on the placed database
early: place
	$(SIGNOFF) --early $(RESULTS)/3_place.odb --out $(CHECKS)/early_$(REV)

# every chain shifted through the placed netlist
scan-flush: place
	scripts/scan_flush.sh --odb $(RESULTS)/3_place.odb --chains $(REPORTS)/scan_chains.txt --out $(CHECKS)/scan_flush_$(REV)

ci: function xcheck mutant-proofs place check-floorplan early scan-flush

# pins and outline of the two revisions, which share one floorplan
PIN_STAGE ?= 3_place
compare-pins:
	scripts/compare_pins.sh build/base/results/asap7/qfm/base/$(PIN_STAGE).odb build/final/results/asap7/qfm/final/$(PIN_STAGE).odb \
	  $(CHECKS)/compare_pins_$(PIN_STAGE)

# both revisions to GDS, the base first, since the final drop's frozen pins are checked against its final database;
# then the pins of the two routed databases
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-rev REV=base || status=1; \
	$(MAKE) --no-print-directory signoff-rev REV=final || status=1; \
	$(MAKE) --no-print-directory compare-pins PIN_STAGE=6_final || status=1; \
	exit $$status

# one revision to GDS, the own scripts on its final database, then the whole sign-off run, recorded
signoff-rev: final xcheck
	status=0; \
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory cell-mix CLOCK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory bench-internal || status=1; \
	scripts/scan_flush.sh --odb $(RESULTS)/6_final.odb --chains $(REPORTS)/scan_chains.txt --out $(CHECKS)/scan_flush_final_$(REV) || status=1; \
	$(SIGNOFF_REV) --record --out $(CHECKS)/signoff_$(REV) || status=1; \
	exit $$status
