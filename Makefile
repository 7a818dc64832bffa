SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
NUM_THREADS ?= 8
export NUM_THREADS

BUILD := build/mud
RTL := $(sort $(wildcard rtl/*.sv))
TOOLS := $(shell yosys -V) $(shell openroad -version)

.PHONY: flow synth floorplan pdn scan gpl place check-floorplan FORCE
flow: place check-floorplan
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
gpl: $(BUILD)/5_gpl.odb
place: $(BUILD)/5_place.odb

# A checkout without build/ gets a plain folder, so that CI starts empty.
# A developer links build/ to a folder under /var/cache by hand instead.
build:
	mkdir -p build

# A stage's stamp holds the checksums of its inputs and the tool versions,
# and is rewritten only when they change, so that a stage reruns on a change
# of content and never on a change of date alone.
define stamp
	@mkdir -p $(@D)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo "$(TOOLS) threads $(NUM_THREADS)$(if $(STAMP_EXTRA), $(STAMP_EXTRA))"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

STAGE_TCL := flow/kit.tcl flow/settings.tcl flow/load.tcl

# a stage writes its log and shows its end only when it fails
run = $(1) > $(BUILD)/logs/$(2).log 2>&1 || { tail -n 20 $(BUILD)/logs/$(2).log; exit 1; }

$(BUILD)/1_synth.sha256: $(RTL) flow/kit.tcl flow/synth.tcl flow/abc.script FORCE | build
	$(stamp)
$(BUILD)/1_synth.v: $(BUILD)/1_synth.sha256
	$(call run,yosys -c flow/synth.tcl,1_synth)

$(BUILD)/2_floorplan.sha256: $(BUILD)/1_synth.v $(STAGE_TCL) flow/floorplan.tcl constraints/func.sdc FORCE
	$(stamp)
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sha256
	$(call run,openroad -no_init -exit flow/floorplan.tcl,2_floorplan)

$(BUILD)/3_pdn.sha256: $(BUILD)/2_floorplan.odb $(STAGE_TCL) flow/pdn.tcl FORCE
	$(stamp)
$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.sha256
	$(call run,openroad -no_init -exit flow/pdn.tcl,3_pdn)

$(BUILD)/4_scan.sha256: $(BUILD)/3_pdn.odb $(STAGE_TCL) flow/scan.tcl FORCE
	$(stamp)
$(BUILD)/4_scan.odb: $(BUILD)/4_scan.sha256
	$(call run,openroad -no_init -exit flow/scan.tcl,4_scan)

# global placement and scan stitching, where CI stops
$(BUILD)/5_gpl.sha256: $(BUILD)/4_scan.odb $(STAGE_TCL) flow/gpl.tcl constraints/func.sdc FORCE
	$(stamp)
$(BUILD)/5_gpl.odb: $(BUILD)/5_gpl.sha256
	$(call run,openroad -no_init -exit flow/gpl.tcl,5_gpl)

# repair and legal placement, then mirroring in a session of its own
$(BUILD)/5_place.sha256: $(BUILD)/5_gpl.odb $(STAGE_TCL) flow/place.tcl flow/mirror.tcl constraints/func.sdc FORCE
	$(stamp)
$(BUILD)/5_place.odb: $(BUILD)/5_place.sha256
	$(call run,openroad -no_init -exit flow/place.tcl,5_place)
	$(call run,openroad -no_init -exit flow/mirror.tcl,5_mirror)

# CI gives the global placement as FLOORPLAN_DB
FLOORPLAN_DB ?= $(BUILD)/5_place.odb
check-floorplan: $(FLOORPLAN_DB)
	PLACE_DB=$(FLOORPLAN_DB) openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

include ci.mk
include flow/backend.mk

# Everything from the sources to the GDS and views, then the sign-off
# command and the project's own checks side by side. Every check runs even
# when an earlier one fails, and any failure fails the target.
.PHONY: signoff own-checks
own-checks:
	$(MAKE) -k check-floorplan check-clock check-vt scan-shift xcheck

SIGNOFF_RUN_JOBS ?= 14

signoff: final views
	@mkdir -p $(BUILD)/logs
	status=0; \
	signoff run signoff/mud.toml -j $(SIGNOFF_RUN_JOBS) --record --out build/signoff/mud > $(BUILD)/logs/signoff.log 2>&1 & run=$$!; \
	$(MAKE) -k own-checks || status=1; \
	wait $$run || status=1; \
	tail -n 40 $(BUILD)/logs/signoff.log; \
	exit $$status
