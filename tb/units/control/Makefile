# Unit tests of the wrappers, register file, TAP and MBIST in Verilator
#   make -C tb/units/control BUILD=/some/folder all

ROOT := $(abspath ../../..)
HERE := $(abspath .)
BUILD ?= $(ROOT)/build/units/control
PDK_ROOT ?= /opt/pdk
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
THREADS ?= 4

# The kit flop and clock gate models need timing checks to drive their inputs, so stand-ins from cells/ are used.
KIT := -DFUNCTIONAL \
  $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  -y $(HERE)/cells

VERILATOR_FLAGS := --binary --timing --assert --timescale 1ns/1ps -Wall -j $(THREADS) \
  $(HERE)/kit_models.vlt $(KIT) -y $(ROOT)/rtl

BENCHES := cells wrappers registers tap mbist bist_jtag

.PHONY: all lint collide $(BENCHES)

all: $(BENCHES) collide

$(BENCHES):
	mkdir -p $(BUILD)/$@
	verilator $(VERILATOR_FLAGS) $(HERE)/srs_$@_tb.sv --top-module srs_$@_tb -Mdir $(BUILD)/$@
	cd $(ROOT) && $(BUILD)/$@/Vsrs_$@_tb | tee $(BUILD)/$@.log
	grep -q "BENCH PASS" $(BUILD)/$@.log

# The same-address assertion of the two-port wrapper must stop this run.
collide: wrappers
	cd $(ROOT) && ! $(BUILD)/wrappers/Vsrs_wrappers_tb +collide > $(BUILD)/collide.log 2>&1
	grep -q "Assertion failed" $(BUILD)/collide.log

lint:
	for unit in srs_sram_1p256x48 srs_sram_2p256x32 srs_clock_gate srs_synchronizer srs_reset_synchronizer \
	    srs_registers srs_tap srs_mbist; do \
	  verilator --lint-only -Wall --timing $(HERE)/kit_models.vlt $(KIT) -y $(ROOT)/rtl \
	    $(ROOT)/rtl/$$unit.sv --top-module $$unit || exit 1; \
	done
	verilator --lint-only -Wall --timing $(HERE)/kit_models.vlt $(KIT) -y $(ROOT)/rtl -GASYNC_ASSERT=0 \
	  $(ROOT)/rtl/srs_reset_synchronizer.sv --top-module srs_reset_synchronizer
