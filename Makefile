# Rimu-AXC implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

LEVEL ?= rimu_ant
THREADS ?= 4
TRIAL_CELLS ?= 8 9 10

include flow/$(LEVEL).mk

export LEVEL THREADS

# A call of another level's make, or of the release script, starts from the
# environment that this make was started with: make exports a level's
# settings, and the other level would take them wherever its own files give
# only a default (a ?= line). CLEAN_ENV takes out every name that this
# make's files set, listed when the recipe runs, so that the files read
# after this line count too. Names from the command line (THREADS=N) still
# pass on.
MAKE_OWN_KEEP := SHELL .SHELLFLAGS MAKEFLAGS MFLAGS MAKELEVEL MAKEFILES
OWN_VARIABLES = $(filter-out $(MAKE_OWN_KEEP),$(foreach name,$(.VARIABLES),$(if $(filter file override,$(origin $(name))),$(name))))
CLEAN_ENV = env $(addprefix -u ,$(OWN_VARIABLES))

export TMPDIR := /tmp
# A trial of a level's later stages can run in a folder of its own
BUILD_ROOT ?= build
export BUILD := $(BUILD_ROOT)/$(LEVEL)
export REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS := yosys -q -c

# Stamp each stage by the content of its scripts, inputs and settings, so that
# a fresh checkout with new file dates rebuilds nothing that is unchanged
stamp = $(shell printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))') | sh flow/stamp.sh $(STAMPS)/$(1) $(3))

SYNTH_SETTINGS := DESIGN RTL_FILES MACROS VT_LIST SYNTH_PARAMETERS SYNTH_BLACKBOXES \
    SYNTH_KEEP_MODULES SYNTH_BOOTH ABC_PERIOD_PS DONT_USE
FLOORPLAN_SETTINGS := CORE_UTILIZATION CORE_ASPECT_RATIO CORE_WIDTH_UM CORE_HEIGHT_UM CORE_MARGIN AREA_GROWTH \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_LAYER_VERTICAL PIN_LAYER_HORIZONTAL BLOCK_LEFS
PDN_SETTINGS := PDN_PIN_LAYER PDN_STRAP_PITCH
PLACE_SETTINGS := PLACE_DENSITY SETUP_MARGIN_PS DONT_USE BLOCK_LIBS_SS BLOCK_LIBS_FF
LOAD_FILES := flow/libraries.tcl flow/load.tcl
SDC_FILES := constraints/$(DESIGN).func.sdc

$(call stamp,synth,$(SYNTH_SETTINGS),flow/synth.tcl flow/libraries.tcl $(RTL_FILES))
# A level's own macro placement and grid scripts count where they exist
$(call stamp,floorplan,$(FLOORPLAN_SETTINGS),flow/floorplan.tcl flow/$(DESIGN).pins.tcl flow/$(DESIGN).macros.tcl $(LOAD_FILES))
$(call stamp,pdn,$(PDN_SETTINGS),flow/pdn.tcl flow/$(DESIGN).pdn.tcl $(LOAD_FILES))
# A level may have a global placement script of its own
GP_SCRIPT := $(firstword $(wildcard flow/$(DESIGN).global_place.tcl) flow/global_place.tcl)
$(call stamp,global_place,$(PLACE_SETTINGS),$(GP_SCRIPT) $(LOAD_FILES) $(SDC_FILES))
$(call stamp,place,$(PLACE_SETTINGS),flow/place.tcl $(LOAD_FILES) $(SDC_FILES))

.PHONY: all synth floorplan pdn global_place place ci-place check-floorplan trial clean help

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
global_place: $(BUILD)/4_1_global_place.odb
place: $(BUILD)/4_place.odb

# Synthesis
$(BUILD)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(REPORTS) SYNTH_LOG=$(LOGS)/1_synth.log \
	    $(YOSYS) flow/synth.tcl -l $(LOGS)/1_synth.log

# Floorplan, power grid and placement
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/pdn
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

$(BUILD)/4_1_global_place.odb: $(BUILD)/3_pdn.odb $(STAMPS)/global_place
	$(OPENROAD) $(GP_SCRIPT) 2>&1 | tee $(LOGS)/4_1_global_place.log

$(BUILD)/4_place.odb: $(BUILD)/4_1_global_place.odb $(STAMPS)/place
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log

include flow/views.mk
include flow/backend.mk
include flow/picture.mk
include flow/targets.mk
include flow/ci.mk
include flow/release.mk
include flow/units.mk

# Checks for CI: constraints, legal placement and supplies on the globally
# placed design, then the floorplan and scan targets
ci-place: $(BUILD)/4_1_global_place.odb
	CHECK_MODE=func $(OPENROAD) flow/check_place.tcl 2>&1 | tee $(LOGS)/check_place_func.log
	CHECK_MODE=shift $(OPENROAD) flow/check_place.tcl 2>&1 | tee $(LOGS)/check_place_shift.log
	CHECK_DB=$(BUILD)/4_1_global_place.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 \
	    | tee $(LOGS)/check_floorplan.log

check-floorplan: $(BUILD)/4_place.odb
	CHECK_DB=$(BUILD)/4_place.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 \
	    | tee $(LOGS)/check_floorplan.log

# Trial synthesis over the number of systolic cells
trial: $(foreach cells,$(TRIAL_CELLS),build/trial/T$(cells)/1_synth.v)
	sh flow/trial_table.sh $(TRIAL_CELLS) | tee build/trial/summary.txt

build/trial/T%/1_synth.v: $(STAMPS)/synth
	@mkdir -p build/trial/T$*
	SYNTH_NETLIST=$@ SYNTH_REPORTS=build/trial/T$* SYNTH_PARAMETERS="SYS_CELLS=$*" \
	    $(YOSYS) flow/synth.tcl -l build/trial/T$*/synth.log

# Run an OpenROAD script of one's own in the level's settings, with no
# stage behind it: make LEVEL=... tcl TCL=script
.PHONY: tcl
tcl:
	$(OPENROAD) $(TCL)

clean:
	rm -rf $(BUILD)

help:
	@echo "make [LEVEL=rimu_ant|rimu_axc] synth floorplan pdn global_place place"
	@echo "make [LEVEL=...] cts global_route route finish gds views picture"
	@echo "make LEVEL=... targets | clocks | floorplan-targets TARGETS_STAGE=..."
	@echo "make flat MODE=func|shift CORNER=ss|ff | flat-all"
	@echo "make LEVEL=... tcl TCL=script"
	@echo "make signoff | signoff-checks | handoff [RELEASE_THREADS=N] [BUILD_ROOT=DIR]"
	@echo "make ci-place | check-floorplan | trial | clean"
