# Metal-only change of release 1.4 on the base's routed database

METAL_DIR ?= build/metal
METAL_LOGS = $(METAL_DIR)/logs
METAL_BASE_ROUTE ?= $(BASE_ROUTE)
METAL_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
METAL_EDIT = $(METAL_DIR)/edit.tcl
METAL_ODB = $(METAL_DIR)/8_metal.odb
METAL_GDS = $(METAL_DIR)/8_metal.gds
SPARES_USED_LIST = $(METAL_DIR)/spares_used.csv

METAL_ECO_NETLIST = $(METAL_DIR)/eco_netlist.v
BASE_SYNTH_NETLIST = $(BASE_TREE)/build/synth/$(TOP).v

.PHONY: metal-edit metal eco-netlist

metal-edit: $(METAL_EDIT)
metal: $(METAL_GDS) $(METAL_ECO_NETLIST)
eco-netlist: $(METAL_ECO_NETLIST)

# Revision 3's ECO netlist, the synthesized netlist that sign-off's equiv proves the changed layout against:
# release 1.3's synthesized netlist from the base build, with the cones of the registers whose function
# revision 3 changes or adds copied from revision 3's synthesized netlist (eco_netlist.txt lists them).
$(METAL_ECO_NETLIST): $(call hashed,$(BASE_SYNTH_NETLIST) $(SYNTH_NETLIST) scripts/eco_netlist.py \
  scripts/netlist_function.py)
	mkdir -p $(METAL_LOGS)
	$(PYTHON) scripts/eco_netlist.py $(BASE_SYNTH_NETLIST) $(SYNTH_NETLIST) $(METAL_LIBERTY) $@ \
	  $(METAL_DIR)/eco_netlist.txt | tee $(METAL_LOGS)/8_eco_netlist.log

$(METAL_EDIT): $(call hashed,$(METAL_BASE_ROUTE)/7_eco.v $(METAL_BASE_ROUTE)/7_eco.def eco/revision3/change.py \
  scripts/netlist_function.py)
	mkdir -p $(METAL_LOGS)
	$(PYTHON) eco/revision3/change.py --netlist $(METAL_BASE_ROUTE)/7_eco.v --def $(METAL_BASE_ROUTE)/7_eco.def \
	  --liberty $(METAL_LIBERTY) --out $(METAL_DIR) | tee $(METAL_LOGS)/8_edit.log

$(METAL_ODB): $(call hashed,$(METAL_EDIT) $(METAL_BASE_ROUTE)/7_eco.odb flow/metal_eco.tcl flow/rcx_extract.tcl \
  $(ROUTE_SETTINGS) $(MODE_CONSTRAINTS))
	ROUTE_DIR=$(METAL_DIR) METAL_BASE=$(METAL_BASE_ROUTE)/7_eco.odb METAL_EDIT=$(METAL_EDIT) METAL_OUT=$@ \
	  $(STAGE_TIME) $(METAL_LOGS)/8_metal.time $(PNR_RUN) -log $(METAL_LOGS)/8_metal.log flow/metal_eco.tcl

$(METAL_GDS): $(call hashed,$(METAL_ODB) flow/gds.py)
	$(KLAYOUT) -zz -r flow/gds.py \
	  -rd def_file=$(METAL_DIR)/8_metal.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) -rd pdk=$(PDK_ROOT) \
	  2>&1 | tee $(METAL_LOGS)/8_gds.log

# The own checks and the views take the changed layout, its list of spares in use and the base's chains
CHECK_NETLIST ?= $(METAL_DIR)/8_metal.v
LAYOUT_DEF ?= $(METAL_DIR)/8_metal.def
SPARES_USED ?= $(SPARES_USED_LIST)
SCAN_CHAINS ?= $(BASE_TREE)/build/pnr/reports/scan_chains.txt
VIEWS_ROUTE ?= $(METAL_DIR)
VIEWS_STAGE ?= 8_metal
FINAL_ODB_CHECK ?= $(METAL_ODB)

# The floorplan check's spare items on the changed layout, with the change's list. Its placement items were
# judged on the base's placed design by the base's own place stage.
.PHONY: metal-floorplan mask-diff

metal-floorplan:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/check_floorplan.py --routed --def $(METAL_DIR)/8_metal.def --settings flow/settings.tcl \
	  --chains $(SCAN_CHAINS) $(LAYOUT_LEFS) --used $(SPARES_USED_LIST) | tee $(CHECKS_DIR)/metal_floorplan.txt

# Layers whose shapes the change touched, from the routed DEFs of the base and of the change; the grid's
# TopVia1 and TopMetal1 must not change.
mask-diff:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/mask_diff.py --base $(METAL_BASE_ROUTE)/7_eco.def --changed $(METAL_DIR)/8_metal.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --out $(CHECKS_DIR)/masks.txt --frozen TopVia1 TopMetal1

# Map of the spares that the change takes (green) among the free ones (red), over the six register file and
# sequencer clusters; runs/metal_spares.png is this picture from the release run's build.
.PHONY: metal-picture

metal-picture:
	$(PYTHON) scripts/spare_map.py --def $(METAL_DIR)/8_metal.def $(LAYOUT_LEFS) --used $(SPARES_USED_LIST) \
	  --area 1350 0 2050 470 --png $(METAL_DIR)/spares_in_use.png
