# ===========================================================================
# Makefile : Cobar-MOB build, test and sign-off entry points
# ===========================================================================

SHELL        := /bin/bash
THREADS      ?= 4
RTL          := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
KIT_CELLS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: all test lint bench probe rate-depths mode-pins-bad formal-replay formal-replay-bad formal-flush formal-flush-bad docs model signoff-quick clean help

all: test

help:
	@echo "make test           lint and every testbench run (the project's test command)"
	@echo "make probe          ordering-finding cases F1 to F7, one run each (outside CI)"
	@echo "make mode-pins-bad  the mode-pin assertion fails on a pin changed outside reset"
	@echo "make formal-replay  proof that a record-address mutant of mob_replay changes no output"
	@echo "make formal-replay-bad  the same proof fails on an observable change"
	@echo "make formal-flush   proof that a flush-search mutant of mob_cq changes no output"
	@echo "make formal-flush-bad   the same proof fails on an observable change and without an assumption"
	@echo "make model          Murphi models of the ordering protocol (outside CI)"
	@echo "make synth|floorplan|place   flow stages under build/flow"
	@echo "make signoff-quick  signoff run --only lock,design,bench"

# ---------------------------------------------------------------------------
# Verification
# ---------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -Wno-MULTITOP -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module cobar_mob scripts/lint.vlt $(RTL) tb/models/*.sv $(KIT_CELLS)

bench:
	tclsh scripts/run_bench.tcl -threads $(THREADS) -extra $(KIT_CELLS)

# Directed cases of the ordering findings (design review, section 4), kept
# out of design.json and make test
PROBE_CASES  := F1 F2 F3 F4 F5 F6 F7

probe:
	tclsh scripts/run_bench.tcl -threads $(THREADS) -extra $(KIT_CELLS) \
	    $(foreach case,$(PROBE_CASES),-run "+test=probe_models +case=$(case)")

# The workload run at other bank depths, for the rate table of the design
# specification (section 11.5); kept out of design.json and make test
RATE_DEPTHS ?= 20 21 22 23 24 28 32

rate-depths:
	@for depth in $(RATE_DEPTHS); do \
	    echo "BANK_DEPTH $$depth"; \
	    tclsh scripts/run_bench.tcl -threads $(THREADS) -extra $(KIT_CELLS) -depth $$depth -run "+test=workload +rate_only" \
	        | grep "FIGURE ops_per_cycle\|^PASS\|^FAIL"; \
	done; true

# The mode-pin assertion must fire when mbist_mode or scan_enable changes
# while rst_n is high. The case is kept out of design.json.
mode-pins-bad:
	@mkdir -p build/bench
	@for pin in mbist_mode scan_enable; do \
	    ! tclsh scripts/run_bench.tcl -threads $(THREADS) -extra $(KIT_CELLS) -run "+test=mode_pins +pin=$$pin" \
	        > build/bench/mode_pins_$$pin.log 2>&1 || { echo "mode-pins-bad: $$pin change was not caught"; exit 1; }; \
	    grep -q "mode pin changed while rst_n was high" build/bench/mode_pins_$$pin.log \
	        || { echo "mode-pins-bad: $$pin run failed without the assertion"; exit 1; }; \
	done
	@echo "mode-pins-bad: the assertion caught both pins"

# The sign-off mutant that clears bit 3 of record_bundle in cycles without a
# pick only moves the record macro's write address while it does not write.
# The proof shows that the replay unit's outputs and the macro's pins in
# write cycles stay the same, with the macros cut out. The draw puts it on
# record macro 1.
formal-replay:
	tests/formal/replay_record_equiv.sh hold 1

formal-replay-bad:
	@mkdir -p build/formal
	@! tests/formal/replay_record_equiv.sh load 1 > build/formal/replay_record_load.log 2>&1 \
	    || { echo "formal-replay-bad: the observable change was proved equal"; exit 1; }
	@grep -q "Assert failed in replay_record_equiv" build/formal/replay_record_load.log \
	    || { echo "formal-replay-bad: the proof failed without a counterexample"; exit 1; }
	@echo "formal-replay-bad: the proof failed on the changed write address"

# The sign-off mutant that makes the flush search from the head ignore slots
# 0 and 1 is proved to change no output of mob_cq under the legal inputs of
# its environment. The node variant ignores slots 0 to 3, which a legal flush
# reaches, and the release variant drops the rule that only committed stores
# are released. Both must fail with a trace from reset.
formal-flush:
	tests/formal/cq_flush_equiv.sh drawn

formal-flush-bad:
	@mkdir -p build/formal
	@for variant in node release; do \
	    ! tests/formal/cq_flush_equiv.sh $$variant > build/formal/cq_flush_$$variant.log 2>&1 \
	        || { echo "formal-flush-bad: variant $$variant was proved equal"; exit 1; }; \
	    grep -q "^trace: FAIL" build/formal/cq_flush_$$variant.log \
	        || { echo "formal-flush-bad: variant $$variant failed without a trace"; exit 1; }; \
	done
	@grep -q "^search: FAIL" build/formal/cq_flush_node.log \
	    || { echo "formal-flush-bad: the search check passed the node variant"; exit 1; }
	@grep -q "^step: FAIL" build/formal/cq_flush_release.log \
	    || { echo "formal-flush-bad: the invariants held without the release rule"; exit 1; }
	@echo "formal-flush-bad: both variants failed, each with a trace from reset"

test: lint bench

docs:
	@for file in doc/*.rst README.md; do \
	    case $$file in *.rst) python3 -m docutils --strict --halt=2 $$file > /dev/null || exit 1 ;; esac ; \
	done
	@echo "docs: every page renders"

model:
	$(MAKE) -C model

signoff-quick:
	signoff run signoff/cobar_mob.toml --only lock,design,bench

# ---------------------------------------------------------------------------
# Flow
# ---------------------------------------------------------------------------
-include flow/flow.mk
-include scripts/checks.mk

clean:
	rm -rf build/bench build/flow build/signoff
