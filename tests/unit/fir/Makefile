ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/fir
LANES ?= 3 4 5 6
SEED  ?= 1

ifeq ($(PDK_ROOT),)
$(error PDK_ROOT is not set)
endif

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS := $(ROOT)/tb/models/sg13g2_slgcp_1.v
RTL := $(ROOT)/rtl/nyanza_clock_gate.sv \
       $(ROOT)/rtl/nyanza_sram_256x48.sv \
       $(ROOT)/rtl/nyanza_input.sv \
       $(ROOT)/rtl/nyanza_fir_lane.sv \
       $(ROOT)/rtl/nyanza_fir.sv

LOGS := $(foreach lanes,$(LANES),$(BUILD)/lanes$(lanes)/run.log)

.PHONY: test lint four-state clean
.SECONDARY:

test: $(LOGS)
	python3 fir_reference.py check $(BUILD)/vectors $(LOGS)

$(BUILD)/vectors/events.txt: fir_reference.py $(ROOT)/model/nyanza_model.py
	python3 fir_reference.py generate $(BUILD)/vectors --seed $(SEED)

$(BUILD)/lanes%/Vnyanza_fir_tb: $(RTL) nyanza_fir_tb.sv $(BUILD)/models.vlt
	verilator --binary --timing -j 2 +define+FUNCTIONAL \
	  -GFIR_LANES=$* --top-module nyanza_fir_tb --Mdir $(BUILD)/lanes$* \
	  $(BUILD)/models.vlt $(SRAM_MODELS) $(CELL_MODELS) $(RTL) nyanza_fir_tb.sv

$(BUILD)/lanes%/run.log: $(BUILD)/lanes%/Vnyanza_fir_tb $(BUILD)/vectors/events.txt
	rm -f $@
	$< +events=$(BUILD)/vectors/events.txt +log=$@

lint: $(BUILD)/models.vlt
	for lanes in $(LANES); do \
	  verilator --lint-only -Wall -GFIR_LANES=$$lanes --top-module nyanza_fir +define+FUNCTIONAL \
	    $(BUILD)/models.vlt $(SRAM_MODELS) $(CELL_MODELS) $(RTL) || exit 1; \
	done
	verilator --lint-only -Wall --top-module nyanza_input +define+FUNCTIONAL \
	  $(BUILD)/models.vlt $(SRAM_MODELS) $(RTL)

# A second simulator with four-state values, on three lanes.
four-state: $(BUILD)/vectors/events.txt
	mkdir -p $(BUILD)/four-state
	iverilog -g2012 -DFUNCTIONAL -s nyanza_fir_tb -o $(BUILD)/four-state/nyanza_fir_tb.vvp \
	  $(SRAM_MODELS) $(CELL_MODELS) $(RTL) nyanza_fir_tb.sv
	rm -f $(BUILD)/four-state/run.log
	vvp -n $(BUILD)/four-state/nyanza_fir_tb.vvp +events=$(BUILD)/vectors/events.txt +log=$(BUILD)/four-state/run.log
	python3 fir_reference.py check $(BUILD)/vectors $(BUILD)/four-state/run.log

# The kit's models are outside the lint.
$(BUILD)/models.vlt:
	mkdir -p $(BUILD)
	printf '`verilator_config\nlint_off -file "*/sg13g2_sram/*"\nlint_off -file "*/tb/models/*"\n' > $@

clean:
	rm -rf $(BUILD)
