# Synthesis, simulation and equivalence commands

SYNTH_TOOL ?= gatesyn
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
              $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_SDC ?= constraints/func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_NETLIST): $(call hashed,tools/synth.tcl $(SYNTH_SDC) constraints/common.sdc $(RTL_FILES))
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_TOOL) tools/synth.tcl $(TOP) $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# Equivalence of the netlist with the RTL
# The checker refuses inputs reached through a link or lying in its own folder, so it runs in the real
# build folder with copies of its inputs one level down.
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_CLOCKS ?= clk, axil_aclk, jtag_tck
EQUIV_CONSTANTS ?=
# The netlist, its synthesis folder and the RTL that the proofs take; the ECO points them at its copy.
EQUIV_SYNTH ?= $(SYNTH_NETLIST)
EQUIV_SYNTH_DIR ?= $(SYNTH_DIR)
EQUIV_RTL ?= $(RTL_FILES)

define EQUIV_RUN
cp -r $(EQUIV_SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
sed -e 's|@PDK_ROOT@|$(PDK_ROOT)|g' -e 's|@TOP@|$(TOP)|g' -e 's|@CLOCKS@|$(EQUIV_CLOCKS)|' \
    -e 's|@CONSTANTS@|$(EQUIV_CONSTANTS)|' tools/eqcheck/woolly_srs.yaml > $(EQUIV_DIR)/job.yaml
cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml
endef

# The reference of the RTL, the netlist and the job, in a fresh EQUIV_DIR
define EQUIV_PROOF
rm -rf $(EQUIV_DIR)
mkdir -p $(EQUIV_DIR)/in
$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --ignore-assertions --threads 4 \
    --findings $(EQUIV_DIR)/in/reference.found -o $(EQUIV_DIR)/in/reference.v $(EQUIV_RTL)
cp $(EQUIV_SYNTH) $(EQUIV_DIR)/in/$(TOP).v
$(EQUIV_RUN)
endef

equiv: $(EQUIV_SYNTH)
	$(EQUIV_PROOF)

# Equivalence of release 1.2's synthesized netlist with the current RTL
# Release 1.2's netlist is built from its commit by that commit's own make synth, in a copy of its tree under
# the build folder, and proved equal to the current RTL as the reference by the job of equiv, with 1.2's
# hints. The netlist and hints are moved into place only once that synthesis has passed, and are then kept,
# since the commit does not change; the proof runs anew each time, and only the checker's exit 0 passes.
# The equiv variables are fixed for this target, whatever the command line gives.
RELEASE12_COMMIT := 8ed5f567dc3b53d008dfd6e608eae3d52870893e
RELEASE12_DIR := $(BUILD)/release12
RELEASE12_SYNTH_DIR := $(RELEASE12_DIR)/synth
RELEASE12_NETLIST := $(RELEASE12_SYNTH_DIR)/$(TOP).v

$(RELEASE12_NETLIST):
	rm -rf $(RELEASE12_DIR)
	mkdir -p $(RELEASE12_DIR)/tree
	git archive --format=tar $(RELEASE12_COMMIT) | tar -x -C $(RELEASE12_DIR)/tree
	cd $(RELEASE12_DIR)/tree && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES $(MAKE) synth
	cp -r $(RELEASE12_DIR)/tree/build/synth $(RELEASE12_SYNTH_DIR).new
	mv $(RELEASE12_SYNTH_DIR).new $(RELEASE12_SYNTH_DIR)

equiv-release12: override EQUIV_DIR = $(realpath $(BUILD))/equiv_release12
equiv-release12: override EQUIV_SYNTH = $(RELEASE12_NETLIST)
equiv-release12: override EQUIV_SYNTH_DIR = $(RELEASE12_SYNTH_DIR)
equiv-release12: override EQUIV_RTL = $(RTL_FILES)
equiv-release12: $(RELEASE12_NETLIST)
	$(EQUIV_PROOF)

.PHONY: equiv-release12

# Equivalence of the last layout netlist with scan stitched in, in two steps. The synthesized netlist is
# proved equal to the RTL (equiv), and the layout netlist equal to the synthesized one register by register,
# with scan_en and scan_mode held at 0 and the scan outputs taken off both. A proof straight against the RTL
# had not ended after 40 minutes, where the two steps take about two.
# The free spare cells leave the layout copy before the proof, and drop_spares.py fails if an unlisted one is
# in use. The spares that a metal-only change uses (SPARES_USED) stay in as logic; eqcheck pairs each new
# spare flop with its register by function, and a base cell that the change leaves unread is taken out.
# eqcheck lets a register of either design go unpaired when no compare point reads it, and says so only in
# its report (the 312 spare flops of the 1.3 trial passed that way), so the report must also show every
# register paired.
LAYOUT_NETLIST ?= $(BUILD)/pnr/results/4_place.v
EQUIV_LAYOUT_DIR = $(realpath $(BUILD))/equiv_layout
SPARE_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
LAYOUT_JOB = sed -e 's|@PDK_ROOT@|$(PDK_ROOT)|g' -e 's|@TOP@|$(TOP)|g' -e 's|@CLOCKS@|$(EQUIV_CLOCKS)|' \
    tools/eqcheck/layout_vs_synth.yaml

equiv-layout: equiv
	rm -rf $(EQUIV_LAYOUT_DIR)
	mkdir -p $(EQUIV_LAYOUT_DIR)/in
	$(PYTHON) scripts/drop_output.py $(EQUIV_SYNTH) $(TOP) scan_out $(EQUIV_LAYOUT_DIR)/in/synthesized.v
	$(PYTHON) scripts/drop_output.py $(LAYOUT_NETLIST) $(TOP) scan_out $(EQUIV_LAYOUT_DIR)/with_spares.v
	$(PYTHON) scripts/drop_spares.py $(EQUIV_LAYOUT_DIR)/with_spares.v $(TOP) $(EQUIV_LAYOUT_DIR)/in/$(TOP).v \
	    --lef $(SPARE_LEF) $(if $(SPARES_USED),--used $(SPARES_USED))
	$(LAYOUT_JOB) > $(EQUIV_LAYOUT_DIR)/job.yaml
	cd $(EQUIV_LAYOUT_DIR) && $(EQUIV_TOOL) --config job.yaml
	$(PYTHON) tools/eqcheck/all_paired.py $(EQUIV_LAYOUT_DIR)/report.json

# The same proof on two broken copies of the layout netlist, each of which must end NOT-EQUIVALENT (exit 1):
# a spare NAND2 whose output drives a functional gate, which drop_spares.py must also refuse, so that copy
# goes to the checker with its spares in, and a functional NAND2 turned into a NOR2. An unchanged copy must
# end EQUIVALENT (exit 0). Any other exit, a refusal or no answer among them, fails the target. The exit codes
# go to exits.txt. For release 1.4 the golden is the changed layout netlist itself (EQUIV_SYNTH, with
# EQUIV_FAULTS_GOLDEN_DROP=1 to take its free spares out too): against revision 3's synthesized netlist the
# proof ends INCONCLUSIVE on the six register file clock gates that 1.3's synthesis made and revision 3's did
# not, and against revision 3's RTL it had no answer in 50 minutes.
EQUIV_FAULTS_DIR = $(realpath $(BUILD))/equiv_layout_faults
# copy:whether drop_spares.py must refuse it:the exit the proof must give
EQUIV_FAULTS = unchanged:0:0 used_spare:1:1 swapped_gate:0:1
EQUIV_FAULTS_GOLDEN_DROP ?=

equiv-layout-faults:
	rm -rf $(EQUIV_FAULTS_DIR)
	mkdir -p $(EQUIV_FAULTS_DIR)
	cp $(LAYOUT_NETLIST) $(EQUIV_FAULTS_DIR)/unchanged.v
	$(PYTHON) tests/scripts/bad_inputs/use_spare.py $(LAYOUT_NETLIST) $(EQUIV_FAULTS_DIR)/used_spare.v
	$(PYTHON) tests/scripts/bad_inputs/swap_cell.py $(LAYOUT_NETLIST) $(EQUIV_FAULTS_DIR)/swapped_gate.v
	status=0; for entry in $(EQUIV_FAULTS); do \
	  copy=$${entry%%:*}; rest=$${entry#*:}; refused=$${rest%:*}; expected=$${rest#*:}; \
	  folder=$(EQUIV_FAULTS_DIR)/$$copy; \
	  mkdir -p $$folder/in; \
	  if [ -n "$(EQUIV_FAULTS_GOLDEN_DROP)" ]; then \
	    $(PYTHON) scripts/drop_output.py $(EQUIV_SYNTH) $(TOP) scan_out $$folder/golden.v || exit 1; \
	    $(PYTHON) scripts/drop_spares.py $$folder/golden.v $(TOP) $$folder/in/synthesized.v --lef $(SPARE_LEF) \
	      $(if $(SPARES_USED),--used $(SPARES_USED)) > /dev/null || exit 1; \
	  else \
	    $(PYTHON) scripts/drop_output.py $(EQUIV_SYNTH) $(TOP) scan_out $$folder/in/synthesized.v || exit 1; \
	  fi; \
	  $(PYTHON) scripts/drop_output.py $(EQUIV_FAULTS_DIR)/$$copy.v $(TOP) scan_out $$folder/with_spares.v || exit 1; \
	  $(PYTHON) scripts/drop_spares.py $$folder/with_spares.v $(TOP) $$folder/in/$(TOP).v --lef $(SPARE_LEF) \
	    $(if $(SPARES_USED),--used $(SPARES_USED)); \
	  drop=$$?; \
	  [ -f $$folder/in/$(TOP).v ] || cp $$folder/with_spares.v $$folder/in/$(TOP).v; \
	  $(LAYOUT_JOB) > $$folder/job.yaml; \
	  (cd $$folder && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1); check=$$?; \
	  grep -h 'Verdict' $$folder/eqcheck.log | sed 's/^.*Verdict/  verdict/' | cut -c1-160; \
	  echo "$$copy: spare removal exit $$drop, $(EQUIV_TOOL) exit $$check" | tee -a $(EQUIV_FAULTS_DIR)/exits.txt; \
	  [ $$check -eq $$expected ] || status=1; \
	  if [ $$refused -eq 1 ]; then [ $$drop -ne 0 ] || status=1; else [ $$drop -eq 0 ] || status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "EQUIV LAYOUT FAULTS PASS: every broken copy failed and the unchanged one passed"; \
	else echo "EQUIV LAYOUT FAULTS FAIL: a copy did not end as it must"; fi; exit $$status

.PHONY: equiv-layout equiv-layout-faults

# Simulation of a testbench: make sim SIM_FILES=tb/files.f SIM_TOP=name
SIM_SEED ?= 1
sim:
	$(SIM_TOOL) sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED)

# Peak window of the workload: the bench wrapped so that it prints when each tile starts and ends, then the
# window that the sign-off configuration must state for power, IR and EM
PEAK_WINDOW_DIR = $(BUILD)/peak_window
PEAK_WINDOW_MODELS = $(addprefix -v ,$(KIT_MODELS))

peak-window:
	mkdir -p $(PEAK_WINDOW_DIR)
	$(PYTHON) -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	    > $(PEAK_WINDOW_DIR)/files.f
	$(SIM_TOOL) sim -f $(PEAK_WINDOW_DIR)/files.f $(PEAK_WINDOW_MODELS) tests/peak_window/srs_peak_window.sv \
	    -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --top srs_peak_window --seed 1 +test=workload +period_ns=6.25 \
	    > $(PEAK_WINDOW_DIR)/run.log 2>&1
	$(PYTHON) scripts/peak_window.py $(PEAK_WINDOW_DIR)/run.log --config $(SIGNOFF_CONFIG) | tee $(PEAK_WINDOW_DIR)/window.txt

# Top bench on a gate netlist in place of the RTL, with the kit's cell and SRAM models:
# make bench-netlist BENCH_NETLIST=FILE [BENCH_TEST=NAME[,NAME]]. Without BENCH_TEST every run of design.json
# is taken. Each run has its own log and passes on exit 0 with a BENCH PASS line and no BENCH FAIL. The
# simulator can print its warnings after BENCH PASS, so the line is not sought at the end of the log. The
# other runs go on after a failure.
# BENCH_NETLIST may also list the RTL files, which gives the same runs on the RTL.
BENCH_NETLIST ?=
BENCH_TEST ?=
BENCH_NETLIST_DIR = $(BUILD)/bench_netlist
BENCH_NETLIST_PERIOD = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

bench-netlist:
	@[ -n "$(strip $(BENCH_NETLIST))" ] || { echo "BENCH NETLIST FAIL: no BENCH_NETLIST given"; exit 1; }
	@for file in $(BENCH_NETLIST); do [ -f $$file ] || { echo "BENCH NETLIST FAIL: $$file is not a file"; exit 1; }; done
	rm -rf $(BENCH_NETLIST_DIR)
	mkdir -p $(BENCH_NETLIST_DIR)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' \
	    > $(BENCH_NETLIST_DIR)/files.f
	if [ -n "$(BENCH_TEST)" ]; then echo "+test=$(BENCH_TEST)"; \
	else $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'; fi \
	    > $(BENCH_NETLIST_DIR)/runs.txt
	@[ -s $(BENCH_NETLIST_DIR)/runs.txt ] || { echo "BENCH NETLIST FAIL: no run to take"; exit 1; }
	status=0; passed=0; failed=0; \
	while read -r run; do \
	  log=$(BENCH_NETLIST_DIR)/$$(echo "$$run" | tr -c 'A-Za-z0-9_=,\n' '_').log; \
	  $(SIM_TOOL) sim -f $(BENCH_NETLIST_DIR)/files.f $(BENCH_NETLIST) $(addprefix -v ,$(KIT_MODELS)) \
	      -DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps --top $(TOP)_tb --seed $(SIM_SEED) \
	      --cache $(BENCH_NETLIST_DIR)/cache $$run +period_ns=$(BENCH_NETLIST_PERIOD) > $$log 2>&1 < /dev/null; \
	  exit_code=$$?; \
	  if [ $$exit_code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "pass $$run"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$run (exit $$exit_code): $$(grep -m1 -E 'BENCH FAIL|[Ee]rror' $$log | cut -c1-200)"; \
	    failed=$$((failed + 1)); status=1; \
	  fi; \
	done < $(BENCH_NETLIST_DIR)/runs.txt; \
	echo "bench-netlist on $(BENCH_NETLIST): $$passed passed, $$failed failed" | tee $(BENCH_NETLIST_DIR)/summary.txt; \
	exit $$status

.PHONY: synth equiv sim peak-window bench-netlist
include tools/mutants.mk
