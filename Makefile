include tools/tools.mk

DESIGN := nyanza_pfb
export BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FILES := constraints/nyanza_pfb.func.sdc constraints/nyanza_pfb.shift.sdc constraints/nyanza_pfb.common.sdc
LOGS := $(BUILD_DIR)/logs

.PHONY: check signoff all synth floorplan macros pins taps grid scan_swap place clone scan_stitch place_stitched check_floorplan \
  cts repair global_route route eco gds picture extracted view_files views handoff handoff_files records clean FORCE \
  eco_sources
.DELETE_ON_ERROR:

all: place_stitched check_floorplan

# FINGERPRINTS
# A stage runs again only when the content of its inputs or its command changes: the
# fingerprint file is rewritten, and so looks newer, only when the hash differs.
define fingerprint
	@mkdir -p $(@D) $(LOGS)
	@{ echo '$(1)'; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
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
	$$(call fingerprint,$$(call layout,flow/$(1).tcl),$(2) flow/$(1).tcl $(3) flow/config.tcl $(SDC_FILES) tools/stage.tcl)

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).sha256
	$$(call run,$$(call layout,flow/$(1).tcl),$(1))

$(1): $(BUILD_DIR)/$(1).odb
endef

$(eval $(call stage,floorplan,$(BUILD_DIR)/synth/$(DESIGN).v,flow/macro_rows.tcl))
$(eval $(call stage,macros,$(BUILD_DIR)/floorplan.odb,flow/open.tcl flow/macro_rows.tcl))
$(eval $(call stage,pins,$(BUILD_DIR)/macros.odb,flow/open.tcl flow/macro_rows.tcl))
$(eval $(call stage,taps,$(BUILD_DIR)/pins.odb,flow/open.tcl))
$(eval $(call stage,grid,$(BUILD_DIR)/taps.odb,flow/open.tcl))
$(eval $(call stage,scan_swap,$(BUILD_DIR)/grid.odb,flow/open.tcl))
$(eval $(call stage,place,$(BUILD_DIR)/scan_swap.odb,flow/open.tcl flow/report_timing.tcl))
$(eval $(call stage,clone,$(BUILD_DIR)/place.odb,flow/open.tcl flow/loads.tcl))
$(eval $(call stage,scan_stitch,$(BUILD_DIR)/clone.odb,flow/open.tcl))
$(eval $(call stage,place_stitched,$(BUILD_DIR)/scan_stitch.odb,flow/open.tcl flow/report_timing.tcl))

# CLOCK TREE TO ROUTING
$(eval $(call stage,cts,$(BUILD_DIR)/place_stitched.odb,flow/open_corners.tcl flow/report_timing.tcl flow/loads.tcl))
$(eval $(call stage,repair,$(BUILD_DIR)/cts.odb,flow/open_corners.tcl flow/report_timing.tcl))
$(eval $(call stage,global_route,$(BUILD_DIR)/repair.odb,flow/open_corners.tcl flow/report_timing.tcl))
$(eval $(call stage,route,$(BUILD_DIR)/global_route.odb,flow/open_corners.tcl flow/report_timing.tcl flow/extract.tcl))

# TIMING ECO
$(eval $(call stage,eco,$(BUILD_DIR)/route.odb,flow/open_corners.tcl flow/report_timing.tcl flow/extract.tcl flow/loads.tcl))

# FINAL VIEWS
$(BUILD_DIR)/final/$(DESIGN).gds: $(BUILD_DIR)/eco.odb flow/stream.py
	$(call run,klayout -zz -rd def_file=$(BUILD_DIR)/final/$(DESIGN).def -rd gds_file=$@ -r flow/stream.py,gds)

gds: $(BUILD_DIR)/final/$(DESIGN).gds

doc/layout.png: $(BUILD_DIR)/final/$(DESIGN).gds flow/picture.tcl
	$(call run,QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl,picture)

picture: doc/layout.png

# FINAL EXTRACTION
# The views and the hand-off parasitics are extracted again from the routed DEF in OpenROAD.
EXTRACTED := $(BUILD_DIR)/extracted/$(DESIGN).spef $(BUILD_DIR)/extracted/$(DESIGN)_slow.spef \
  $(BUILD_DIR)/extracted/$(DESIGN)_fast.spef

$(EXTRACTED) &: $(BUILD_DIR)/eco.odb flow/extract_final.tcl flow/config.tcl
	$(call run,openroad -exit -no_init -no_splash -threads 4 flow/extract_final.tcl,extract_final)

extracted: $(EXTRACTED)

# HAND-OFF VIEWS
# One session a corner, because a session with several corners gives the fast model the
# slow delays. Each hand-off SDC is resolved from its mode's SDC on the routed block and
# then timed again on its own, and the check compares the port slacks of both sessions and
# the models with the sign-off run named by VIEWS_SIGNOFF.
VIEWS_DIR := $(BUILD_DIR)/views
VIEWS_WORK := $(BUILD_DIR)/views_check
VIEWS_SIGNOFF ?= build/signoff_full2
VIEW_CORNERS := slow fast typical
VIEW_MODES := func shift
VIEW_INPUTS := $(BUILD_DIR)/eco.odb $(EXTRACTED) flow/view_setup.tcl flow/config.tcl $(SDC_FILES)
VIEW_CASES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_FILES := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/pin_order.txt \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
  $(foreach case,$(VIEW_CASES),$(VIEWS_DIR)/$(DESIGN)_$(case).sdc)
view_job = VIEW_JOB=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3)
view_layout = $(call view_job,$(1),$(2),$(3)) $(call layout,tools/views.tcl)
# The SDC is resolved and timed in OpenROAD, the timer that sign-off runs, because the layout
# tool times an output delay on a reference register against that register's early arrival.
view_timer = $(call view_job,$(1),$(2),$(3)) openroad -exit -no_init -no_splash -threads 4 flow/views_sdc.tcl

$(VIEWS_DIR)/$(DESIGN)_%.sdc $(VIEWS_WORK)/%_constraints.tsv: $(VIEW_INPUTS) flow/views_sdc.tcl
	$(call run,$(call view_timer,sdc,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))),views_sdc_$*)

$(VIEWS_WORK)/%_handoff.tsv: $(VIEWS_DIR)/$(DESIGN)_%.sdc
	$(call run,$(call view_timer,slacks,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))),views_slacks_$*)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_func_%.sdc flow/views.tcl tools/stage.tcl tools/views.tcl
	$(call run,$(call view_layout,model,func,$*),views_model_$*)

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/pin_order.txt &: $(VIEW_INPUTS) flow/views.tcl tools/stage.tcl tools/views.tcl
	$(call run,$(call view_layout,abstract,,slow),views_abstract)

view_files: $(VIEW_FILES) $(foreach case,$(VIEW_CASES),$(VIEWS_WORK)/$(case)_handoff.tsv)

# The views may name none of the tools, whose commands the include of tools/ holds.
VIEW_TOOLS := $(firstword $(synthesize)) $(word 2,$(call layout)) $(firstword $(simulate)) $(firstword $(equivalence))

views: view_files
	@scripts/run_check.sh VIEWS 900 $(VIEWS_WORK)/check.log \
	  python3 scripts/check_views.py --views $(VIEWS_DIR) --work $(VIEWS_WORK) --signoff $(VIEWS_SIGNOFF) \
	    --netlist $(BUILD_DIR)/final/$(DESIGN).v --def $(BUILD_DIR)/final/$(DESIGN).def \
	    --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --tools $(VIEW_TOOLS)

# The views of the routed block are copied into views/, which is committed. The sign-off
# run holds them equal to the ones just built, and make signoff then checks them against it.
handoff: view_files
	mkdir -p views
	cp $(VIEW_FILES) views/

# CHECKS
check_floorplan: place_stitched
	python3 scripts/check_floorplan.py --build $(BUILD_DIR)

# LANDING CHECK AND SIGN-OFF
# check is the test command of every landing. signoff builds to GDS, runs the whole
# sign-off and the project's own checks on the routed design, and fails on either.
check:
	bash scripts/ci_check.sh

SIGNOFF_RUN := build/signoff/$(DESIGN)

signoff: gds picture view_files
	signoff run signoff/nyanza_pfb.toml -j 8 --out $(SIGNOFF_RUN) $(SIGNOFF_FLAGS)
	$(MAKE) views VIEWS_SIGNOFF=$(SIGNOFF_RUN)
	$(MAKE) own_checks CHECK_NETLIST=$(BUILD_DIR)/final/$(DESIGN).v CHECK_DEF=$(BUILD_DIR)/final/$(DESIGN).def \
	  CLOCK_SLEW_PARASITICS=$(SIGNOFF_RUN)/parasitics

# RUN RECORD TABLES
# The stage slack and register clone tables of the run record, from the sign-off run.
RECORD_DIR ?= runs/tables

# The release record's list of hand-off files, with their sizes and sums.
HANDOFF_FILES := final/$(DESIGN).gds final/$(DESIGN).v extracted/$(DESIGN)_slow.spef extracted/$(DESIGN).spef \
  extracted/$(DESIGN)_fast.spef $(patsubst $(BUILD_DIR)/%,%,$(VIEW_FILES))

handoff_files:
	@python3 scripts/handoff_files.py --root $(BUILD_DIR) $(HANDOFF_FILES)

records:
	@mkdir -p $(RECORD_DIR)
	python3 scripts/stage_slack.py $(SIGNOFF_RUN) --out $(RECORD_DIR)/stage_slack.rst
	python3 scripts/clone_table.py --clones $(BUILD_DIR)/reports/clones.txt \
	  --routed $(BUILD_DIR)/reports/clones_routed.txt --def $(BUILD_DIR)/final/$(DESIGN).def \
	  --signoff-run $(SIGNOFF_RUN) --work $(BUILD_DIR)/checks/clones --out $(RECORD_DIR)/clones.rst

# FIELD-STRENGTH OFFSET ECO
# Release 1.2 is an ECO on the release 1.1 layout. The RTL and testbench of release 1.1
# stay as they are, and the patches in eco/ are applied to copies in the ECO's build folder.
ECO_DIR := build/$(DESIGN)_eco
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['files'] + json.load(open('eco/design.json'))['bench']['files']))")

$(ECO_DIR)/sources.sha256: FORCE
	$(call fingerprint,patch,$(ECO_PATCHES) rtl/*.sv tb/nyanza_pfb_tb.sv)

$(ECO_SOURCES) &: $(ECO_DIR)/sources.sha256
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)/tb
	cp -r rtl $(ECO_DIR)/
	cp tb/nyanza_pfb_tb.sv $(ECO_DIR)/tb/
	for file in $(ECO_PATCHES); do patch -s -d $(ECO_DIR) -p1 --no-backup-if-mismatch < $$file || exit 1; done

eco_sources: $(ECO_SOURCES)

clean:
	rm -rf $(BUILD_DIR)

FORCE:

include scripts/checks.mk
