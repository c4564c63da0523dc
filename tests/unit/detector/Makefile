ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/detector
VECTORS := $(BUILD)/vectors
SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

RTL := \
  $(ROOT)/rtl/nyanza_sram_256x64.sv \
  $(ROOT)/rtl/nyanza_clock_gate.sv \
  $(ROOT)/rtl/nyanza_detector_cordic.sv \
  $(ROOT)/rtl/nyanza_detector_log.sv \
  $(ROOT)/rtl/nyanza_detector_average.sv \
  $(ROOT)/rtl/nyanza_detector.sv \
  $(ROOT)/rtl/nyanza_quality.sv

MODELS := \
  $(ROOT)/tb/models/sg13g2_slgcp_1.v \
  $(SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

SEED ?= 1

.PHONY: run lint vectors

run: $(BUILD)/obj/Vnyanza_detector_tb vectors
	$(BUILD)/obj/Vnyanza_detector_tb +vectors=$(VECTORS) +verilator+seed+$(SEED)

vectors:
	python3 detector_reference.py $(VECTORS) --seed $(SEED)

$(BUILD)/obj/Vnyanza_detector_tb: $(RTL) $(MODELS) nyanza_detector_tb.sv
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	verilator --binary --timing -j 2 --timescale 1ns/1ps +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	  --top-module nyanza_detector_tb -Mdir $(BUILD)/obj $(MODELS) $(RTL) nyanza_detector_tb.sv

lint:
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	verilator --lint-only -Wall +define+FUNCTIONAL --top-module nyanza_detector lint.vlt $(MODELS) $(RTL)
	verilator --lint-only -Wall +define+FUNCTIONAL --top-module nyanza_quality lint.vlt $(MODELS) $(RTL)
