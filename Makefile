include tools/tools.mk

DESIGN := nyanza_pfb
export BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FILES := constraints/nyanza_pfb.func.sdc constraints/nyanza_pfb.shift.sdc constraints/nyanza_pfb.common.sdc
LOGS := $(BUILD_DIR)/logs

.PHONY: check signoff all synth floorplan macros pins taps grid scan_swap place clone scan_stitch place_stitched check_floorplan \
  cts repair global_route route eco gds picture views clean FORCE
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

# HAND-OFF VIEWS
# One session a corner, because a session with several corners gives the fast model the
# slow delays. The slow session also writes the abstract, the SDC and the pin order.
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := slow fast typical

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/eco.odb flow/views.tcl flow/config.tcl $(SDC_FILES) tools/stage.tcl tools/views.tcl
	$(call run,VIEW_CORNER=$* $(call layout,tools/views.tcl),views_$*)

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
	@scripts/run_check.sh VIEWS 300 $(VIEWS_DIR)/check.log \
	  python3 scripts/check_views.py --views $(VIEWS_DIR) --netlist $(BUILD_DIR)/final/$(DESIGN).v \
	    --def $(BUILD_DIR)/final/$(DESIGN).def --corners $(VIEW_CORNERS)

# CHECKS
check_floorplan: place_stitched
	python3 scripts/check_floorplan.py --build $(BUILD_DIR)

# LANDING CHECK AND SIGN-OFF
# check is the test command of every landing. signoff builds to GDS, runs the whole
# sign-off and the project's own checks on the routed design, and fails on either.
check:
	bash scripts/ci_check.sh

signoff: gds picture views
	signoff run signoff/nyanza_pfb.toml -j 8 --out build/signoff/nyanza_pfb
	$(MAKE) own_checks CHECK_NETLIST=$(BUILD_DIR)/final/$(DESIGN).v CHECK_DEF=$(BUILD_DIR)/final/$(DESIGN).def

clean:
	rm -rf $(BUILD_DIR)

FORCE:

include scripts/checks.mk
