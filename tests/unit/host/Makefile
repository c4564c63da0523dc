ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/unit/host
SEEDS ?= 1 2 3

RTL := $(addprefix $(ROOT)/rtl/, \
  nyanza_pfb_pkg.sv \
  nyanza_sync.sv \
  nyanza_host_ahb.sv \
  nyanza_host_core.sv \
  nyanza_host_regs.sv \
  nyanza_host.sv)

BENCH := $(ROOT)/rtl/nyanza_reset_sync.sv \
  $(ROOT)/tests/unit/host/nyanza_host_tb_memory.sv \
  $(ROOT)/tests/unit/host/nyanza_host_tb.sv

.PHONY: test lint

test: $(BUILD)/Vnyanza_host_tb
	for seed in $(SEEDS); do \
	  $(BUILD)/Vnyanza_host_tb +verilator+rand+reset+2 +verilator+seed+$$seed || exit 1; \
	done

$(BUILD)/Vnyanza_host_tb: $(RTL) $(BENCH)
	verilator --binary --timing --no-sched-zero-delay -j 2 --timescale 1ps/1ps \
	  --x-assign unique --x-initial unique \
	  --top-module nyanza_host_tb -Mdir $(BUILD) $(RTL) $(BENCH)

lint:
	verilator --lint-only -Wall --top-module nyanza_host $(ROOT)/tests/unit/host/lint.vlt $(RTL)
