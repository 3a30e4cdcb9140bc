# =============================================================================
# views.mk : hand-off views of a routed variant
# =============================================================================

VIEWS_VARIANT ?= signoff
VIEWS_THREADS ?= 4
VIEWS_RESULTS  = build/flow/results/asap7/cobar_mob/$(VIEWS_VARIANT)
VIEWS_DIR      = build/views/$(VIEWS_VARIANT)
VIEWS_LOGS     = $(VIEWS_DIR)/logs
VIEWS_ODB      = $(VIEWS_RESULTS)/6_final.odb
VIEWS_TIMEOUT := timeout 3600
VIEWS_OPENROAD = $(VIEWS_TIMEOUT) openroad -exit -no_splash -threads $(VIEWS_THREADS)
VIEWS_STA      = $(VIEWS_TIMEOUT) sta -no_splash -exit

# The LEF, the models and the pin list are committed under views/.
VIEWS_KEPT     = cobar_mob.lef cobar_mob_func_ss.lib cobar_mob_func_ff.lib cobar_mob_bist_ss.lib \
                 cobar_mob_pins.csv
VIEWS_MODES    = func bist shift

VIEWS_FILES    = $(addprefix $(VIEWS_DIR)/,cobar_mob.gds cobar_mob.v cobar_mob_pg.v \
                     cobar_mob_ss.spef cobar_mob_ff.spef $(foreach mode,$(VIEWS_MODES),cobar_mob_$(mode).sdc) \
                     $(VIEWS_KEPT))

# A value of the stock flow, such as TECH_LEF
views_print = $$($(ORFS) print-$(1) | sed -n 's/^$(1): //p')

# Runs a step into its own log, adds its wall time and peak memory to
# times.txt, and shows the end of the log if it fails.
views_step = /usr/bin/time -a -o $(VIEWS_LOGS)/times.txt -f "$(1) %e s %M KB" $(2) \
                 > $(VIEWS_LOGS)/$(1).log 2>&1 || { tail -n 20 $(VIEWS_LOGS)/$(1).log; exit 1; }

.PHONY: views views-read views-keep views-bad

views: views-read
	@echo "views: every view of $(VIEWS_VARIANT) is in $(VIEWS_DIR) and was read back"

$(VIEWS_LOGS):
	mkdir -p $@

# -----------------------------------------------------------------------------
# Layout and netlists
# -----------------------------------------------------------------------------

$(VIEWS_DIR)/cobar_mob.gds: $(VIEWS_RESULTS)/6_final.gds | $(VIEWS_LOGS)
	cp $< $@

$(VIEWS_DIR)/cobar_mob.v $(VIEWS_DIR)/cobar_mob_pg.v &: $(VIEWS_ODB) flow/views_netlist.tcl | $(VIEWS_LOGS)
	COBAR_ODB=$(VIEWS_ODB) COBAR_NETLIST=$(VIEWS_DIR)/cobar_mob.v COBAR_PG_NETLIST=$(VIEWS_DIR)/cobar_mob_pg.v \
	    $(call views_step,netlist,$(VIEWS_OPENROAD) flow/views_netlist.tcl)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The kit has one set of extraction rules, so SS and FF get the same RC.

$(VIEWS_DIR)/cobar_mob_%.spef: $(VIEWS_ODB) flow/views_extract.tcl | $(VIEWS_LOGS)
	COBAR_ODB=$(VIEWS_ODB) COBAR_RULES=$(call views_print,RCX_RULES) COBAR_CORNER=$* COBAR_SPEF=$@ \
	    $(call views_step,extract_$*,$(VIEWS_OPENROAD) flow/views_extract.tcl)

# -----------------------------------------------------------------------------
# Abstract and pin list
# -----------------------------------------------------------------------------

$(VIEWS_DIR)/cobar_mob.lef: $(VIEWS_ODB) flow/views_lef.tcl | $(VIEWS_LOGS)
	COBAR_ODB=$(VIEWS_ODB) COBAR_LEF=$@ $(call views_step,lef,$(VIEWS_OPENROAD) flow/views_lef.tcl)

$(VIEWS_DIR)/cobar_mob_pins.csv: $(VIEWS_ODB) flow/pin_order.tcl | $(VIEWS_LOGS)
	COBAR_ODB=$(VIEWS_ODB) COBAR_PINS=$@ $(call views_step,pins,$(VIEWS_OPENROAD) flow/pin_order.tcl)

# -----------------------------------------------------------------------------
# Timing models and constraints
# -----------------------------------------------------------------------------
# Each model is written in a session of its own with one corner loaded.

VIEWS_SDC_INPUTS = constraints/cobar_mob.sdc constraints/cobar_mob_%.sdc

$(VIEWS_DIR)/cobar_mob_func_ss.lib $(VIEWS_DIR)/cobar_mob_bist_ss.lib: \
$(VIEWS_DIR)/cobar_mob_%_ss.lib: $(VIEWS_DIR)/cobar_mob_ss.spef $(VIEWS_SDC_INPUTS) constraints/cobar_mob_views.sdc \
        flow/views_timing.tcl | $(VIEWS_LOGS)
	COBAR_ODB=$(VIEWS_ODB) COBAR_LIBS="$(call check_libs,SS)" COBAR_SPEF=$< COBAR_MODE=$* COBAR_CORNER=SS \
	COBAR_LIB=$@ $(call views_step,model_$*_ss,$(VIEWS_OPENROAD) flow/views_timing.tcl)

$(VIEWS_DIR)/cobar_mob_func_ff.lib: \
$(VIEWS_DIR)/cobar_mob_%_ff.lib: $(VIEWS_DIR)/cobar_mob_ff.spef $(VIEWS_SDC_INPUTS) constraints/cobar_mob_views.sdc \
        flow/views_timing.tcl | $(VIEWS_LOGS)
	COBAR_ODB=$(VIEWS_ODB) COBAR_LIBS="$(call check_libs,FF)" COBAR_SPEF=$< COBAR_MODE=$* COBAR_CORNER=FF \
	COBAR_LIB=$@ $(call views_step,model_$*_ff,$(VIEWS_OPENROAD) flow/views_timing.tcl)

$(VIEWS_DIR)/cobar_mob_%.sdc: $(VIEWS_DIR)/cobar_mob_ss.spef $(VIEWS_DIR)/cobar_mob_ff.spef $(VIEWS_SDC_INPUTS) \
        flow/views_sdc.tcl | $(VIEWS_LOGS)
	COBAR_ODB=$(VIEWS_ODB) COBAR_LIBS_SS="$(call check_libs,SS)" COBAR_LIBS_FF="$(call check_libs,FF)" \
	COBAR_SPEF_SS=$(VIEWS_DIR)/cobar_mob_ss.spef COBAR_SPEF_FF=$(VIEWS_DIR)/cobar_mob_ff.spef \
	COBAR_MODE=$* COBAR_SDC=$@ $(call views_step,sdc_$*,$(VIEWS_OPENROAD) flow/views_sdc.tcl)

# -----------------------------------------------------------------------------
# Read-back
# -----------------------------------------------------------------------------
# Each view is read by the tool that integration uses for it. VIEWS_READ names
# the folder of the views, so that views-bad can point it at damaged copies.

VIEWS_READ ?= $(VIEWS_DIR)

views-read: $(VIEWS_FILES)
	@mkdir -p $(VIEWS_LOGS)
	COBAR_TECH_LEF=$(call views_print,TECH_LEF) COBAR_LEF=$(VIEWS_READ)/cobar_mob.lef \
	COBAR_PINS=$(VIEWS_DIR)/cobar_mob_pins.csv \
	    $(call views_step,read_lef,$(VIEWS_OPENROAD) flow/views_read_lef.tcl)
	lefs="$(call views_print,TECH_LEF) $(call views_print,SC_LEF) $(call views_print,ADDITIONAL_LEFS)"; \
	for netlist in cobar_mob cobar_mob_pg; do \
	    COBAR_LEFS="$$lefs" COBAR_NETLIST=$(VIEWS_READ)/$$netlist.v COBAR_PINS=$(VIEWS_DIR)/cobar_mob_pins.csv \
	    COBAR_SUPPLIES=$$([ $$netlist = cobar_mob_pg ] && echo 1 || echo 0) \
	        $(call views_step,read_$$netlist,$(VIEWS_OPENROAD) flow/views_read_netlist.tcl); \
	done
	for model in func_ss func_ff bist_ss; do \
	    COBAR_MODEL=$(VIEWS_READ)/cobar_mob_$$model.lib COBAR_PINS=$(VIEWS_DIR)/cobar_mob_pins.csv \
	        $(call views_step,read_model_$$model,$(VIEWS_STA) flow/views_read_timing.tcl); \
	    ! grep -H "^Warning" $(VIEWS_LOGS)/read_model_$$model.log || exit 1; \
	done
	for mode in $(VIEWS_MODES); do \
	    COBAR_SDC=$(VIEWS_READ)/cobar_mob_$$mode.sdc COBAR_LIBS="$(call check_libs,SS)" \
	    COBAR_NETLIST=$(VIEWS_READ)/cobar_mob.v COBAR_PINS=$(VIEWS_DIR)/cobar_mob_pins.csv \
	        $(call views_step,read_sdc_$$mode,$(VIEWS_STA) flow/views_read_timing.tcl); \
	    ! grep -H "^Warning" $(VIEWS_LOGS)/read_sdc_$$mode.log || exit 1; \
	done
	$(call views_step,read_gds,$(VIEWS_TIMEOUT) klayout -zz -r flow/views_read_gds.py \
	    -rd gds=$(VIEWS_READ)/cobar_mob.gds -rd lef=$(VIEWS_READ)/cobar_mob.lef)
	@grep -h "READ-BACK PASS" $(VIEWS_LOGS)/read_*.log | sort | uniq -c

# -----------------------------------------------------------------------------
# Committed copies
# -----------------------------------------------------------------------------

views-keep: views
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_KEPT)) views/

# -----------------------------------------------------------------------------
# Read-back of damaged views
# -----------------------------------------------------------------------------
# The read-back must fail on each damaged copy, and say why in the log of the
# view's own step. The other views of each case are the good ones.
#   truncated  the LEF cut off halfway
#   abstract   pin axi_clk of the LEF moved to M3, and an obstruction on M8
#   liberty    the FF model with the brace of pin clk removed
#   model      pin irq of the FF model renamed
#   netlist    port irq of the netlist renamed
#   sdc        clock axi_clk left out of the func constraints
#   gds        the label of irq removed from the GDS

VIEWS_BAD       = $(VIEWS_DIR)/bad
VIEWS_BAD_CASES = truncated abstract liberty model netlist sdc gds

views-bad: $(VIEWS_FILES)
	rm -rf $(VIEWS_BAD)
	for case in $(VIEWS_BAD_CASES); do \
	    mkdir -p $(VIEWS_BAD)/$$case/logs; \
	    for file in $(notdir $(VIEWS_FILES)); do ln -s ../../$$file $(VIEWS_BAD)/$$case/$$file; done; \
	done

	rm $(VIEWS_BAD)/truncated/cobar_mob.lef
	head -c $$(( $$(stat -c %s $(VIEWS_DIR)/cobar_mob.lef) / 2 )) $(VIEWS_DIR)/cobar_mob.lef \
	    > $(VIEWS_BAD)/truncated/cobar_mob.lef
	rm $(VIEWS_BAD)/abstract/cobar_mob.lef
	sed -e '0,/^      LAYER M7 ;/s//      LAYER M3 ;/' -e '/^  OBS/a\    LAYER M8 ;\n     RECT  0 0 10 10 ;' \
	    $(VIEWS_DIR)/cobar_mob.lef > $(VIEWS_BAD)/abstract/cobar_mob.lef
	rm $(VIEWS_BAD)/liberty/cobar_mob_func_ff.lib
	sed '0,/pin("clk") {/s//pin("clk")/' $(VIEWS_DIR)/cobar_mob_func_ff.lib > $(VIEWS_BAD)/liberty/cobar_mob_func_ff.lib
	rm $(VIEWS_BAD)/model/cobar_mob_func_ff.lib
	sed 's/pin("irq")/pin("irq_x")/' $(VIEWS_DIR)/cobar_mob_func_ff.lib > $(VIEWS_BAD)/model/cobar_mob_func_ff.lib
	rm $(VIEWS_BAD)/netlist/cobar_mob.v
	sed 's/\birq\b/irq_x/g' $(VIEWS_DIR)/cobar_mob.v > $(VIEWS_BAD)/netlist/cobar_mob.v
	rm $(VIEWS_BAD)/sdc/cobar_mob_func.sdc
	sed '/^create_clock -name axi_clk /d' $(VIEWS_DIR)/cobar_mob_func.sdc > $(VIEWS_BAD)/sdc/cobar_mob_func.sdc
	rm $(VIEWS_BAD)/gds/cobar_mob.gds
	$(VIEWS_TIMEOUT) klayout -zz -r tests/cases/views_damage_gds.py \
	    -rd gds=$(VIEWS_DIR)/cobar_mob.gds -rd damaged=$(VIEWS_BAD)/gds/cobar_mob.gds

	for case in $(VIEWS_BAD_CASES); do \
	    ! $(MAKE) --no-print-directory views-read VIEWS_VARIANT=$(VIEWS_VARIANT) VIEWS_READ=$(VIEWS_BAD)/$$case \
	        VIEWS_LOGS=$(VIEWS_BAD)/$$case/logs > $(VIEWS_BAD)/$$case.log 2>&1 || exit 1; \
	done
	grep -H "ODB-0292" $(VIEWS_BAD)/truncated/logs/read_lef.log
	grep -H "FAIL  obstruction on M8" $(VIEWS_BAD)/abstract/logs/read_lef.log
	grep -H "FAIL  axi_clk is at M3 " $(VIEWS_BAD)/abstract/logs/read_lef.log
	grep -H "syntax error" $(VIEWS_BAD)/liberty/logs/read_model_func_ff.log
	grep -H "FAIL  irq_x is not in the pin list" $(VIEWS_BAD)/model/logs/read_model_func_ff.log
	grep -H "FAIL  port irq_x is not in the pin list" $(VIEWS_BAD)/netlist/logs/read_cobar_mob.log
	grep -H "FAIL  no clock axi_clk" $(VIEWS_BAD)/sdc/logs/read_sdc_func.log
	grep -H "FAIL  pin irq of the LEF has no label" $(VIEWS_BAD)/gds/logs/read_gds.log
	@echo "views-bad: the read-back failed on each damaged view"
