# OWN CHECKS
# $(call simulate_rtl,TOP,FILES) runs a testbench in four states from an unknown start.
simulate_rtl = poppy sim --top $(1) $(2)

# $(call simulate_rtl_untimed,TOPS,FILES) runs a testbench on the RTL with each of TOPS as a root,
# one thread, and without the specify blocks of the kit's SRAM models, whose hold checks fire
# at every write from a register without delay.
simulate_rtl_untimed = poppy sim $(addprefix --top ,$(1)) -nospecify --threads 1 --build-threads 1 $(2)

# $(call simulate_netlist,TOP,FILES) runs a netlist testbench on the kit's cell models, without delays.
simulate_netlist = poppy sim --top $(1) -nospecify $(2)

# $(call check_equivalence,NETLIST,WORK_DIR,BUDGET_S,RTL_FILES,CLONE_RECORDS)
# The spare cells named by SPARE_PREFIX are taken out of a copy of the netlist, but for those
# that SPARE_USED lists. The used spare flops take the names of SPARE_REGISTERS.
check_equivalence = python3 tools/equivalence.py --netlist $(1) --work $(2) --top $(DESIGN) --threads 4 --budget $(3) --clones $(5) \
  --spare-prefix $(SPARE_PREFIX) $(if $(SPARE_USED),--used-spares $(SPARE_USED)) \
  $(if $(SPARE_REGISTERS),--spare-registers $(SPARE_REGISTERS)) $(4)

# The equivalence check under the tool's own name.
.PHONY: eqcheck
eqcheck: equivalence

# POWER ESTIMATE
# $(call simulate_activity,TOP,FILES,SAIF,SCOPE) runs a netlist testbench without delays and
# writes the activity of the nets in SCOPE.
simulate_activity = poppy sim --top $(1) -nospecify --threads 4 --activity $(3) --activity-scope $(4) $(2)
