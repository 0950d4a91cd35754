# ===========================================================================
# flow.mk : flow targets of the mapper, synthesis to GDS
# ===========================================================================

FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
KGMP_ROOT := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/config.mk

FLOW_BUILD ?= $(KGMP_ROOT)/build/flow
NUM_CORES  ?= 12
OPENROAD   ?= openroad
YOSYS_RUN   = $(FLOW_BUILD)/orfs/results/asap7/$(DESIGN_NICKNAME)/base

# ---------------------------------------------------------------------------
# Libraries of the slow corner, all three Vt flavours
# ---------------------------------------------------------------------------

ASAP7     = $(FLOW_HOME)/platforms/asap7
VT_TAGS   = L R SL
SLOW_LIBS = $(foreach t,$(VT_TAGS), \
              $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(t)VT_SS_nldm_211120.lib.gz \
              $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(t)VT_SS_nldm_220122.lib.gz \
              $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(t)VT_SS_nldm_211120.lib.gz \
              $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(t)VT_SS_nldm_220123.lib \
              $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(t)VT_SS_nldm_211120.lib.gz) \
            $(ADDITIONAL_LIBS)

# Typical and fast corners, for hold repair and the clock-tree figures. The
# macros have their typical view only, which serves every corner.
TYPICAL_LIBS = $(subst _SS_,_TT_,$(SLOW_LIBS))
FAST_LIBS    = $(subst _SS_,_FF_,$(SLOW_LIBS))

CELL_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
            $(foreach t,$(VT_TAGS),$(ASAP7)/lef/asap7sc7p5t_28_$(t)_1x_220121a.lef) \
            $(ADDITIONAL_LEFS)

# The final views are written from the reroute stage, which routes again
# the detoured nets of the ECO stage's second pass that miss slew or
# capacitance. On R15's database it took slew over its limit from 185, 86
# and 76 pins at SS, TT and FF to 90, 36 and 31, with setup and hold met in
# every mode at every corner (release 1.2). FINAL_FROM=eco takes the views
# from the ECO's second pass, eco1 from its first and route from the
# detailed route. On the R12 database the first pass alone took setup at
# SS from +20.8 to -40.3 ps (line_data[98]); the second, which repairs on
# the first pass's extraction, ended at +25.0 ps with hold met (run R13).
# FINAL_FROM=leakage takes them from the leakage stage, which swaps cells
# of the reroute stage's database to a higher Vt where the slack allows.
FINAL_FROM ?= reroute

export FLOW_DIR FLOW_BUILD KGMP_ROOT FINAL_FROM SLOW_LIBS TYPICAL_LIBS FAST_LIBS CELL_LEFS NUM_CORES KGMP_DONT_USE
export PLATFORM_DIR = $(ASAP7)

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# Each stage depends on a stamp that holds the hash of its scripts, its
# settings and the stamp of the stage before. The stamp is rewritten only
# when that hash changes, so make redoes a stage when the content of its
# inputs changes and not when a file is merely touched.
define stamp
$(FLOW_BUILD)/$(1).hash: $(3) FORCE
	@mkdir -p $(FLOW_BUILD)
	@{ echo '$(2)'; cat $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SYNTH_SETTINGS = $(NUM_CLIENTS) $(KGMP_DONT_USE) $(VERILOG_FILES) $(SYNTH_GATED_BANKS)
STAGE_SETTINGS = $(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(MACRO_HALO) $(MACRO_CHANNEL) \
                 $(PLACE_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(TAP_DISTANCE)

$(eval $(call stamp,synth,$(SYNTH_SETTINGS),$(VERILOG_FILES) $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth.tcl))
$(eval $(call stamp,floorplan,$(STAGE_SETTINGS),$(FLOW_BUILD)/synth.hash $(SDC_FILE) $(FLOW_DIR)/load.tcl $(FLOW_DIR)/floorplan.tcl))
$(eval $(call stamp,macros,$(STAGE_SETTINGS),$(FLOW_BUILD)/floorplan.hash $(FLOW_DIR)/macros.tcl))
$(eval $(call stamp,pins,$(STAGE_SETTINGS),$(FLOW_BUILD)/macros.hash $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/pin_sides.tcl))
$(eval $(call stamp,grid,$(STAGE_SETTINGS),$(FLOW_BUILD)/pins.hash $(FLOW_DIR)/grid.tcl))
$(eval $(call stamp,scan,$(STAGE_SETTINGS),$(FLOW_BUILD)/grid.hash $(FLOW_DIR)/scan.tcl))
$(eval $(call stamp,place,$(STAGE_SETTINGS) $(NUM_CORES),$(FLOW_BUILD)/scan.hash $(FLOW_DIR)/place.tcl $(FLOW_DIR)/stitch.tcl $(FLOW_DIR)/pin_sides.tcl $(FLOW_DIR)/mirror.tcl))
$(eval $(call stamp,place_report,,$(FLOW_BUILD)/place.hash $(FLOW_DIR)/place_report.tcl))
$(eval $(call stamp,cts,,$(FLOW_BUILD)/place.hash $(SDC_FILE) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/hold_stages.tcl))
$(eval $(call stamp,hold,,$(FLOW_BUILD)/cts.hash $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/hold.tcl))
$(eval $(call stamp,groute,$(NUM_CORES),$(FLOW_BUILD)/hold.hash $(FLOW_DIR)/groute.tcl $(FLOW_DIR)/hold_stages.tcl))
$(eval $(call stamp,route,$(NUM_CORES),$(FLOW_BUILD)/groute.hash $(FLOW_DIR)/route.tcl))
$(eval $(call stamp,eco1,$(NUM_CORES),$(FLOW_BUILD)/route.hash $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/hold_stages.tcl))
$(eval $(call stamp,eco,$(NUM_CORES),$(FLOW_BUILD)/eco1.hash $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/hold_stages.tcl))
$(eval $(call stamp,reroute,$(REROUTE_CORES),$(FLOW_BUILD)/eco.hash $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/reroute.tcl))
$(eval $(call stamp,leakage,,$(FLOW_BUILD)/reroute.hash $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/leakage.tcl))
$(eval $(call stamp,final,$(GDS_ALLOW_EMPTY) $(FINAL_FROM),$(FLOW_BUILD)/$(FINAL_FROM).hash $(FLOW_DIR)/final.tcl))

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
         WORK_HOME=$(FLOW_BUILD)/orfs KGMP_ROOT=$(KGMP_ROOT) NUM_CORES=$(NUM_CORES) \
         "VERILOG_FILES=$(VERILOG_FILES)" "DONT_USE_CELLS=$(KGMP_DONT_USE)"

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.hash
	rm -rf $(FLOW_BUILD)/orfs/results $(FLOW_BUILD)/orfs/logs $(FLOW_BUILD)/orfs/reports
	$(ORFS) $(YOSYS_RUN)/1_2_yosys.v
	cp $(YOSYS_RUN)/1_2_yosys.v $@
	cp $(FLOW_BUILD)/orfs/reports/asap7/$(DESIGN_NICKNAME)/base/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt

# Cell count per unit, from a second run that keeps the hierarchy
$(FLOW_BUILD)/units/synth_stat.txt: $(FLOW_BUILD)/synth.hash
	rm -rf $(FLOW_BUILD)/units
	$(ORFS) WORK_HOME=$(FLOW_BUILD)/units SYNTH_KEEP_UNITS=1 \
	  $(FLOW_BUILD)/units/results/asap7/$(DESIGN_NICKNAME)/base/1_2_yosys.v
	cp $(FLOW_BUILD)/units/reports/asap7/$(DESIGN_NICKNAME)/base/synth_stat.txt $@
	python3 $(KGMP_ROOT)/scripts/unit_cells.py $@ | tee $(FLOW_BUILD)/units/unit_cells.txt

# ---------------------------------------------------------------------------
# Own stages, each from the database of the one before
# ---------------------------------------------------------------------------

STAGE = cd $(KGMP_ROOT) && $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES)

# A stage's log goes beside its database; a failing stage prints its tail.
run_stage = $(STAGE) $(FLOW_DIR)/$(1).tcl > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -30 $(FLOW_BUILD)/$(1).log; false; }

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.hash $(FLOW_BUILD)/1_synth.v
	$(call run_stage,floorplan)

$(FLOW_BUILD)/macros.odb: $(FLOW_BUILD)/macros.hash $(FLOW_BUILD)/floorplan.odb
	$(call run_stage,macros)

$(FLOW_BUILD)/pins.odb: $(FLOW_BUILD)/pins.hash $(FLOW_BUILD)/macros.odb
	$(call run_stage,pins)

$(FLOW_BUILD)/grid.odb: $(FLOW_BUILD)/grid.hash $(FLOW_BUILD)/pins.odb
	$(call run_stage,grid)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.hash $(FLOW_BUILD)/grid.odb
	$(call run_stage,scan)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.hash $(FLOW_BUILD)/scan.odb
	$(call run_stage,place)
	$(call run_stage,mirror)

$(FLOW_BUILD)/place_timing.rpt: $(FLOW_BUILD)/place_report.hash $(FLOW_BUILD)/place.odb
	$(call run_stage,place_report)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.hash $(FLOW_BUILD)/place.odb
	$(call run_stage,cts)

$(FLOW_BUILD)/hold.odb: $(FLOW_BUILD)/hold.hash $(FLOW_BUILD)/cts.odb
	$(call run_stage,hold)

$(FLOW_BUILD)/groute.odb: $(FLOW_BUILD)/groute.hash $(FLOW_BUILD)/hold.odb
	$(call run_stage,groute)

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.hash $(FLOW_BUILD)/groute.odb
	$(call run_stage,route)

# Timing repair on extracted parasitics, with the touched nets routed again,
# in two passes (eco1 from the routed database, eco from eco1). Each pass's
# input is extracted in a session of its own; its logs are named
# PASS_eco_extract.log and PASS_eco.log.
run_eco = cd $(KGMP_ROOT) && ECO_FROM=$(2) ECO_TO=$(3) $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) \
            $(FLOW_DIR)/$(1).tcl > $(FLOW_BUILD)/$(3)_$(1).log 2>&1 || { tail -30 $(FLOW_BUILD)/$(3)_$(1).log; false; }

$(FLOW_BUILD)/eco1.odb: $(FLOW_BUILD)/eco1.hash $(FLOW_BUILD)/route.odb
	$(call run_eco,eco_extract,route,eco1)
	$(call run_eco,eco,route,eco1)

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.hash $(FLOW_BUILD)/eco1.odb
	$(call run_eco,eco_extract,eco1,eco)
	$(call run_eco,eco,eco1,eco)

# The detoured nets of the ECO's database with a slew or capacitance miss,
# routed again. The stage ran on seven threads beside a sign-off run when
# it was tried (R13, R15); in the flow it runs alone, on NUM_CORES.
REROUTE_CORES = $(NUM_CORES)
$(FLOW_BUILD)/reroute.odb: $(FLOW_BUILD)/reroute.hash $(FLOW_BUILD)/eco.odb
	cd $(KGMP_ROOT) && $(OPENROAD) -no_init -no_splash -exit -threads $(REROUTE_CORES) \
	  $(FLOW_DIR)/reroute.tcl > $(FLOW_BUILD)/reroute.log 2>&1 || { tail -30 $(FLOW_BUILD)/reroute.log; false; }

# Cells off the clock network swapped to a higher Vt where the slack allows.
# No wire changes, so the reroute stage's extraction serves.
$(FLOW_BUILD)/leakage.odb: $(FLOW_BUILD)/leakage.hash $(FLOW_BUILD)/reroute.odb
	$(call run_stage,leakage)

# Database, DEF and netlist of the routed design, then the GDS merged by
# KLayout from the DEF and the cell layouts. The KLayout technology names
# its LEFs relative to the DEF's folder, else the streamed vias are lost.
# The SRAM views ship no layout and stay empty cells (GDS_ALLOW_EMPTY).
FINAL_GDS_FILES = $(foreach t,$(VT_TAGS),$(ASAP7)/gds/asap7sc7p5t_28_$(t)_220121a.gds)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/final.hash $(FLOW_BUILD)/$(FINAL_FROM).odb
	$(call run_stage,final)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --lef-files $(CELL_LEFS) --reference-dir $(FLOW_BUILD)
	cd $(FLOW_BUILD) && klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(FLOW_BUILD)/6_final.def -rd in_files="$(FINAL_GDS_FILES)" -rd seal_file= \
	  -rd out_file=$(FLOW_BUILD)/6_final.new.gds -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/final_gds.log 2>&1 || { tail -30 $(FLOW_BUILD)/final_gds.log; false; }
	mv $(FLOW_BUILD)/6_final.new.gds $@

# Clock-tree figures at SS, TT and FF, and hold-buffer area by stage, on
# the latest database of the flow (CLOCK_REPORT_DB) and its record of hold
# buffers (CLOCK_REPORT_RECORD; each ECO pass writes hold_buffers_PASS.txt)
CLOCK_REPORT_DB     ?= $(FLOW_BUILD)/hold.odb
CLOCK_REPORT_RECORD ?= $(FLOW_BUILD)/hold_buffers.txt
FINAL_RECORD         = $(FLOW_BUILD)/hold_buffers$(if $(filter eco1 eco,$(FINAL_FROM)),_$(FINAL_FROM))$(if $(filter reroute leakage,$(FINAL_FROM)),_eco).txt

# Both parts run when the first fails (a skew or insertion miss), and the
# target fails if either did.
clock-report: $(CLOCK_REPORT_DB)
	@status=0; cd $(KGMP_ROOT); \
	KGMP_CHECK_DB=$(CLOCK_REPORT_DB) $(OPENROAD) -no_init -no_splash -exit \
	  -threads $(NUM_CORES) scripts/clock_tree_report.tcl || status=1; \
	$(OPENROAD) -no_init -no_splash -exit -python \
	  scripts/hold_buffers.py $(CLOCK_REPORT_DB) $(CLOCK_REPORT_RECORD) || status=1; \
	exit $$status

# The global router's estimate against the extracted wires of a routed
# database, at the slow corner (a reading, not a check). The SPEF of the
# detailed route is the one that the ECO stage's first pass extracts.
ESTIMATE_DB   ?= $(FLOW_BUILD)/route.odb
ESTIMATE_SPEF ?= $(FLOW_BUILD)/eco1_input.spef
ESTIMATE_OUT  ?= $(FLOW_BUILD)/estimate_reading
estimate-reading:
	cd $(KGMP_ROOT) && KGMP_CHECK_DB=$(ESTIMATE_DB) KGMP_SPEF=$(ESTIMATE_SPEF) KGMP_READING_OUT=$(ESTIMATE_OUT) \
	  $(OPENROAD) -no_init -no_splash -exit -threads 2 scripts/estimate_reading.tcl > $(ESTIMATE_OUT).log 2>&1 \
	  || { grep -v WARNING $(ESTIMATE_OUT).log | tail -20; false; }
	cd $(KGMP_ROOT) && python3 scripts/estimate_reading.py $(ESTIMATE_OUT) $(ESTIMATE_SPEF)

# Picture of the placed layout, drawn by KLayout from a DEF
$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.odb $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/picture.py
	$(call run_stage,picture)
	klayout -zz -r $(FLOW_DIR)/picture.py > $(FLOW_BUILD)/picture_draw.log 2>&1 || { tail -30 $(FLOW_BUILD)/picture_draw.log; false; }
	test -s $@

# Picture of the final layout, from the DEF that the final stage writes
$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/6_final.gds $(FLOW_DIR)/picture.py
	PICTURE_DEF=$(FLOW_BUILD)/6_final.def PICTURE_FILE=$@ \
	  klayout -zz -r $(FLOW_DIR)/picture.py > $(FLOW_BUILD)/picture_final.log 2>&1 || { tail -30 $(FLOW_BUILD)/picture_final.log; false; }
	test -s $@

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: synth synth-units floorplan macros pins grid scan place place-report \
        cts hold groute route eco1 eco reroute leakage final final-picture clock-report estimate-reading check-floorplan check-unconstrained FORCE

synth:        $(FLOW_BUILD)/1_synth.v
synth-units:  $(FLOW_BUILD)/units/synth_stat.txt
floorplan:    $(FLOW_BUILD)/floorplan.odb
macros:       $(FLOW_BUILD)/macros.odb
pins:         $(FLOW_BUILD)/pins.odb
grid:         $(FLOW_BUILD)/grid.odb
scan:         $(FLOW_BUILD)/scan.odb
place:        $(FLOW_BUILD)/place.odb
place-report: $(FLOW_BUILD)/place_timing.rpt $(FLOW_BUILD)/place.png
cts:          $(FLOW_BUILD)/cts.odb
hold:         $(FLOW_BUILD)/hold.odb
groute:       $(FLOW_BUILD)/groute.odb
route:        $(FLOW_BUILD)/route.odb
eco1:         $(FLOW_BUILD)/eco1.odb
eco:          $(FLOW_BUILD)/eco.odb
reroute:      $(FLOW_BUILD)/reroute.odb
leakage:      $(FLOW_BUILD)/leakage.odb
final-picture: $(FLOW_BUILD)/final.png
final:        $(FLOW_BUILD)/6_final.gds

check-floorplan: $(FLOW_BUILD)/place.odb
	cd $(KGMP_ROOT) && $(OPENROAD) -no_init -no_splash -exit -python \
	  scripts/check_floorplan.py $(FLOW_BUILD)

# The shift mode is left out: OpenSTA passes no edge through a clock gate
# whose SE is held at 1, so every register behind a gate reads unclocked
# there. Sign-off times that mode itself.
CHECKED_SDCS = $(SDC_FILE) $(KGMP_ROOT)/constraints/kelowna_gmp_func.sdc \
               $(KGMP_ROOT)/constraints/kelowna_gmp_scan_capture.sdc

check-unconstrained: $(FLOW_BUILD)/place.odb
	for sdc in $(CHECKED_SDCS); do \
	  export KGMP_CHECK_DB=$(FLOW_BUILD)/place.odb KGMP_CHECK_SDC=$$sdc; \
	  $(STAGE) scripts/check_unconstrained.tcl || exit 1; \
	done
