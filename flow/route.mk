# Clock tree, routing, finishing and ECO stages, each restarting from the previous checkpoint

export ROUTE_DIR ?= build/route
ROUTE_LOGS ?= $(ROUTE_DIR)/logs
ROUTE_REPORTS ?= $(ROUTE_DIR)/reports
ROUTE_SETTINGS = flow/route_settings.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
KLAYOUT ?= klayout
# Sign-off's extractor, run by the stages on routed wires for their timing (flow/rcx_extract.tcl)
EXTRACT ?= openroad
EXTRACT_FLAGS ?= -no_splash -no_init -exit -threads 4
export EXTRACT_RUN = $(EXTRACT) $(EXTRACT_FLAGS)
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

.PHONY: cts route_global route finish gds eco route_picture clean_route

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

# The tree with the functional repair, then a repair in each mode in a session of its own:
# $(call repair_mode,MODE,IN,OUT,SETTINGS)
MODE_CONSTRAINTS = constraints/mbist.sdc constraints/shift.sdc
repair_mode = REPAIR_MODE=$(1) REPAIR_IN=$(ROUTE_DIR)/$(2).odb REPAIR_OUT=$(ROUTE_DIR)/$(3).odb $(4) \
  $(STAGE_TIME) $(ROUTE_LOGS)/$(3).time $(PNR_RUN) -log $(ROUTE_LOGS)/$(3).log flow/repair_mode.tcl

$(CTS_ODB): $(call hashed,$(PLACE_COPY) flow/cts.tcl flow/split.tcl flow/repair_mode.tcl $(ROUTE_SETTINGS) \
  $(MODE_CONSTRAINTS)) | $(ROUTE_LOGS) $(ROUTE_REPORTS)
	$(STAGE_TIME) $(ROUTE_LOGS)/4_1_tree.time $(PNR_RUN) -log $(ROUTE_LOGS)/4_1_tree.log flow/cts.tcl
	$(call repair_mode,mbist,4_1_tree,4_2_mbist)
	$(call repair_mode,shift,4_2_mbist,4_3_shift)
	$(call repair_mode,func,4_3_shift,4_cts,REPAIR_LAST=1)

$(GRT_ODB): $(call hashed,$(CTS_ODB) flow/route_global.tcl $(ROUTE_SETTINGS))
	$(STAGE_TIME) $(ROUTE_LOGS)/5_1_grt.time $(PNR_RUN) -log $(ROUTE_LOGS)/5_1_grt.log flow/route_global.tcl

$(ROUTE_ODB): $(call hashed,$(GRT_ODB) flow/route.tcl $(ROUTE_SETTINGS))
	$(STAGE_TIME) $(ROUTE_LOGS)/5_2_route.time $(PNR_RUN) -log $(ROUTE_LOGS)/5_2_route.log flow/route.tcl

$(FINAL_ODB): $(call hashed,$(ROUTE_ODB) flow/finish.tcl flow/rcx_extract.tcl $(ROUTE_SETTINGS))
	$(STAGE_TIME) $(ROUTE_LOGS)/6_final.time $(PNR_RUN) -log $(ROUTE_LOGS)/6_final.log flow/finish.tcl

$(FINAL_GDS): $(call hashed,$(FINAL_ODB) flow/gds.py)
	$(STAGE_TIME) $(ROUTE_LOGS)/6_gds.time $(KLAYOUT) -zz -r flow/gds.py \
	  -rd def_file=$(ROUTE_DIR)/6_final.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) -rd pdk=$(PDK_ROOT) \
	  2>&1 | tee $(ROUTE_LOGS)/6_gds.log

# ECO rounds, each in a session of its own: $(call eco_round,MODE,IN,OUT,SETTINGS). An mbist round mends the
# BIST broadcast, which only that mode times and which lost 0.48 ns to the routed wires (signoff_pass3). A
# shift round mends hold from the scan inputs, which missed by 0.038 ns at the fast corner once the wires
# were extracted as sign-off does (the first release run of route_21's flow). The functional round comes
# last. Rounds in mbist and shift at the test modes' hold margin rerouted over 2,000 nets and left the
# functional mode 0.22 ns short (route_14), so every round keeps the ECO margin.
eco_round = ECO_MODE=$(1) ECO_IN=$(ROUTE_DIR)/$(2).odb ECO_OUT=$(ROUTE_DIR)/$(3).odb $(4) \
  $(STAGE_TIME) $(ROUTE_LOGS)/$(3).time $(PNR_RUN) -log $(ROUTE_LOGS)/$(3).log flow/eco.tcl

$(ECO_ODB): $(call hashed,$(FINAL_ODB) flow/eco.tcl flow/rcx_extract.tcl flow/route.mk $(ROUTE_SETTINGS) $(MODE_CONSTRAINTS))
	$(call eco_round,mbist,6_final,7_1_mbist)
	$(call eco_round,shift,7_1_mbist,7_2_shift)
	$(call eco_round,func,7_2_shift,7_eco,ECO_LAST=1)

$(ECO_GDS): $(call hashed,$(ECO_ODB) flow/gds.py)
	$(KLAYOUT) -zz -r flow/gds.py \
	  -rd def_file=$(ROUTE_DIR)/7_eco.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR) -rd pdk=$(PDK_ROOT) \
	  2>&1 | tee $(ROUTE_LOGS)/7_gds.log

# Enable slack of the clock gates, on the placed design with the expected gate-to-leaf delay and on the tree
.PHONY: gate-slack

gate-slack: $(CTS_ODB)
	GATE_ODB=$(PLACE_COPY) GATE_TREE=0 GATE_OUT=$(ROUTE_REPORTS)/gate_slack_place.txt \
	  $(PNR_RUN) -log $(ROUTE_LOGS)/gate_slack_place.log flow/gate_slack.tcl
	GATE_ODB=$(CTS_ODB) GATE_TREE=1 GATE_OUT=$(ROUTE_REPORTS)/gate_slack_cts.txt \
	  $(PNR_RUN) -log $(ROUTE_LOGS)/gate_slack_cts.log flow/gate_slack.tcl

# Picture of the routed die
route_picture: $(ECO_ODB)
	PICTURE_STAGE=7_eco RESULTS_DIR=$(ROUTE_DIR) REPORTS_DIR=$(ROUTE_REPORTS) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -exit -no_splash -log $(ROUTE_LOGS)/picture.log flow/picture.tcl
	magick $(ROUTE_REPORTS)/7_eco_layout.png -resize 1200x -colors 64 -strip $(ROUTE_REPORTS)/7_eco_layout_small.png

clean_route:
	rm -rf $(ROUTE_DIR)
