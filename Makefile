# Woolly-SRS build targets

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOP := woolly_srs
PYTHON ?= /usr/bin/python3
BUILD := build

# RTL sources in the order that design.json gives
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/srs_pkg.sv) $(filter-out rtl/srs_pkg.sv,$(wildcard rtl/*.sv))
endif

.DEFAULT_GOAL := synth

# Content, not dates
# A stage is redone when the content of one of its inputs changes. Each input stands in a rule through a
# checksum file under $(BUILD)/hash, which is rewritten only when the checksum differs, so a new date alone
# (a checkout, a copy, a stage that wrote the same result again) starts nothing.
HASH_DIR := $(BUILD)/hash
hashed = $(patsubst %,$(HASH_DIR)/%.sha256,$(1))

$(HASH_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:
.PHONY: FORCE

include tools/tools.mk
-include tools/pnr.mk
-include flow/flow.mk
-include flow/route.mk
-include scripts/checks.mk
-include flow/views.mk

# Lint
# Kit models are read for their ports alone, so their own warnings are switched off in a generated
# configuration file. Unused wires in the two-port model need a match of their own, because the plain file
# rule did not reach them in Verilator 5.046.
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
LINT_DIR := $(BUILD)/lint

lint:
	mkdir -p $(LINT_DIR)
	printf '`verilator_config\nlint_off -file "%s/*"\nlint_off -rule UNUSEDSIGNAL -file "%s/*" -match "*"\n' \
	    "$(PDK_ROOT)" "$(PDK_ROOT)" > $(LINT_DIR)/kit.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module $(TOP) \
	    $(LINT_DIR)/kit.vlt $(RTL_FILES) $(KIT_MODELS)

# Sign-off
SIGNOFF_CONFIG := signoff/woolly_srs.toml

signoff-validate:
	signoff validate $(SIGNOFF_CONFIG)

signoff-early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff_early_synth

.PHONY: lint signoff-validate signoff-early-synth

# Model and test vectors
cases:
	$(PYTHON) tests/cases/generate.py

model-test:
	$(PYTHON) -m unittest discover -s tests/model

# The project's own scripts on good and bad inputs
script-test:
	$(PYTHON) -m unittest discover -s tests/scripts

# Unit testbenches, each one run even if another fails
UNIT_BUILD = $(abspath $(BUILD))/units

unit-tests:
	status=0; \
	$(MAKE) -C tb/units/control BUILD=$(UNIT_BUILD)/control all || status=1; \
	for unit in sequencer estimator accumulator; do \
	  BUILD=$(UNIT_BUILD)/$$unit sh tb/units/$$unit/run.sh || status=1; \
	done; \
	exit $$status

.PHONY: unit-tests

# Surviving mutants of the sign-off's mutation draw that a unit testbench shows: each is applied to a copy of
# the tree and its unit command must fail there (tests/mutants/kill.py).
MUTANT_KILLS ?= 3 90 95
MUTANT_KILL_DIR = $(abspath $(BUILD))/mutant_kills

mutant-kills:
	status=0; for name in $(MUTANT_KILLS); do \
	  $(PYTHON) tests/mutants/kill.py tests/mutants/survivors.json $$name $(MUTANT_KILL_DIR)/$$name || status=1; \
	done; exit $$status

.PHONY: mutant-kills

# Continuous integration: the model and script tests, then two parts side by side. One is the sign-off
# command's function checks (lock, design, bench, coverage, mutants) on CI_FUNCTION_CORES cores, the unit
# testbenches, the surviving mutants that they show, and the proofs of the others. The other is synthesis,
# the layout at full size through detailed routing and the ECO stage on the router's eight threads, the early
# sign-off on the placed design, the floorplan and scan check that the place stage runs, router DRC and slack
# against the open items, equivalence of the routed netlist with the RTL, and the same proof failing on two
# broken copies of it.
SIGNOFF_FUNCTION_OUT := $(BUILD)/signoff_function
SIGNOFF_EARLY_OUT := $(BUILD)/signoff_early
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
CI_FUNCTION_CORES ?= 6

ci:
	$(MAKE) model-test script-test
	$(MAKE) -j2 --output-sync=line ci-function ci-layout

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_CORES) \
	    --out $(SIGNOFF_FUNCTION_OUT)
	$(MAKE) unit-tests
	$(MAKE) mutant-kills
	$(MAKE) mutant-proofs

ci-layout:
	$(MAKE) synth
	$(MAKE) place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/pnr/results/4_place.def -j 2 --out $(SIGNOFF_EARLY_OUT)
	$(MAKE) groute
	$(MAKE) eco
	$(MAKE) route-gate
	$(MAKE) equiv-layout LAYOUT_NETLIST=$(BUILD)/route/7_eco.v
	$(MAKE) equiv-layout-faults LAYOUT_NETLIST=$(BUILD)/route/7_eco.v

.PHONY: ci-function ci-layout

# Everything from a clean checkout to GDS and the ECO stage, then the whole sign-off, our own checks and the
# hand-off views. The own checks run after the sign-off command, since the supply EM and IR scripts read its
# results, and they run whatever its verdict, each one even if another fails. The views follow in the same way.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) synth
	$(MAKE) eco
	status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) views || status=1; exit $$status

.PHONY: cases model-test script-test ci signoff
