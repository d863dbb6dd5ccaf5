# Layout stages, each restarting from the previous stage's checkpoint

PNR_DIR ?= build/pnr
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export SYNTH_NETLIST_FILES ?= build/synth/woolly_srs.v
export SDC_FILE ?= constraints/func.sdc
export RESULTS_DIR ?= $(PNR_DIR)/results
export REPORTS_DIR ?= $(PNR_DIR)/reports
PNR_LOGS ?= $(PNR_DIR)/logs
PICTURE_TOOL ?= openroad
LAYOUT_LEFS = --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

FLOORPLAN_ODB = $(RESULTS_DIR)/1_floorplan.odb
SCAN_ODB = $(RESULTS_DIR)/2_scan.odb
GRID_ODB = $(RESULTS_DIR)/3_grid.odb
PLACE_ODB = $(RESULTS_DIR)/4_place.odb
GROUTE_ODB = $(RESULTS_DIR)/5_groute.odb
FLOW_SETTINGS = flow/settings.tcl flow/load.tcl
FLOW_SDC = $(SDC_FILE) constraints/common.sdc

.PHONY: floorplan scan grid place groute picture layout_check clean_pnr

floorplan: $(FLOORPLAN_ODB)
scan: $(SCAN_ODB)
grid: $(GRID_ODB)
place: $(PLACE_ODB)
groute: $(GROUTE_ODB)

$(PNR_LOGS) $(RESULTS_DIR) $(REPORTS_DIR):
	mkdir -p $@

$(FLOORPLAN_ODB): $(call hashed,$(SYNTH_NETLIST_FILES) $(FLOW_SDC) flow/floorplan.tcl flow/frozen_pins.tcl $(FLOW_SETTINGS)) | $(PNR_LOGS) $(RESULTS_DIR) $(REPORTS_DIR)
	$(PNR_RUN) -log $(PNR_LOGS)/1_floorplan.log flow/floorplan.tcl

$(SCAN_ODB): $(call hashed,$(FLOORPLAN_ODB) flow/scan_swap.tcl $(FLOW_SETTINGS))
	$(PNR_RUN) -log $(PNR_LOGS)/2_scan.log flow/scan_swap.tcl

# The core is that of 1.1, kept for a drop-in footprint, so the fill is bounded from above only: the
# clock gates of 1.2 took enable multiplexers out of the netlist.
$(GRID_ODB): $(call hashed,$(SCAN_ODB) flow/grid.tcl $(FLOW_SETTINGS))
	$(PNR_RUN) -log $(PNR_LOGS)/3_grid.log flow/grid.tcl
	$(PYTHON) scripts/utilization.py --def $(RESULTS_DIR)/3_grid.def $(LAYOUT_LEFS) --max 68 \
	  | tee $(REPORTS_DIR)/3_utilization.txt

$(PLACE_ODB): $(call hashed,$(GRID_ODB) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/capture_place.tcl flow/lane_band.tcl flow/reset_tree.tcl flow/split.tcl \
  $(FLOW_SETTINGS) $(FLOW_SDC))
	$(PNR_RUN) -log $(PNR_LOGS)/4_place.log flow/place.tcl
	$(PYTHON) scripts/utilization.py --def $(RESULTS_DIR)/4_place.def $(LAYOUT_LEFS) | tee $(REPORTS_DIR)/4_utilization.txt
	$(MAKE) layout_check

$(GROUTE_ODB): $(call hashed,$(PLACE_ODB) flow/groute.tcl $(FLOW_SETTINGS))
	$(PNR_RUN) -log $(PNR_LOGS)/5_groute.log flow/groute.tcl
	$(PYTHON) scripts/congestion_map.py --def $(RESULTS_DIR)/4_place.def --congestion $(REPORTS_DIR)/5_congestion.rpt \
	  --png $(REPORTS_DIR)/5_congestion.png | tee $(REPORTS_DIR)/5_channels.txt

picture: $(PLACE_ODB)
	QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_splash -log $(PNR_LOGS)/picture.log flow/picture.tcl
	magick $(REPORTS_DIR)/4_place_layout.png -resize 1200x -colors 64 -strip $(REPORTS_DIR)/4_place_layout_small.png

layout_check:
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS_DIR)/4_place.def --settings flow/settings.tcl \
	  --chains $(REPORTS_DIR)/scan_chains.txt $(LAYOUT_LEFS) | tee $(REPORTS_DIR)/4_check_floorplan.txt

clean_pnr:
	rm -rf $(PNR_DIR)
