# Clock tree, routing, finishing and ECO stages, each restarting from the previous checkpoint

export ROUTE_DIR ?= build/route
ROUTE_LOGS ?= $(ROUTE_DIR)/logs
ROUTE_REPORTS ?= $(ROUTE_DIR)/reports
ROUTE_SETTINGS = flow/route_settings.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
KLAYOUT ?= klayout
# Wall time and peak memory of each stage go into its own file beside the log.
STAGE_TIME = /usr/bin/time -f '%e s wall, %M kB peak' -o

PLACE_COPY = $(ROUTE_DIR)/4_place.odb
CTS_ODB = $(ROUTE_DIR)/4_cts.odb
GRT_ODB = $(ROUTE_DIR)/5_1_grt.odb
ROUTE_ODB = $(ROUTE_DIR)/5_2_route.odb
FINAL_ODB = $(ROUTE_DIR)/6_final.odb
FINAL_GDS = $(ROUTE_DIR)/6_final.gds
ECO_ODB = $(ROUTE_DIR)/7_eco.odb
ECO_GDS = $(ROUTE_DIR)/7_eco.gds

.PHONY: cts route_global route finish gds eco clean_route

cts: $(CTS_ODB)
route_global: $(GRT_ODB)
route: $(ROUTE_ODB)
finish: $(FINAL_ODB)
gds: $(FINAL_GDS)
eco: $(ECO_GDS)

$(ROUTE_LOGS) $(ROUTE_REPORTS):
	mkdir -p $@

# A copy of the placement, so that a placement run in progress can't change it under the later stages
$(PLACE_COPY): $(call hashed,$(PLACE_ODB)) | $(ROUTE_LOGS) $(ROUTE_REPORTS)
	cp $(PLACE_ODB) $@

$(CTS_ODB): $(call hashed,$(PLACE_COPY) flow/cts.tcl flow/split.tcl $(ROUTE_SETTINGS)) | $(ROUTE_LOGS) $(ROUTE_REPORTS)
	$(STAGE_TIME) $(ROUTE_LOGS)/4_cts.time $(PNR_RUN) -log $(ROUTE_LOGS)/4_cts.log flow/cts.tcl

$(GRT_ODB): $(call hashed,$(CTS_ODB) flow/route_global.tcl $(ROUTE_SETTINGS))
	$(STAGE_TIME) $(ROUTE_LOGS)/5_1_grt.time $(PNR_RUN) -log $(ROUTE_LOGS)/5_1_grt.log flow/route_global.tcl

$(ROUTE_ODB): $(call hashed,$(GRT_ODB) flow/route.tcl $(ROUTE_SETTINGS))
	$(STAGE_TIME) $(ROUTE_LOGS)/5_2_route.time $(PNR_RUN) -log $(ROUTE_LOGS)/5_2_route.log flow/route.tcl

$(FINAL_ODB): $(call hashed,$(ROUTE_ODB) flow/finish.tcl $(ROUTE_SETTINGS))
	$(STAGE_TIME) $(ROUTE_LOGS)/6_final.time $(PNR_RUN) -log $(ROUTE_LOGS)/6_final.log flow/finish.tcl

$(FINAL_GDS): $(call hashed,$(FINAL_ODB) flow/gds.py)
	$(STAGE_TIME) $(ROUTE_LOGS)/6_gds.time $(KLAYOUT) -zz -r flow/gds.py \
	  -rd def_file=$(ROUTE_DIR)/6_final.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) -rd pdk=$(PDK_ROOT) \
	  2>&1 | tee $(ROUTE_LOGS)/6_gds.log

$(ECO_ODB): $(call hashed,$(FINAL_ODB) flow/eco.tcl $(ROUTE_SETTINGS))
	$(STAGE_TIME) $(ROUTE_LOGS)/7_eco.time $(PNR_RUN) -log $(ROUTE_LOGS)/7_eco.log flow/eco.tcl

$(ECO_GDS): $(call hashed,$(ECO_ODB) flow/gds.py)
	$(KLAYOUT) -zz -r flow/gds.py \
	  -rd def_file=$(ROUTE_DIR)/7_eco.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) -rd pdk=$(PDK_ROOT) \
	  2>&1 | tee $(ROUTE_LOGS)/7_gds.log

clean_route:
	rm -rf $(ROUTE_DIR)
