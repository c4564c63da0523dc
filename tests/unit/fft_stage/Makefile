ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/fft_stage
VECTORS := $(BUILD)/vectors
SEED    ?= 1

.DEFAULT_GOAL := run

include $(ROOT)/tools/checks.mk

RTL := \
  $(ROOT)/tb/models/sg13g2_slgcp_1.v \
  $(ROOT)/rtl/nyanza_clock_gate.sv \
  $(ROOT)/rtl/nyanza_fft_butterfly.sv \
  $(ROOT)/rtl/nyanza_fft_delay.sv \
  $(ROOT)/rtl/nyanza_fft_stage.sv

.PHONY: run vectors

run: vectors
	mkdir -p $(BUILD)
	cd $(BUILD) && $(call simulate_rtl,nyanza_fft_stage_tb,$(RTL) $(CURDIR)/nyanza_fft_stage_tb.sv \
	  +vectors=$(VECTORS) --seed $(SEED) --threads 2) > $(BUILD)/run.log 2>&1; status=$$?; \
	  tail -8 $(BUILD)/run.log; test $$status -eq 0 && grep -q 'nyanza_fft_stage_tb: PASS' $(BUILD)/run.log

vectors:
	python3 stage_vectors.py $(VECTORS) --seed $(SEED)
