# NPRACH detector build

DESIGN ?= nprach
# Top module of both revisions, named as in the block setup
TOP := nprach
BUILD_DIR ?= build/$(DESIGN)
FLOW_DIR := flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(DESIGN).json"))["files"]))')
export DESIGN BUILD_DIR FLOW_DIR RTL_FILES

OPENROAD := openroad -no_init -no_splash -exit
PYTHON_EXE ?= python3
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
BLOCK := $(FLOW_DIR)/$(DESIGN)
SETUP := $(BLOCK)/setup.tcl
SDC := $(wildcard $(BLOCK)/*_func.sdc) $(wildcard $(BLOCK)/*_shift.sdc)
COMMON := $(FLOW_DIR)/lib/common.tcl $(SETUP)

# The final revision's pin script reads the base's and a list of the base's pins
PINS := $(sort $(FLOW_DIR)/nprach/pins.tcl $(BLOCK)/pins.tcl) $(wildcard $(BLOCK)/base_pins.tcl)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts grt route fix final gds handoff check early signoff clean final-rtl compare FORCE

all: gds handoff

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_route.odb
fix: $(BUILD_DIR)/5_3_fix.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

# The final revision's RTL is the frozen base RTL with final/rtl.patch applied to a copy. Its block
# folder flow/nprach_final links to flow/nprach, so both revisions share the floorplan, pins,
# constraints and settings.
FINAL_RTL := build/nprach_final/rtl
$(FINAL_RTL)/.patched: final/rtl.patch $(wildcard rtl/*.sv)
	rm -rf $(FINAL_RTL)
	mkdir -p $(FINAL_RTL)
	cp rtl/*.sv $(FINAL_RTL)/
	cd $(FINAL_RTL) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/final/rtl.patch
	touch $@

$(FINAL_RTL)/%.sv: $(FINAL_RTL)/.patched ;

final-rtl: $(FINAL_RTL)/.patched

# Stage inputs by content: a stamp is rewritten, and its stage redone, only when the hash of its inputs changes
define content_stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D) $(LOGS)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "make: inputs of $(1) changed"; fi
endef

$(eval $(call content_stamp,synth,$(RTL_FILES) $(FLOW_DIR)/lib/synth.tcl $(SETUP)))
$(eval $(call content_stamp,floorplan,$(BUILD_DIR)/1_synth.v $(COMMON) $(FLOW_DIR)/lib/floorplan.tcl $(FLOW_DIR)/lib/scan.tcl $(BLOCK)/floorplan.tcl $(PINS) $(BLOCK)/pdn.tcl $(SDC)))
$(eval $(call content_stamp,place,$(BUILD_DIR)/2_floorplan.odb $(COMMON) $(FLOW_DIR)/lib/place.tcl $(FLOW_DIR)/lib/scan.tcl $(PINS) $(BLOCK)/regions.tcl $(FLOW_DIR)/lib/image.py $(SDC)))
$(eval $(call content_stamp,cts,$(BUILD_DIR)/3_place.odb $(COMMON) $(FLOW_DIR)/lib/cts.tcl $(FLOW_DIR)/lib/hold_shift.tcl $(BLOCK)/clock.tcl $(SDC)))
$(eval $(call content_stamp,grt,$(BUILD_DIR)/4_cts.odb $(COMMON) $(FLOW_DIR)/lib/global_route.tcl $(SDC)))
$(eval $(call content_stamp,route,$(BUILD_DIR)/5_1_grt.odb $(COMMON) $(FLOW_DIR)/lib/route.tcl))
$(eval $(call content_stamp,fix,$(BUILD_DIR)/5_route.odb $(COMMON) $(FLOW_DIR)/lib/eco.tcl $(FLOW_DIR)/lib/route_fix.tcl $(FLOW_DIR)/lib/route_hold_shift.tcl $(FLOW_DIR)/lib/extract.tcl $(SDC)))
$(eval $(call content_stamp,final,$(BUILD_DIR)/5_3_fix.odb $(COMMON) $(FLOW_DIR)/lib/final.tcl $(FLOW_DIR)/lib/extract.tcl $(FLOW_DIR)/lib/image.py $(SDC)))
$(eval $(call content_stamp,gds,$(BUILD_DIR)/6_final.odb $(COMMON) $(FLOW_DIR)/lib/gds.tcl $(FLOW_DIR)/lib/gds.py))

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha
	yosys -q -l $(LOGS)/1_synth.log -c $(FLOW_DIR)/lib/synth.tcl

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(OPENROAD) -log $(LOGS)/2_floorplan.log $(FLOW_DIR)/lib/floorplan.tcl

$(BUILD_DIR)/3_place.odb: $(STAMPS)/place.sha
	$(OPENROAD) -log $(LOGS)/3_place.log $(FLOW_DIR)/lib/place.tcl

$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts.sha
	$(OPENROAD) -log $(LOGS)/4_1_cts.log $(FLOW_DIR)/lib/cts.tcl
	$(OPENROAD) -log $(LOGS)/4_2_hold_shift.log $(FLOW_DIR)/lib/hold_shift.tcl

$(BUILD_DIR)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(OPENROAD) -log $(LOGS)/5_1_grt.log $(FLOW_DIR)/lib/global_route.tcl

$(BUILD_DIR)/5_route.odb: $(STAMPS)/route.sha
	$(OPENROAD) -log $(LOGS)/5_2_route.log $(FLOW_DIR)/lib/route.tcl

$(BUILD_DIR)/5_3_fix.odb: $(STAMPS)/fix.sha
	$(OPENROAD) -log $(LOGS)/5_3_fix.log $(FLOW_DIR)/lib/route_fix.tcl
	$(OPENROAD) -log $(LOGS)/5_4_hold_shift.log $(FLOW_DIR)/lib/route_hold_shift.tcl

$(BUILD_DIR)/6_final.odb: $(STAMPS)/final.sha
	$(OPENROAD) -log $(LOGS)/6_final.log $(FLOW_DIR)/lib/final.tcl

$(BUILD_DIR)/6_final.gds: $(STAMPS)/gds.sha
	$(OPENROAD) -log $(LOGS)/6_gds.log $(FLOW_DIR)/lib/gds.tcl

# Hand-off views: abstract, timing views per corner, netlists, parasitics, resolved constraints and GDS
handoff: $(BUILD_DIR)/handoff/$(TOP).lef

$(BUILD_DIR)/handoff/$(TOP).lef: $(BUILD_DIR)/6_final.gds $(FLOW_DIR)/lib/handoff.tcl
	HANDOFF_CORNER=slow HANDOFF_MODE=model $(OPENROAD) -log $(LOGS)/7_handoff_model_slow.log $(FLOW_DIR)/lib/handoff.tcl
	HANDOFF_CORNER=fast HANDOFF_MODE=model $(OPENROAD) -log $(LOGS)/7_handoff_model_fast.log $(FLOW_DIR)/lib/handoff.tcl
	HANDOFF_CORNER=slow HANDOFF_MODE=func $(OPENROAD) -log $(LOGS)/7_handoff_slow.log $(FLOW_DIR)/lib/handoff.tcl
	HANDOFF_CORNER=fast HANDOFF_MODE=func $(OPENROAD) -log $(LOGS)/7_handoff_fast.log $(FLOW_DIR)/lib/handoff.tcl
	HANDOFF_CORNER=slow HANDOFF_MODE=shift $(OPENROAD) -log $(LOGS)/7_handoff_shift.log $(FLOW_DIR)/lib/handoff.tcl

# Floorplan and scan targets on the placed database
check: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# Outline, macros, pins and grid of the two revisions, on a stage both have built
COMPARE_STAGE ?= 3_place
compare:
	scripts/compare_revisions/run.sh $(COMPARE_STAGE)

# Constraints and taps before routing
early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/3_place.odb

# Sign-off and the project's own checks on the final layout; every check runs, and any failure fails the target.
# The sign-off figures are recorded in runs/signoff.csv.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
signoff: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/handoff/$(TOP).lef
	@status=0; \
	echo "signoff: sign-off command into $(SIGNOFF_OUT)"; \
	signoff run signoff/$(DESIGN).toml -j 8 --out $(SIGNOFF_OUT) --record || status=1; \
	echo "signoff: scan shift through every chain"; \
	scripts/scan_shift/run.sh $(BUILD_DIR)/6_final.odb || status=1; \
	echo "signoff: four-state reset check"; \
	tests/xcheck/run.sh || status=1; \
	echo "signoff: floorplan check"; \
	CHECK_DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	echo "signoff: TopMetal2 check"; \
	$(PYTHON_EXE) scripts/check_topmetal2.py $(BUILD_DIR)/6_final.gds || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: all checks passed"; else echo "signoff: some checks failed"; fi; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)
