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
# The core is fixed. Its width comes from the slices: a slice is its
# partition (130.032 um), a 0.864 um gap and two bank pairs at a 45.360 um
# pitch, each two banks (16.720 um) around a 10.928 um logic channel, so
# 221.616 um. Four slices and the register port region (22.032 um, with
# 0.324 um left east of slice 3) give 908.820 um. The height keeps the
# 141.480 um of the first top layout: the cells north of the banks set it,
# since the corridor needs only a fifth of a layer. Above the banks (84 um)
# that leaves 57 um, and 75 um above the partitions. With 44 um there (a
# 130 um core) the router left 16,711 markers over the centre slices. The
# die is 913.140 x 145.800 um (133,136 um2). CORE_UTILIZATION and
# CORE_ASPECT_RATIO size the core only where no fixed size is set.
export CORE_UTILIZATION := 48
export CORE_ASPECT_RATIO := 0.1600
export CORE_WIDTH_UM := 908.820
export CORE_HEIGHT_UM := 141.480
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
# The partition's mean register arrival from its clock pins at SS sets
# where the top's registers are clocked. The figures are the routed
# partition's at 58% on its read-back extraction (its finish report and
# make LEVEL=rimu_ant clocks, commit d417733): 263.0 ps on clk_core and
# 187.9 ps on clk_rx. The finish report without the read-back had given
# 197 ps and 153 ps on the earlier layout.
export PARTITION_CORE_ARRIVAL_PS := 263
export PARTITION_RX_ARRIVAL_PS := 188
CTS_LEVEL_SETTINGS := PARTITION_CORE_ARRIVAL_PS PARTITION_RX_ARRIVAL_PS
# The top reorders its scan chains by leaf once the tree is built
CTS_LEVEL_FILES := flow/restitch.tcl

# Global routing
# Passes of setup repair after global routing
export GR_SETUP_PASSES := 20
GR_LEVEL_SETTINGS := GR_SETUP_PASSES

# Detailed routing
# Router passes of the route stage, 0 for no limit. At the top that stage
# is a probe of one pass, whose extracted wires the post-route repair
# judges; the repair stage then routes the whole top again from the guides
# with no pass limit (flow/rimu_axc.repair.tcl).
export ROUTE_PASSES ?= 1
ROUTE_SETTINGS := ROUTE_PASSES
# The post-route repair repairs setup too, with the global route's passes,
# and routes the whole top again from the guides. A second round on that
# route (REPAIR_ROUNDS = 2) stopped in its router's third pass on a pin
# without an access point (DRT-1231) on three layouts running, after one
# to one and a half hours of routing each time, so the top takes one round.
export REPAIR_ROUNDS := 1
# The repair's margins cover what a round loses between its estimate and
# the routed extraction. On flow commit 1d9fe3f the second round met setup
# at +2.4 ps and hold at +2.1 ps on its estimates, and its route gave -7.0
# ps at SS and -0.6 ps at FF (runs/top_run_1d9fe3f.rst): 9.4 ps and 2.7 ps
# lost. The margins are those losses and about 5 ps and 2 ps more.
export REPAIR_SETUP_MARGIN_PS := 15
export REPAIR_HOLD_MARGIN_PS := 5
# A second round routes again only the nets that it touches, so that every
# other net keeps the wire that its repair judged, and it upsizes the
# drivers of clock nets over 60 ps at SS on the routed wires, the limit that
# the clock tree stage meets on the placement's estimate (sign-off's 60 ps
# at TT, taken at SS)
REPAIR_ROUND2_REROUTE := touched
REPAIR_ROUND2_CLOCK_SLEW_PS := 60
REPAIR_LEVEL_SETTINGS := GR_SETUP_PASSES SETUP_MARGIN_PS REPAIR_SETUP_MARGIN_PS
# The last setup, hold and slew misses of the last round's route are
# repaired by threshold-voltage swaps on its routed database (flow/swap.tcl),
# which move no wire
SWAP_STAGE := 1

# Targets
export HOLD_AREA_MAX_PCT := 10
