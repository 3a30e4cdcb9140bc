# =============================================================================
# checks.mk : project sign-off checks beside the signoff command
# =============================================================================
# Included by the top Makefile. Each check reads the flow's results of
# $(CHECK_VARIANT) at $(CHECK_STAGE) and writes its logs to build/checks.

SHELL          := /bin/bash
CHECK_MAKEFILE := $(lastword $(MAKEFILE_LIST))

FLOW_HOME      ?= /opt/orfs/flow
CHECK_VARIANT  ?= $(or $(FLOW_VARIANT),base)
CHECK_STAGE    ?= 6_final
CHECK_RESULTS   = build/flow/results/asap7/cobar_mob/$(CHECK_VARIANT)
CHECK_ODB      ?= $(CHECK_RESULTS)/$(CHECK_STAGE).odb
CHECK_NETLIST  ?= $(CHECK_RESULTS)/6_final.v
CHECK_WORK     ?= build/checks/$(CHECK_VARIANT)
CHECK_THREADS  ?= 3
CHECK_TIMEOUT  := timeout 3600

# The final database has extracted parasitics. Earlier ones are estimated
# from placement, and before clock tree synthesis the clocks stay ideal.
CHECK_SPEF     ?= $(if $(filter 6_final,$(CHECK_STAGE)),$(CHECK_RESULTS)/6_final.spef)
CHECK_CLOCKS   ?= $(if $(filter 1_% 2_% 3_%,$(CHECK_STAGE)),ideal,propagated)

CHECK_CONSTRAINTS ?= constraints
CHECK_SLACK_MODES ?= func bist
CHECK_SLEW_MODES  ?= func bist shift

# -----------------------------------------------------------------------------
# Liberty by corner
# -----------------------------------------------------------------------------
# Every threshold voltage is listed. The scripts read only those in use. The
# register files have a typical view only, which serves both corners.

CHECK_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
check_libs = $(foreach vt,RVT LVT SLVT, \
                 $(CHECK_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(CHECK_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                 $(CHECK_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                 $(CHECK_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                 $(CHECK_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
             $(CHECK_NLDM)/fakeregfile_32x46.lib $(CHECK_NLDM)/fakeregfile_64x64.lib
CHECK_LIBS_SS = $(strip $(call check_libs,SS))
CHECK_LIBS_FF = $(strip $(call check_libs,FF))

CHECK_OPENROAD = FLOW_HOME=$(FLOW_HOME) COBAR_ODB=$(CHECK_ODB) COBAR_SPEF=$(CHECK_SPEF) \
                 COBAR_CLOCKS=$(CHECK_CLOCKS) \
                 $(CHECK_TIMEOUT) openroad -exit -no_splash -threads $(CHECK_THREADS)

.PHONY: checks clock-stages clock-offset check-clock-tree check-macro-slack check-slvt check-clock-slew check-reset-x selftest-checks

checks: check-clock-tree check-macro-slack check-slvt check-clock-slew check-reset-x

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check-clock-tree:
	@mkdir -p $(CHECK_WORK)
	COBAR_LIBS="$(CHECK_LIBS_SS)" COBAR_SDC=$(CHECK_CONSTRAINTS)/cobar_mob_func.sdc \
	COBAR_REPORT=$(CHECK_WORK)/clock_tree_sinks.txt \
	    $(CHECK_OPENROAD) scripts/check_clock_tree.tcl 2>&1 | tee $(CHECK_WORK)/clock_tree.log; \
	exit $${PIPESTATUS[0]}

# A report, not a check: the clk tree's stages with their delay and slew
clock-stages:
	@mkdir -p $(CHECK_WORK)
	COBAR_LIBS="$(CHECK_LIBS_SS)" COBAR_SDC=$(CHECK_CONSTRAINTS)/cobar_mob_func.sdc \
	COBAR_REPORT=$(CHECK_WORK)/clock_stages.txt \
	    $(CHECK_OPENROAD) scripts/clock_stages.tcl 2>&1 | tee $(CHECK_WORK)/clock_stages.log; \
	exit $${PIPESTATUS[0]}

# A report, not a check: the axi_clk offset at the pins that the crossing
# paths allow, at each corner in a run of its own, on the inputs that the
# sign-off run in OFFSET_SIGNOFF read in func mode
OFFSET_SIGNOFF ?= build/signoff/$(CHECK_VARIANT)

clock-offset:
	@mkdir -p $(CHECK_WORK)
	@status=0; \
	for corner in SS FF; do \
	    COBAR_STA=$(OFFSET_SIGNOFF)/timing/func/$$corner/sta.tcl COBAR_CORNER=$$corner \
	        $(CHECK_OPENROAD) scripts/clock_offset.tcl 2>&1 | tee $(CHECK_WORK)/clock_offset_$$corner.log; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

check-macro-slack:
	@mkdir -p $(CHECK_WORK)
	@status=0; \
	for mode in $(CHECK_SLACK_MODES); do \
	    COBAR_LIBS="$(CHECK_LIBS_SS)" COBAR_SDC=$(CHECK_CONSTRAINTS)/cobar_mob_$$mode.sdc COBAR_MODE=$$mode \
	    COBAR_REPORT=$(CHECK_WORK)/macro_slack_$$mode.rpt \
	        $(CHECK_OPENROAD) scripts/check_macro_slack.tcl 2>&1 | tee $(CHECK_WORK)/macro_slack_$$mode.log; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

check-slvt:
	@mkdir -p $(CHECK_WORK)
	FLOW_HOME=$(FLOW_HOME) COBAR_ODB=$(CHECK_ODB) \
	    $(CHECK_TIMEOUT) openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/check_slvt.tcl \
	    2>&1 | tee $(CHECK_WORK)/slvt.log; \
	exit $${PIPESTATUS[0]}

# The requirement applies only where the constraints limit the clock-path
# transition, and the script passes with a note where they do not.
check-clock-slew:
	@mkdir -p $(CHECK_WORK)
	@status=0; \
	for mode in $(CHECK_SLEW_MODES); do \
	    for corner in SS FF; do \
	        if [ $$corner = SS ]; then libs="$(CHECK_LIBS_SS)"; else libs="$(CHECK_LIBS_FF)"; fi; \
	        COBAR_LIBS="$$libs" COBAR_SDC=$(CHECK_CONSTRAINTS)/cobar_mob_$$mode.sdc COBAR_MODE=$$mode \
	        COBAR_CORNER=$$corner COBAR_WORK=$(CHECK_WORK) \
	            $(CHECK_OPENROAD) scripts/check_clock_slew.tcl 2>&1 | tee $(CHECK_WORK)/clock_slew_$${mode}_$$corner.log; \
	        [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	    done; \
	done; \
	exit $$status

# The RTL and the netlist are both simulated, and both must pass.
check-reset-x:
	@mkdir -p $(CHECK_WORK)
	@status=0; \
	FLOW_HOME=$(FLOW_HOME) CHECK_WORK=$(CHECK_WORK)/reset_x scripts/reset_xcheck.sh \
	    2>&1 | tee $(CHECK_WORK)/reset_x_rtl.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	FLOW_HOME=$(FLOW_HOME) CHECK_WORK=$(CHECK_WORK)/reset_x scripts/reset_xcheck.sh $(CHECK_NETLIST) \
	    2>&1 | tee $(CHECK_WORK)/reset_x_netlist.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------
# Each check runs on a damaged copy of its input and must fail there, naming
# the planted fault. The target passes only if every check does.
#   clock tree   one flop's clock pin left open
#   macro slack  one replay register file ten times slower
#   SLVT         a third of the cells swapped to SLVT
#   clock slew   a clock-path transition limit of 1 ps
#   reset        the netlist's reset port cut off from the logic

CHECK_DAMAGED = build/checks/selftest/$(CHECK_VARIANT)
CHECK_AGAIN   = $(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) CHECK_VARIANT=$(CHECK_VARIANT) \
                    CHECK_STAGE=$(CHECK_STAGE) CHECK_SPEF=$(CHECK_SPEF) CHECK_CLOCKS=$(CHECK_CLOCKS)
CHECK_SLOW_MACRO = u_replay.u_rf_record1.u_macro

selftest-checks:
	@mkdir -p $(CHECK_DAMAGED)/constraints
	for mode in func bist shift; do \
	    { echo "source constraints/cobar_mob_$$mode.sdc"; \
	      echo "set_timing_derate -late 10.0 -cell_delay [get_cells $(CHECK_SLOW_MACRO)]"; \
	      echo "set_max_transition -clock_path 1 [all_clocks]"; } > $(CHECK_DAMAGED)/constraints/cobar_mob_$$mode.sdc; \
	done
	for fault in slvt clock; do \
	    FLOW_HOME=$(FLOW_HOME) COBAR_ODB=$(CHECK_ODB) COBAR_FAULT=$$fault COBAR_DAMAGED=$(CHECK_DAMAGED)/$$fault.odb \
	        $(CHECK_TIMEOUT) openroad -exit -no_splash tests/cases/check_faults.tcl \
	        > $(CHECK_DAMAGED)/$$fault.log 2>&1 || { tail -n 20 $(CHECK_DAMAGED)/$$fault.log; exit 1; }; \
	done
	test -f $(CHECK_NETLIST)
	sed "s/(rst_n)/(1'b1)/g" $(CHECK_NETLIST) > $(CHECK_DAMAGED)/netlist.v

	! $(CHECK_AGAIN) check-clock-tree CHECK_ODB=$(CHECK_DAMAGED)/clock.odb CHECK_SPEF= \
	    CHECK_WORK=$(CHECK_DAMAGED)/clock_tree > /dev/null 2>&1
	victim=$$(sed -n 's/^check_faults: clock pin of \(.*\) left open$$/\1/p' $(CHECK_DAMAGED)/clock.log); \
	grep -F "FAIL  sink $$victim/CLK is reached by no clock" $(CHECK_DAMAGED)/clock_tree/clock_tree.log

	! $(CHECK_AGAIN) check-macro-slack CHECK_CONSTRAINTS=$(CHECK_DAMAGED)/constraints \
	    CHECK_WORK=$(CHECK_DAMAGED)/macro_slack > /dev/null 2>&1
	for mode in $(CHECK_SLACK_MODES); do \
	    grep -m 1 "^FAIL  $(CHECK_SLOW_MACRO)/rdata_out" $(CHECK_DAMAGED)/macro_slack/macro_slack_$$mode.log || exit 1; \
	done

	! $(CHECK_AGAIN) check-slvt CHECK_ODB=$(CHECK_DAMAGED)/slvt.odb CHECK_WORK=$(CHECK_DAMAGED)/slvt > /dev/null 2>&1
	grep "FAIL  SLVT share .* is over the limit" $(CHECK_DAMAGED)/slvt/slvt.log

	! $(CHECK_AGAIN) check-clock-slew CHECK_CONSTRAINTS=$(CHECK_DAMAGED)/constraints \
	    CHECK_WORK=$(CHECK_DAMAGED)/clock_slew > /dev/null 2>&1
	for log in $(foreach mode,$(CHECK_SLEW_MODES),$(foreach corner,SS FF,$(CHECK_DAMAGED)/clock_slew/clock_slew_$(mode)_$(corner).log)); do \
	    grep -m 1 "^FAIL  .* is over 1.0 ps$$" $$log || exit 1; \
	done

	! FLOW_HOME=$(FLOW_HOME) CHECK_WORK=$(CHECK_DAMAGED)/reset_x scripts/reset_xcheck.sh $(CHECK_DAMAGED)/netlist.v \
	    > $(CHECK_DAMAGED)/reset_x.log 2>&1
	grep "^reset_xcheck_tb: cl0_req_ready .* unknown" $(CHECK_DAMAGED)/reset_x.log

	@echo "selftest-checks: every check failed on its damaged input"
