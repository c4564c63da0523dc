include tools/checks.mk

# OWN CHECKS
# The netlist and DEF are the placed ones with the spare cells by default. The routed ones
# are checked with CHECK_NETLIST=$(BUILD_DIR)/final/$(DESIGN).v and
# CHECK_DEF=$(BUILD_DIR)/final/$(DESIGN).def.
CHECK_NETLIST ?= $(BUILD_DIR)/spares.v
CHECK_DEF ?= $(BUILD_DIR)/spares.def
SPARE_RECORD ?= $(BUILD_DIR)/reports/spares.txt
SPARE_PREFIX := $(shell echo 'source flow/config.tcl; puts $$spare_prefix' | tclsh)
# An ECO lists the spare cells that it uses (SPARE_USED, its spare map) and the RTL register
# of each used spare flop (SPARE_REGISTERS). The scan, spare and equivalence checks read them.
SPARE_USED ?=
SPARE_REGISTERS ?=
CHECK_GDS ?= $(BUILD_DIR)/final/$(DESIGN).gds
SCAN_REPORT ?= $(BUILD_DIR)/reports/scan_chains.txt
CLONE_REPORT ?= $(BUILD_DIR)/reports/clones.txt
CHECKS_DIR := $(BUILD_DIR)/checks
EQUIVALENCE_BUDGET ?= 3600
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v
SRAM_MODELS := $(SRAM_VERILOG)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

.PHONY: decap_check decap_gaps_cases ir_estimate ir_summary_check open_values own_checks scan_sim xcheck compare_ports port_logs equivalence fanout_check tm2_check clock_slew_check sram_pins_check \
  spares_check power_breakdown_check power_estimate fir_unit gds_xor gds_xor_cases

# OPEN VALUES
# The RTL may leave no value for synthesis to choose. Synthesis with every such value fixed
# as the design is read must give a netlist equal to the flow's, and the elaborated RTL must
# be equal with its x bits all at 0 and all at 1.
OPEN_VALUES_DIR := $(CHECKS_DIR)/open_values
SLOW_LIBS = $(shell echo 'source flow/config.tcl; puts $$slow_libs' | tclsh)

$(BUILD_DIR)/synth_fixed/$(DESIGN).v: $(BUILD_DIR)/synth.sha256
	$(call run,$(call synthesize_fixed,$(BUILD_DIR)/synth_fixed,$(RTL_FILES)),synth_fixed)

open_values: $(BUILD_DIR)/synth/$(DESIGN).v $(BUILD_DIR)/synth_fixed/$(DESIGN).v
	@mkdir -p $(OPEN_VALUES_DIR)
	$(call compare_netlists,$(BUILD_DIR)/synth/$(DESIGN).v,$(BUILD_DIR)/synth_fixed/$(DESIGN).v,$(OPEN_VALUES_DIR)/netlists)
	yosys -q -l $(OPEN_VALUES_DIR)/rtl.log -p "read_liberty -lib $(SLOW_LIBS); read_slang $(RTL_FILES) --top $(DESIGN); \
	  hierarchy -top $(DESIGN); script scripts/open_values.ys" > /dev/null || \
	  { grep -m 20 "Unproven" $(OPEN_VALUES_DIR)/rtl.log; echo "open values left in the RTL"; exit 1; }
	@echo "CHECK OPEN_VALUES: PASS"

# FIR UNIT
# The capture and FIR units against their reference at three to six lanes. Its coefficient
# agent fails on a second acknowledge of one request. At the block's ports that fault shows
# only in a coefficient read right after one that hresetn cut, which the top-level
# testbench does not run.
fir_unit:
	@scripts/run_check.sh FIR_UNIT 600 $(CHECKS_DIR)/fir_unit.log \
	  sh -c '$(MAKE) --no-print-directory -C tests/unit/fir test BUILD=$(abspath $(CHECKS_DIR)/fir_unit) && \
	    echo "CHECK FIR_UNIT: PASS"'

# Every check runs, and the summary counts the failures.
own_checks:
	@passed=0; failed=0; \
	for check in scan_sim xcheck fanout_check tm2_check clock_slew_check sram_pins_check spares_check decap_check equivalence; do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own_checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SCAN SHIFT
scan_sim:
	@lengths=$$(python3 tests/scan/chain_lengths.py --report $(SCAN_REPORT) --netlist $(CHECK_NETLIST) \
	  --spare-prefix $(SPARE_PREFIX) $(if $(SPARE_USED),--used $(SPARE_USED))) || \
	  { echo "CHECK SCAN_SIM: FAIL ($$lengths)"; exit 1; }; \
	scripts/run_check.sh SCAN_SIM 900 $(CHECKS_DIR)/scan_sim.log \
	  $(call simulate_netlist,nyanza_pfb_scan_tb,$(CELL_MODELS) $(SRAM_MODELS) $(CHECK_NETLIST) \
	    tests/scan/nyanza_pfb_scan_tb.sv +chain_length=$$lengths)

# FOUR STATES AFTER RESET
xcheck:
	@scripts/run_check.sh XCHECK 600 $(CHECKS_DIR)/xcheck.log \
	  $(call simulate_rtl,nyanza_pfb_xcheck_tb,$(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) \
	    tests/xcheck/nyanza_pfb_xcheck_tb.sv)

# PORT COMPARISON
# Release 1.4's RTL (the reference commit's rtl/, with its eco/rtl.patch where it has one)
# and the candidate RTL run side by side under the testbench. The east and north outputs
# are logged at every edge of their clock and compared edge by edge. PORTS_CANDIDATE_PATCH
# applies a patch to the copy of the candidate, and PORTS_EAST_SHIFT allows a documented
# latency change in clk_core cycles.
PORTS_REFERENCE ?= d81e739
PORTS_CANDIDATE ?= rtl
PORTS_CANDIDATE_PATCH ?=
PORTS_EAST_SHIFT ?= 0
PORTS_TESTS ?= workload host
PORTS_PERIODS ?= 7.102 6.25
PORTS_JOBS ?= 4
PORTS_DIR := $(CHECKS_DIR)/ports
PORTS_RUNS := $(foreach test,$(PORTS_TESTS),$(foreach period,$(PORTS_PERIODS),$(test)_$(period)))
PORTS_BENCH := tests/ports/nyanza_pfb_port_log.sv tests/ports/nyanza_pfb_port_bind.sv tb/nyanza_pfb_tb.sv

# design.json's plusargs of a test, without any period
ports_plusargs = $(shell python3 -c "import json; runs = [run.split() for run in json.load(open('design.json'))['bench']['plusargs']]; \
  print(*[word for word in next((words for words in runs if words[0] == '+test=$(1)'), []) if not word.startswith('+period_ns=')])")
ports_files = python3 -c "import json, sys; print(*[sys.argv[2] + '/' + name for name in json.load(open(sys.argv[1]))['files']], sep='\n')"

$(PORTS_DIR)/reference/files.f: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	@git archive $(PORTS_REFERENCE) rtl design.json $$(git ls-tree --name-only $(PORTS_REFERENCE) eco/rtl.patch) | tar -x -C $(@D)
	@if [ -f $(@D)/eco/rtl.patch ]; then patch -s -d $(@D) -p1 < $(@D)/eco/rtl.patch; fi
	@$(ports_files) $(@D)/design.json $(@D) > $@

$(PORTS_DIR)/candidate/files.f: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r $(PORTS_CANDIDATE) $(@D)/rtl
	@$(if $(PORTS_CANDIDATE_PATCH),patch -s -d $(@D) -p1 < $(abspath $(PORTS_CANDIDATE_PATCH)))
	@$(ports_files) design.json $(@D) > $@

define port_run
$(PORTS_DIR)/$(1)/$(2)_$(3).status: $(PORTS_DIR)/$(1)/files.f
	@rm -f $$(basename $$@).*
	@$$(if $$(call ports_plusargs,$(2)),,echo "design.json has no run +test=$(2)"; exit 1)
	@$$(call simulate_rtl_untimed,nyanza_pfb_tb nyanza_pfb_port_bind,$$(CELL_MODELS) $$(SRAM_MODELS) -f $$< $$(PORTS_BENCH) \
	  $$(call ports_plusargs,$(2)) +period_ns=$(3) +port_log=$$(basename $$@)) > $$(basename $$@).log 2>&1; echo $$$$? > $$@
endef
$(foreach side,reference candidate,$(foreach test,$(PORTS_TESTS),$(foreach period,$(PORTS_PERIODS), \
  $(eval $(call port_run,$(side),$(test),$(period))))))

port_logs: $(foreach side,reference candidate,$(foreach run,$(PORTS_RUNS),$(PORTS_DIR)/$(side)/$(run).status))

compare_ports:
	@scripts/run_check.sh COMPARE_PORTS 1200 $(PORTS_DIR)/compare.log \
	  sh -c '$(MAKE) --no-print-directory -j $(PORTS_JOBS) port_logs && \
	    python3 scripts/compare_ports.py --reference $(PORTS_DIR)/reference --candidate $(PORTS_DIR)/candidate \
	      --runs $(PORTS_RUNS) --east-shift $(PORTS_EAST_SHIFT)'

# EQUIVALENCE
equivalence:
	@scripts/run_check.sh EQUIVALENCE $$(($(EQUIVALENCE_BUDGET) + 900)) $(CHECKS_DIR)/equivalence.log \
	  $(call check_equivalence,$(CHECK_NETLIST),$(CHECKS_DIR)/equivalence,$(EQUIVALENCE_BUDGET),$(RTL_FILES),$(CLONE_REPORT))

# FANOUT
fanout_check:
	@scripts/run_check.sh FANOUT 300 $(CHECKS_DIR)/fanout.log \
	  python3 scripts/check_fanout.py --def $(CHECK_DEF) --limit 24 --report $(CHECKS_DIR)/fanout.txt \
	    --clones $(CLONE_REPORT)

# TOPMETAL2
tm2_check:
	@scripts/run_check.sh TM2 300 $(CHECKS_DIR)/tm2.log \
	  $(KLAYOUT_PYTHON) scripts/check_tm2.py --gds $(CHECK_GDS) --layer-map $(LAYER_MAP)

# CLOCK SLEW
# Every pin of both clock trees on the final layout, in each mode at each corner, against the
# SDC's clock-path limit. The parasitics are the flow's own unless CLOCK_SLEW_PARASITICS names
# the parasitics folder of a sign-off run (build/signoff/nyanza_pfb/parasitics).
CLOCK_SLEW_DEF ?= $(BUILD_DIR)/final/$(DESIGN).def
CLOCK_SLEW_PARASITICS ?=
ifeq ($(CLOCK_SLEW_PARASITICS),)
CLOCK_SLEW_SPEF := slow=$(BUILD_DIR)/final/$(DESIGN)_slow.spef typical=$(BUILD_DIR)/final/$(DESIGN).spef \
  fast=$(BUILD_DIR)/final/$(DESIGN)_fast.spef
else
CLOCK_SLEW_SPEF := slow=$(CLOCK_SLEW_PARASITICS)/slow_1p08V_125C.spef typical=$(CLOCK_SLEW_PARASITICS)/typ_1p20V_25C.spef \
  fast=$(CLOCK_SLEW_PARASITICS)/fast_1p32V_m40C.spef
endif

# The clock skew may be no worse than release 1.1's 0.228 ns at sign-off.
CLOCK_SKEW_LIMIT ?= 0.228

clock_slew_check:
	@scripts/run_check.sh CLOCK_SLEW 1200 $(CHECKS_DIR)/clock_slew.log \
	  python3 scripts/check_clock_slew.py --def $(CLOCK_SLEW_DEF) $(addprefix --spef ,$(CLOCK_SLEW_SPEF)) \
	    --mode func=constraints/$(DESIGN).func.sdc --mode shift=constraints/$(DESIGN).shift.sdc \
	    --work $(CHECKS_DIR)/clock_slew --skew-limit $(CLOCK_SKEW_LIMIT)

# SRAM PINS
# Every SRAM input comes from a flop without a live reset, so that the core reset
# never moves a pin between clock edges.
sram_pins_check:
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DEF=$(CHECK_DEF) openroad -exit -no_init -no_splash scripts/check_sram_pins.tcl > $(CHECKS_DIR)/sram_pins.log 2>&1; \
	  status=$$?; tail -21 $(CHECKS_DIR)/sram_pins.log | grep -v '^\[INFO'; \
	  test $$status -eq 0 && tail -1 $(CHECKS_DIR)/sram_pins.log | grep -q 'CHECK SRAM_PINS: PASS'

# GDS XOR
# The ECO's GDS against the base release's, layer by layer. Only the layer groups in
# GDS_XOR_ALLOWED may differ, and no cell instance may. A metal-only ECO may change the
# signal layers up to Metal5. Release 3.1 draws its new nets on Metal2 and Metal3 and the
# branches of source nets that have upper wires on Metal4 and Metal5, so its check allows the
# layers up to Metal5 and fails on the grid's and on any cell's.
GDS_XOR_OLD ?= $(BUILD_DIR)/final/$(DESIGN).gds
GDS_XOR_NEW ?= $(ECO_DIR)/final/$(DESIGN).gds
GDS_XOR_ALLOWED ?= Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

gds_xor:
	@scripts/run_check.sh GDS_XOR 900 $(CHECKS_DIR)/gds_xor.txt \
	  $(KLAYOUT_PYTHON) scripts/gds_xor.py --old $(GDS_XOR_OLD) --new $(GDS_XOR_NEW) \
	    --layer-properties $(LAYER_PROPERTIES) --allow $(GDS_XOR_ALLOWED) --threads 4

# The check on the base GDS against itself and against edited copies of it, each of
# which must give its own verdict.
gds_xor_cases:
	@KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) scripts/run_check.sh GDS_XOR_CASES 1800 $(CHECKS_DIR)/gds_xor_cases.log \
	  bash tests/gds_xor/cases.sh $(GDS_XOR_OLD) $(LAYER_PROPERTIES) $(CHECKS_DIR)/gds_xor_cases

# SPARE CELLS
# Every spare cell of the layout as it was inserted, with its mix, ties and reach. Used
# spares are counted apart.
spares_check:
	@scripts/run_check.sh SPARES 300 $(CHECKS_DIR)/spares.log \
	  python3 scripts/check_spares.py --def $(CHECK_DEF) --record $(SPARE_RECORD) $(if $(SPARE_USED),--used $(SPARE_USED))

# DECAP
# Every gap in the rows wide enough for the smallest decap cell holds decap. The check must
# pass on the filled case and fail on a gap of plain fill and on an empty gap.
CELL_LEFS = $(shell echo 'source flow/config.tcl; puts "$$cell_lef $$macro_lefs"' | tclsh)

decap_check:
	@scripts/run_check.sh DECAP_GAPS 120 $(CHECKS_DIR)/decap_gaps.log \
	  python3 scripts/check_decap_gaps.py --def $(CHECK_DEF) --lef $(CELL_LEFS)

decap_gaps_cases:
	@scripts/run_check.sh DECAP_GAPS 60 $(CHECKS_DIR)/decap_gaps_filled.log \
	  python3 scripts/check_decap_gaps.py --def tests/cases/decap_gaps/filled.def --lef $(CELL_LEFS)
	@for case in plain empty; do \
	  ! scripts/run_check.sh DECAP_GAPS 60 $(CHECKS_DIR)/decap_gaps_$$case.log \
	    python3 scripts/check_decap_gaps.py --def tests/cases/decap_gaps/$$case.def --lef $(CELL_LEFS) || exit 1; \
	  grep -q '^CHECK DECAP_GAPS: FAIL (1 gaps' $(CHECKS_DIR)/decap_gaps_$$case.log || exit 1; \
	done

# POWER BREAKDOWN
# The breakdown script must read the small cases and stop on each bad copy of them with
# its own reason.
power_breakdown_check:
	@scripts/run_check.sh POWER_BREAKDOWN 120 $(CHECKS_DIR)/power_breakdown.log \
	  bash tests/power/breakdown_cases.sh $(CHECKS_DIR)/power_breakdown

# POWER ESTIMATE
# The workload runs on the netlist of one layout stage (cts, place_stitched, route or eco),
# and the power at the typical corner is broken down as for sign-off. Each step prints its
# time.
POWER_STAGE ?= cts
POWER_DIR := $(BUILD_DIR)/power/$(POWER_STAGE)
POWER_ENV := BUILD_DIR=$(BUILD_DIR) POWER_STAGE=$(POWER_STAGE) POWER_DIR=$(POWER_DIR)
power_step = start=$$(date +%s); $(1) > $(POWER_DIR)/$(2).log 2>&1 || { tail -20 $(POWER_DIR)/$(2).log; \
  echo "power_estimate: $(2) failed"; exit 1; }; echo "power_estimate: $(2) took $$(($$(date +%s) - start)) s"

power_estimate: $(BUILD_DIR)/$(POWER_STAGE).odb
	@mkdir -p $(POWER_DIR)
	@$(call power_step,$(POWER_ENV) $(call layout,flow/power_inputs.tcl),inputs)
	@$(call power_step,$(call simulate_activity,nyanza_pfb_tb,$(CELL_MODELS) $(SRAM_MODELS) $(POWER_DIR)/netlist.v \
	  tb/nyanza_pfb_tb.sv +test=workload,$(POWER_DIR)/nets.saif,nyanza_pfb_tb.dut),simulation)
	@grep -q '^BENCH PASS' $(POWER_DIR)/simulation.log || { echo "power_estimate: the workload failed on the netlist"; exit 1; }
	@$(call power_step,python3 scripts/saif_pins.py --saif $(POWER_DIR)/nets.saif --scope nyanza_pfb_tb/dut \
	  --def $(BUILD_DIR)/$(POWER_STAGE).def --out $(POWER_DIR)/pins.saif --activity $(POWER_DIR)/activity.tcl,pins)
	@$(call power_step,$(POWER_ENV) openroad -exit -no_init -no_splash -threads 4 flow/power.tcl,power)
	@grep -q '^unannotated *0$$' $(POWER_DIR)/annotation.txt || { echo "power_estimate: pins without activity"; exit 1; }
	@$(call power_step,python3 scripts/power_breakdown.py --power $(POWER_DIR)/instances.tsv \
	  --activity $(POWER_DIR)/activity.tcl --def $(BUILD_DIR)/$(POWER_STAGE).def --out $(POWER_DIR)/breakdown.rst \
	  --title "Power estimate of the $(POWER_STAGE) stage" $(if $(filter place_stitched,$(POWER_STAGE)),--no-tree),breakdown)
	@cat $(POWER_DIR)/breakdown.log

# IR DROP ESTIMATE
# make ir_estimate POWER_STAGE=eco: the static drop of a routed stage on the power estimate's
# workload activity, at the standard grade's clock, in the OpenROAD that sign-off runs, with
# the instances that drop most. Sign-off's own figure is the release figure.
ir_estimate: power_estimate
	@$(call power_step,$(POWER_ENV) openroad -exit -no_init -no_splash -threads 4 flow/ir_estimate.tcl,ir)
	@python3 scripts/ir_summary.py --supply 1.2 --vdd $(POWER_DIR)/ir_VDD.csv --vss $(POWER_DIR)/ir_VSS.csv \
	  --power $(POWER_DIR)/instances.tsv | tee $(POWER_DIR)/ir_summary.txt

ir_summary_check:
	@scripts/run_check.sh IR_SUMMARY 60 $(CHECKS_DIR)/ir_summary.log bash tests/ir/summary_cases.sh $(CHECKS_DIR)/ir_summary
