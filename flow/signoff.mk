# =============================================================================
# signoff.mk : rebuild to GDS, sign-off and the project's own checks
# =============================================================================
# Included by flow.mk. Each step runs even when an earlier one has failed, and
# a table of the results closes the run. A step that cannot find its input
# fails.

SIGNOFF_VARIANT ?= signoff
SIGNOFF_THREADS ?= 10
SIGNOFF_OUT     ?= build/signoff/$(SIGNOFF_VARIANT)
# The run writes its figures to runs/signoff.csv unless SIGNOFF_RECORD is empty.
SIGNOFF_RECORD  ?= --record
SIGNOFF_WORK     = build/checks/$(SIGNOFF_VARIANT)
SIGNOFF_STAGES   = synth floorplan place cts route eco finish
SIGNOFF_CHECKS   = check-clock-tree check-macro-slack check-slvt check-clock-slew check-reset-x \
                   check-floorplan check-scan-shift

# The chain report is written by the stitching step of the same variant.
SCAN_CHAINS      = build/flow/reports/asap7/cobar_mob/$(CHECK_VARIANT)/scan_chains.rpt

.PHONY: signoff check-scan-shift check-scan-shift-bad

# -----------------------------------------------------------------------------
# Full run
# -----------------------------------------------------------------------------

signoff:
	@mkdir -p $(SIGNOFF_WORK)
	@rm -f $(SIGNOFF_WORK)/summary.txt
	@built=1; \
	for stage in $(SIGNOFF_STAGES); do \
	    if [ $$built -eq 1 ] && $(MAKE) --no-print-directory $$stage FLOW_VARIANT=$(SIGNOFF_VARIANT) \
	            FLOW_THREADS=$(SIGNOFF_THREADS) > $(SIGNOFF_WORK)/flow_$$stage.log 2>&1; then \
	        echo "PASS  flow $$stage" >> $(SIGNOFF_WORK)/summary.txt; \
	    else \
	        [ $$built -eq 1 ] && echo "FAIL  flow $$stage (see $(SIGNOFF_WORK)/flow_$$stage.log)" >> $(SIGNOFF_WORK)/summary.txt \
	            || echo "FAIL  flow $$stage not run after the failure above" >> $(SIGNOFF_WORK)/summary.txt; \
	        built=0; \
	    fi; \
	done
	@if grep -q "^PASS  flow finish" $(SIGNOFF_WORK)/summary.txt; then \
	    if $(MAKE) --no-print-directory views VIEWS_VARIANT=$(SIGNOFF_VARIANT) > $(SIGNOFF_WORK)/views.log 2>&1; then \
	        echo "PASS  views" >> $(SIGNOFF_WORK)/summary.txt; \
	    else \
	        echo "FAIL  views (see $(SIGNOFF_WORK)/views.log)" >> $(SIGNOFF_WORK)/summary.txt; \
	    fi; \
	else \
	    echo "FAIL  views not built without a finished flow" >> $(SIGNOFF_WORK)/summary.txt; \
	fi
	@if signoff run signoff/cobar_mob.toml -D variant=$(SIGNOFF_VARIANT) --out $(SIGNOFF_OUT) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) \
	        > $(SIGNOFF_WORK)/signoff.log 2>&1; then \
	    echo "PASS  signoff: $$(tail -n 1 $(SIGNOFF_WORK)/signoff.log)" >> $(SIGNOFF_WORK)/summary.txt; \
	else \
	    echo "FAIL  signoff: $$(tail -n 1 $(SIGNOFF_WORK)/signoff.log)" >> $(SIGNOFF_WORK)/summary.txt; \
	fi
	@for check in $(SIGNOFF_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check CHECK_VARIANT=$(SIGNOFF_VARIANT) FLOW_VARIANT=$(SIGNOFF_VARIANT) \
	            CHECK_STAGE=6_final PLACED=6_final CHAINS=1 CHECK_THREADS=$(SIGNOFF_THREADS) \
	            FLOW_THREADS=$(SIGNOFF_THREADS) > $(SIGNOFF_WORK)/$$check.log 2>&1; then \
	        echo "PASS  $$check" >> $(SIGNOFF_WORK)/summary.txt; \
	    else \
	        echo "FAIL  $$check (see $(SIGNOFF_WORK)/$$check.log)" >> $(SIGNOFF_WORK)/summary.txt; \
	    fi; \
	done
	@echo "make signoff, variant $(SIGNOFF_VARIANT):"
	@cat $(SIGNOFF_WORK)/summary.txt
	@! grep -q "^FAIL" $(SIGNOFF_WORK)/summary.txt

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------

check-scan-shift:
	@mkdir -p $(CHECK_WORK)
	FLOW_HOME=$(FLOW_HOME) CHECK_WORK=$(CHECK_WORK)/scan_shift \
	    scripts/check_scan_shift.sh $(CHECK_NETLIST) $(SCAN_CHAINS) 2>&1 | tee $(CHECK_WORK)/scan_shift.log; \
	exit $${PIPESTATUS[0]}

# Expected to fail: the first scan input of the netlist is tied low, so one
# chain never passes its pattern.
check-scan-shift-bad:
	@mkdir -p $(CHECK_WORK)/scan_shift_bad
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(CHECK_NETLIST) > $(CHECK_WORK)/scan_shift_bad/broken_chain.v
	grep -q "\.SI(1'b0)" $(CHECK_WORK)/scan_shift_bad/broken_chain.v
	! FLOW_HOME=$(FLOW_HOME) CHECK_WORK=$(CHECK_WORK)/scan_shift_bad \
	    scripts/check_scan_shift.sh $(CHECK_WORK)/scan_shift_bad/broken_chain.v $(SCAN_CHAINS) \
	    > $(CHECK_WORK)/scan_shift_bad.log 2>&1
	grep "the pattern never reached scan_out" $(CHECK_WORK)/scan_shift_bad.log
	@echo "check-scan-shift-bad: the check found the broken chain"
