# Top grids

# The top's core grid differs from the shared one in its M5 straps, so it is
# defined here anew; pdngen -reset drops the grids of flow/pdn.tcl.
#
# The logic channels between the banks of a pair hold each bank's clock
# feed, its delay buffers and a leaf buffer at their ends, by the banks'
# pins. Their rows are 6.858 um wide, and the M5 straps stop 2 um from a
# bank, so at the shared pitch (5.4 um, offset 0.3) most channels had one
# strap, up to 5.2 um from a row end, which the rails' 18 nm M1 and M2 had
# to bridge. The routed top of flow commit fbef1f6 dropped 1.70% of VDD at
# the end of the channel at x = 532.4 um (clkbuf_leaf_59_clk_core, with
# eleven clock buffers beside it) and 1.37% of VSS. At a 5.04 um pitch the
# straps repeat at the same place in each slice's two channels, and an
# offset of 1.206 um puts a strap pair within 2 um of both row ends of all
# eight channels, for 7% more M5 straps. The same layout, with its cells'
# power from that sign-off run, dropped 0.89% of VDD with these straps in
# an OpenROAD analysis that gave the 1.70% with the shared ones (record:
# Top power grid, among the runs).
pdngen -reset
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.04 -offset 1.206
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch [expr {2 * $pitch}] -offset 1.0
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Macro grids

# Strap each bank's M4 supply rails with M5 and join them to the core's M6
# straps above, which reach the M7 straps
define_pdn_grid -name banks -macro -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# Join each partition's M6 supply pins to the core's M7 straps over it,
# with the via pitch that the M6 to M7 spacing rule needs
define_pdn_grid -name partitions -macro -cells rimu_ant -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
