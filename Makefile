include tools/tools.mk

DESIGN := nyanza_pfb
# LAYOUTS
# The full-size block (nyanza_pfb) is closed at the fast grade and signed off at both grades,
# the standard one at 140.8 MHz. The compact derivative (nyanza_pfb_compact) is closed and
# signed off at the standard grade. Both share the RTL, synthesis, constraints and stage
# scripts, and each layout's figures stand in flow/layouts.
LAYOUTS := nyanza_pfb nyanza_pfb_compact
LAYOUT ?= nyanza_pfb
export LAYOUT
LAYOUT_CONFIG := flow/layouts/$(LAYOUT).tcl
ifeq ($(LAYOUT),nyanza_pfb_compact)
GRADES := standard
LAYOUT_GRADE := standard
LAYOUT_TAG := compact_
else
GRADES := standard fast
LAYOUT_GRADE := fast
LAYOUT_TAG :=
endif
export BUILD_DIR ?= build/$(LAYOUT)
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FILES := constraints/nyanza_pfb.func.sdc constraints/nyanza_pfb.func_fast.sdc constraints/nyanza_pfb.func_common.sdc \
  constraints/nyanza_pfb.shift.sdc constraints/nyanza_pfb.common.sdc
LOGS := $(BUILD_DIR)/logs

# A functional ECO on the routed databases is active while eco/design.json exists (see
# FUNCTIONAL ECO). Rules above that section test it as they are read. The patched sources and
# their synthesis serve both layouts, and each layout's ECO has a folder of its own.
ECO_ACTIVE := $(wildcard eco/design.json)
ECO_SOURCE_DIR := build/eco
ECO_DIR := build/$(LAYOUT)_eco

.PHONY: check signoff signoff_layout pin_order pin_order_swapped all synth floorplan macros pins taps grid scan_swap place clone scan_stitch place_stitched check_floorplan \
  check_floorplan_without_group spares spares_picture upper_tree_picture cts repair global_route route mend_plan clock_mend trim_plan eco \
  gds picture extracted view_files views handoff handoff_files records clean FORCE \
  eco_sources eco_synth eco eco_gds eco_picture eco_view_files eco_handoff \
  eco_handoff_files eco_own_checks eco_changes eco_views $(foreach grade,$(GRADES),signoff_$(grade) views_$(grade) \
  records_$(grade) eco_signoff_$(grade)) views_reference views_reference_moved_pin own_checks_routed
.DELETE_ON_ERROR:

all: spares check_floorplan

# FINGERPRINTS
# A stage runs again only when the content of its inputs or its command changes: the
# fingerprint file is rewritten, and so looks newer, only when the hash differs.
# The new fingerprint is written under the shell's process number, so that two makes that
# check the same fingerprint at once (the layouts' makes on the patched sources) do not meet.
define fingerprint
	@mkdir -p $(@D) $(LOGS)
	@{ echo '$(1)'; sha256sum $(2); } | sha256sum > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

define run
	$(1) > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }
endef

# SYNTHESIS
$(BUILD_DIR)/synth.sha256: FORCE
	$(call fingerprint,$(call synthesize,OUT,RTL),$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk flow/config.tcl)

$(BUILD_DIR)/synth/$(DESIGN).v: $(BUILD_DIR)/synth.sha256
	$(call run,$(call synthesize,$(BUILD_DIR)/synth,$(RTL_FILES)),synth)

synth: $(BUILD_DIR)/synth/$(DESIGN).v

# LAYOUT THROUGH GLOBAL PLACEMENT
# stage, the result it starts from, and the scripts it sources besides its own
define stage
$(BUILD_DIR)/$(1).sha256: FORCE $(2)
	$$(call fingerprint,$$(call layout,flow/$(1).tcl),$(2) flow/$(1).tcl $(3) flow/config.tcl $(LAYOUT_CONFIG) $(SDC_FILES) tools/stage.tcl)

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).sha256
	$$(call run,$$(call layout,flow/$(1).tcl),$(1))

$(1): $(BUILD_DIR)/$(1).odb
endef

$(eval $(call stage,floorplan,$(BUILD_DIR)/synth/$(DESIGN).v,flow/macro_rows.tcl))
$(eval $(call stage,macros,$(BUILD_DIR)/floorplan.odb,flow/open.tcl flow/macro_rows.tcl))
$(eval $(call stage,pins,$(BUILD_DIR)/macros.odb,flow/open.tcl flow/macro_rows.tcl views/release_1_4/pin_order.txt))
$(eval $(call stage,taps,$(BUILD_DIR)/pins.odb,flow/open.tcl))
$(eval $(call stage,grid,$(BUILD_DIR)/taps.odb,flow/open.tcl views/release_1_4/nyanza_pfb.lef))
$(eval $(call stage,scan_swap,$(BUILD_DIR)/grid.odb,flow/open.tcl))
$(eval $(call stage,place,$(BUILD_DIR)/scan_swap.odb,flow/open.tcl flow/report_timing.tcl))
$(eval $(call stage,clone,$(BUILD_DIR)/place.odb,flow/open.tcl flow/loads.tcl))
$(eval $(call stage,scan_stitch,$(BUILD_DIR)/clone.odb,flow/open.tcl))
$(eval $(call stage,place_stitched,$(BUILD_DIR)/scan_stitch.odb,flow/open.tcl flow/report_timing.tcl))
$(eval $(call stage,spares,$(BUILD_DIR)/place_stitched.odb,flow/open.tcl))

# CLOCK TREE TO ROUTING
$(eval $(call stage,cts,$(BUILD_DIR)/spares.odb,flow/open_corners.tcl flow/report_timing.tcl flow/loads.tcl flow/upper_tree.tcl flow/clock_skew.tcl))
$(eval $(call stage,repair,$(BUILD_DIR)/cts.odb,flow/open_corners.tcl flow/report_timing.tcl))
$(eval $(call stage,global_route,$(BUILD_DIR)/repair.odb,flow/open_corners.tcl flow/report_timing.tcl flow/loads.tcl flow/clock_skew.tcl))
$(eval $(call stage,route,$(BUILD_DIR)/global_route.odb,flow/open_corners.tcl flow/report_timing.tcl flow/extract.tcl))

# CLOCK PLANS
# The routed tree is timed on OpenROAD's extraction, which sign-off runs. Slow tree nets get
# repeaters in their own stage, and the trim planned on that layout is made by the timing
# ECO.
define clock_plan
$(BUILD_DIR)/$(1)_plan.sha256: FORCE $(BUILD_DIR)/$(2).odb
	$$(call fingerprint,clock_plan $(1),$(BUILD_DIR)/$(2).def flow/skew_plan.tcl flow/config.tcl $(LAYOUT_CONFIG) $(SDC_FILES))

$(BUILD_DIR)/$(1)_plan/plan.tcl: $(BUILD_DIR)/$(1)_plan.sha256
	$$(call run,CLOCK_PLAN=$(1) openroad -exit -no_init -no_splash -threads 4 flow/skew_plan.tcl,$(1)_plan)

$(1)_plan: $(BUILD_DIR)/$(1)_plan/plan.tcl
endef

$(eval $(call clock_plan,mend,route))
$(eval $(call stage,clock_mend,$(BUILD_DIR)/route.odb $(BUILD_DIR)/mend_plan/plan.tcl,flow/open_corners.tcl flow/report_timing.tcl flow/extract.tcl flow/eco_common.tcl flow/loads.tcl flow/spare_clocks.tcl))
$(eval $(call clock_plan,trim,clock_mend))

# TIMING ECO
$(eval $(call stage,eco,$(BUILD_DIR)/clock_mend.odb $(BUILD_DIR)/trim_plan/plan.tcl,flow/open_corners.tcl flow/report_timing.tcl flow/extract.tcl flow/loads.tcl))

# FINAL VIEWS
$(BUILD_DIR)/final/$(DESIGN).gds: $(BUILD_DIR)/eco.odb flow/stream.py
	$(call run,klayout -zz -rd def_file=$(BUILD_DIR)/final/$(DESIGN).def -rd gds_file=$@ -r flow/stream.py,gds)

gds: $(BUILD_DIR)/final/$(DESIGN).gds

doc/$(LAYOUT_TAG)layout.png: $(BUILD_DIR)/final/$(DESIGN).gds flow/picture.tcl
	$(call run,LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl,picture)

picture: doc/$(LAYOUT_TAG)layout.png

doc/$(LAYOUT_TAG)spares.png: $(BUILD_DIR)/final/$(DESIGN).gds flow/spares_picture.py
	python3 flow/spares_picture.py --def $(BUILD_DIR)/final/$(DESIGN).def --out $@

spares_picture: doc/$(LAYOUT_TAG)spares.png

doc/$(LAYOUT_TAG)upper_tree.png: $(BUILD_DIR)/final/$(DESIGN).gds flow/upper_tree_picture.py flow/spares_picture.py flow/eco_picture.py
	python3 flow/upper_tree_picture.py --def $(BUILD_DIR)/final/$(DESIGN).def --out $@

upper_tree_picture: doc/$(LAYOUT_TAG)upper_tree.png

# FINAL EXTRACTION
# The views and the hand-off parasitics are extracted again from the routed DEF in OpenROAD.
EXTRACTED := $(BUILD_DIR)/extracted/$(DESIGN).spef $(BUILD_DIR)/extracted/$(DESIGN)_slow.spef \
  $(BUILD_DIR)/extracted/$(DESIGN)_fast.spef

$(EXTRACTED) &: $(BUILD_DIR)/eco.odb flow/extract_final.tcl flow/config.tcl $(LAYOUT_CONFIG)
	$(call run,openroad -exit -no_init -no_splash -threads 4 flow/extract_final.tcl,extract_final)

extracted: $(EXTRACTED)

# HAND-OFF VIEWS
# One session a corner, because a session with several corners gives the fast model the
# slow delays. Each hand-off SDC is resolved from its grade's and mode's SDC on the routed
# block and then timed again on its own, and the check compares the port slacks of both
# sessions and the models with the grade's sign-off run.
VIEWS_DIR := $(BUILD_DIR)/views
VIEWS_WORK := $(BUILD_DIR)/views_check
VIEW_CORNERS := slow fast typical
VIEW_MODES := func shift
# Both grades share the abstract and the timing models. The models are written with the SDC of
# the grade at which the layout is closed. Their arcs do not depend on the period (the standard
# grade's SDC gives the same files byte for byte), so the check times them with each grade's
# own SDC.
MODEL_GRADE := $(LAYOUT_GRADE)
VIEW_INPUTS := $(BUILD_DIR)/eco.odb $(EXTRACTED) flow/view_setup.tcl flow/config.tcl $(LAYOUT_CONFIG) $(SDC_FILES)
grade_cases = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)_grade_$(mode)_$(corner)))
VIEW_CASES := $(foreach grade,$(GRADES),$(call grade_cases,$(grade)))
VIEW_FILES := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/pin_order.txt \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
  $(foreach case,$(VIEW_CASES),$(VIEWS_DIR)/$(DESIGN)_$(case).sdc)
view_job = VIEW_JOB=$(1) VIEW_GRADE=$(2) VIEW_MODE=$(3) VIEW_CORNER=$(4)
# A case reads GRADE_grade_MODE_CORNER.
case_job = $(call view_job,$(1),$(word 1,$(subst _, ,$(2))),$(word 3,$(subst _, ,$(2))),$(word 4,$(subst _, ,$(2))))
view_layout = $(call view_job,$(1),$(2),$(3),$(4)) $(call layout,tools/views.tcl)
# The SDC is resolved and timed in OpenROAD, the timer that sign-off runs, because the layout
# tool times an output delay on a reference register against that register's early arrival.
view_timer = $(call case_job,$(1),$(2)) openroad -exit -no_init -no_splash -threads 4 flow/views_sdc.tcl

$(VIEWS_DIR)/$(DESIGN)_%.sdc $(VIEWS_WORK)/%_constraints.tsv: $(VIEW_INPUTS) flow/views_sdc.tcl
	$(call run,$(call view_timer,sdc,$*),views_sdc_$*)

$(VIEWS_WORK)/%_handoff.tsv: $(VIEWS_DIR)/$(DESIGN)_%.sdc
	$(call run,$(call view_timer,slacks,$*),views_slacks_$*)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_$(MODEL_GRADE)_grade_func_%.sdc \
  $(VIEWS_DIR)/$(DESIGN)_$(MODEL_GRADE)_grade_shift_%.sdc flow/views.tcl tools/stage.tcl tools/views.tcl
	$(call run,$(call view_layout,model,$(MODEL_GRADE),func,$*),views_model_$*)

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/pin_order.txt &: $(VIEW_INPUTS) flow/views.tcl tools/stage.tcl tools/views.tcl
	$(call run,$(call view_layout,abstract,,,slow),views_abstract)

view_files: $(VIEW_FILES) $(foreach case,$(VIEW_CASES),$(VIEWS_WORK)/$(case)_handoff.tsv)

# SIGN-OFF RUNS
# Both grades sign off the one layout, the standard grade with signoff/nyanza_pfb.toml into
# build/signoff/nyanza_pfb and the fast grade with signoff/nyanza_pfb_fast.toml into
# build/signoff/nyanza_pfb_fast.
SIGNOFF_DIR := build/signoff
ifeq ($(LAYOUT),nyanza_pfb_compact)
signoff_name = $(LAYOUT)
else
signoff_name = $(DESIGN)$(if $(filter-out standard,$(1)),_$(1))
endif
signoff_config = signoff/$(call signoff_name,$(1)).toml
signoff_run = $(SIGNOFF_DIR)/$(call signoff_name,$(1))

# VIEWS CHECK
# Each grade's views are checked against its own sign-off run, or the one that
# VIEWS_SIGNOFF_standard or VIEWS_SIGNOFF_fast names.
# The views may name none of the tools, whose commands the include of tools/ holds.
VIEW_TOOLS := $(firstword $(synthesize)) $(word 2,$(call layout)) $(firstword $(simulate)) $(firstword $(equivalence))

define grade_views
VIEWS_SIGNOFF_$(1) ?= $(call signoff_run,$(1))

views_$(1): view_files
	@scripts/run_check.sh VIEWS 900 $(VIEWS_WORK)/check_$(1).log \
	  python3 scripts/check_views.py --grade $(1) --views $(VIEWS_DIR) --work $(VIEWS_WORK) \
	    --signoff $$(VIEWS_SIGNOFF_$(1)) --netlist $(BUILD_DIR)/final/$(DESIGN).v --def $(BUILD_DIR)/final/$(DESIGN).def \
	    --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --tools $(VIEW_TOOLS)
endef
$(foreach grade,$(GRADES),$(eval $(call grade_views,$(grade))))

views: $(addprefix views_,$(GRADES))

# REFERENCE VIEWS
# Release 2.0 keeps the outline, pins and pin order of release 1.4. The check fails on any
# difference of the pin order file, the LEF outline or a LEF pin, and lists every other LEF
# difference.
REFERENCE_VIEWS := views/release_1_4
VIEWS_LEF ?= $(VIEWS_DIR)/$(DESIGN).lef
REFERENCE_LOG ?= $(VIEWS_WORK)/reference.log

views_reference: $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/pin_order.txt
	@scripts/run_check.sh VIEWS_REFERENCE 300 $(REFERENCE_LOG) \
	  python3 scripts/check_reference_views.py --reference $(REFERENCE_VIEWS) --lef $(VIEWS_LEF) \
	    --pin-order $(VIEWS_DIR)/pin_order.txt --design $(DESIGN) --report $(REFERENCE_LOG:.log=_differences.txt)

# The check must fail on a copy of the LEF with one pin moved by a track.
views_reference_moved_pin: $(VIEWS_DIR)/$(DESIGN).lef
	@mkdir -p $(VIEWS_WORK)
	awk '!moved && $$1 == "RECT" { $$2 = sprintf("%.2f", $$2 + 0.48); $$4 = sprintf("%.2f", $$4 + 0.48); moved = 1 } { print }' \
	  $< > $(VIEWS_WORK)/moved_pin.lef
	@$(MAKE) --no-print-directory views_reference VIEWS_LEF=$(VIEWS_WORK)/moved_pin.lef \
	  REFERENCE_LOG=$(VIEWS_WORK)/reference_moved_pin.log > $(VIEWS_WORK)/reference_moved_pin.out 2>&1; \
	  status=$$?; cat $(VIEWS_WORK)/reference_moved_pin.out; \
	  test $$status -ne 0 && grep -q '^CHECK VIEWS_REFERENCE: FAIL (pin ' $(VIEWS_WORK)/reference_moved_pin.out

# PIN ORDER
# The compact derivative keeps release 1.4's pins in release 1.4's order on each side. The
# check must fail on a copy of the pin order with two pins of one side swapped.
PIN_ORDER_SOURCE ?= $(VIEWS_DIR)/pin_order.txt
PIN_ORDER ?= $(PIN_ORDER_SOURCE)

pin_order: $(PIN_ORDER_SOURCE)
	@scripts/run_check.sh PIN_ORDER 60 $(VIEWS_WORK)/pin_order.log \
	  python3 scripts/check_pin_order.py --reference $(REFERENCE_VIEWS)/pin_order.txt --built $(PIN_ORDER)

pin_order_swapped: $(PIN_ORDER_SOURCE)
	@mkdir -p $(VIEWS_WORK)
	awk '$$1 == "west" && ++seen <= 2 { name[seen] = $$2; line[seen] = NR } { row[NR] = $$0; field[NR] = $$2 } \
	  END { for (i = 1; i <= NR; i++) { if (i == line[1] || i == line[2]) { $$0 = row[i]; \
	  $$2 = (i == line[1]) ? name[2] : name[1]; row[i] = $$0 } print row[i] } }' $< > $(VIEWS_WORK)/pin_order_swapped.txt
	@! cmp -s $< $(VIEWS_WORK)/pin_order_swapped.txt
	@$(MAKE) --no-print-directory pin_order PIN_ORDER=$(VIEWS_WORK)/pin_order_swapped.txt \
	  > $(VIEWS_WORK)/pin_order_swapped.out 2>&1; status=$$?; cat $(VIEWS_WORK)/pin_order_swapped.out; \
	  test $$status -ne 0 && grep -q '^CHECK PIN_ORDER: FAIL' $(VIEWS_WORK)/pin_order_swapped.out

# The views of the routed block are copied into views/, which is committed, or into
# views/base/ while an ECO on it holds views/. Each sign-off run holds them equal to the ones
# just built, and make signoff then checks each grade's views against its run.
ifeq ($(LAYOUT),nyanza_pfb_compact)
HANDOFF_DIR ?= views/compact
else
HANDOFF_DIR ?= views
endif

handoff: view_files
	mkdir -p $(HANDOFF_DIR)
	cp $(VIEW_FILES) $(HANDOFF_DIR)/

# CHECKS
check_floorplan: spares
	python3 scripts/check_floorplan.py --build $(BUILD_DIR)

# The floorplan check must fail on a copy of the placed layout without one spare group.
SPARE_GROUP ?= 40

check_floorplan_without_group: spares
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/remove_spare_group.py --def $(BUILD_DIR)/spares.def --group $(SPARE_GROUP) \
	  --prefix $(SPARE_PREFIX) --out $(CHECKS_DIR)/spares_without_group.def
	@python3 scripts/check_floorplan.py --build $(BUILD_DIR) --placed $(CHECKS_DIR)/spares_without_group.def \
	  > $(CHECKS_DIR)/floorplan_without_group.log; status=$$?; grep -v '^PASS' $(CHECKS_DIR)/floorplan_without_group.log; \
	  test $$status -ne 0 && grep -q '^FAIL spare_reach' $(CHECKS_DIR)/floorplan_without_group.log

# LANDING CHECK AND SIGN-OFF
# check is the test command of every landing. signoff builds the one layout to GDS and its
# views, signs it off in both grades, checks each grade's views against its run and the
# abstract against release 1.4's, runs the project's own checks on the routed design and
# compares the ports with release 1.4's RTL cycle by cycle.
# The steps run one at a time, since a sign-off run takes eight threads, and each runs after
# a failure of another (make -k), so that one run shows every failure. make signoff fails if
# any step failed.
check:
	bash scripts/ci_check.sh

# Four threads a sign-off run while the ECO is active, since four runs of both layouts go side
# by side, and seven otherwise.
SIGNOFF_THREADS ?= $(if $(ECO_ACTIVE),4,7)

define grade_signoff
signoff_$(1):
	signoff run $(call signoff_config,$(1)) -j $(SIGNOFF_THREADS) --out $(call signoff_run,$(1)) $$(SIGNOFF_FLAGS)
endef
$(foreach grade,$(GRADES),$(eval $(call grade_signoff,$(grade))))

# The own checks run once for the layout. Both grades extract the same routed design, and
# the clock slew check takes the standard grade's extraction.
own_checks_routed:
	$(MAKE) --no-print-directory own_checks CHECK_NETLIST=$(BUILD_DIR)/final/$(DESIGN).v \
	  CHECK_DEF=$(BUILD_DIR)/final/$(DESIGN).def CLOCK_SLEW_PARASITICS=$(call signoff_run,standard)/parasitics

# A change made as an ECO (eco/design.json present) is built on this database and signed
# off after it, with its own configurations (see FUNCTIONAL ECO).
# The full-size block keeps release 1.4's pins and views, and its ports are compared with
# release 1.4's RTL once for both layouts. The compact derivative keeps release 1.4's pin order.
ifeq ($(LAYOUT),nyanza_pfb_compact)
LAYOUT_STEPS := pin_order pin_order_swapped
else
LAYOUT_STEPS := views_reference compare_ports
endif
SIGNOFF_STEPS = $(addprefix signoff_,$(GRADES)) views $(LAYOUT_STEPS) own_checks_routed \
  $(if $(ECO_ACTIVE),$(ECO_SIGNOFF_STEPS))

# The sign-off runs of a layout go two at a time, and the checks that read them follow one at
# a time. Six runs side by side (both layouts, base and ECO) ran out of the machine's 48 GiB,
# and the kernel stopped a 5.4 GB job of one of them.
SIGNOFF_RUNS = $(addprefix signoff_,$(GRADES)) $(if $(ECO_ACTIVE),$(addprefix eco_signoff_,$(GRADES)))
SIGNOFF_JOBS ?= 2

signoff_layout: gds view_files picture upper_tree_picture $(if $(ECO_ACTIVE),eco_synth eco_picture eco_view_files eco_sources)
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(SIGNOFF_RUNS); runs=$$?; \
	  $(MAKE) --no-print-directory -k -j 1 $(filter-out $(SIGNOFF_RUNS),$(SIGNOFF_STEPS)); checks=$$?; \
	  test $$runs -eq 0 -a $$checks -eq 0

# The two layouts are built and signed off side by side, after the patched sources and
# their synthesis, which both take.
signoff:
	$(if $(ECO_ACTIVE),$(MAKE) --no-print-directory eco_sources eco_synth)
	$(MAKE) --no-print-directory -k -j 4 $(addprefix signoff_layout_,$(LAYOUTS))

signoff_layout_%:
	$(MAKE) --no-print-directory LAYOUT=$* BUILD_DIR=build/$* signoff_layout

# RUN RECORD TABLES
# The stage slack and register clone tables of the run record, one of each per grade, from
# the grade's sign-off run.
RECORD_DIR ?= runs/tables

define grade_records
records_$(1):
	@mkdir -p $(RECORD_DIR)
	python3 scripts/stage_slack.py $(call signoff_run,$(1)) --grade $(1) --out $(RECORD_DIR)/$(LAYOUT_TAG)stage_slack_$(1).rst
	python3 scripts/clone_table.py --clones $(BUILD_DIR)/reports/clones.txt \
	  --routed $(BUILD_DIR)/reports/clones_routed.txt --def $(BUILD_DIR)/final/$(DESIGN).def \
	  --signoff-run $(call signoff_run,$(1)) --grade $(1) --flow-grade $(LAYOUT_GRADE) \
	  --work $(BUILD_DIR)/checks/clones_$(1) --out $(RECORD_DIR)/$(LAYOUT_TAG)clones_$(1).rst
endef
$(foreach grade,$(GRADES),$(eval $(call grade_records,$(grade))))

records: $(addprefix records_,$(GRADES))

# The release record's list of hand-off files, with their sizes and sums.
HANDOFF_FILES := final/$(DESIGN).gds final/$(DESIGN).v extracted/$(DESIGN)_slow.spef extracted/$(DESIGN).spef \
  extracted/$(DESIGN)_fast.spef $(patsubst $(BUILD_DIR)/%,%,$(VIEW_FILES))

handoff_files:
	@python3 scripts/handoff_files.py --root $(BUILD_DIR) $(HANDOFF_FILES)

# FUNCTIONAL ECO
# A change after tape-out is an ECO on the routed layouts. The RTL, model and testbench stay
# as they are, and the patches in eco/ (rtl.patch, model.patch, tb.patch, and design.json and
# design_fast.json naming the patched copies) are applied to copies in build/eco, which both
# layouts take. Release 1.2 was made with new cells (runs/12_offset_eco.rst) and release 1.4
# in spare cells and metal, each from its own commit; release 3.1 is made in spare cells and
# metal on both layouts of release 3.0.
ifneq ($(ECO_ACTIVE),)
ECO_DESIGN := python3 -c "import json, sys; design = json.load(open('eco/design.json')); print(' '.join(eval(sys.argv[1])))"
ECO_RTL := $(shell $(ECO_DESIGN) "design['files']")
ECO_BENCH := $(shell $(ECO_DESIGN) "design['bench']['files']")
ECO_MODEL_PATCH := $(wildcard eco/model.patch)

$(ECO_SOURCE_DIR)/rtl.sha256: FORCE
	$(call fingerprint,patch rtl,eco/rtl.patch rtl/*.sv)

$(ECO_RTL) &: $(ECO_SOURCE_DIR)/rtl.sha256
	rm -rf $(ECO_SOURCE_DIR)/rtl
	cp -r rtl $(ECO_SOURCE_DIR)/
	patch -s -d $(ECO_SOURCE_DIR) -p1 --no-backup-if-mismatch < eco/rtl.patch

$(ECO_SOURCE_DIR)/tb.sha256: FORCE eco/tb.patch
	$(call fingerprint,patch tb,eco/tb.patch tb/nyanza_pfb_tb.sv)

$(ECO_BENCH) &: $(ECO_SOURCE_DIR)/tb.sha256
	rm -rf $(ECO_SOURCE_DIR)/tb
	mkdir -p $(ECO_SOURCE_DIR)/tb
	cp tb/nyanza_pfb_tb.sv $(ECO_SOURCE_DIR)/tb/
	patch -s -d $(ECO_SOURCE_DIR) -p1 --no-backup-if-mismatch < eco/tb.patch

ifneq ($(ECO_MODEL_PATCH),)
$(ECO_SOURCE_DIR)/model.sha256: FORCE
	$(call fingerprint,patch model,eco/model.patch model/*.py)

$(ECO_SOURCE_DIR)/model/nyanza_model.py: $(ECO_SOURCE_DIR)/model.sha256
	rm -rf $(ECO_SOURCE_DIR)/model
	cp -r model $(ECO_SOURCE_DIR)/
	patch -s -d $(ECO_SOURCE_DIR) -p1 --no-backup-if-mismatch < eco/model.patch

ECO_MODEL := $(ECO_SOURCE_DIR)/model/nyanza_model.py
endif

eco_sources: $(ECO_RTL) $(ECO_BENCH) $(ECO_MODEL)

# ECO SYNTHESIS
$(ECO_SOURCE_DIR)/synth.sha256: FORCE
	$(call fingerprint,$(call synthesize,OUT,RTL),eco/rtl.patch $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk flow/config.tcl)

$(ECO_SOURCE_DIR)/synth/$(DESIGN).v: $(ECO_SOURCE_DIR)/synth.sha256 $(ECO_RTL)
	$(call run,$(call synthesize,$(ECO_SOURCE_DIR)/synth,$(ECO_RTL)),eco_synth)

eco_synth: $(ECO_SOURCE_DIR)/synth/$(DESIGN).v

# METAL-ONLY ECO
# The change is made in the spare cells of each routed base database and in the signal
# layers alone. Each layout has its own spare map (eco/LAYOUT/spare_map.txt), written by
# scripts/eco_clip_map.py from the base netlist and placement, which joins each spare pin
# that the change uses to its net; the stage reroutes only the nets whose pins changed.
# The base layout's final netlist and DEF are written by its timing ECO stage, so rules that
# read them depend on that stage's database.
ECO_BASE := $(BUILD_DIR)/final/$(DESIGN)
ECO_MAP_DIR := eco/$(LAYOUT)
ECO_SPARE_MAP := $(ECO_MAP_DIR)/spare_map.txt
ECO_SPARE_REGISTERS := $(ECO_MAP_DIR)/spare_registers.txt

ifneq ($(BUILD_DIR),$(ECO_DIR))
eco_layout = BUILD_DIR=$(ECO_DIR) ECO_START=$(BUILD_DIR)/eco.odb ECO_SPARE_MAP=$(ECO_SPARE_MAP) \
  $(call eco_layout_stage,$(1))

$(ECO_DIR)/eco.sha256: FORCE $(BUILD_DIR)/eco.odb
	$(call fingerprint,$(call eco_layout,flow/eco_spares.tcl),$(ECO_BASE).def $(ECO_SPARE_MAP) flow/eco_spares.tcl \
	  flow/eco_config.tcl flow/eco_common.tcl flow/report_timing.tcl flow/extract.tcl flow/config.tcl $(LAYOUT_CONFIG) \
	  $(SDC_FILES) tools/stage.tcl tools/eco_stage.tcl)

$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.sha256
	@mkdir -p $(ECO_DIR)/logs
	$(call run,$(call eco_layout,flow/eco_spares.tcl),eco_spares)

# The spare map is written from the base layout's netlist and placement and the patched
# synthesis, and committed. eco_map writes it again into the ECO folder, and
# eco_map_check fails where the committed one differs.
ECO_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
ECO_MACRO_LEFS := $(foreach macro,256x48 256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(macro)_c2_bm_bist.lef)
ECO_MAP_COMMAND = python3 scripts/eco_clip_map.py $(addprefix --lib ,$(ECO_LIBS)) $(addprefix --macro-lef ,$(ECO_MACRO_LEFS)) \
  --layout $(ECO_BASE).v --def $(ECO_BASE).def --synth $(ECO_SOURCE_DIR)/synth/$(DESIGN).v \
  --spares $(BUILD_DIR)/reports/spares.txt --spare-clocks $(BUILD_DIR)/reports/spare_clocks.txt --spare-prefix $(SPARE_PREFIX)

$(ECO_DIR)/map/spare_map.txt: $(BUILD_DIR)/eco.odb $(ECO_SOURCE_DIR)/synth/$(DESIGN).v scripts/eco_clip_map.py scripts/eco_patch.py
	@mkdir -p $(@D) $(LOGS)
	$(call run,$(ECO_MAP_COMMAND) --map $@ --registers $(@D)/spare_registers.txt --report $(@D)/map_report.txt,eco_map)

eco_map: $(ECO_DIR)/map/spare_map.txt

eco_map_check: $(ECO_DIR)/map/spare_map.txt
	@scripts/run_check.sh ECO_MAP 60 $(ECO_DIR)/map/check.log \
	  sh -c 'cmp $(ECO_SPARE_MAP) $< && cmp $(ECO_SPARE_REGISTERS) $(<D)/spare_registers.txt && echo "CHECK ECO_MAP: PASS"'

# The map's own check on random patterns passes on the committed map and must fail on a copy
# whose clip flop takes the clip event in place of the saturate of either channel.
eco_map_cases: $(ECO_SOURCE_DIR)/synth/$(DESIGN).v
	@mkdir -p $(ECO_DIR)/map
	awk '$$2 == "D" && $$3 == "eco_clip_any" { $$3 = "eco_clip_event_0" } { print }' $(ECO_SPARE_MAP) \
	  > $(ECO_DIR)/map/wrong_map.txt
	@! cmp -s $(ECO_SPARE_MAP) $(ECO_DIR)/map/wrong_map.txt
	@scripts/run_check.sh ECO_MAP_CASES 300 $(ECO_DIR)/map/cases.log sh -c '\
	  $(ECO_MAP_COMMAND) --map /dev/null --registers $(ECO_SPARE_REGISTERS) --report $(ECO_DIR)/map/verify_committed.txt \
	    --verify $(ECO_SPARE_MAP) && \
	  ! $(ECO_MAP_COMMAND) --map /dev/null --registers $(ECO_SPARE_REGISTERS) --report $(ECO_DIR)/map/verify_wrong.txt \
	    --verify $(ECO_DIR)/map/wrong_map.txt && grep -q DIFFERENT $(ECO_DIR)/map/verify_wrong.txt && \
	  echo "CHECK ECO_MAP_CASES: PASS"'

# The patch finder of release 1.2 lists the registers whose next state differs between the
# base layout and the patched synthesis, on random patterns and small cones. It is a cross-check
# of the spare map: a change too rare for its patterns in a wide cone goes unlisted.
$(ECO_DIR)/reports/eco_changes.txt: $(ECO_SOURCE_DIR)/synth/$(DESIGN).v $(BUILD_DIR)/eco.odb scripts/eco_patch.py
	@mkdir -p $(@D)
	$(call run,python3 scripts/eco_patch.py $(addprefix --lib ,$(ECO_LIBS)) --hold scan_en \
	  $(foreach chain,0 1 2 3 4 5 6 7,--inserted scan_out[$(chain)]) --layout $(ECO_BASE).v \
	  --synth $(ECO_SOURCE_DIR)/synth/$(DESIGN).v --out $(@D)/eco_changes.tcl --report $@,eco_changes)

eco_changes: $(ECO_DIR)/reports/eco_changes.txt
	@grep -E '^(changed|new) ' $<

# The ECO joins used spare flops into chains in metal, so its chain report is traced from
# the netlist, in the form of the stitch stage's.
$(ECO_DIR)/reports/scan_chains.txt: $(ECO_DIR)/eco.odb scripts/trace_chains.py
	$(call run,python3 scripts/trace_chains.py --netlist $(ECO_DIR)/final/$(DESIGN).v --out $@,eco_chains)
endif

eco: $(ECO_DIR)/eco.odb $(ECO_DIR)/reports/scan_chains.txt

# The base flow's stream, extraction and view rules run on the ECO's folder, with its
# routed database taken as made.
eco_make = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) -o $(ECO_DIR)/eco.sha256

eco_gds: $(ECO_DIR)/eco.odb
	@mkdir -p $(ECO_DIR)/logs
	$(eco_make) gds

# The whole layout, and a close view of the wires that the ECO draws and the cells of its map.
doc/$(LAYOUT_TAG)eco.png: $(ECO_DIR)/eco.odb $(ECO_SPARE_MAP) flow/eco_picture.py flow/spares_picture.py
	python3 flow/eco_picture.py --base $(ECO_BASE).def --def $(ECO_DIR)/final/$(DESIGN).def --map $(ECO_SPARE_MAP) --out $@

eco_picture: eco_gds doc/$(LAYOUT_TAG)eco.png

eco_view_files: eco_gds
	$(eco_make) view_files

# The ECO's views are the current hand-off, in views/eco and views/compact/eco. The views of
# release 3.0's layouts stay in views and views/compact, where the base configurations'
# rebuilt checks hold them.
ECO_HANDOFF_DIR := $(HANDOFF_DIR)/eco

eco_handoff: eco_view_files
	$(eco_make) handoff HANDOFF_DIR=$(ECO_HANDOFF_DIR)

eco_handoff_files: eco_gds
	@$(eco_make) handoff_files

# ECO SIGN-OFF
# The full-size ECO is signed off in both grades, with signoff/nyanza_pfb_eco.toml and
# signoff/nyanza_pfb_eco_fast.toml, and the compact's with signoff/nyanza_pfb_compact_eco.toml,
# each into build/signoff under its own name. Its views keep the pins and outline of the base.
ifeq ($(LAYOUT),nyanza_pfb_compact)
eco_signoff_name = $(LAYOUT)_eco
else
eco_signoff_name = $(DESIGN)_eco$(if $(filter-out standard,$(1)),_$(1))
endif
eco_signoff_run = $(SIGNOFF_DIR)/$(call eco_signoff_name,$(1))

define eco_grade_signoff
eco_signoff_$(1):
	signoff run signoff/$(call eco_signoff_name,$(1)).toml -j $(SIGNOFF_THREADS) --out $(call eco_signoff_run,$(1)) $$(SIGNOFF_FLAGS)
endef
$(foreach grade,$(GRADES),$(eval $(call eco_grade_signoff,$(grade))))

# The ECO's abstract must equal its base release's, and the compact's pin order release 1.4's.
ECO_LAYOUT_STEPS := views_reference $(if $(filter nyanza_pfb_compact,$(LAYOUT)),pin_order)

eco_views:
	$(eco_make) views $(ECO_LAYOUT_STEPS) REFERENCE_VIEWS=$(HANDOFF_DIR) \
	  $(foreach grade,$(GRADES),VIEWS_SIGNOFF_$(grade)=$(call eco_signoff_run,$(grade)))

ECO_SIGNOFF_STEPS := $(addprefix eco_signoff_,$(GRADES)) eco_views eco_map_check eco_map_cases eco_own_checks gds_xor

# The project's own checks on the ECO's layout, against the patched RTL. The clone and
# spare records are the base layout's, since the ECO adds no cell. ECO_SLEW_PARASITICS= takes
# the ECO stage's own extraction for the clock slew check.
ECO_SLEW_PARASITICS ?= $(call eco_signoff_run,standard)/parasitics
ECO_CHECKS := CHECK_NETLIST=$(ECO_DIR)/final/$(DESIGN).v CHECK_DEF=$(ECO_DIR)/final/$(DESIGN).def \
  SCAN_REPORT=$(ECO_DIR)/reports/scan_chains.txt CLONE_REPORT=$(BUILD_DIR)/reports/clones.txt \
  SPARE_RECORD=$(BUILD_DIR)/reports/spares.txt SPARE_USED=$(ECO_SPARE_MAP) SPARE_REGISTERS=$(ECO_SPARE_REGISTERS) \
  RTL_FILES="$(ECO_RTL)"

eco_own_checks: eco_gds $(ECO_DIR)/reports/scan_chains.txt $(ECO_RTL)
	$(eco_make) own_checks $(ECO_CHECKS) CLOCK_SLEW_PARASITICS=$(ECO_SLEW_PARASITICS)

endif

clean:
	rm -rf $(BUILD_DIR)

FORCE:

include scripts/checks.mk
