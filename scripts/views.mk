# ===========================================================================
# views.mk : hand-off views of the final block and their check
# ===========================================================================

# The views are never built from the flow's rules here: a missing input
# fails the target. The final stage's SPEF is the one extraction of the
# routed block, and the extraction rules have a single corner, so it serves
# SS, TT and FF alike. Sign-off's parasitics/CORNER.spef may be named
# instead once a sign-off run has made them.
VIEWS_OUT     ?= build/views
VIEWS_ODB     ?= $(FLOW_BUILD)/6_final.odb
VIEWS_NETLIST ?= $(FLOW_BUILD)/6_final.v
VIEWS_GDS     ?= $(FLOW_BUILD)/6_final.gds
VIEWS_SPEF_SS ?= $(FLOW_BUILD)/6_final.spef
VIEWS_SPEF_TT ?= $(FLOW_BUILD)/6_final.spef
VIEWS_SPEF_FF ?= $(FLOW_BUILD)/6_final.spef
VIEWS_THREADS ?= 2

VIEWS_TOP     = kelowna_gmp
VIEWS_MODES   = func scan_shift scan_capture
VIEWS_CORNERS = SS TT FF
VIEWS_CHECK   = $(VIEWS_OUT)/check
VIEWS_INPUTS  = $(VIEWS_ODB) $(VIEWS_NETLIST) $(VIEWS_GDS) $(VIEWS_SPEF_SS) $(VIEWS_SPEF_TT) $(VIEWS_SPEF_FF)
VIEWS_SESSION = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)

.PHONY: views views-build check-views views-selftest

views: views-build
	@$(MAKE) --no-print-directory check-views

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# The model's SDC is the functional mode with the driving cell left off the
# clock ports, made afresh each time. Exactly one line may differ from the
# committed constraints, else the filter has missed.
VIEWS_SDC = $(VIEWS_CHECK)/model_func.sdc

views-build:
	@for input in $(VIEWS_INPUTS); do \
	  test -s $$input || { echo "views: no input $$input"; exit 1; }; \
	done
	mkdir -p $(VIEWS_CHECK)
	rm -f $(VIEWS_OUT)/$(VIEWS_TOP)* $(VIEWS_CHECK)/*
	cp $(VIEWS_GDS) $(VIEWS_OUT)/$(VIEWS_TOP).gds
	cp $(VIEWS_NETLIST) $(VIEWS_OUT)/$(VIEWS_TOP).v
	sed 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' \
	  constraints/$(VIEWS_TOP)_func.sdc > $(VIEWS_SDC)
	@changed=$$(diff constraints/$(VIEWS_TOP)_func.sdc $(VIEWS_SDC) | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then echo "views: $$changed lines changed in the model SDC, expected 1"; exit 1; fi
	@for corner in $(VIEWS_CORNERS); do \
	  case $$corner in SS) spef=$(VIEWS_SPEF_SS);; TT) spef=$(VIEWS_SPEF_TT);; FF) spef=$(VIEWS_SPEF_FF);; esac; \
	  echo "views: $$corner from $$spef"; \
	  cp $$spef $(VIEWS_OUT)/$(VIEWS_TOP)_$$corner.spef || exit 1; \
	  VIEWS_CORNER=$$corner VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$$spef VIEWS_SDC=$(VIEWS_SDC) \
	  VIEWS_OUT=$(VIEWS_OUT) VIEWS_CHECK=$(VIEWS_CHECK) \
	    $(VIEWS_SESSION) flow/views.tcl > $(VIEWS_CHECK)/views_$$corner.log 2>&1 || \
	    { tail -20 $(VIEWS_CHECK)/views_$$corner.log; exit 1; }; \
	  for mode in $(VIEWS_MODES); do \
	    echo "views: $$mode SDC at $$corner"; \
	    log=$(VIEWS_CHECK)/sdc_$${mode}_$$corner.log; \
	    VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_MODE_SDC=constraints/$(VIEWS_TOP)_$$mode.sdc \
	    VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$$spef VIEWS_CHECK=$(VIEWS_CHECK) \
	      $(VIEWS_SESSION) flow/views_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    python3 scripts/views_sdc.py constraints/$(VIEWS_TOP)_$$mode.sdc \
	      $(VIEWS_CHECK)/sdc_$${mode}_$${corner}_references.txt $$corner \
	      $(VIEWS_OUT)/$(VIEWS_TOP)_$${mode}_$$corner.sdc || exit 1; \
	  done; \
	done
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$(VIEWS_OUT) VIEWS_CHECK=$(VIEWS_CHECK) \
	  $(VIEWS_SESSION) flow/views_abstract.tcl > $(VIEWS_CHECK)/abstract.log 2>&1 || \
	  { tail -20 $(VIEWS_CHECK)/abstract.log; exit 1; }

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

# views_read_sdc DIR, MODE, CORNER reads one SDC view in OpenSTA alone, on
# the view's netlist and SPEF, and records the port slacks. A read that
# stops is left for check_views.py to report.
VIEWS_READER   = sta -no_init -no_splash -exit -threads $(VIEWS_THREADS)
views_read_sdc = rm -f $(1)/check/sdc_$(2)_$(3)_view.*; \
                 VIEWS_CORNER=$(3) VIEWS_SDC_VIEW=$(1)/$(VIEWS_TOP)_$(2)_$(3).sdc \
                 VIEWS_NETLIST=$(1)/$(VIEWS_TOP).v VIEWS_SPEF=$(1)/$(VIEWS_TOP)_$(3).spef \
                 VIEWS_REPORT=$(1)/check/sdc_$(2)_$(3)_view.txt \
                   $(VIEWS_READER) scripts/check_sdc_view.tcl > $(1)/check/sdc_$(2)_$(3)_view.log 2>&1 || true

check-views:
	@mkdir -p $(VIEWS_CHECK)
	@for corner in $(VIEWS_CORNERS); do \
	  for mode in $(VIEWS_MODES); do \
	    echo "views: reading the $$mode SDC view at $$corner"; \
	    $(call views_read_sdc,$(VIEWS_OUT),$${mode},$${corner}); \
	  done; \
	done
	@scripts/run_check.sh views $(VIEWS_CHECK) python3 scripts/check_views.py $(VIEWS_OUT) rtl/$(VIEWS_TOP).sv

# ---------------------------------------------------------------------------
# Failing cases
# ---------------------------------------------------------------------------

# Each case is the built views with one file spoiled, linked into a folder
# of its own, and must fail the check with its own symptom in the log.
VIEWS_CASES = $(VIEWS_OUT)/selftest

comma := ,

# Adds 10 ps to the rising clock-to-output table of line_valid.
views_shift_arc = import re, sys; \
  text = open(sys.argv[1]).read(); \
  start = text.index('pin(\"line_valid\")'); \
  at = text.index('cell_rise', start); \
  at = text.index('values(\"', at) + 8; \
  end = text.index('\"', at); \
  row = ','.join('%.5f' % (float(value) + 10.0) for value in text[at:end].split(',')); \
  open(sys.argv[2], 'w').write(text[:at] + row + text[end:])

# Adds 1 ps to the maximum input delay of the line framer's ports.
views_shift_budget = import re, sys; \
  text = open(sys.argv[1]).read(); \
  line = re.compile(r'^(set_input_delay +-clock clk_core -max )(\S+)', re.M); \
  text = line.sub(lambda match: match.group(1) + '%.3f' % (float(match.group(2)) + 1.0), text, count=1); \
  open(sys.argv[2], 'w').write(text)

# views_case CASE, SYMPTOM, COMMAND that spoils one file of the copy
views_case = spoiled=$(VIEWS_CASES)/$(1); rm -rf $$spoiled; mkdir -p $$spoiled/check; \
             for file in $(VIEWS_OUT)/$(VIEWS_TOP)*; do ln -s $$(realpath $$file) $$spoiled/; done; \
             for file in $(VIEWS_CHECK)/die.txt $(VIEWS_CHECK)/timing_*.rpt $(VIEWS_CHECK)/sdc_*; do \
               ln -s $$(realpath $$file) $$spoiled/check/; \
             done; \
             $(3); \
             scripts/run_check.sh views $$spoiled/check python3 scripts/check_views.py $$spoiled rtl/$(VIEWS_TOP).sv > /dev/null; \
             if grep -q "^views: FAIL" $$spoiled/check/views.txt && grep -q "$(2)" $$spoiled/check/views.log; then \
               echo "selftest: $(1) FAIL as expected: $$(grep -m1 "$(2)" $$spoiled/check/views.log)"; \
             else echo "selftest: $(1) did not FAIL on '$(2)': $$(cat $$spoiled/check/views.txt 2>/dev/null || echo no verdict)"; status=1; fi

views-selftest:
	@status=0; \
	for file in $(VIEWS_OUT)/$(VIEWS_TOP).lef $(VIEWS_OUT)/$(VIEWS_TOP)_SS.lib $(VIEWS_CHECK)/timing_TT.rpt \
	            $(VIEWS_CHECK)/sdc_func_SS_view.txt; do \
	  test -s $$file || { echo "selftest: no built view $$file, run make views first"; exit 1; }; \
	done; \
	$(call views_case,lef_pin_removed,lef: port line_valid missing,\
	  rm $$spoiled/$(VIEWS_TOP).lef; sed '/^  PIN line_valid$$/$(comma)/^  END line_valid$$/d' \
	    $(VIEWS_OUT)/$(VIEWS_TOP).lef > $$spoiled/$(VIEWS_TOP).lef); \
	$(call views_case,liberty_missing,no file .*$(VIEWS_TOP)_FF.lib,rm $$spoiled/$(VIEWS_TOP)_FF.lib); \
	$(call views_case,arc_shifted,SS line_valid rise clock_to_output.*FAIL,\
	  rm $$spoiled/$(VIEWS_TOP)_SS.lib; python3 -c "$(views_shift_arc)" $(VIEWS_OUT)/$(VIEWS_TOP)_SS.lib $$spoiled/$(VIEWS_TOP)_SS.lib); \
	$(call views_case,report_unparsed,unparsed line,\
	  rm $$spoiled/check/timing_TT.rpt; { cat $(VIEWS_CHECK)/timing_TT.rpt; echo "slack 3 ps somewhere"; } > $$spoiled/check/timing_TT.rpt); \
	$(call views_case,sdc_signoff_sourced,sdc func SS: not read on its own .Error.*sources /opt/signoff,\
	  rm $$spoiled/$(VIEWS_TOP)_func_SS.sdc; cp constraints/$(VIEWS_TOP)_func.sdc $$spoiled/$(VIEWS_TOP)_func_SS.sdc; \
	  $(call views_read_sdc,$$spoiled,func,SS)); \
	$(call views_case,sdc_missing,no file .*$(VIEWS_TOP)_scan_capture_TT.sdc,\
	  rm $$spoiled/$(VIEWS_TOP)_scan_capture_TT.sdc; $(call views_read_sdc,$$spoiled,scan_capture,TT)); \
	$(call views_case,sdc_budget_shifted,sdc func SS: .* port slacks differ,\
	  rm $$spoiled/$(VIEWS_TOP)_func_SS.sdc; \
	  python3 -c "$(views_shift_budget)" $(VIEWS_OUT)/$(VIEWS_TOP)_func_SS.sdc $$spoiled/$(VIEWS_TOP)_func_SS.sdc; \
	  $(call views_read_sdc,$$spoiled,func,SS)); \
	if [ $$status -eq 0 ]; then echo "views-selftest: PASS, every bad input failed the check"; \
	else echo "views-selftest: FAIL"; fi; \
	exit $$status
