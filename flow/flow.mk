# =============================================================================
# flow.mk : flow targets from synthesis to GDS
# =============================================================================
# Included by the top Makefile. Results go to build/flow/results/asap7/
# cobar_mob/$(FLOW_VARIANT), logs and reports beside them.

FLOW_HOME    ?= /opt/orfs/flow
FLOW_THREADS ?= 8
FLOW_VARIANT ?= base

FLOW_WORK    := build/flow
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/cobar_mob/$(FLOW_VARIANT)
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/cobar_mob/$(FLOW_VARIANT)
FLOW_LOGS     = $(FLOW_WORK)/logs/asap7/cobar_mob/$(FLOW_VARIANT)
FLOW_CHECKS   = $(FLOW_WORK)/checks/$(FLOW_VARIANT)
FLOW_TIMEOUT := timeout 3600

# The platform sets DONT_USE_CELLS with '=', so only the command line can add
# DFFHQx4, the flop that yosys prefers and that has no scan twin, and the
# SLVT cells, which only the clock tree script places.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
           NUM_CORES=$(FLOW_THREADS) $(if $(BANK_DEPTH),BANK_DEPTH=$(BANK_DEPTH)) \
           DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place cts route eco eco-run finish flow-ci check-place check-floorplan check-floorplan-bad place-image \
        route-image

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# Stages whose inputs are unchanged in content are kept (flow/stage_stamp.sh).

STAMP = STAMP_SETTINGS='bank_depth=$(BANK_DEPTH) gating=$(COBAR_CLOCK_GATING) threads=$(FLOW_THREADS) dont_use=$(FLOW_DONT_USE)' \
        $(if $(VERILOG_FILES),STAMP_VERILOG='$(VERILOG_FILES)') flow/stage_stamp.sh

define flow_stage
	$(STAMP) prepare $(FLOW_VARIANT)
	$(ORFS) $(1)
	$(STAMP) record $(FLOW_VARIANT)
endef

synth:
	$(call flow_stage,synth)

floorplan:
	$(call flow_stage,floorplan)

place:
	$(call flow_stage,place)

cts:
	$(call flow_stage,cts)

route:
	$(call flow_stage,route)

# Extraction (flow/eco_extract.tcl), repair on the extracted routed database
# (flow/eco.tcl), then detailed routing of the changes (flow/eco_route.tcl),
# in up to three rounds, each on the database that the one before routed. The
# database that the last round routed is extracted and timed once more. Its
# result, 5_4_eco.odb, then stands in for 5_route.odb. A round that finds
# every target met ends the ECO with the database that it read. A kept stage
# still has its 5_4_eco.odb once the stamps are checked.
# A round's repair is timed on placement estimates of the nets that it
# changes, so its routed result can miss again (run 37: +7.6 ps estimated,
# -8.9 ps routed after the second round); a third round repairs that.
ECO_ROUNDS = 3

eco:
	$(STAMP) prepare $(FLOW_VARIANT)
	@if [ -f $(FLOW_RESULTS)/5_4_eco.odb ]; then echo "eco: kept"; else $(MAKE) --no-print-directory eco-run; fi
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	$(STAMP) record $(FLOW_VARIANT)

eco-run:
	rm -f $(FLOW_RESULTS)/5_4_eco*
	@set -e; start=5_3_fillcell; \
	for round in $$(seq 1 $$(($(ECO_ROUNDS) + 1))); do \
	    repair=$$([ $$round -le $(ECO_ROUNDS) ] && echo 1 || echo 0); \
	    COBAR_ECO_ODB=$$start COBAR_ECO_SPEF=5_4_eco_r$$round.spef \
	        $(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_r$$round; \
	    test -f $(FLOW_RESULTS)/5_4_eco_r$$round.spef; \
	    COBAR_ECO_ODB=$$start COBAR_ECO_SPEF=5_4_eco_r$$round.spef COBAR_ECO_ROUND=$$round COBAR_ECO_REPAIR=$$repair \
	        $(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_r$$round; \
	    if [ ! -f $(FLOW_RESULTS)/5_4_eco_grt_r$$round.odb ]; then \
	        echo "eco: round $$round leaves $$start.odb as it is"; break; \
	    fi; \
	    COBAR_ECO_ROUND=$$round $(ORFS) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route_r$$round; \
	    test -f $(FLOW_RESULTS)/5_4_eco_r$$round.odb; \
	    start=5_4_eco_r$$round; \
	done; \
	cp $(FLOW_RESULTS)/$$start.odb $(FLOW_RESULTS)/5_4_eco.odb

# Fill, the final report with extracted parasitics, and the GDS
finish:
	$(call flow_stage,finish)

# -----------------------------------------------------------------------------
# Checks of a placed database
# -----------------------------------------------------------------------------
# PLACED names the database, LEGAL says whether its cells are legalized.

PLACED ?= 3_place
LEGAL  ?= 1
CHAINS ?= 0

check-place:
	@mkdir -p $(FLOW_CHECKS)
	COBAR_LIBS="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	COBAR_ODB=$(FLOW_RESULTS)/$(PLACED).odb COBAR_SDC=constraints/cobar_mob_flow.sdc COBAR_LEGAL=$(LEGAL) \
	    $(FLOW_TIMEOUT) openroad -exit -no_splash -threads $(FLOW_THREADS) flow/check_place.tcl \
	    2>&1 | tee $(FLOW_CHECKS)/check_place.log; exit $${PIPESTATUS[0]}

check-floorplan:
	@mkdir -p $(FLOW_CHECKS)
	COBAR_ODB=$(FLOW_RESULTS)/$(PLACED).odb COBAR_SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb \
	COBAR_CONFIG=flow/config.mk COBAR_LEGAL=$(LEGAL) COBAR_CHAINS=$(CHAINS) \
	    $(FLOW_TIMEOUT) openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/check_floorplan.tcl \
	    2>&1 | tee $(FLOW_CHECKS)/check_floorplan.log; exit $${PIPESTATUS[0]}

# The floorplan check must fail on a damaged copy of the placed database and
# name each fault that tests/cases/floorplan_faults.tcl plants. Keep-outs are
# judged only on a legalized placement (LEGAL=1), so that fault is sought there.
check-floorplan-bad:
	@mkdir -p $(FLOW_CHECKS)
	COBAR_ODB=$(FLOW_RESULTS)/$(PLACED).odb COBAR_DAMAGED=$(FLOW_CHECKS)/damaged.odb \
	    $(FLOW_TIMEOUT) openroad -exit -no_splash tests/cases/floorplan_faults.tcl
	sed 's/^\(export *MAX_ROUTING_LAYER *=\).*/\1 M8/' flow/config.mk > $(FLOW_CHECKS)/damaged_config.mk
	! COBAR_ODB=$(FLOW_CHECKS)/damaged.odb COBAR_SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb \
	  COBAR_CONFIG=$(FLOW_CHECKS)/damaged_config.mk COBAR_LEGAL=$(LEGAL) COBAR_CHAINS=$(CHAINS) \
	    $(FLOW_TIMEOUT) openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/check_floorplan.tcl \
	    > $(FLOW_CHECKS)/check_floorplan_bad.log 2>&1
	grep -q "FLOORPLAN CHECK FAIL" $(FLOW_CHECKS)/check_floorplan_bad.log
	grep -q "columns do not face each other" $(FLOW_CHECKS)/check_floorplan_bad.log
	grep -q "port cl2_req_valid is on the west edge" $(FLOW_CHECKS)/check_floorplan_bad.log
	$(if $(filter 1,$(LEGAL)),grep -q "lies within 2.0 um of" $(FLOW_CHECKS)/check_floorplan_bad.log)
	grep -q "MAX_ROUTING_LAYER is M8" $(FLOW_CHECKS)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the check found every planted fault"

# -----------------------------------------------------------------------------
# Layout pictures
# -----------------------------------------------------------------------------

place-image:
	@mkdir -p $(FLOW_CHECKS) doc/images
	COBAR_ODB=$(FLOW_RESULTS)/$(PLACED).odb COBAR_BOXES=$(FLOW_CHECKS)/boxes.txt \
	    $(FLOW_TIMEOUT) openroad -exit -no_splash flow/place_image.tcl > $(FLOW_CHECKS)/place_image.log 2>&1
	$(FLOW_TIMEOUT) klayout -zz -r flow/place_image.py \
	    -rd boxes=$(FLOW_CHECKS)/boxes.txt -rd image=doc/images/placement.png
	test -s doc/images/placement.png

# ROUTED names the database. The picture is copied into doc/images only
# when both steps succeed.
ROUTED ?= 6_final

route-image:
	@mkdir -p $(FLOW_CHECKS) doc/images
	rm -f $(FLOW_CHECKS)/layout_geometry.txt $(FLOW_CHECKS)/layout.png
	COBAR_ODB=$(FLOW_RESULTS)/$(ROUTED).odb COBAR_GEOMETRY=$(FLOW_CHECKS)/layout_geometry.txt \
	    $(FLOW_TIMEOUT) openroad -exit -no_splash flow/layout_image.tcl > $(FLOW_CHECKS)/layout_image.log 2>&1
	$(FLOW_TIMEOUT) klayout -zz -r flow/layout_image.py -rd geometry=$(FLOW_CHECKS)/layout_geometry.txt \
	    -rd source="$(FLOW_VARIANT) $(ROUTED)" -rd image=$(FLOW_CHECKS)/layout.png
	test -s $(FLOW_CHECKS)/layout.png
	cp $(FLOW_CHECKS)/layout.png doc/images/layout.png

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Through global placement, then the constraint, macro, supply and floorplan
# checks on that database. The stock metrics reports are left out for time.

flow-ci:
	$(call flow_stage,3_3_place_gp SKIP_REPORT_METRICS=1)
	$(MAKE) --no-print-directory check-place PLACED=3_3_place_gp LEGAL=0
	$(MAKE) --no-print-directory check-floorplan PLACED=3_3_place_gp LEGAL=0

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

-include flow/signoff.mk
-include flow/views.mk
