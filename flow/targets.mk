# Area, clock, floorplan and flat timing targets of a built stage

TARGETS_STAGE ?= 6_final
SLVT_MAX_PCT := 35

# Clock limits of each level
INSERTION_MAX_PS_rimu_ant := 350
INSERTION_MAX_PS_rimu_axc := 595
INSERTION_MAX_PS ?= $(INSERTION_MAX_PS_$(DESIGN))
SKEW_MAX_PS ?= 100
OFFSET_MAX_PS ?= 150
OFFSET_TOLERANCE_PS ?= 20
CLOCK_OFFSETS ?= flow/offsets/$(DESIGN).tcl

# Each run writes its level's register arrivals from the clock port. The top
# sees a partition as a macro, so it adds the partition's own arrivals, from
# the final run of the build whose views it reads, after each clock pin.
CLOCK_ARRIVALS ?= $(REPORTS)/clock_arrivals_$(TARGETS_STAGE).txt
PARTITION_ARRIVALS_rimu_axc := build/rimu_ant/reports/clock_arrivals_6_final.txt
PARTITION_ARRIVALS ?= $(PARTITION_ARRIVALS_$(DESIGN))

.PHONY: targets clocks

# Judge the stage as it was built, without remaking it
targets:
	@mkdir -p $(LOGS)
	DESIGN=$(DESIGN) TARGETS_DB=$(BUILD)/$(TARGETS_STAGE).odb HOLD_AREA_MAX_PCT=$(HOLD_AREA_MAX_PCT) \
	    SLVT_MAX_PCT=$(SLVT_MAX_PCT) $(OPENROAD) flow/report_targets.tcl 2>&1 | tee $(LOGS)/targets_$(TARGETS_STAGE).log

clocks:
	@mkdir -p $(LOGS)
	CLOCKS_DB=$(BUILD)/$(TARGETS_STAGE).odb CLOCK_OFFSETS=$(CLOCK_OFFSETS) \
	    CLOCK_ARRIVALS=$(CLOCK_ARRIVALS) PARTITION_ARRIVALS=$(PARTITION_ARRIVALS) \
	    INSERTION_MAX_PS=$(INSERTION_MAX_PS) SKEW_MAX_PS=$(SKEW_MAX_PS) OFFSET_MAX_PS=$(OFFSET_MAX_PS) OFFSET_TOLERANCE_PS=$(OFFSET_TOLERANCE_PS) \
	    $(OPENROAD) flow/report_clocks.tcl 2>&1 | tee $(LOGS)/clocks_$(TARGETS_STAGE).log

# Floorplan limits of each level
UTILIZATION_TARGET_PCT_rimu_ant := 58
UTILIZATION_TARGET_PCT_rimu_axc := 52
UTILIZATION_TARGET_PCT ?= $(UTILIZATION_TARGET_PCT_$(DESIGN))
UTILIZATION_TOLERANCE_PCT ?= 3
CHANNEL_MAX_UM ?= 12

.PHONY: floorplan-targets

floorplan-targets:
	@mkdir -p $(LOGS)
	FLOORPLAN_DB=$(BUILD)/$(TARGETS_STAGE).odb UTILIZATION_TARGET_PCT=$(UTILIZATION_TARGET_PCT) \
	    UTILIZATION_TOLERANCE_PCT=$(UTILIZATION_TOLERANCE_PCT) CHANNEL_MAX_UM=$(CHANNEL_MAX_UM) \
	    $(OPENROAD) flow/report_floorplan_targets.tcl 2>&1 | tee $(LOGS)/floorplan_targets_$(TARGETS_STAGE).log

# Flat timing of the top with the partition's netlist in every copy. Name
# other netlists and parasitics, such as the sign-off run's, by the FLAT_
# settings; FLAT_CLOCKS=ideal times a netlist from before the clock tree.
MODE ?= func
CORNER ?= ss
FLAT_TOP := rimu_axc
FLAT_PARTITION := rimu_ant
FLAT_TOP_NETLIST ?= build/$(FLAT_TOP)/6_final.v
FLAT_PARTITION_NETLIST ?= build/$(FLAT_PARTITION)/6_final.v
FLAT_TOP_SPEF ?= build/$(FLAT_TOP)/6_final.spef
FLAT_PARTITION_SPEF ?= build/$(FLAT_PARTITION)/6_final.spef
FLAT_SDC ?= constraints/$(FLAT_TOP).$(MODE).sdc
FLAT_REPORT ?= build/$(FLAT_TOP)/reports/flat_$(MODE)_$(CORNER).rpt
FLAT_SLACK_MIN_PS ?= 0
# The partition's bound on its crossings between clk_rx and clk_core, the
# core period of its constraints in both modes
FLAT_CROSSING_PS ?= 1017.25
FLAT_CLOCKS ?= propagated
# Registers over which the port budgets' reference is taken: top, those of
# the top alone as in sign-off, where partitions and banks are macros; all,
# the partitions' too
FLAT_REFERENCE ?= top
# Copies of the kit's clock gate views, mended at each run so that the gates
# pass the clock with test_mode held at 1
FLAT_GATE_DIR ?= build/$(FLAT_TOP)/flat_liberty
STA := sta -no_init -no_splash -threads $(THREADS) -exit

.PHONY: flat flat-all

ifeq ($(LEVEL),$(FLAT_TOP))

flat:
	@mkdir -p $(LOGS)
	FLAT_MODE=$(MODE) FLAT_CORNER=$(CORNER) FLAT_TOP=$(FLAT_TOP) FLAT_PARTITION=$(FLAT_PARTITION) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) FLAT_SDC=$(FLAT_SDC) \
	    FLAT_REPORT=$(FLAT_REPORT) FLAT_SLACK_MIN_PS=$(FLAT_SLACK_MIN_PS) FLAT_CROSSING_PS=$(FLAT_CROSSING_PS) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	    FLAT_REFERENCE=$(FLAT_REFERENCE) FLAT_GATE_DIR=$(FLAT_GATE_DIR) $(STA) flow/flat_timing.tcl 2>&1 | tee $(LOGS)/flat_$(MODE)_$(CORNER).log

# Run every mode and corner, each in its own session, and fail at the end
flat-all:
	status=0; \
	for mode in func shift; do \
	    for corner in ss ff; do \
	        $(MAKE) --no-print-directory flat MODE=$$mode CORNER=$$corner || status=1; \
	    done; \
	done; \
	exit $$status

else

# Time with the top's settings, which name its macros
flat flat-all:
	$(CLEAN_ENV) $(MAKE) --no-print-directory LEVEL=$(FLAT_TOP) $@

endif
