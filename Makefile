# ===========================================================================
# Makefile : Cobar-MOB build, test and sign-off entry points
# ===========================================================================

SHELL        := /bin/bash
THREADS      ?= 4
RTL          := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all test lint bench model signoff-quick clean help

all: test

help:
	@echo "make test           lint and every testbench run (the project's test command)"
	@echo "make model          Murphi models of the ordering protocol (outside CI)"
	@echo "make synth|floorplan|place   flow stages under build/flow"
	@echo "make signoff-quick  signoff run --only lock,design,bench"

# ---------------------------------------------------------------------------
# Verification
# ---------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -Wno-MULTITOP --top-module cobar_mob $(RTL) tb/models/*.sv

bench:
	tclsh scripts/run_bench.tcl -threads $(THREADS)

test: lint bench

model:
	$(MAKE) -C model

signoff-quick:
	signoff run signoff/cobar_mob.toml --only lock,design,bench

# ---------------------------------------------------------------------------
# Flow
# ---------------------------------------------------------------------------
-include flow/flow.mk

clean:
	rm -rf build/bench build/flow build/signoff
