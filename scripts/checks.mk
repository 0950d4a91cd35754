# ===========================================================================
# checks.mk : own checks of the targets that sign-off leaves out
# ===========================================================================

# The database is never built from here: a missing one fails each check.
CHECK_DB     ?= build/flow/6_final.odb
CHECK_RECORD ?= $(dir $(CHECK_DB))hold_buffers.txt
CHECKS_OUT   ?= build/checks
CHECK_THREADS ?= 3
POWER_CORNER ?= typical
RUN_CHECK     = scripts/run_check.sh

OPENROAD_PYTHON = openroad -no_init -no_splash -exit -python
OPENROAD_TCL    = openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)

.PHONY: checks checks-selftest check-utilization check-slvt check-hold-buffers \
        check-idle-power check-xcheck power-bench case-idle-power case-xcheck

checks:
	@status=0; \
	for check in utilization slvt hold-buffers idle-power xcheck; do \
	  $(MAKE) --no-print-directory check-$$check || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Floorplan and cells
# ---------------------------------------------------------------------------

check-utilization:
	@$(RUN_CHECK) utilization $(CHECKS_OUT) $(OPENROAD_PYTHON) scripts/utilization.py $(CHECK_DB)

check-slvt:
	@$(RUN_CHECK) slvt_share $(CHECKS_OUT) $(OPENROAD_PYTHON) scripts/slvt_share.py $(CHECK_DB)

check-hold-buffers:
	@$(RUN_CHECK) hold_buffers $(CHECKS_OUT) $(OPENROAD_PYTHON) scripts/hold_buffers.py $(CHECK_DB) $(CHECK_RECORD)

# ---------------------------------------------------------------------------
# Idle power
# ---------------------------------------------------------------------------

# The bench runs on the RTL with SAIF output, then the activity is mapped
# onto the database and the timer gives the power of each run.
POWER_SIM     ?= build/checks/power
POWER_ACTIVITY = $(POWER_SIM)/$(basename $(notdir $(CHECK_DB)))
POWER_BENCH    = $(POWER_SIM)/obj/power_bench
POWER_SOURCES  = design.json tests/power/kgmp_power_window.sv \
                 $(wildcard rtl/*.sv tb/*.sv tb/cells/*.sv sim/macros/*.sv)
POWER_SDC     ?= constraints/kelowna_gmp_func.sdc
POWER_LIBS_typical = $(TYPICAL_LIBS)
POWER_LIBS_slow    = $(SLOW_LIBS)
POWER_LIBS_fast    = $(FAST_LIBS)

$(POWER_BENCH): $(POWER_SOURCES) scripts/power_window.sh
	POWER_THREADS=$(CHECK_THREADS) scripts/power_window.sh $(POWER_SIM) build

power-bench: $(POWER_BENCH)

check-idle-power:
	@$(RUN_CHECK) idle_power $(CHECKS_OUT) sh -c '\
	  if [ ! -f $(CHECK_DB) ]; then echo "idle_power: FAIL, no database $(CHECK_DB)"; exit 1; fi; \
	  $(MAKE) --no-print-directory power-bench && \
	  scripts/power_window.sh $(POWER_SIM) run && \
	  $(OPENROAD_PYTHON) scripts/power_activity.py $(CHECK_DB) $(POWER_SIM) $(POWER_ACTIVITY) && \
	  KGMP_CHECK_DB=$(CHECK_DB) KGMP_POWER_DIR=$(POWER_ACTIVITY) KGMP_POWER_SDC=$(POWER_SDC) \
	  KGMP_POWER_CORNER=$(POWER_CORNER) KGMP_POWER_LIBS="$(POWER_LIBS_$(POWER_CORNER))" \
	  $(OPENROAD_TCL) scripts/idle_power.tcl'

# ---------------------------------------------------------------------------
# Four-state reset check
# ---------------------------------------------------------------------------

# xcheck_run TREE, RTL: the existing check, with its last XCHECK line as
# the figure
xcheck_run = sh -c 'lines=$$($(1)/scripts/xcheck.sh $(2)); status=$$?; echo "$$lines"; \
               figure=$$(echo "$$lines" | grep "^XCHECK" | tail -1); \
               if [ $$status -eq 0 ]; then echo "xcheck: PASS, $${figure:-no XCHECK line}"; \
               else echo "xcheck: FAIL, $${figure:-no XCHECK line}"; exit 1; fi'

XCHECK_RTL ?= rtl

check-xcheck:
	@$(RUN_CHECK) xcheck $(CHECKS_OUT) $(call xcheck_run,.,$(XCHECK_RTL))

# ---------------------------------------------------------------------------
# Failing cases
# ---------------------------------------------------------------------------

# Each case feeds one check a bad input and must see it fail; a case that
# passes fails the self-test. The small database holds ten cells, three of
# them SLVT, two hold buffers and one macro. In the crowded core a 2.2 um
# keep-out leaves one strip of 0.06 um beside the macro.
CASES      = tests/cases/checks
CASE_OUT   = $(CHECKS_OUT)/selftest
CASE_DB    = $(CASE_OUT)/roomy.odb
CROWDED_DB = $(CASE_OUT)/crowded.odb

$(CASE_OUT)/%.odb: $(CASES)/kgmp_check_case.v scripts/check_case_db.tcl
	@mkdir -p $(CASE_OUT)
	KGMP_CASE_NETLIST=$< KGMP_CASE_DB=$@ \
	  KGMP_CASE_CORE="$(if $(filter crowded,$*),18.63 10.26,40.0 20.0)" \
	  $(OPENROAD_TCL) scripts/check_case_db.tcl > $(CASE_OUT)/$*.log 2>&1 || { tail -20 $(CASE_OUT)/$*.log; false; }

# A case counts only by the verdict line it leaves, so that a make error is
# never taken for the expected failure.
# expect CASE, TARGET, VERDICT FILE, PASS or FAIL, VARIABLES
expect = rm -f $(CASE_OUT)/$(1)/$(3).txt; \
         $(MAKE) --no-print-directory $(2) CHECKS_OUT=$(CASE_OUT)/$(1) $(5) > /dev/null 2>&1; \
         if grep -q "^$(3): $(4)" $(CASE_OUT)/$(1)/$(3).txt 2>/dev/null; then \
           echo "selftest: $(1) $(4) as expected: $$(cat $(CASE_OUT)/$(1)/$(3).txt)"; \
         else echo "selftest: $(1) did not $(4): $$(cat $(CASE_OUT)/$(1)/$(3).txt 2>/dev/null || echo no verdict)"; status=1; fi

checks-selftest: $(CASE_DB) $(CROWDED_DB)
	@status=0; \
	$(call expect,no_database_utilization,check-utilization,utilization,FAIL,CHECK_DB=$(CASE_OUT)/none.odb); \
	$(call expect,no_database_slvt,check-slvt,slvt_share,FAIL,CHECK_DB=$(CASE_OUT)/none.odb); \
	$(call expect,no_database_hold,check-hold-buffers,hold_buffers,FAIL,CHECK_DB=$(CASE_OUT)/none.odb CHECK_RECORD=$(CASES)/hold_within.txt); \
	$(call expect,utilization_roomy,check-utilization,utilization,PASS,CHECK_DB=$(CASE_DB)); \
	$(call expect,utilization_crowded,check-utilization,utilization,FAIL,CHECK_DB=$(CROWDED_DB) MACRO_HALO=2.2); \
	$(call expect,slvt_share,check-slvt,slvt_share,FAIL,CHECK_DB=$(CASE_DB)); \
	$(call expect,hold_within,check-hold-buffers,hold_buffers,PASS,CHECK_DB=$(CASE_DB) CHECK_RECORD=$(CASES)/hold_within.txt); \
	for record in over no_mode short_line twice stale; do \
	  $(call expect,hold_$$record,check-hold-buffers,hold_buffers,FAIL,CHECK_DB=$(CASE_DB) CHECK_RECORD=$(CASES)/hold_$$record.txt); \
	done; \
	$(call expect,hold_no_record,check-hold-buffers,hold_buffers,FAIL,CHECK_DB=$(CASE_DB) CHECK_RECORD=$(CASE_OUT)/none.txt); \
	$(MAKE) --no-print-directory case-idle-power || status=1; \
	$(MAKE) --no-print-directory case-xcheck || status=1; \
	if [ $$status -eq 0 ]; then echo "checks-selftest: PASS, every bad input failed its check"; \
	else echo "checks-selftest: FAIL"; fi; \
	exit $$status

# Idle activity equal to full load gives 100%. An idle run whose window
# never closed, a simulation that lacks a flop, a net too slow to carry its
# activity and a missing database give no figure.
case-idle-power: $(CASE_DB)
	@status=0; \
	for item in power_equal:roomy:case:100.0% power_no_window:roomy:case:POWER.WINDOW \
	            power_unmapped:roomy:case:flops.found power_equal:roomy:case_slow:cut.the.activity \
	            power_equal:none:case:no.database; do \
	  set -- $$(echo $$item | tr : ' '); activity=$$1; database=$$2; sdc=$$3; symptom=$$4; \
	  out=$(CASE_OUT)/idle_power/$$activity-$$database-$$sdc; database=$(CASE_OUT)/$$database.odb; \
	  KGMP_CHECK_DB=$$database KGMP_POWER_DIR=$$out KGMP_POWER_SDC=$(CASES)/kgmp_check_$$sdc.sdc \
	  KGMP_POWER_CORNER=typical KGMP_POWER_LIBS="$(TYPICAL_LIBS)" \
	  $(RUN_CHECK) idle_power $$out sh -c "\
	    $(OPENROAD_PYTHON) scripts/power_activity.py $$database $(CASES)/$$activity $$out && \
	    $(OPENROAD_TCL) scripts/idle_power.tcl" > /dev/null; \
	  if grep -q "^idle_power: FAIL.*$$symptom" $$out/idle_power.txt; then \
	    echo "selftest: idle_$$(basename $$out) FAIL as expected: $$(cat $$out/idle_power.txt)"; \
	  else echo "selftest: idle_$$(basename $$out) did not FAIL on $$symptom: $$(cat $$out/idle_power.txt)"; status=1; fi; \
	done; \
	exit $$status

# An RTL copy whose line_valid output is left undriven must fail with
# unknown samples.
XCHECK_TREE = $(CASE_OUT)/xcheck_tree

case-xcheck:
	@rm -rf $(XCHECK_TREE)
	@mkdir -p $(XCHECK_TREE)/scripts $(XCHECK_TREE)/tests
	@cp -r rtl sim tb $(XCHECK_TREE)/
	@cp -r tests/xcheck $(XCHECK_TREE)/tests/
	@cp scripts/xcheck.sh $(XCHECK_TREE)/scripts/
	@sed -i 's/\.line_valid\( *\)(line_valid)/.line_valid\1()/' $(XCHECK_TREE)/rtl/kelowna_gmp.sv
	@if cmp -s rtl/kelowna_gmp.sv $(XCHECK_TREE)/rtl/kelowna_gmp.sv; then \
	  echo "selftest: xcheck case not made, line_valid connection not found"; exit 1; fi
	@$(RUN_CHECK) xcheck $(CASE_OUT)/xcheck $(call xcheck_run,$(XCHECK_TREE),rtl) > /dev/null; \
	if grep -q "^xcheck: FAIL, XCHECK FAIL: [0-9]* unknown samples" $(CASE_OUT)/xcheck/xcheck.txt; then \
	  echo "selftest: xcheck FAIL as expected: $$(cat $(CASE_OUT)/xcheck/xcheck.txt)"; \
	else echo "selftest: xcheck did not FAIL on unknown samples: $$(cat $(CASE_OUT)/xcheck/xcheck.txt)"; exit 1; fi
