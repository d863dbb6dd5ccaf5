# Project checks that the sign-off command does not make

CHECKS_DIR := $(BUILD)/checks
ROUTE_DIR ?= $(BUILD)/route
PLACED_NETLIST := $(BUILD)/pnr/results/4_place.v
PLACED_DEF := $(BUILD)/pnr/results/4_place.def

# The routed design once it exists, else the clock tree or the placed one
# The equivalence rule's own default for LAYOUT_NETLIST is the placed netlist, so the checks take theirs here.
CHECK_NETLIST ?= $(firstword $(wildcard $(ROUTE_DIR)/7_eco.v $(ROUTE_DIR)/6_final.v) $(PLACED_NETLIST))
LAYOUT_DEF ?= $(firstword $(wildcard $(ROUTE_DIR)/7_eco.def $(ROUTE_DIR)/6_final.def $(ROUTE_DIR)/4_cts.def) $(PLACED_DEF))

.PHONY: checks scan-shift reset-xprop reset-sources

# The list of spares in use that a metal-only change writes (instance,cluster,kind,domain,stands_for)
# Empty means that every spare is free.
SPARES_USED ?=

# Registers of clk and axil_aclk take a reset that their own clock asserts and releases
reset-sources:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/reset_sources.py $(CHECK_NETLIST) --top $(TOP) --clocks clk axil_aclk --case scan_mode=0 \
	    $(if $(SPARES_USED),--used $(SPARES_USED)) --out $(CHECKS_DIR)/reset_sources.txt

checks: scan-shift reset-xprop reset-sources clock-report trunk-check supply-em ir-report gate-slack-final \
  select-paths

# Scan shift and flush through every chain
# The testbench reads the chain lengths from a fixed path under the build folder, which each run writes
# whatever its CHECKS_DIR.
SCAN_CHAINS ?= $(BUILD)/pnr/reports/scan_chains.txt
SCAN_SHIFT_DIR := $(CHECKS_DIR)/scan_shift
SCAN_LENGTHS := $(BUILD)/checks/scan_shift/chain_lengths.hex

scan-shift:
	rm -rf $(SCAN_SHIFT_DIR)
	mkdir -p $(SCAN_SHIFT_DIR)
	@echo "scan shift on $(CHECK_NETLIST)"
	$(PYTHON) scripts/scan_shift/chain_lengths.py $(SCAN_CHAINS) $(SCAN_SHIFT_DIR)/chain_lengths.hex
	mkdir -p $(dir $(SCAN_LENGTHS))
	cmp -s $(SCAN_SHIFT_DIR)/chain_lengths.hex $(SCAN_LENGTHS) || cp $(SCAN_SHIFT_DIR)/chain_lengths.hex $(SCAN_LENGTHS)
	printf '%s\n' $(KIT_MODELS) $(CHECK_NETLIST) scripts/scan_shift/scan_shift_tb.sv > $(SCAN_SHIFT_DIR)/files.f
	$(MAKE) --no-print-directory sim SIM_FILES=$(SCAN_SHIFT_DIR)/files.f SIM_TOP=scan_shift_tb \
	    2>&1 | tee $(SCAN_SHIFT_DIR)/scan_shift.log
	grep -q '^SCAN SHIFT PASS' $(SCAN_SHIFT_DIR)/scan_shift.log

# Control outputs after reset, on the RTL and on each netlist
RESET_XPROP_DIR := $(CHECKS_DIR)/reset_xprop
RESET_XPROP_NETLISTS ?= $(SYNTH_NETLIST) $(CHECK_NETLIST)

reset-xprop:
	rm -rf $(RESET_XPROP_DIR)
	mkdir -p $(RESET_XPROP_DIR)
	printf '%s\n' $(KIT_MODELS) $(RTL_FILES) scripts/reset_xprop/reset_xprop_tb.sv > $(RESET_XPROP_DIR)/rtl.f
	$(MAKE) --no-print-directory sim SIM_FILES=$(RESET_XPROP_DIR)/rtl.f SIM_TOP=reset_xprop_tb \
	    2>&1 | tee $(RESET_XPROP_DIR)/rtl.log
	grep -q '^RESET XPROP PASS' $(RESET_XPROP_DIR)/rtl.log
	for netlist in $(RESET_XPROP_NETLISTS); do \
	  name=$$(basename $$netlist .v); \
	  printf '%s\n' $(KIT_MODELS) $$netlist scripts/reset_xprop/reset_xprop_tb.sv > $(RESET_XPROP_DIR)/$$name.f; \
	  $(MAKE) --no-print-directory sim SIM_FILES=$(RESET_XPROP_DIR)/$$name.f SIM_TOP=reset_xprop_tb \
	      2>&1 | tee $(RESET_XPROP_DIR)/$$name.log || exit 1; \
	  grep -q '^RESET XPROP PASS' $(RESET_XPROP_DIR)/$$name.log || exit 1; \
	done

# Layout views for the timing and grid checks
CHECK_LEFS ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
              $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
CHECK_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
# The extracted parasitics written beside the DEF, if any
LAYOUT_SPEF ?= $(wildcard $(basename $(LAYOUT_DEF)).spef)
CHECK_PNR_FLAGS ?= -exit -no_splash -threads 4
CHECK_ENV = LEF_FILES="$(CHECK_LEFS)" LIB_FILES="$(CHECK_LIBS)" DEF_FILE=$(LAYOUT_DEF) SDC_FILE=constraints/func.sdc \
            SPEF_FILE="$(LAYOUT_SPEF)" RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

.PHONY: clock-report trunk-check

# Clock insertion delay and skew
clock-report:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_ENV) REPORT_FILE=$(CHECKS_DIR)/clock_report.txt SPARES_USED=$(SPARES_USED) \
	    $(PNR) $(CHECK_PNR_FLAGS) -log $(CHECKS_DIR)/clock_report.log scripts/clock_report.tcl

# Clock trunks at double width and spacing
trunk-check:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_ENV) REPORT_FILE=$(CHECKS_DIR)/trunk_check.txt \
	    $(PNR) $(CHECK_PNR_FLAGS) -log $(CHECKS_DIR)/trunk_check.log scripts/trunk_check.tcl

# Leakage of the spare cells by kind, at the sign-off power corner
SPARE_POWER_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: spare-leakage

spare-leakage:
	mkdir -p $(CHECKS_DIR)
	LEF_FILES="$(CHECK_LEFS)" LIB_FILES="$(SPARE_POWER_LIBS)" DEF_FILE=$(LAYOUT_DEF) SDC_FILE=constraints/func.sdc \
	    REPORT_FILE=$(CHECKS_DIR)/spare_leakage.txt SPARES_USED=$(SPARES_USED) \
	    $(PNR) $(CHECK_PNR_FLAGS) -log $(CHECKS_DIR)/spare_leakage.log scripts/spare_leakage.tcl

# Supply EM and static IR drop at 1.25 x peak, from a sign-off run's grid analysis
SIGNOFF_RUN ?= $(BUILD)/signoff/woolly_srs
EM_TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

.PHONY: supply-em ir-report

# Capture cells stand up to 13 um apart along a rail, and on the release run of 8614d3e 9 of 16 rail feeds
# had no cell terminal within 1 um, so the feed voltages are read over 8 um. The largest voltage difference
# in that reach is taken, which only adds to the bound.
EM_FEED_REACH ?= 8

# Where power and ir ran apart (each with --only and its own folder), SIGNOFF_POWER_RUN names the power run.
SIGNOFF_POWER_RUN ?= $(SIGNOFF_RUN)

# Release 1.2's target: at 1.25 x the peak window's current, the thinnest item of every kind (macro straps,
# core straps, rails, vias and the rest) keeps at least 10% of the derated limit.
EM_MIN_MARGIN ?= 10

supply-em:
	$(PYTHON) scripts/supply_em.py $(SIGNOFF_RUN) --power-run $(SIGNOFF_POWER_RUN) --tech-lef $(EM_TECH_LEF) \
	    --feed-reach $(EM_FEED_REACH) --min-margin $(EM_MIN_MARGIN) --out $(CHECKS_DIR)/supply_em

ir-report:
	$(PYTHON) scripts/ir_report.py $(SIGNOFF_RUN) --out $(CHECKS_DIR)/ir_report.txt

# The final database of the gate slack and mbist comparisons
FINAL_ODB_CHECK ?= $(ROUTE_DIR)/7_eco.odb

# Router DRC violations and negative slack of the routed design that the open sign-off items don't list
.PHONY: route-gate

ROUTE_GATE_STAGE ?= 7_eco

route-gate:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/route_gate.py --drc $(ROUTE_DIR)/reports/$(ROUTE_GATE_STAGE)_drc.rpt \
	    --slack $(ROUTE_DIR)/reports/$(ROUTE_GATE_STAGE)_slack.txt --pending signoff/pending | tee $(CHECKS_DIR)/route_gate.txt

# Enable slack of every clock gate on the final database, with its extracted wires, in every mode and corner
# It fails if an enable misses. make gate-slack reads the placed design and the tree.
.PHONY: gate-slack-final

gate-slack-final:
	mkdir -p $(CHECKS_DIR)
	GATE_ODB=$(FINAL_ODB_CHECK) GATE_TREE=1 GATE_SPEF=$(basename $(FINAL_ODB_CHECK)).spef GATE_REQUIRE_MET=1 \
	    GATE_OUT=$(CHECKS_DIR)/gate_slack_final.txt \
	    $(PNR) $(CHECK_PNR_FLAGS) -log $(CHECKS_DIR)/gate_slack_final.log flow/gate_slack.tcl

# Trial metal-only change that clocks and resets every cluster's spare flops through its spare buffers
.PHONY: spare-trial

spare-trial:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_ENV) REPORT_FILE=$(CHECKS_DIR)/spare_trial.txt \
	    $(PNR) $(CHECK_PNR_FLAGS) -log $(CHECKS_DIR)/spare_trial.log scripts/spare_trial.tcl

# mbist slack at the BIST inputs of the 24 macros, the final database timed as the last ECO round times it
# against a sign-off run's timing of the same layout, at the slow and fast corners
# The sign-off folder needs the slack check (signoff run signoff/woolly_srs.toml --only slack --out FOLDER).
.PHONY: mbist-compare

MBIST_COMPARE_ODB ?= $(FINAL_ODB_CHECK)
MBIST_COMPARE_SIGNOFF ?= $(SIGNOFF_RUN)
MBIST_COMPARE_DIR ?= $(CHECKS_DIR)/mbist_compare
MBIST_COMPARE_LIMIT ?= 0.01

mbist-compare:
	rm -rf $(MBIST_COMPARE_DIR)
	mkdir -p $(MBIST_COMPARE_DIR)
	ROUTE_DIR=$(MBIST_COMPARE_DIR)/route MBIST_ODB=$(MBIST_COMPARE_ODB) MBIST_OUT=$(MBIST_COMPARE_DIR)/eco_mbist.tsv \
	  MBIST_DEF=$(MBIST_COMPARE_DIR)/layout.def $(STAGE_TIME) $(MBIST_COMPARE_DIR)/eco_mbist.time \
	  $(PNR) $(CHECK_PNR_FLAGS) -log $(MBIST_COMPARE_DIR)/eco_mbist.log scripts/mbist_compare.tcl
	status=0; $(PYTHON) scripts/mbist_compare.py --eco $(MBIST_COMPARE_DIR)/eco_mbist.tsv \
	  --signoff $(MBIST_COMPARE_SIGNOFF) --def $(MBIST_COMPARE_DIR)/layout.def --limit $(MBIST_COMPARE_LIMIT) \
	  --out $(MBIST_COMPARE_DIR)/mbist_compare.txt || status=$$?; \
	rm -f $(MBIST_COMPARE_DIR)/layout.def $(MBIST_COMPARE_DIR)/*.spef; exit $$status

# Paths from the MBIST select flop in the functional mode, setup at the slow corner and hold at the fast one,
# on a sign-off run's layout and parasitics. It fails if none is timed or one misses.
.PHONY: select-paths

# The sign-off run's database is read by OpenROAD itself, since the router reads a newer database schema only.
SELECT_PATHS_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
STA_TOOL ?= openroad

select-paths:
	mkdir -p $(CHECKS_DIR)
	status=0; for corner in $(SELECT_PATHS_CORNERS); do \
	  CORNER=$$corner MODE=func SIGNOFF_RUN=$(SIGNOFF_RUN) \
	    $(STA_TOOL) -threads 4 -exit -no_splash -log $(CHECKS_DIR)/select_paths_$$corner.log scripts/select_paths.tcl \
	    || status=1; \
	done; \
	grep -h -E '^(func|  |SELECT PATHS)' $(addprefix $(CHECKS_DIR)/select_paths_,$(addsuffix .log,$(SELECT_PATHS_CORNERS))) \
	  | tee $(CHECKS_DIR)/select_paths.txt; exit $$status
