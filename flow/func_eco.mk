# Release 1.1: the clamp flags as a functional ECO on the routed 1.0 design
# The RTL, bench and model changes stand as patches in eco/clamp_flags and are applied to a copy in the
# build folder. The copy is synthesized with the 1.0 script and settings, and the ECO stage patches the
# 1.0 database (7_eco.odb) with the cells that the new netlist needs, without a new placement.

CLAMP_DIR := $(BUILD)/clamp_flags
CLAMP_SRC := $(CLAMP_DIR)/src
CLAMP_PATCHES := $(sort $(wildcard eco/clamp_flags/*.patch))
CLAMP_DESIGN := $(CLAMP_SRC)/design.json
CLAMP_SYNTH_DIR := $(CLAMP_DIR)/synth
CLAMP_NETLIST := $(CLAMP_SYNTH_DIR)/$(TOP).v
CLAMP_ROUTE := $(CLAMP_DIR)/route
CLAMP_PLAN := $(CLAMP_DIR)/plan.tcl
CLAMP_CHAINS := $(CLAMP_ROUTE)/reports/scan_chains.txt
CLAMP_SIGNOFF_CONFIG := signoff/woolly_srs_clamp_flags.toml
CLAMP_SIGNOFF_OUT := $(BUILD)/signoff/woolly_srs_clamp_flags
CLAMP_FROZEN := signoff/woolly_srs_clamp_flags.frozen.toml
CLAMP_COPIED := rtl tb model tests design.json
CLAMP_SOURCES := $(shell git ls-files $(CLAMP_COPIED) 2>/dev/null)
clamp_rtl = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(CLAMP_DESIGN)"))["files"]))')

.PHONY: clamp-src clamp-synth clamp-plan clamp-eco clamp-gds clamp-checks clamp-views clamp-frozen \
        clamp-frozen-check clamp-equiv clamp-route-gate clamp-em-compare clamp-picture

clamp-src: $(CLAMP_DESIGN)
clamp-synth: $(CLAMP_NETLIST)
clamp-plan: $(CLAMP_PLAN)
clamp-eco: $(CLAMP_ROUTE)/8_eco.odb
clamp-gds: $(CLAMP_ROUTE)/8_eco.gds

# Patched copy
$(CLAMP_DESIGN): $(call hashed,$(CLAMP_PATCHES) $(CLAMP_SOURCES) scripts/relocate_copy.py)
	rm -rf $(CLAMP_SRC)
	mkdir -p $(CLAMP_SRC)
	cp -r --parents $(CLAMP_SOURCES) $(CLAMP_SRC)/
	for patch in $(CLAMP_PATCHES); do patch -d $(CLAMP_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	$(PYTHON) scripts/relocate_copy.py $(CLAMP_SRC)

# Synthesis of the copy with the 1.0 script, settings and constraints
$(CLAMP_NETLIST): $(call hashed,$(CLAMP_DESIGN) tools/synth.tcl $(SYNTH_SDC) constraints/common.sdc)
	rm -rf $(CLAMP_SYNTH_DIR)
	mkdir -p $(CLAMP_SYNTH_DIR)
	$(SYNTH_TOOL) tools/synth.tcl $(TOP) $(CLAMP_SYNTH_DIR) $(SYNTH_SDC) $(clamp_rtl) 2>&1 | tee $(CLAMP_SYNTH_DIR)/synth.log

# Patch plan from the new netlist and the routed 1.0 design
CLAMP_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
CLAMP_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
CLAMP_SCAN_CELLS := sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
CLAMP_SCAN_EXCLUDE := *u_capture* *_reset.* u_tap.*

$(CLAMP_PLAN): $(call hashed,$(CLAMP_NETLIST) $(ECO_ODB) scripts/netlist_patch.py)
	mkdir -p $(CLAMP_ROUTE)/reports $(CLAMP_ROUTE)/logs
	$(PYTHON) scripts/netlist_patch.py --new $(CLAMP_NETLIST) --layout $(ROUTE_DIR)/7_eco.v \
	    --def $(ROUTE_DIR)/7_eco.def --chains $(SCAN_CHAINS) $(addprefix --liberty ,$(CLAMP_LIBERTY)) \
	    $(addprefix --lef ,$(CLAMP_LEF)) --scan-cells "$(CLAMP_SCAN_CELLS)" --scan-exclude "$(CLAMP_SCAN_EXCLUDE)" \
	    --prefix eco_clamp --tcl $@.new --summary $(CLAMP_DIR)/plan.json --chains-out $(CLAMP_CHAINS) \
	    | tee $(CLAMP_ROUTE)/logs/8_0_plan.log
	mv $@.new $@

# The patch, then the 1.0 ECO rounds: mbist, shift, and the functional round with the trunk rounds and fill
clamp_env = ROUTE_DIR=$(CLAMP_ROUTE)
clamp_round = $(clamp_env) ECO_MODE=$(1) ECO_IN=$(CLAMP_ROUTE)/$(2).odb ECO_OUT=$(CLAMP_ROUTE)/$(3).odb $(4) \
  $(STAGE_TIME) $(CLAMP_ROUTE)/logs/$(3).time $(PNR_RUN) -log $(CLAMP_ROUTE)/logs/$(3).log flow/eco.tcl

$(CLAMP_ROUTE)/8_1_patch.odb: $(call hashed,$(CLAMP_PLAN) $(ECO_ODB) flow/func_eco.tcl $(ROUTE_SETTINGS))
	$(clamp_env) FUNC_ECO_IN=$(ECO_ODB) FUNC_ECO_OUT=$@ FUNC_ECO_PLAN=$(CLAMP_PLAN) \
	  $(STAGE_TIME) $(CLAMP_ROUTE)/logs/8_1_patch.time $(PNR_RUN) -log $(CLAMP_ROUTE)/logs/8_1_patch.log \
	  flow/func_eco.tcl

$(CLAMP_ROUTE)/8_eco.odb: $(call hashed,$(CLAMP_ROUTE)/8_1_patch.odb flow/eco.tcl $(ROUTE_SETTINGS) $(MODE_CONSTRAINTS))
	$(call clamp_round,mbist,8_1_patch,8_2_mbist)
	$(call clamp_round,shift,8_2_mbist,8_3_shift)
	$(call clamp_round,func,8_3_shift,8_eco,ECO_LAST=1)

$(CLAMP_ROUTE)/8_eco.gds: $(call hashed,$(CLAMP_ROUTE)/8_eco.odb flow/gds.py)
	$(KLAYOUT) -zz -r flow/gds.py \
	  -rd def_file=$(CLAMP_ROUTE)/8_eco.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) -rd pdk=$(PDK_ROOT) \
	  2>&1 | tee $(CLAMP_ROUTE)/logs/8_gds.log

# The frozen table of the ECO's sign-off: the start database and what the ECO may change in it
clamp-frozen: $(CLAMP_ROUTE)/8_1_patch.odb
	$(PYTHON) scripts/frozen_except.py $(CLAMP_ROUTE)/reports/8_1_patch_cells.txt --start $(ROUTE_DIR)/7_eco.def \
	    > $(CLAMP_FROZEN)

clamp-frozen-check: $(CLAMP_ROUTE)/8_1_patch.odb
	$(PYTHON) scripts/frozen_except.py $(CLAMP_ROUTE)/reports/8_1_patch_cells.txt --start $(ROUTE_DIR)/7_eco.def \
	    > $(CLAMP_DIR)/frozen.toml
	diff -u $(CLAMP_FROZEN) $(CLAMP_DIR)/frozen.toml

# Router violations and slack of the ECO against the open items
clamp-route-gate:
	$(MAKE) --no-print-directory route-gate ROUTE_DIR=$(CLAMP_ROUTE) ROUTE_GATE_STAGE=8_eco CHECKS_DIR=$(CLAMP_DIR)/checks

# The ECO's netlist against the patched RTL, in the two steps that 1.0 takes
clamp-equiv: $(CLAMP_ROUTE)/8_eco.odb
	$(MAKE) --no-print-directory equiv-layout EQUIV_SYNTH_DIR=$(CLAMP_SYNTH_DIR) EQUIV_SYNTH=$(CLAMP_NETLIST) \
	    EQUIV_RTL="$(clamp_rtl)" LAYOUT_NETLIST=$(CLAMP_ROUTE)/8_eco.v \
	    EQUIV_DIR=$(realpath $(BUILD))/clamp_flags/equiv EQUIV_LAYOUT_DIR=$(realpath $(BUILD))/clamp_flags/equiv_layout

# The own checks on the ECO's routed database, after its sign-off run
clamp-checks:
	$(MAKE) --no-print-directory -k checks CHECKS_DIR=$(CLAMP_DIR)/checks ROUTE_DIR=$(CLAMP_ROUTE) \
	    CHECK_NETLIST=$(CLAMP_ROUTE)/8_eco.v LAYOUT_DEF=$(CLAMP_ROUTE)/8_eco.def SCAN_CHAINS=$(CLAMP_CHAINS) \
	    SIGNOFF_RUN=$(CLAMP_SIGNOFF_OUT) RTL_FILES="$(clamp_rtl)" \
	    RESET_XPROP_NETLISTS="$(CLAMP_NETLIST) $(CLAMP_ROUTE)/8_eco.v"

# Release 1.1 views from the ECO's database
clamp-views:
	$(MAKE) --no-print-directory views VIEWS_DIR=$(CLAMP_DIR)/views VIEWS_ROUTE=$(CLAMP_ROUTE) \
	    VIEWS_SIGNOFF=$(CLAMP_SIGNOFF_OUT) VIEWS_STAGE=8_eco

# Supply EM margins of every grid item before and after the ECO, from the two supply-em runs
clamp-em-compare:
	$(PYTHON) scripts/em_compare.py $(BUILD)/checks/supply_em $(CLAMP_DIR)/checks/supply_em \
	    --csv $(CLAMP_DIR)/checks/em_compare.csv | tee $(CLAMP_DIR)/checks/em_compare.txt

# Picture of the ECO's routed die
clamp-picture:
	PICTURE_STAGE=8_eco RESULTS_DIR=$(CLAMP_ROUTE) REPORTS_DIR=$(CLAMP_ROUTE)/reports QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -exit -no_splash -log $(CLAMP_ROUTE)/logs/picture.log flow/picture.tcl
	magick $(CLAMP_ROUTE)/reports/8_eco_layout.png -resize 1200x -colors 64 -strip $(CLAMP_ROUTE)/reports/8_eco_layout_small.png
