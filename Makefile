# ===========================================================================
# Makefile : build, test and sign-off targets of the mapper
# ===========================================================================

SIGNOFF_CONFIG = signoff/kelowna_gmp.toml
SIGNOFF_CORES ?= 8
SIGNOFF       ?= signoff

include flow/flow.mk
include scripts/scan.mk
include scripts/checks.mk
include scripts/views.mk

.DEFAULT_GOAL := help

.PHONY: help ci model-test cases-check bench mutants coverage early xcheck signoff

help:
	@echo "ci            what CI runs: model tests, bench, flow to placement and its checks"
	@echo "model-test    reference model tests"
	@echo "bench         sign-off of lock, design and the testbench"
	@echo "mutants       the bench against drawn mutants"
	@echo "coverage      line and branch coverage of the bench runs"
	@echo "xcheck        four-state Icarus run: every output known after reset"
	@echo "synth place   synthesis and the own stages to placement"
	@echo "place-report  placed timing at the slow corner"
	@echo "early         sign-off's early checks on the placed database"
	@echo "check-floorplan check-unconstrained   the flow's own checks"
	@echo "scan-flush    shift a pattern through every scan chain of the placed netlist"
	@echo "signoff       the flow to GDS, the sign-off command in every mode, views, clock and scan reports, own checks"
	@echo "views         hand-off views of the final database and their check"

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

model-test:
	python3 -m pytest -q tests/model

cases-check:
	python3 -m model.kgmp_model cases --check

# ---------------------------------------------------------------------------
# Sign-off groups, each in its own folder
# ---------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage

xcheck:
	scripts/xcheck.sh

early: $(FLOW_BUILD)/place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

# ---------------------------------------------------------------------------
# Full sign-off
# ---------------------------------------------------------------------------

# The flow to GDS, the command in every mode at every corner, then the own
# checks on the final database. Each part runs even when one before it
# failed, and the target fails if any did.
FINAL_DB = $(FLOW_BUILD)/6_final.odb

signoff: final final-picture
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DB=$(FINAL_DB) CLOCK_REPORT_RECORD=$(FINAL_RECORD) || status=1; \
	$(MAKE) --no-print-directory scan-flush SCAN_DB=$(FINAL_DB) || status=1; \
	$(MAKE) --no-print-directory checks CHECK_DB=$(FINAL_DB) CHECK_RECORD=$(FINAL_RECORD) || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

ci: model-test cases-check xcheck checks-selftest mutants coverage place place-report check-unconstrained early check-floorplan
