# Top level settings

# Design
export DESIGN := rimu_axc
export RTL_FILES := rtl/rimu_sync.sv rtl/rimu_rst_sync.sv rtl/rimu_clkgate.sv rtl/rimu_sram.sv \
    $(sort $(wildcard rtl/rimu_axc*.sv)) $(sort $(wildcard rtl/rimu_ant*.sv))
export MACROS := fakeram_256x128
export BLOCK_LEFS := build/rimu_ant/views/rimu_ant.lef
export BLOCK_LIBS_SS := build/rimu_ant/views/rimu_ant_ss.lib
export BLOCK_LIBS_FF := build/rimu_ant/views/rimu_ant_ff.lib

# Synthesis
export VT_LIST := LVT RVT SLVT
export SYNTH_PARAMETERS :=
export SYNTH_BLACKBOXES := rimu_ant
export SYNTH_KEEP_MODULES :=
export SYNTH_BOOTH := 0
export ABC_PERIOD_PS := 1017
export DONT_USE :=

# Floorplan
# The width comes from the slices. A slice is its partition (121.6 um) and
# two bank pairs, each two banks (16.7 um) around a 10.9 um logic channel,
# with gaps of about 1 um between backs: 213.4 um. Four slices and an 18 um
# register port region give a core 872 um wide. The height is the partition
# (61.8 um), its 2 um halo and 77 um above it, so 141 um. The corridor needs
# only a fifth of a layer, so the cells north of the banks set the height.
# The banks (84 um) leave them 57 um. With 44 um (a 130 um core) they held
# 63 to 71% of the free area over the centre slices after the clock tree,
# and the router left 16,711 markers there. Partitions by outline
# (30,080 um2), banks (22,470 um2) and cells grown by a tenth (6,550 um2)
# then fill 48% of the core, whose shape CORE_ASPECT_RATIO sets.
export CORE_UTILIZATION := 48
export CORE_ASPECT_RATIO := 0.1600
export CORE_MARGIN := 2.16
export AREA_GROWTH := 1.10
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export PIN_LAYER_VERTICAL := M5
export PIN_LAYER_HORIZONTAL := M4

# Power grid
export PDN_PIN_LAYER := M7
export PDN_STRAP_PITCH := 5.4

# Placement
# The scheduler, merge and output stage gather over the centre slices north
# of the banks. At 0.60 they reached 63 to 71% of the free area there after
# the clock tree. At 0.45 in the 130 um core they still reached 57%, global
# routing needed 14 rounds against overflow, and setup at SS fell from
# -47 ps after the tree to -462 ps on global-route parasitics.
export PLACE_DENSITY := 0.35
export SETUP_MARGIN_PS := 0

# Clock tree
# The partition's mean register arrival from its clock pins at SS, from the
# routed partition's final report, sets where the top's registers are
# clocked
export PARTITION_CORE_ARRIVAL_PS := 197
export PARTITION_RX_ARRIVAL_PS := 153
CTS_LEVEL_SETTINGS := PARTITION_CORE_ARRIVAL_PS PARTITION_RX_ARRIVAL_PS

# Detailed routing
# One router pass at the top for the first full pass (see the route script)
export ROUTE_PASSES ?= 1
ROUTE_SETTINGS := ROUTE_PASSES

# Targets
export HOLD_AREA_MAX_PCT := 10
