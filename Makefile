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
# The compact derivative and the metal-only change's level source the final revision's scripts, which
# count among their stages' inputs
DERIVED := $(if $(filter nprach_compact nprach_final_eco1,$(DESIGN)),$(FLOW_DIR)/nprach_final)
derived = $(if $(DERIVED),$(wildcard $(addprefix $(DERIVED)/,$(1))))

SDC := $(wildcard $(BLOCK)/*_func.sdc) $(wildcard $(BLOCK)/*_shift.sdc) $(call derived,*_func.sdc *_shift.sdc)
# The final revision sets its repair estimates against the extracted routes
ESTIMATES := $(wildcard $(BLOCK)/route_estimates.tcl)
ESTIMATES_FILES := $(ESTIMATES) $(call derived,route_estimates.tcl)

# The compact derivative reroutes the clock nets that run over spare pins at the end of the fix stage
CLOCK_ECO := $(if $(filter nprach_compact,$(DESIGN)),$(BLOCK)/clock_eco/run.sh)
CLOCK_ECO_FILES := $(if $(CLOCK_ECO),$(wildcard $(BLOCK)/clock_eco/*) scripts/clock_spares.py $(FLOW_DIR)/nprach_final_eco1/hold_nets.py \
  $(FLOW_DIR)/lib/wires.tcl)
# and, in its final stage ahead of the fill, mends the clock pins and setup endpoints that the fix stage left
# over their limits (timing_eco.tcl, which the level's fill step sources)
TIMING_ECO_FILES := $(if $(filter nprach_compact,$(DESIGN)),$(BLOCK)/timing_eco.tcl)
# Two ECO steps that ended the fix stage up to commit 8397c6e are no longer in the flow: they found
# nothing to do on the layouts that the flow now builds. flow/nprach_compact/marker_eco routed again
# the nets of any router marker that the whole-database check found, and flow/nprach_final/open_eco
# routed any signal net that the fix stage left without a wire. They stay in the tree, outside make
# and CI, and run as they stand at commit 8397c6e.

# The final revision's setup, floorplan and clock scripts source the base's
COMMON := $(FLOW_DIR)/lib/common.tcl $(sort $(FLOW_DIR)/nprach/setup.tcl $(SETUP))
FLOORPLAN := $(sort $(FLOW_DIR)/nprach/floorplan.tcl $(BLOCK)/floorplan.tcl) $(if $(filter nprach_final_eco1,$(DESIGN)),$(call derived,floorplan.tcl))
CLOCK := $(sort $(FLOW_DIR)/nprach/clock.tcl $(BLOCK)/clock.tcl) $(call derived,clock.tcl)

# The final revision's spare cell plan and its site script
SPARES := $(wildcard $(BLOCK)/spares.tcl $(BLOCK)/spare_sites.py) $(call derived,spares.tcl spare_sites.py)

# A block's own steps at named points of the library's stages (flow/DESIGN/hooks/NAME.tcl), where it has them
hooks = $(wildcard $(foreach name,$(1),$(BLOCK)/hooks/$(name).tcl $(if $(DERIVED),$(DERIVED)/hooks/$(name).tcl)))

# The final revision's routed database, against which the compact derivative is compared
FINAL_DB := build/nprach_final/6_final.odb

# The final revision and the metal-only change's level take their die, core, macros and pins from the
# base revision's placed database
BASE_DB := build/nprach/3_place.odb
BASE_LAYOUT := $(if $(filter nprach_final nprach_final_eco1,$(DESIGN)),$(BUILD_DIR)/base_layout.tcl)
PINS := $(sort $(FLOW_DIR)/nprach/pins.tcl $(BLOCK)/pins.tcl) $(BASE_LAYOUT) $(wildcard $(BLOCK)/pin_order.tcl) $(call derived,pins.tcl)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts grt route fix final gds handoff level-handoff check cordic early signoff level-signoff clean final-rtl compare FORCE

all: gds level-handoff

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_route.odb
fix: $(BUILD_DIR)/5_3_fix.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

# The final revision's RTL, model and testbench are the frozen base files with the patches in eco/
# applied to a copy of rtl, model, tb and tests, so the base files stay as they were signed off
FINAL_SRC := build/nprach_final/src
FINAL_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
FINAL_SOURCES := $(shell find rtl model tb tests -type f ! -path '*/__pycache__/*')

$(FINAL_SRC)/.patched: $(FINAL_PATCHES) $(FINAL_SOURCES)
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)
	tar -c --exclude=__pycache__ rtl model tb tests | tar -x -C $(FINAL_SRC)
	patch -d $(FINAL_SRC) -p1 --quiet --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(FINAL_SRC) -p1 --quiet --no-backup-if-mismatch < eco/model.patch
	patch -d $(FINAL_SRC) -p1 --quiet --no-backup-if-mismatch < eco/tb.patch
	touch $@

$(FINAL_SRC)/rtl/%.sv: $(FINAL_SRC)/.patched ;
$(FINAL_SRC)/tb/%.sv: $(FINAL_SRC)/.patched ;

.PHONY: final-src
final-rtl final-src: $(FINAL_SRC)/.patched

# The metal-only change's RTL, model and testbench are the final revision's copy with the patches in
# eco/nprach_final_eco1 applied on top
ECO1_SRC := build/nprach_final_eco1/src
ECO1_PATCHES := eco/nprach_final_eco1/rtl.patch eco/nprach_final_eco1/model.patch eco/nprach_final_eco1/tb.patch

$(ECO1_SRC)/.patched: $(FINAL_SRC)/.patched $(ECO1_PATCHES)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	tar -c -C $(FINAL_SRC) --exclude=__pycache__ --exclude=.patched . | tar -x -C $(ECO1_SRC)
	patch -d $(ECO1_SRC) -p1 --quiet --no-backup-if-mismatch < eco/nprach_final_eco1/rtl.patch
	patch -d $(ECO1_SRC) -p1 --quiet --no-backup-if-mismatch < eco/nprach_final_eco1/model.patch
	patch -d $(ECO1_SRC) -p1 --quiet --no-backup-if-mismatch < eco/nprach_final_eco1/tb.patch
	touch $@

$(ECO1_SRC)/rtl/%.sv: $(ECO1_SRC)/.patched ;
$(ECO1_SRC)/tb/%.sv: $(ECO1_SRC)/.patched ;

.PHONY: eco1-rtl
eco1-rtl: $(ECO1_SRC)/.patched

# The metal-only change's case matrix, whose limit-0 runs must equal the disabled runs word and cycle
ECO1_MATRIX := $(ECO1_SRC)/tests/matrix/run.sh

# The compact derivative's RTL, model and testbench are the metal-only change's, patched the same way on
# a copy of their own, with its matrix and four-state scripts pointed at this copy
COMPACT_SRC := build/nprach_compact/src
COMPACT_PATCH := eco/compact_tests.patch

$(COMPACT_SRC)/.patched: $(FINAL_SRC)/.patched $(ECO1_PATCHES) $(COMPACT_PATCH)
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	tar -c -C $(FINAL_SRC) --exclude=__pycache__ --exclude=.patched . | tar -x -C $(COMPACT_SRC)
	patch -d $(COMPACT_SRC) -p1 --quiet --no-backup-if-mismatch < eco/nprach_final_eco1/rtl.patch
	patch -d $(COMPACT_SRC) -p1 --quiet --no-backup-if-mismatch < eco/nprach_final_eco1/model.patch
	patch -d $(COMPACT_SRC) -p1 --quiet --no-backup-if-mismatch < eco/nprach_final_eco1/tb.patch
	patch -d $(COMPACT_SRC) -p1 --quiet --no-backup-if-mismatch < $(COMPACT_PATCH)
	touch $@

$(COMPACT_SRC)/rtl/%.sv: $(COMPACT_SRC)/.patched ;
$(COMPACT_SRC)/tb/%.sv: $(COMPACT_SRC)/.patched ;

.PHONY: compact-rtl
compact-rtl: $(COMPACT_SRC)/.patched
COMPACT_MATRIX := $(COMPACT_SRC)/tests/matrix/run.sh

# Stage inputs by content: a stamp is rewritten, and its stage redone, only when the hash of its inputs changes
define content_stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D) $(LOGS)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "make: inputs of $(1) changed"; fi
endef

$(eval $(call content_stamp,synth,$(RTL_FILES) $(FLOW_DIR)/lib/synth.tcl $(SETUP) $(call hooks,synth_flops)))
$(eval $(call content_stamp,floorplan,$(BUILD_DIR)/1_synth.v $(COMMON) $(FLOW_DIR)/lib/floorplan.tcl $(FLOW_DIR)/lib/scan.tcl $(FLOORPLAN) $(PINS) $(BLOCK)/pdn.tcl $(call derived,pdn.tcl) $(SDC)))
$(eval $(call content_stamp,place,$(BUILD_DIR)/2_floorplan.odb $(COMMON) $(FLOW_DIR)/lib/place.tcl $(FLOW_DIR)/lib/scan.tcl $(PINS) $(BLOCK)/regions.tcl $(call derived,regions.tcl) $(FLOW_DIR)/lib/image.py $(SDC) $(call hooks,wire_rc spares) $(SPARES)))
$(eval $(call content_stamp,cts,$(BUILD_DIR)/3_place.odb $(COMMON) $(FLOW_DIR)/lib/cts.tcl $(FLOW_DIR)/lib/hold_shift.tcl $(CLOCK) $(SDC) $(call hooks,wire_rc)))
$(eval $(call content_stamp,grt,$(BUILD_DIR)/4_cts.odb $(COMMON) $(FLOW_DIR)/lib/global_route.tcl $(SDC) $(call hooks,wire_rc grt_start grt_end)))
$(eval $(call content_stamp,route,$(BUILD_DIR)/5_1_grt.odb $(COMMON) $(FLOW_DIR)/lib/route.tcl $(call hooks,wire_rc)))
$(eval $(call content_stamp,fix,$(BUILD_DIR)/5_route.odb $(COMMON) $(FLOW_DIR)/lib/eco.tcl $(FLOW_DIR)/lib/route_fix.tcl $(FLOW_DIR)/lib/route_hold_shift.tcl $(FLOW_DIR)/lib/extract.tcl $(SDC) $(ESTIMATES_FILES) $(CLOCK_ECO_FILES) $(call hooks,wire_rc extracted route_setup repaired split_routed)))
$(eval $(call content_stamp,final,$(BUILD_DIR)/5_3_fix.odb $(COMMON) $(FLOW_DIR)/lib/final.tcl $(FLOW_DIR)/lib/extract.tcl $(FLOW_DIR)/lib/image.py $(SDC) $(call hooks,wire_rc extracted fill) $(TIMING_ECO_FILES)))
$(eval $(call content_stamp,gds,$(BUILD_DIR)/6_final.odb $(COMMON) $(FLOW_DIR)/lib/gds.tcl $(FLOW_DIR)/lib/gds.py))

$(BUILD_DIR)/base_layout.tcl: $(BASE_DB) scripts/write_base_layout.tcl
	@mkdir -p $(LOGS)
	BASE_DB=$(BASE_DB) BASE_LAYOUT=$@ $(OPENROAD) -log $(LOGS)/0_base_layout.log scripts/write_base_layout.tcl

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
	$(if $(ESTIMATES),$(OPENROAD) -log $(LOGS)/5_5_estimates.log $(ESTIMATES))
	$(if $(CLOCK_ECO),$(CLOCK_ECO))

$(BUILD_DIR)/6_final.odb: $(STAMPS)/final.sha
	$(OPENROAD) -log $(LOGS)/6_final.log $(FLOW_DIR)/lib/final.tcl

$(BUILD_DIR)/6_final.gds: $(STAMPS)/gds.sha
	$(OPENROAD) -log $(LOGS)/6_gds.log $(FLOW_DIR)/lib/gds.tcl

# Hand-off views of both revisions: abstract, timing views per corner, netlists, parasitics, resolved constraints and GDS
# A level's make must work out its own build folder and RTL list, which this make has exported for its own level
LEVEL_MAKE = env -u BUILD_DIR -u RTL_FILES $(MAKE) --no-print-directory

handoff:
	+$(LEVEL_MAKE) DESIGN=nprach level-handoff
	+$(LEVEL_MAKE) DESIGN=nprach_final level-handoff

level-handoff: $(BUILD_DIR)/handoff/$(TOP).lef

$(BUILD_DIR)/handoff/$(TOP).lef: $(BUILD_DIR)/6_final.gds $(FLOW_DIR)/lib/handoff.tcl
	HANDOFF_CORNER=slow HANDOFF_MODE=model $(OPENROAD) -log $(LOGS)/7_handoff_model_slow.log $(FLOW_DIR)/lib/handoff.tcl
	HANDOFF_CORNER=fast HANDOFF_MODE=model $(OPENROAD) -log $(LOGS)/7_handoff_model_fast.log $(FLOW_DIR)/lib/handoff.tcl
	HANDOFF_CORNER=slow HANDOFF_MODE=func $(OPENROAD) -log $(LOGS)/7_handoff_slow.log $(FLOW_DIR)/lib/handoff.tcl
	HANDOFF_CORNER=fast HANDOFF_MODE=func $(OPENROAD) -log $(LOGS)/7_handoff_fast.log $(FLOW_DIR)/lib/handoff.tcl
	HANDOFF_CORNER=slow HANDOFF_MODE=shift $(OPENROAD) -log $(LOGS)/7_handoff_shift.log $(FLOW_DIR)/lib/handoff.tcl

# Floorplan and scan targets on the placed database
check: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# Die, core, macros, pins and grid of the two revisions, on a stage both have built
COMPARE_STAGE ?= 3_place
compare:
	scripts/compare_revisions/run.sh $(COMPARE_STAGE)

# The final revision's case matrix and F-4 case on the RTL, at the ports
.PHONY: matrix
matrix: final-rtl
	tests/matrix/run.sh

# CORDIC angle loop slack at placement and on the extracted final layout
cordic:
	STAGE=3_place $(OPENROAD) -log $(LOGS)/cordic_3_place.log scripts/report_cordic_loop.tcl
	STAGE=6_final $(OPENROAD) -log $(LOGS)/cordic_6_final.log scripts/report_cordic_loop.tcl

# Constraints and taps before routing
early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/3_place.odb

# Sign-off of the four levels. The base is placed first, because the floorplans of the final revision and
# the metal-only change's level read its placed database. Their layouts are then built alongside the
# base's and the compact derivative's. At most two sign-offs run side by side: the base's and the final
# revision's start once their layouts are built, the compact derivative's (which also reads the final
# revision's layout) when the base's ends, and the metal-only change's when the final revision's ends. Three side by side took up to 40.7 GB of the machine's 47 GB in release 1.4, and in the
# first release 1.5 run the compact derivative's, the final revision's and the change's ran out of memory
# (runs/release_1_5_run.rst). Each level's verdict is kept in build/signoff/LEVEL.status, so one failing
# level holds up no other. The comparisons of the revisions' databases follow. Any failure fails the target.
SIGNOFF_LEVELS := nprach nprach_final nprach_final_eco1 nprach_compact
signoff:
	@status=0; \
	$(LEVEL_MAKE) DESIGN=nprach place || exit 1; \
	$(LEVEL_MAKE) DESIGN=nprach_final final-rtl || exit 1; \
	$(LEVEL_MAKE) DESIGN=nprach_final_eco1 eco1-rtl || exit 1; \
	$(LEVEL_MAKE) DESIGN=nprach_compact compact-rtl || exit 1; \
	mkdir -p build/signoff; \
	rm -f $(foreach level,$(SIGNOFF_LEVELS),build/signoff/$(level).status); \
	$(MAKE) --no-print-directory -k -j4 $(addprefix signoff-,$(SIGNOFF_LEVELS)) || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	  if [ "$$(cat build/signoff/$$level.status 2>/dev/null)" != 0 ]; then echo "signoff: $$level failed"; status=1; fi; \
	done; \
	for stage in 3_place 6_final; do \
	  echo "signoff: comparison of the two revisions at $$stage"; \
	  scripts/compare_revisions/run.sh $$stage || status=1; \
	done; \
	echo "signoff: comparison of the base and the metal-only change at 6_final"; \
	LEVEL=nprach_final_eco1 scripts/compare_revisions/run.sh 6_final || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: all four levels passed"; else echo "signoff: some checks failed"; fi; \
	exit $$status

# The compact derivative's sign-off reads the final revision's database, which its own make only reads.
# The metal-only change's level is laid out from its own RTL in the final revision's outline and flow.
.PHONY: final-gds compact-layout eco1-layout
final-gds:
	+$(LEVEL_MAKE) DESIGN=nprach_final gds

compact-layout:
	+$(LEVEL_MAKE) DESIGN=nprach_compact gds level-handoff

eco1-layout:
	+$(LEVEL_MAKE) DESIGN=nprach_final_eco1 gds level-handoff

signoff-nprach_final signoff-nprach_compact: final-gds
signoff-nprach_compact: compact-layout signoff-nprach
signoff-nprach_final_eco1: eco1-layout signoff-nprach_final

# A level whose sign-off passed is not signed off again by a later make signoff of the same clean commit,
# with the same sign-off flags and the same layout and hand-off files: a run stopped part-way (a release
# run takes longer than one working session on a machine of 15 cores) goes on from where it stopped, since
# every stage is redone only when its inputs' content changes. The pass and its key are kept in
# build/signoff/LEVEL.passed, and the level's output in build/signoff/LEVEL.log.
SIGNOFF_KEY = { git rev-parse HEAD; git status --porcelain --untracked-files=no; echo "$(SIGNOFF_FLAGS)"; \
  sha256sum build/$(1)/6_final.gds build/$(1)/6_final.odb build/$(1)/handoff/* 2>/dev/null; } | sha256sum | cut -d' ' -f1
signoff-%:
	+@key=$$($(call SIGNOFF_KEY,$*)); \
	if [ -f build/signoff/$*.passed ] && [ -f build/signoff/$*.log ] && [ "$$(cat build/signoff/$*.passed)" = "$$key" ]; then \
	  echo "signoff: $*: passed earlier in this build, with the same commit, flags and layout (key $$key); its log:"; \
	  grep -E '^(SIGNOFF |signoff: $*: )' build/signoff/$*.log; status=0; \
	else \
	  rm -f build/signoff/$*.passed; \
	  { $(LEVEL_MAKE) DESIGN=$* level-signoff; echo $$? > build/signoff/$*.status; } 2>&1 | tee build/signoff/$*.log; \
	  status=$$(cat build/signoff/$*.status); \
	  if [ "$$status" = 0 ]; then $(call SIGNOFF_KEY,$*) > build/signoff/$*.passed; fi; \
	fi; \
	echo $$status > build/signoff/$*.status; \
	echo "signoff: $*: level-signoff exited with $$status"

# Sign-off and the project's own checks on one level's final layout. The figures are recorded in runs/signoff.csv.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
# Cores of each level's sign-off command. make signoff runs up to two levels side by side, so two commands
# of 6 leave three of the machine's 15 cores to the flows that still run beside them. Each command holds
# about 7 GB in its own process besides its tools, whatever its cores. At 8 each and three side by side
# (with a stricter-deck run and two timing sessions beside them) the release 1.4 run lost two of its
# sign-off commands to the out-of-memory killer.
SIGNOFF_JOBS ?= 6
# --record writes the level's figures into runs/signoff.csv. A release run gives --release instead
# (make signoff SIGNOFF_FLAGS=--release): the release bars, with the figures compared against the rows
# that runs/signoff.csv already holds.
SIGNOFF_FLAGS ?= --record
# The four-state check of a level with spare cells also accounts for them, since the RTL lacks them
XCHECK := $(if $(filter nprach_final% nprach_compact,$(DESIGN)),scripts/xcheck_spares/run.sh build/$(DESIGN)/src/tests/xcheck/run.sh $(BUILD_DIR)/handoff/$(TOP).v,tests/xcheck/run.sh)
# Cases that the level's model writes now, which must equal the cases of tests/cases word for word and
# file for file.
MODEL_CASES := build/model_cases/$(DESIGN)
.PHONY: model-cases
model-cases:
	rm -rf $(MODEL_CASES)
	mkdir -p $(MODEL_CASES)
	cd build/$(DESIGN)/src && python3 -m model.cases --root $(abspath $(MODEL_CASES)) > /dev/null
	python3 tests/delay_check/compare.py tests/cases $(MODEL_CASES)

# Each revision's case matrix on the locked cases, its model's cases against them, and the cases of the
# delay check at +-330 Hz and of strong preambles on band edges, run by the same runner
LEVEL_MATRIX := $(if $(filter nprach_final,$(DESIGN)),tests/matrix/run.sh,$(if $(filter nprach_final_eco1,$(DESIGN)),$(ECO1_MATRIX),$(if $(filter nprach_compact,$(DESIGN)),$(COMPACT_MATRIX))))
WINDOW_CASES := final_window_check_r1 final_window_check_r2 final_band_edge_r1_0 final_band_edge_r1_1 final_band_edge_r1_2
level-signoff: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/handoff/$(TOP).lef
	@status=0; \
	echo "signoff: $(DESIGN): sign-off command into $(SIGNOFF_OUT)"; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	echo "signoff: $(DESIGN): scan shift through every chain"; \
	scripts/scan_shift/run.sh $(BUILD_DIR)/6_final.odb || status=1; \
	echo "signoff: $(DESIGN): four-state reset check"; \
	$(XCHECK) || status=1; \
	if [ -n "$(LEVEL_MATRIX)" ]; then \
	  echo "signoff: $(DESIGN): case matrix at the ports"; \
	  MATRIX_DIR=build/matrix/$(DESIGN) $(LEVEL_MATRIX) || status=1; \
	  echo "signoff: $(DESIGN): the model's cases against the locked cases"; \
	  $(LEVEL_MAKE) DESIGN=$(DESIGN) model-cases || status=1; \
	  echo "signoff: $(DESIGN): delay check and band edge cases at the ports"; \
	  MATRIX_DIR=build/matrix/$(DESIGN)_window $(LEVEL_MATRIX) $(WINDOW_CASES) || status=1; \
	fi; \
	echo "signoff: $(DESIGN): floorplan check"; \
	CHECK_DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	echo "signoff: $(DESIGN): TopMetal2 check"; \
	$(PYTHON_EXE) scripts/check_topmetal2.py $(BUILD_DIR)/6_final.gds || status=1; \
	echo "signoff: $(DESIGN): the kit's decks on the seams between SRAMs"; \
	PYTHON_EXE=$(PYTHON_EXE) scripts/macro_seams/run.sh $(BUILD_DIR)/6_final.gds build/macro_seams/$(DESIGN) || status=1; \
	if [ "$(DESIGN)" = nprach_compact ]; then \
	  echo "signoff: $(DESIGN): pins, macros and grid against the final revision"; \
	  scripts/compare_derivative/run.sh $(FINAL_DB) $(BUILD_DIR)/6_final.odb build/compare_derivative/$(DESIGN) || status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "signoff: $(DESIGN): all checks passed"; else echo "signoff: $(DESIGN): some checks failed"; fi; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)
