# Scan, clock tree, routing and final layout

HOLD_MARGIN_PS ?= 10
KLAYOUT_DIR := $(FLOW_HOME)/platforms/asap7/KLayout
CELL_GDS := $(foreach tag,$(foreach vt,$(VT_LIST),$(subst SLVT,SL,$(subst RVT,R,$(subst LVT,L,$(vt))))), \
    $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
CELL_LEFS := $(foreach tag,$(foreach vt,$(VT_LIST),$(subst SLVT,SL,$(subst RVT,R,$(subst LVT,L,$(vt))))), \
    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
BLOCK_GDS := $(BLOCK_LEFS:.lef=.gds)
export HOLD_MARGIN_PS

CTS_SETTINGS := SETUP_MARGIN_PS HOLD_MARGIN_PS DONT_USE BLOCK_LIBS_SS BLOCK_LIBS_FF
# A level with a trunk of its own has its own clock tree script
CTS_SCRIPT := $(firstword $(wildcard flow/$(DESIGN).cts.tcl) flow/cts.tcl)
CTS_FILES := $(CTS_SCRIPT) $(wildcard flow/$(DESIGN).trunk.tcl)
# and may have its own global route script
GR_SCRIPT := $(firstword $(wildcard flow/$(DESIGN).global_route.tcl) flow/global_route.tcl)
ROUTE_SCRIPT := $(firstword $(wildcard flow/$(DESIGN).route.tcl) flow/route.tcl)
# and its own post-route repair
REPAIR_SCRIPT := $(firstword $(wildcard flow/$(DESIGN).repair.tcl) flow/repair.tcl)
$(call stamp,scan,,flow/scan.tcl)
$(call stamp,stitch,,flow/stitch.tcl)
$(call stamp,cts,$(CTS_SETTINGS) $(CTS_LEVEL_SETTINGS),$(CTS_FILES) $(CTS_LEVEL_FILES) $(LOAD_FILES) $(SDC_FILES))
GR_SLEW_MARGIN ?= 15
export GR_SLEW_MARGIN
$(call stamp,global_route,$(CTS_SETTINGS) GR_SLEW_MARGIN $(GR_LEVEL_SETTINGS),$(GR_SCRIPT) $(LOAD_FILES) $(SDC_FILES))
$(call stamp,route,$(ROUTE_SETTINGS),$(ROUTE_SCRIPT) $(LOAD_FILES))
# The post-route repair's margins are small, since the stage's extraction
# gave the routed partition's slew misses as sign-off did (122 pins, worst
# 282 ps), and each cell that it adds costs the router: at a 10 ps hold
# margin and a 20% slew margin it added 503 cells, and the router left 616
# markers after two passes and stopped in its third on a pin without access
# (DRT-1231).
REPAIR_HOLD_MARGIN_PS ?= 2
REPAIR_SLEW_MARGIN ?= 3
REPAIR_CAP_MARGIN ?= 0
export REPAIR_HOLD_MARGIN_PS REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN
REPAIR_SETTINGS := REPAIR_HOLD_MARGIN_PS REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN
$(call stamp,repair,$(REPAIR_SETTINGS) $(REPAIR_LEVEL_SETTINGS),$(REPAIR_SCRIPT) flow/extract.tcl $(LOAD_FILES))
$(call stamp,finish,,flow/finish.tcl $(LOAD_FILES))
$(call stamp,gds,CELL_GDS CELL_LEFS,$(KLAYOUT_DIR)/asap7.lyt)

.PHONY: cts global_route route repair finish gds

cts: $(BUILD)/5_1_cts.odb
global_route: $(BUILD)/5_2_global_route.odb
route: $(BUILD)/5_3_route.odb
repair: $(BUILD)/5_4_repair.odb
finish: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# Swap flops for scan flops in the floorplan, stitch after global placement
$(BUILD)/2_floorplan.odb: $(STAMPS)/scan
$(BUILD)/4_1_global_place.odb: $(STAMPS)/stitch

$(BUILD)/5_1_cts.odb: $(BUILD)/4_place.odb $(STAMPS)/cts
	$(OPENROAD) $(CTS_SCRIPT) 2>&1 | tee $(LOGS)/5_1_cts.log

$(BUILD)/5_2_global_route.odb: $(BUILD)/5_1_cts.odb $(STAMPS)/global_route
	$(OPENROAD) $(GR_SCRIPT) 2>&1 | tee $(LOGS)/5_2_global_route.log

$(BUILD)/5_3_route.odb: $(BUILD)/5_2_global_route.odb $(STAMPS)/route
	$(OPENROAD) $(ROUTE_SCRIPT) 2>&1 | tee $(LOGS)/5_3_route.log
	rm -f $(BUILD)/5_4_*_access.txt

# Repair what routing left of slew, capacitance, fanout and hold, judged on
# the routed wires' extraction, on nets that case analysis hid from the
# earlier repairs too. Every level's final layout comes from this stage.
# A level with REPAIR_ROUNDS = 2 repairs its first round's route once more.
# A level with SWAP_STAGE = 1 (the top) writes its last round as
# 5_4_round1 or 5_4_round2, and the threshold-voltage swap (flow/swap.tcl)
# then writes 5_4_repair from that round's routed database, with no cell
# added, moved or resized and nothing routed again. The number of rounds
# picks the targets, so it is no setting of the repair's stamp.
REPAIR_ROUNDS ?= 1
# How the second round routes its changes, and its clock slew limit (flow/rimu_axc.repair.tcl)
REPAIR_ROUND2_REROUTE ?= all
REPAIR_ROUND2_CLOCK_SLEW_PS ?= 0
SWAP_STAGE ?= 0
REPAIR_LAST := $(if $(filter 1,$(SWAP_STAGE)),5_4_round$(REPAIR_ROUNDS),5_4_repair)
ifeq ($(REPAIR_ROUNDS),2)
# The first round, from the probe route, and the second, from the first
# round's route, each a target of its own, so that a change of the second
# round's settings starts from the first round's database. Where the second
# round's router stops on a pin without an access point (DRT-1231), the
# round runs again, at most three times, with that pin's net routed again
# too (flow/rimu_axc.repair.tcl). The list of such pins belongs to the first
# round's database: a new first round empties it, and a later call of the
# second round on the same first round starts with the pins found before.
$(call stamp,repair2,REPAIR_ROUND2_REROUTE REPAIR_ROUND2_CLOCK_SLEW_PS,$(REPAIR_SCRIPT) flow/extract.tcl)
$(BUILD)/5_4_round1.odb: $(BUILD)/5_3_route.odb $(STAMPS)/repair
	EXTRACT_INPUT=5_3_route $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/5_4_extract.log
	REPAIR_OUTPUT=5_4_round1 $(OPENROAD) $(REPAIR_SCRIPT) 2>&1 | tee $(LOGS)/5_4_round1.log
	rm -f $(BUILD)/$(REPAIR_LAST)_access.txt

$(BUILD)/$(REPAIR_LAST).odb: $(BUILD)/5_4_round1.odb $(STAMPS)/repair $(STAMPS)/repair2
	EXTRACT_INPUT=5_4_round1 $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/5_4_round1_extract.log
	for attempt in 1 2 3; do \
	    if REPAIR_INPUT=5_4_round1 REPAIR_OUTPUT=$(REPAIR_LAST) REPAIR_REROUTE=$(REPAIR_ROUND2_REROUTE) \
	        REPAIR_CLOCK_SLEW_PS=$(REPAIR_ROUND2_CLOCK_SLEW_PS) $(OPENROAD) $(REPAIR_SCRIPT) 2>&1 \
	        | tee $(LOGS)/$(REPAIR_LAST).log; then exit 0; fi; \
	    cp $(LOGS)/$(REPAIR_LAST).log $(LOGS)/$(REPAIR_LAST)_attempt$$attempt.log; \
	    pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(LOGS)/$(REPAIR_LAST).log | tail -n 1); \
	    if [ -z "$$pin" ]; then exit 1; fi; \
	    echo "repair: attempt $$attempt stopped on $$pin without access (DRT-1231); its net is routed again"; \
	    echo "$$pin" >> $(BUILD)/$(REPAIR_LAST)_access.txt; \
	done; exit 1
else
# One round. Where its router stops on a pin without an access point, the
# round runs again in the same way, at most three times, with that pin's
# net routed again too. The list of such pins belongs to the route, which
# empties it.
$(BUILD)/$(REPAIR_LAST).odb: $(BUILD)/5_3_route.odb $(STAMPS)/repair
	EXTRACT_INPUT=5_3_route $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/5_4_extract.log
	for attempt in 1 2 3; do \
	    if REPAIR_OUTPUT=$(REPAIR_LAST) $(OPENROAD) $(REPAIR_SCRIPT) 2>&1 | tee $(LOGS)/$(REPAIR_LAST).log; then exit 0; fi; \
	    cp $(LOGS)/$(REPAIR_LAST).log $(LOGS)/$(REPAIR_LAST)_attempt$$attempt.log; \
	    pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(LOGS)/$(REPAIR_LAST).log | tail -n 1); \
	    if [ -z "$$pin" ]; then exit 1; fi; \
	    echo "repair: attempt $$attempt stopped on $$pin without access (DRT-1231); its net is routed again"; \
	    echo "$$pin" >> $(BUILD)/$(REPAIR_LAST)_access.txt; \
	done; exit 1
endif

ifeq ($(SWAP_STAGE),1)
SWAP_SETUP_MARGIN_PS ?= 5
SWAP_SETUP_GUARD_PS ?= 5
SWAP_HOLD_MARGIN_PS ?= 3
export SWAP_SETUP_MARGIN_PS SWAP_SETUP_GUARD_PS SWAP_HOLD_MARGIN_PS
$(call stamp,swap,SWAP_SETUP_MARGIN_PS SWAP_SETUP_GUARD_PS SWAP_HOLD_MARGIN_PS,flow/swap.tcl flow/extract.tcl $(LOAD_FILES))
$(BUILD)/5_4_repair.odb: $(BUILD)/$(REPAIR_LAST).odb $(STAMPS)/swap
	EXTRACT_INPUT=$(REPAIR_LAST) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/$(REPAIR_LAST)_extract.log
	SWAP_INPUT=$(REPAIR_LAST) $(OPENROAD) flow/swap.tcl 2>&1 | tee $(LOGS)/5_4_swap.log
endif

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(BUILD)/5_4_repair.odb $(STAMPS)/finish
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_final.log

# Stream the layout with the cells as instances. The layout's LEF paths in
# the technology file count from the DEF's folder. The kit's SRAMs have no
# layout, so they stay empty cells.
$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(STAMPS)/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_DIR)/asap7.lyt \
	    --output $(BUILD)/klayout.lyt --reference-dir $(BUILD) \
	    --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(BLOCK_LEFS) \
	    $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
	GDS_ALLOW_EMPTY="$(subst $(eval) ,|,$(strip $(MACROS)))" klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/6_final.def \
	    -rd in_files="$(CELL_GDS) $(BLOCK_GDS) $(wildcard $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/gds/$(macro).gds))" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log
