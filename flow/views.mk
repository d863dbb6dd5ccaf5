# Hand-off views of the routed block for the chip, from the database that sign-off signed
# Point VIEWS_ROUTE and VIEWS_SIGNOFF at another build to make its views, for example
#   make views VIEWS_ROUTE=/path/build/route VIEWS_SIGNOFF=/path/build/signoff/woolly_srs

VIEWS_DIR ?= $(BUILD)/views
VIEWS_RUN = $(VIEWS_DIR)/run
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEWS_ROUTE ?= $(BUILD)/route
VIEWS_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
VIEWS_STAGE ?= 7_eco
VIEWS_ODB = $(VIEWS_ROUTE)/$(VIEWS_STAGE).odb
VIEWS_PNR_FLAGS ?= -exit -no_splash -threads 4
VIEWS_PNR = $(PNR) $(VIEWS_PNR_FLAGS)

# Corners
# Named as sign-off names them. Its parasitics folder holds one extraction a corner, with the capacitance
# scaled by 1.12 for the slow corner and 0.88 for the fast one, and its timing pairs each with the
# libraries of the same name. The macros' fast views are characterized at -55 C.
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MACRO_CORNER_slow_1p08V_125C := slow_1p08V_125C
VIEWS_MACRO_CORNER_typ_1p20V_25C := typ_1p20V_25C
VIEWS_MACRO_CORNER_fast_1p32V_m40C := fast_1p32V_m55C
VIEWS_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
views_stdcell_lib = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib
views_libs = $(call views_stdcell_lib,$(1)) \
  $(VIEWS_SRAM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$(VIEWS_MACRO_CORNER_$(1)).lib \
  $(VIEWS_SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(VIEWS_MACRO_CORNER_$(1)).lib

VIEWS_MODES := func shift mbist

VIEWS_SIGNED := $(VIEWS_RUN)/signed.txt
VIEWS_GDS := $(VIEWS_DIR)/$(TOP).gds
VIEWS_LEF := $(VIEWS_DIR)/$(TOP).lef
VIEWS_NETLISTS := $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).pg.v
VIEWS_SPEFS := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.spef)
# Timing models, one a mode and corner. The func models keep release 1.2's names, $(TOP)_CORNER.lib with
# the library $(TOP)_CORNER, so that the chip's scripts for 1.2 read 1.3 unchanged; the other modes put
# the mode before the corner, as $(TOP)_shift_slow_1p08V_125C.lib. The cell is $(TOP) in all of them.
VIEWS_PLAIN_MODE := func
views_model_name = $(TOP)_$(if $(filter $(VIEWS_PLAIN_MODE),$(1)),,$(1)_)$(2)
views_model = $(VIEWS_DIR)/$(call views_model_name,$(1),$(2)).lib
VIEWS_LIBS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_model,$(mode),$(corner))))
VIEWS_SDCS := $(VIEWS_MODES:%=$(VIEWS_DIR)/$(TOP).%.sdc)
VIEWS_MODEL_SDCS := $(VIEWS_MODES:%=$(VIEWS_RUN)/constraints/%.sdc)
views_model_sdc = $(VIEWS_RUN)/constraints/$(1).sdc

.PHONY: views views-check

views: $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLISTS) $(VIEWS_SPEFS) $(VIEWS_LIBS) $(VIEWS_SDCS)
	$(MAKE) --no-print-directory views-check

# The routed DEF and GDS must be the files that sign-off read.
$(VIEWS_SIGNED): $(VIEWS_SIGNOFF)/report.json $(VIEWS_ROUTE)/$(VIEWS_STAGE).def $(VIEWS_ROUTE)/$(VIEWS_STAGE).gds flow/views_signed.py
	mkdir -p $(VIEWS_RUN)
	$(PYTHON) flow/views_signed.py $(VIEWS_SIGNOFF)/report.json $(VIEWS_ROUTE)/$(VIEWS_STAGE).def $(VIEWS_ROUTE)/$(VIEWS_STAGE).gds > $@.new
	mv $@.new $@

$(VIEWS_GDS): $(VIEWS_SIGNED)
	cp $(VIEWS_ROUTE)/$(VIEWS_STAGE).gds $@

$(VIEWS_LEF) $(VIEWS_NETLISTS) &: $(VIEWS_SIGNED) $(VIEWS_ODB) flow/views_abstract.tcl
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_TOP=$(TOP) VIEWS_ODB=$(VIEWS_ODB) \
	  $(VIEWS_PNR) -log $(VIEWS_RUN)/abstract.log flow/views_abstract.tcl

$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_SIGNED) $(VIEWS_SIGNOFF)/parasitics/%.spef
	cp $(VIEWS_SIGNOFF)/parasitics/$*.spef $@

# Each mode's SDC without a driving cell on the clock ports, for the timing models. Only the clock
# ports lose it, since every other input keeps the drive that the chip gives it.
$(VIEWS_MODEL_SDCS) &: $(VIEWS_MODES:%=constraints/%.sdc) constraints/common.sdc
	rm -rf $(@D)
	mkdir -p $(@D)
	cp constraints/*.sdc $(@D)/
	sed -i 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $(@D)/common.sdc
	grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]$$' $(@D)/common.sdc

# One mode and one corner a session, from that mode's SDC
# The session exits non-zero without a model where a net with a load has no parasitics in the SPEF. Drivers
# whose nets have no load are allowed and counted in its log (release 1.3 has 3,378, mostly open outputs of
# spare cells).
# $(call views_model_session,MODE,CORNER,SPEF,LIB,LOG)
views_model_session = VIEWS_TOP=$(TOP) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(call views_libs,$(2))" \
  VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(3) VIEWS_SDC=$(call views_model_sdc,$(1)) \
  VIEWS_LIBRARY=$(call views_model_name,$(1),$(2)) VIEWS_LIB=$(4) \
  $(VIEWS_PNR) -log $(5) flow/views_timing.tcl
views_run_model = $(VIEWS_RUN)/$(call views_model_name,$(1),$(2))

# $(call views_model_rule,MODE,CORNER)
define views_model_rule
$(call views_model,$(1),$(2)): $(VIEWS_DIR)/$(TOP)_$(2).spef $(call views_model_sdc,$(1)) $(VIEWS_ODB) flow/views_timing.tcl
	$(call views_model_session,$(1),$(2),$(VIEWS_DIR)/$(TOP)_$(2).spef,$(call views_run_model,$(1),$(2)).lib,$(call views_run_model,$(1),$(2)).log)
	mv $(call views_run_model,$(1),$(2)).lib $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model_rule,$(mode),$(corner)))))

# Model session on a broken SPEF
# The session of one mode and corner reads a copy of that corner's SPEF without the *D_NET section of one
# loaded net, by default the first net from a cell's output to another cell's input. The target passes only
# if the session exits non-zero, names that net and writes no model.
VIEWS_FAULT_DIR = $(VIEWS_RUN)/fault
VIEWS_FAULT_MODE ?= func
VIEWS_FAULT_CORNER ?= typ_1p20V_25C
VIEWS_FAULT_NET ?=
VIEWS_FAULT_SPEF = $(VIEWS_FAULT_DIR)/$(TOP)_$(VIEWS_FAULT_CORNER).spef
VIEWS_FAULT_MODEL = $(VIEWS_FAULT_DIR)/$(call views_model_name,$(VIEWS_FAULT_MODE),$(VIEWS_FAULT_CORNER))

views-model-fault: $(VIEWS_DIR)/$(TOP)_$(VIEWS_FAULT_CORNER).spef $(call views_model_sdc,$(VIEWS_FAULT_MODE)) $(VIEWS_ODB)
	rm -rf $(VIEWS_FAULT_DIR)
	mkdir -p $(VIEWS_FAULT_DIR)
	$(PYTHON) tests/scripts/bad_inputs/drop_spef_net.py $< $(VIEWS_FAULT_SPEF) \
	  $(if $(VIEWS_FAULT_NET),--net '$(VIEWS_FAULT_NET)') | tee $(VIEWS_FAULT_DIR)/removed.txt
	$(call views_model_session,$(VIEWS_FAULT_MODE),$(VIEWS_FAULT_CORNER),$(VIEWS_FAULT_SPEF),$(VIEWS_FAULT_MODEL).lib,$(VIEWS_FAULT_MODEL).log) \
	  > /dev/null; session=$$?; \
	net=$$(sed -n 's/^removed the \*D_NET section of \([^ ]*\) .*/\1/p' $(VIEWS_FAULT_DIR)/removed.txt | tr -d '\\'); \
	grep -E '^(Found|unannotated|no parasitics|timing model)' $(VIEWS_FAULT_MODEL).log; \
	status=0; [ $$session -ne 0 ] || status=1; [ ! -e $(VIEWS_FAULT_MODEL).lib ] || status=1; \
	tr -d '\\' < $(VIEWS_FAULT_MODEL).log | grep -qF "no parasitics on loaded net $$net " || status=1; \
	if [ $$status -eq 0 ]; then echo "VIEWS MODEL FAULT PASS: the session exited $$session on the SPEF without $$net"; \
	else echo "VIEWS MODEL FAULT FAIL: the session exited $$session on the SPEF without $$net, see $(VIEWS_FAULT_MODEL).log"; \
	fi; exit $$status

.PHONY: views-model-fault

$(VIEWS_DIR)/$(TOP).%.sdc: constraints/%.sdc constraints/common.sdc $(VIEWS_SPEFS) $(VIEWS_ODB) flow/views_sdc.tcl
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_TOP=$(TOP) VIEWS_MODE=$* VIEWS_ODB=$(VIEWS_ODB) VIEWS_CONSTRAINTS=constraints \
	  VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	  $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBS_$(corner)="$(call views_libs,$(corner))" \
	    VIEWS_SPEF_$(corner)=$(VIEWS_DIR)/$(TOP)_$(corner).spef) \
	  $(VIEWS_PNR) -log $(VIEWS_RUN)/$(TOP).$*.log flow/views_sdc.tcl

# Own check of the views
# For each mode and corner the routed block is timed with that corner's parasitics and the mode's SDC of
# the models, and the abstract and that mode's model are read back into a small top that holds the block
# alone. Each mode's SDC is read alone against the routed netlist. The sessions only write facts, and their
# exit status is kept, so that the script judges everything, a session that failed included. They are
# targets of a make of their own in the emptied check folder, so that make -j runs them side by side.
# At every port that has a path in the mode, the model's setup and hold at the inputs and clock-to-output
# (late and early) at the outputs, timed with the mode's derates on the block's cell, must come within the
# margin of the routed block's, timed with the same derates. The margin is 50 ps, under 1% of the clk
# period. On the 1.2 release build all nine models agreed within 10.4 ps at every port. The delay arcs carry
# no derate and the check arcs carry the block's, which the script shows from the same figures without
# derates: a model with the derates on its delay arcs too lies 5% (about 150 ps at the typical corner) off
# the routed clock-to-output, one whose check arcs lack them up to 100 to 490 ps off the routed setup, and
# one of another corner or mode far more.
# The reset pins carry a max delay that leaves the clock's latency out, which a Liberty arc cannot hold:
# the model's arc there is a setup or recovery check counted from the clock pin, the tree included. The
# routed block is timed there as a setup check too, and the script prints the max delay's figure beside it.
# The check was seen to fail on views of the release build with these faults put in: the arcs of
# m_axis_tdata[5] deleted from the slow model, the fast model in place of the typical one (clock-to-output
# up to 1.05 ns short), a misspelt pin in the mbist SDC, which the timer warned of, the func model copied
# over the shift one at the typical corner (66 scan arcs missing, reset setup 2.15 ns off, and the library
# name), and the typical mbist model deleted.
# Note that the func and mbist models time the ports within 22 ps of each other, inside the margin. A func
# model copied over an mbist one is caught by its library name alone, which each file must carry.
VIEWS_MARGIN ?= 0.050
VIEWS_TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
VIEWS_CHECK_LEFS ?= $(VIEWS_TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $(VIEWS_SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
VIEWS_CHECK_CORNER ?= typ_1p20V_25C
VIEWS_CHECK_SESSIONS := \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/view_$(mode)_$(corner).status)) \
  $(VIEWS_MODES:%=$(VIEWS_CHECK_DIR)/sdc_%.status)

# $(call views_check_rules,MODE,CORNER) times the routed block and the model of one mode and corner.
define views_check_rules
$(VIEWS_CHECK_DIR)/routed_$(1)_$(2).status:
	VIEWS_LIBS="$(call views_libs,$(2))" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$(2).spef \
	  VIEWS_SDC=$(call views_model_sdc,$(1)) VIEWS_FACTS=$(VIEWS_CHECK_DIR)/routed_$(1)_$(2).tsv \
	  $(VIEWS_PNR) -log $(VIEWS_CHECK_DIR)/routed_$(1)_$(2).log scripts/views_check_routed.tcl > /dev/null; \
	  echo $$$$? > $$@

$(VIEWS_CHECK_DIR)/view_$(1)_$(2).status: $(VIEWS_CHECK_DIR)/routed_$(1)_$(2).status
	VIEWS_TOP=$(TOP) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEWS_LEF) \
	  VIEWS_STDCELL_LIB=$(call views_stdcell_lib,$(2)) VIEWS_LIB=$(call views_model,$(1),$(2)) \
	  VIEWS_ROUTED_FACTS=$(VIEWS_CHECK_DIR)/routed_$(1)_$(2).tsv VIEWS_MODE_SDC=$(VIEWS_DIR)/$(TOP).$(1).sdc \
	  VIEWS_DRIVER=sg13g2_buf_4 VIEWS_DRIVER_PIN=X VIEWS_LOAD=0.020 \
	  VIEWS_FACTS=$(VIEWS_CHECK_DIR)/view_$(1)_$(2).tsv \
	  $(VIEWS_PNR) -log $(VIEWS_CHECK_DIR)/view_$(1)_$(2).log scripts/views_check_view.tcl > /dev/null; \
	  echo $$$$? > $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_check_rules,$(mode),$(corner)))))

$(VIEWS_CHECK_DIR)/sdc_%.status:
	VIEWS_TOP=$(TOP) VIEWS_LEFS="$(VIEWS_CHECK_LEFS)" VIEWS_LIBS="$(call views_libs,$(VIEWS_CHECK_CORNER))" \
	  VIEWS_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEWS_MODE_SDC=$(VIEWS_DIR)/$(TOP).$*.sdc \
	  VIEWS_ALONE=$(VIEWS_CHECK_DIR)/alone_$* VIEWS_FACTS=$(VIEWS_CHECK_DIR)/sdc_$*.tsv \
	  $(VIEWS_PNR) -log $(VIEWS_CHECK_DIR)/sdc_$*.log scripts/views_check_sdc.tcl > /dev/null; \
	  echo $$? > $@

views-check-sessions: $(VIEWS_CHECK_SESSIONS)

views-check: $(VIEWS_MODEL_SDCS)
	rm -rf $(VIEWS_CHECK_DIR)
	mkdir -p $(VIEWS_CHECK_DIR)
	$(MAKE) --no-print-directory views-check-sessions
	$(PYTHON) scripts/views_check.py --views $(VIEWS_DIR) --check-dir $(VIEWS_CHECK_DIR) --top $(TOP) \
	  --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) --plain-mode $(VIEWS_PLAIN_MODE) \
	  --def $(VIEWS_ROUTE)/$(VIEWS_STAGE).def --signoff-report $(VIEWS_SIGNOFF)/report.json \
	  --signoff-gds $(VIEWS_STAGE).gds --margin $(VIEWS_MARGIN) \
	  | tee $(VIEWS_CHECK_DIR)/views_check.txt

.PHONY: views-check-sessions

# Footprint against the release that this one replaces: the SIZE and PIN sections of this LEF against those
# of a LEF built from that release's commit, named by FOOTPRINT_REF (make views in a clean checkout of it).
FOOTPRINT_REF ?=

footprint-compare: $(VIEWS_LEF)
	@test -n "$(FOOTPRINT_REF)" || { echo "footprint-compare: set FOOTPRINT_REF to the LEF of the release to replace"; exit 2; }
	$(PYTHON) scripts/lef_compare.py $(FOOTPRINT_REF) $(VIEWS_LEF) | tee $(VIEWS_DIR)/footprint_compare.txt

.PHONY: footprint-compare
