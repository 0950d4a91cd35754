# ===========================================================================
# scan.mk : scan shift simulation of the placed or final database
# ===========================================================================

FLOW_BUILD ?= build/flow
SCAN_DB    ?= $(FLOW_BUILD)/place.odb
SCAN_OUT   ?= build/scan/$(basename $(notdir $(SCAN_DB)))

.PHONY: scan-flush

scan-flush: $(SCAN_DB)
	scripts/scan_flush.sh $(SCAN_DB) $(SCAN_OUT)
