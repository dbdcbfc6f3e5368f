# Partition views and the top's use of them

PARTITION := rimu_ant
PARTITION_BUILD := build/$(PARTITION)
PARTITION_VIEWS := $(PARTITION_BUILD)/views/$(PARTITION).lef \
    $(PARTITION_BUILD)/views/$(PARTITION)_ss.lib $(PARTITION_BUILD)/views/$(PARTITION)_tt.lib \
    $(PARTITION_BUILD)/views/$(PARTITION)_ff.lib
# Take the routed partition where it exists, with its layout as a view too
VIEW_SOURCE := $(firstword $(wildcard $(PARTITION_BUILD)/6_final.odb) $(PARTITION_BUILD)/4_place.odb)
# Stamp the view scripts by content, in the partition's build folder from
# either level, so that a fresh checkout writes no view again
VIEW_STAMP := $(PARTITION_BUILD)/stamps/view_scripts
$(shell printf '' | sh flow/stamp.sh $(VIEW_STAMP) flow/views.tcl constraints/$(PARTITION).views.sdc $(LOAD_FILES))
VIEW_INPUTS := $(VIEW_SOURCE) $(VIEW_STAMP)
ifneq ($(wildcard $(PARTITION_BUILD)/6_final.odb),)
PARTITION_VIEWS += $(PARTITION_BUILD)/views/$(PARTITION).gds
endif

.PHONY: views

ifeq ($(LEVEL),$(PARTITION))

views: $(PARTITION_VIEWS)

# Write the abstract and one Liberty a corner, each in its own session
$(PARTITION_BUILD)/views/$(PARTITION).lef: $(VIEW_INPUTS)
	@mkdir -p $(LOGS)
	VIEW=abstract $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_abstract.log

$(PARTITION_BUILD)/views/$(PARTITION)_%.lib: $(VIEW_INPUTS)
	@mkdir -p $(LOGS)
	VIEW=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log

$(PARTITION_BUILD)/views/$(PARTITION).gds: $(PARTITION_BUILD)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

else

views: $(PARTITION_VIEWS)

# Build the views with the partition's own settings. The top's settings
# are taken out of the call's environment (CLEAN_ENV in the Makefile), since
# the partition's defaults (the repair margins) would otherwise take them
# and its layout would be built again from the stage that reads them.
$(PARTITION_VIEWS) &: $(VIEW_INPUTS)
	$(CLEAN_ENV) $(MAKE) LEVEL=$(PARTITION) views

# Rebuild the top's stages when the views' content changes. The stamp is
# taken as make starts, so views that one call rewrites reach the top's
# stamp in the next call.
$(call stamp,views,,$(PARTITION_VIEWS))
$(BUILD)/2_floorplan.odb: $(STAMPS)/views | $(PARTITION_VIEWS)

endif
